r17: the base timed at 7.576 ns, and the 132 MHz grade to GDS and its whole sign-off, SIGNOFF PASS
===================================================================================================

The base's routed database was timed with the grade's constraints, the 132 MHz grade was laid out twice, and the whole sign-off ran on each layout. The first layout passed every check but the run record, which a new level lacks, with +0.020 ns of hold. The review of the grade's plan (finding G-3) and the flow's hold at the SRAM inputs led to a hold margin of 0.08 ns after routing, and the second layout passed the whole run with ``--record``. No RTL change was needed.

The first layout and the first timing runs were made from the working tree before the plan's section on the grade was written and reviewed. Their sources equal commit 78679aa for everything that builds the layout. The second layout was built from commit 5b8e671, after the review, and commit ec7511b holds its sign-off record.

The base at 7.576 ns
--------------------

``make grade-timing`` (the flow's extraction) and ``signoff run signoff/coconut_ine_132mhz.toml -D build=build/flow/main --only timing`` both read the base's final database, DEF 71183db2, with clk at 7.576 ns. Sign-off's lines:

::

    PASS  slack        42 of 42 items passed
    figures: period_ns=7.576 setup_slack_ns=0.062395 hold_slack_ns=0.02113

Its worst setup path is the base's worst at 8.333 ns, 0.757 ns poorer:

::

    0.0624 clk u_mem.pf_macro[0]$_DFF_PP0_ u_prefetch.u_vb_recip.seed_a[8]$_DFF_PP0_
    0.0896 clk u_mem.pf_macro[0]$_DFF_PP0_ u_prefetch.u_vb_recip.seed_a[2]$_DFF_PP0_
    0.0904 clk u_em.staged_n1[2]$_DFF_PP0_ u_em.u_recip.seed_a[3]$_DFF_PP0_
    0.1143 clk u_prefetch.excess10[3]$_DFF_PP0_ u_prefetch.excess_ceil11[12]$_DFF_PP0_
    2.9473 axi_clk u_em.grp_read_ack$_DFFE_PP0P_ u_regs.s_axi_rdata[5]$_DFF_PP0_

An early estimate had this path missing by about 0.7 ns. It keeps +0.062 ns. The plan's section 132 MHz grade gives the flow's table by class and unit, the SRAM read budget, and each macro's clock lead, which the same run printed.

First layout
------------

Settings: the base's, with the clk period of flow/derivative_132mhz.tcl. Synthesis at 7.576 ns gave 49,908 cells (base 49,601) and 837,763 um2 with scan flops, 52.09% on the base's core. Global routing ended with one track of overflow, as the base's does, and detailed routing with no violation. The flow read +0.30 ns of setup and +0.07 ns of hold on extracted wires. DEF cedc8284, and a second build in another folder gave the same DEF.

::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for coconut_ine_132mhz: run once with --record, and commit it
    figures: ... power_mw=19.651 period_ns=7.576 setup_slack_ns=0.28235 hold_slack_ns=0.019731 ...
    SIGNOFF FAIL coconut_ine_132mhz (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The worst hold path ran from ``u_mem.macro_data[3][15]`` into the data input of ``u_sram_sb1``, at +0.020 ns, where the flow's worst hold after its repair was +0.066 ns. The flow's repair after routing works to 0.03 ns, and sign-off reads these inputs about 0.046 ns lower (table below, on the second layout), so an input that the flow leaves near the margin would miss. The grade now repairs to 0.08 ns after routing, as the compact derivative does (run record r12).

Second layout
-------------

The repair after routing put in six hold buffers and the flow then read +0.085 ns. DEF 0b73fb53, the same from a trial folder and from build/flow/132mhz.

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS coconut_ine_132mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - 
     - base at 7.576 ns (its own layout)
     - first layout
     - second layout
   * - setup slack, sign-off, slow corner
     - +0.062 ns
     - +0.282 ns
     - +0.282 ns
   * - hold slack, sign-off, fast corner
     - +0.021 ns
     - +0.020 ns
     - +0.039 ns
   * - worst setup endpoint
     - ``u_prefetch.u_vb_recip.seed_a[8]``
     - ``u_rescaler.upper17[4][6]``
     - ``u_rescaler.upper17[4][6]``
   * - worst hold endpoint
     - SRAM input
     - ``u_sram_sb1`` data input
     - ``u_sram_sb1`` data input
   * - cell area
     - 946,219 um2
     - 942,030 um2
     - 942,067 um2
   * - power, workload average
     - 
     - 19.65 mW
     - 19.65 mW

Flow against sign-off
---------------------

Finding G-2 asked for the flow's slack beside sign-off's on the worst endpoints. On the second layout (flow: its SPEF in the flow's timer, sign-off: its own extraction):

.. list-table::
   :header-rows: 1

   * - endpoint
     - check
     - flow
     - sign-off
     - flow less sign-off
   * - ``u_rescaler.upper17[4][6]``
     - setup
     - +0.298 ns
     - +0.282 ns
     - 0.016 ns
   * - ``u_em.u_recip.seed_a[0]``
     - setup
     - +0.386 ns
     - +0.337 ns
     - 0.049 ns
   * - ``u_rescaler.upper17[9][6]``
     - setup
     - +0.405 ns
     - +0.388 ns
     - 0.017 ns
   * - ``u_sram_sb1`` data input from ``macro_data[3][8]``
     - hold
     - +0.085 ns
     - +0.039 ns
     - 0.046 ns
   * - ``u_sram_sb1`` data input from ``macro_data[3][12]``
     - hold
     - +0.094 ns
     - +0.051 ns
     - 0.043 ns

Synthesis and repair at 7.576 ns raised the arithmetic classes well above the setup margin of 0.05 ns, so the gap of up to 0.05 ns costs nothing, and the margin stays.

SRAM reads
----------

The per-macro table of ``scripts/grade_timing.tcl`` on the grade's layout (finding G-1): every macro's capture flops see the edge 0.29 to 0.39 ns after its A_CLK, from the output clock gate of each read port, and the worst read keeps +0.44 to +0.56 ns in the flow.

::

    macro                              A_CLK ns  flops ns   lead ns    flops   read ns
    u_mem.u_sram_p0.u_macro               1.658     2.048     0.389       32     0.563
    u_mem.u_sram_p1.u_macro               1.676     2.019     0.343       32     0.515
    u_mem.u_sram_r0.u_macro               1.658     1.985     0.326       32     0.518
    u_mem.u_sram_r1.u_macro               1.676     1.991     0.315       32     0.511
    u_mem.u_sram_sa0.u_macro              1.691     1.984     0.293       32     0.442
    u_mem.u_sram_sa1.u_macro              1.691     2.002     0.311       32     0.503
    u_mem.u_sram_sb0.u_macro              1.682     2.001     0.319       32     0.502
    u_mem.u_sram_sb1.u_macro              1.682     1.985     0.303       32     0.474

Project checks
--------------

``make grade-checks`` on the second layout passed: the floorplan check (52.09% at the floorplan against the base's 52% within half a point, 54.16% placed, pins, macros, halos, layers, 8 chains) with its bad case refused; the clock report at the tree stage, insertion 2.115 ns and skew 0.321 ns (2.057 ns and 0.399 ns on the final database's extracted wires); scan shift through all 8 chains (seven of 1,011 flops, one of 153) and the cut chain 3 found; the four-state check on the RTL and on the routed netlist, and its bad case; the idle ratio, 2.98% (1.626 mW over 54.567 mW, with 8.186 mW in the macros not counted, the workload at 7.576 ns); equivalence of the placed netlist and of the routed netlist with the RTL, both EQUIVALENT. ``make grade-handoff`` read back both modes within 0.3 ps of the flow.

Not run or not judged
---------------------

- The four-state check's bench runs clk at 8.333 ns. It simulates without delays, so the period changes no value, and the bench is a locked file.
- The rtl check rests 525 of 23,078 compare points on random cycles, as at the other levels. The project's equivalence runs prove both netlists whole.
- The kit's extra DRC rules were not run on the grade.
