r25: the memory derivative's third layout, without the sample write buffer, SIGNOFF PASS
========================================================================================

The port comparison with the low-power revision counted the sample write buffer of the memory derivative holding a write on 0 cycles in every bench run. The last request of a fill is made in the cycle of ``bank_filled``, and the first read of the filled bank comes four registers later (the bank's full flag, ``prefetch_start``, the prefetch's ``running`` and ``pf_read``), so the meeting that review finding M-1 worked out does not occur. The buffer was taken out (commit 1ff3f9a), and the comparison now fails on any cycle with a prefetch read and a sample write on one macro, which ``make sram64-compare-bad`` shows on a copy that reads the fill bank. The third layout was built from commit 77132a3 in the working tree with 8 threads, with no setting changed since layout 2 (run record r24).

Figures
-------

``signoff run signoff/coconut_ine_sram64.toml -j 8 --record --out build/signoff/sram64_l3``, DEF 9be7f410:

::

    PASS  slack        42 of 42 items passed, 209 s
    PASS  ir           2 of 2 items passed, 720 s
    PASS  drc          3 of 3 items passed, 721 s
    PASS  mutants      2 of 2 items passed, 892 s
    PASS  rtl          7 of 7 items passed, 894 s
    SIGNOFF PASS coconut_ine_sram64: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - layout 2 (r24)
     - layout 3
   * - standard cells with scan flops at the floorplan
     - 860,838 um2, 52.48%
     - 851,788 um2, 52.16%
   * - clk chains
     - 1,045 or 1,046
     - 1,034 or 1,035
   * - global route: usage of Metal2 to Metal5, tightest area
     - 1 track of overflow, 101%
     - no overflow, 34.5%, 27.5%, 23.6%, 16.8%, 94% at (316.8, 432.0) um
   * - detailed route violations, antennas
     - 0, 0
     - 0, 0
   * - skew and insertion delay at the clock tree stage
     - 0.344 ns, 2.234 ns
     - 0.339 ns, 2.068 ns
   * - sign-off setup, hold
     - +0.798 ns, +0.042 ns
     - +0.556 ns, +0.045 ns
   * - IR drop
     - 0.036%
     - 0.046%
   * - sign-off cell area
     - 966,206 um2
     - 956,332 um2
   * - sign-off power on the workload
     - 15.17 mW
     - 14.91 mW
   * - busy window, standard cells (bar 45.72 mW)
     - 40.47 mW
     - 40.04 mW (sequential 19.50, combinational 11.44, clock 9.10)
   * - quiet window (bar 1.476 to 1.599 mW), idle ratio
     - 1.521 mW, 3.76%
     - 1.543 mW, 3.85%
   * - macros in the busy window, not counted
     - 7.36 mW
     - 7.36 mW
   * - mutants, coverage
     - 26 of 30, 15 of 20; 98.5%, 96.5%
     - 26 of 30, 15 of 20; 98.5%, 96.5%

The flow's worst setup path moved from the prefetch's reciprocal seed (layout 2) to the mixture (``u_mixture.low10``, +0.621 ns in the flow's extraction), a placement difference between two netlists that differ only in the memory control. Every SRAM read keeps +0.976 ns or more, with each macro's capture flops 0.25 to 0.30 ns behind its A_CLK (``make sram64-timing``):

::

    u_mem.u_sram_r.u_macro                1.592     1.891     0.299       64     0.989
    u_mem.u_sram_sa.u_macro               1.583     1.874     0.291       64     0.976
    u_mem.u_sram_sb.u_macro               1.619     1.869     0.250       64     1.181

Worst hold at the fast corner is again a data input of ``u_sram_sb`` (+0.084 ns in the flow, +0.045 ns at sign-off).

Project checks
--------------

``make sram64-checks sram64-timing`` on layout 3 passed: the floorplan check (52.16%, macro rows, halos, layers, pin sides, chains clk 1,034 1,035 1,035 1,034 1,035 1,035 1,035 and axi_clk 153) with its bad cases refused, the clock report (skew 0.339 ns, insertion 2.068 ns), scan shift through all eight chains and the cut chain found, the four-state check and its bad case, the idle ratio against the bars, and the placed and routed netlists EQUIVALENT to the patched RTL.

Survivors of the mutant check
-----------------------------

Mutants 4 (``resid_even_full`` held once set), 26 (the parameter buffer's address loaded on the wrong cycles) and 96 (the merge of a window write into a waiting write-back half, inverted) lie in the new memory control. Mutant 106 keeps the memory control's unit gate open (power only), and 16, 30, 93, 104 and 109 are the low-power revision's. The bars are met at 26 of 30 and 15 of 20, the least that passes.

Not run
-------

The kit's extra DRC rules were not run on this layout.
