r24: the memory derivative's outline, floorplan and first two layouts, SIGNOFF PASS on the second
====================================================================================================

The memory derivative (level ``coconut_ine_sram64``) was laid out twice with the settings of flow/derivative_sram64.tcl. The first layout was built from the sources of commit f337353 and passed every sign-off check but rtl and the run record. The second was built from commit 59e9227, whose memory control merges window accesses into a waiting even half, and passed the whole run with ``--record``. No setting changed between the two but the scan bound and the outline's comment. Both runs used 8 threads.

Outline
-------

The first synthesis gave 845,402 um2 of standard cells with scan flops beside 600,410 um2 of macros. At 52% and 1.6:1 on the base's margins that is 348.7 rows, so the outline was frozen at 349 rows: core 2,110.56 x 1,319.22 um (4,397 sites), die 2,171.04 x 1,357.02 um, 2,946,140 um2, 51.93% at the floorplan. The plan's estimate of 348 rows rested on the low-power revision's 835,700 um2. The second synthesis (window merge) gave 860,838 um2, for which the same rule gives 351 rows. The specification's ceiling is 349 rows, so the outline stays and the floorplan check reads 52.48%, 0.02 points inside its half point.

Floorplan
---------

``u_sram_p`` and ``u_sram_r`` stand R0 in the north row, ``u_sram_sa`` and ``u_sram_sb`` MX in the south row, each flush with the west or east edge of the core, which leaves a channel of 541.6 um in the middle of each row. The flow's scripts take the rows, the channels and the macro count from the settings, so the base's code path is unchanged (DEFs below).

The picture of layout 2 (doc/layout_sram64.png) shows the logic band filling the band from edge to edge, with the decoder link's pins along the east edge. The north channel holds cells only at its west end, where the pin placer put the AXI pins beside the register bank, and the south channel takes the clock, reset and scan pins at its west end too.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - figure
     - layout 1 (f337353)
     - layout 2 (59e9227)
     - low-power revision (r20)
   * - standard cells with scan flops at the floorplan
     - 845,402 um2, 51.93%
     - 860,838 um2, 52.48%
     - on the base's outline, 52.02%
   * - scan chains (clk, axi_clk)
     - 7 of 1,038 or 1,039, 153
     - 7 of 1,045 or 1,046, 153
     - 7 of 1,011, 153
   * - global route overflow, tightest area
     - 2 tracks, 93%
     - 1 track, 101% at (849.6, 216.0) um
     - 3 tracks
   * - detailed route violations
     - 0
     - 0
     - 0
   * - skew and insertion delay at the clock tree stage
     - 0.375 ns, 2.081 ns
     - 0.344 ns, 2.234 ns
     - 0.358 ns, 2.090 ns
   * - flow setup and hold, extracted
     - +0.97 ns, +0.08 ns
     - +0.86 ns, +0.08 ns
     - +0.74 ns, +0.08 ns
   * - sign-off setup and hold
     - +0.925 ns, +0.061 ns
     - +0.798 ns, +0.042 ns
     - +0.719 ns, +0.056 ns
   * - sign-off cell area
     - 954,580 um2
     - 966,206 um2
     - 934,512 um2
   * - sign-off power on the workload
     - 14.97 mW
     - 15.17 mW
     - 14.61 mW

Global routing used 34% of Metal2, 28% of Metal3, 23% of Metal4 and 16% of Metal5 on the first layout. On the second, its tightest gcell lies just above the west end of the south channel, beside the east corner of ``u_sram_sa``, at 101% of what detailed routing can fill, and no part of the die is above 100%. No edge was short of tracks after repair, and the detailed router cleared the one track of overflow.

Layout 1 and the rtl check
--------------------------

::

    FAIL  rtl          5 of 6 items passed, 822 s
            fail registers: 128 of 7431 registers' next states differ from the RTL: u_mem.even_sample_data[0], ...
            note: 53 registers of the RTL have no partner: u_mem.read_bypass_data[0], ...
    ERROR record       0 of 1 items passed, 0 s

The netlist came from the patches of commit f337353, but the copy in build/sram64/src had been made again from commit 59e9227 while the run went on. The registers without a partner (``read_bypass_data``, ``resid_even_address``, ``param_even_address``) exist only in the newer patch. Layout 2, synthesized from that patch, passed rtl, and the placed and routed netlists were proved equal to it.

Layout 2
--------

``signoff run signoff/coconut_ine_sram64.toml --record --out build/signoff/sram64_l2``, DEF 998651f0:

::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS coconut_ine_sram64: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst setup at the slow corner is the prefetch's reciprocal seed, as in the base, now from the parameter macro's output register (+0.798 ns from ``u_mem.read_data[3][12]`` to ``u_prefetch.u_vb_recip.seed_a[0]``). Worst hold at the fast corner is a data input of ``u_sram_sb`` (+0.042 ns), which the flow read at +0.08 ns after its repair. IR drop is 0.036% on VDD and 0.035% on VSS with the derivative's own feed points (signoff/coconut_ine_sram64_power.toml). Mutants 26 of 30 and 15 of 20 are caught (85% and 70% needed), coverage is 98.5% of lines and 96.5% of branches.

Each macro's clock lead over its capture flops (``make sram64-timing``, flow extraction, slow corner):

::

    macro                              A_CLK ns  flops ns   lead ns    flops   read ns
    u_mem.u_sram_p.u_macro                1.776     2.111     0.335       64     1.097
    u_mem.u_sram_r.u_macro                1.799     2.094     0.295       64     1.201
    u_mem.u_sram_sa.u_macro               1.889     2.084     0.195       64     1.060
    u_mem.u_sram_sb.u_macro               1.791     2.091     0.301       64     1.019

The capture flops spread over the 780 um pin edge, and the leads stay within the 0.3 to 0.4 ns of the earlier levels except on ``u_sram_sa``, whose read still keeps +1.06 ns.

Project checks and power
------------------------

``make sram64-checks`` passed on layout 2: the floorplan and scan check (and its bad case, with the turned macro, the moved east macro and TopMetal1 refused), the joined chains refused on the bound of 1,046, scan shift through all eight chains, the cut chain found, the four-state check and its bad case, the idle ratio, and the equivalence of the placed and the routed netlist with the patched RTL (exit 0 both).

.. list-table::
   :header-rows: 1

   * - busy window, standard cells
     - layout 2
     - low-power revision
   * - flops
     - 19.90 mW
     - 19.06 mW
   * - logic
     - 8.58 mW
     - 8.79 mW
   * - clock buffers and gates
     - 8.96 mW
     - 9.27 mW
   * - repair and hold buffers
     - 3.03 mW
     - 2.65 mW
   * - total (bar 45.72 mW)
     - 40.47 mW
     - 39.77 mW
   * - quiet window (bar 1.476 to 1.599 mW)
     - 1.521 mW
     - 1.496 mW
   * - idle ratio
     - 3.76%
     - 3.76%
   * - macros in the busy window, not counted
     - 7.36 mW
     - 7.44 mW

The memory control's flops draw 3.60 mW against 2.67 mW in the revision (``make power-breakdown DERIVATIVE=sram64``), the held halves and even-tone registers that the plan priced at 0.5 to 1 mW.

Rebuilt levels
--------------

The changes to the shared scripts (the macro from the level's design file, rows and channels from the settings) were checked by rebuilding every released level in scratch folders from the working tree with 4 threads: base 71183db2, ECO revision 05627e3a, compact derivative 48c9015e, compact ECO revision 09ca7afc, 132 MHz grade 0b73fb53 and low-power revision 1fc0e96c, each DEF the released one.

Not run
-------

The kit's extra DRC rules (``make sram64-drc-extra``) and a run of ``make signoff`` from a clean checkout were not run. The port comparison with the low-power revision is not part of this record.
