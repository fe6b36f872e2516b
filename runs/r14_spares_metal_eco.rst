r14: compact derivative with spares, and the threshold fix as a metal-only ECO on it
====================================================================================

The compact derivative was laid out again with the spare cells of the plan (section Spares and the metal-only ECO), and the whole sign-off ran on it. The ECO script then wired the threshold fix into its spares on the routed database, and the whole sign-off ran on that revision too. Layouts were built from the scripts of commit d30faf3 (the compact layout is the same from f2a2570 on).

Spares
------

flow/spares.tcl put 1,019 spares and 293 tie cells (16,785 um2) into the layout after the first global placement, as planned. Its report (build/flow/compact/spares.txt):

::

    group register_bank  at   937.85  1085.30:  83 spares, 25 tie cells, furthest 83.9 um
    group write_back     at   598.71   872.54:  96 spares, 28 tie cells, furthest 74.5 um
    group group0_0       at   109.62   307.04:  14 spares,  4 tie cells, furthest 28.0 um
    total 1019 spares and 293 tie cells, 16785 um2

The stitch put the spare flops into the chains: the axi_clk chain has 166 flops (153 before, 12 from the register-bank allotment and one general flop), the seven clk chains 1,019 or 1,020 (1,011 before). The floorplan check passed with its spares item, ``PASS spares (1019 spares in 62 groups)``, and refused the bad case (a write-back mux removed, a general flop moved 103 um and no longer fixed, a register-bank flop on the write-back gate). The scan-chain item of the same check also found the flop on the wrong gate.

The first build failed in sign-off's netlist reader, because each tie cell and its net had the same name (``spare_group0_0_tie_0``), which a Verilog reader refuses. The tie nets are now named ``spare_*_low_N``, and the layout was rebuilt.

Global route ended with no overflow after its fifth extra iteration, and the repaired route with none. Its tightest area, 100% of what detailed routing can fill, is at (936, 950) to (965, 979) um, the south edge of the register-bank allotment below the AXI channel mouth (review finding S-2). Detailed routing ended with no violation and no antenna.

Compact layout with spares against release 1.1
----------------------------------------------

Whole sign-off: ``SIGNOFF PASS coconut_ine_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` (17 min). The record check had nothing to compare, since the run was made with ``--record`` after the layout changed; runs/signoff.csv holds the new figures.

.. list-table::
   :header-rows: 1

   * - 
     - r12 (no spares)
     - r14 (spares)
   * - utilization at the floorplan (check_floorplan)
     - 64.91%
     - 64.91% (68.19% placed, with the spares)
   * - utilization routed (sign-off placement)
     - 69.2%
     - 70.3%
   * - cell area (sign-off)
     - 932,750 um2
     - 956,856 um2
   * - setup, func, slow corner (sign-off)
     - +0.935 ns
     - +0.732 ns
   * - hold, both modes, fast corner (sign-off)
     - +0.043 ns
     - +0.067 ns
   * - wire length (sign-off)
     - 2,822,562 um
     - 2,845,571 um
   * - clock skew and insertion delay, tree stage (make clock-report)
     - 0.317 ns, 1.977 ns
     - 0.355 ns, 1.823 ns
   * - power on the workload (sign-off)
     - 18.03 mW
     - 18.11 mW
   * - idle ratio (make idle-ratio)
     - 3.01%
     - 2.92%
   * - static drop, worst rail (sign-off)
     - 0.064%
     - 0.048%

The spares add 16,785 um2. The other 7,300 um2 of cell area came from repair on a placement that the fixed spares disturbed. Setup lost 0.2 ns on the reciprocal seed path (``u_em.u_recip.seed_a``), which stayed the worst path. The project's checks on the layout passed: scan shift through all 8 chains with the spare flops (2,104 cycles) and the cut-chain case found, the four-state check and its bad case, and the placed netlist EQUIVALENT to the frozen RTL with the spares in it.

The metal-only ECO
------------------

flow/eco_metal.tcl builds the ECO revision's 96 gates (flow/eco_patch.tcl) and takes each from the spares. Four attempts stopped before routing, each on a spare that it could not find:

- A search of 200 um round each gate's anchors found no spare flop for the first threshold bit. The threshold is anchored at the CTRL flops, and the register-bank allotment is centred among the address and data registers, 225 to 416 um away.
- With 400 um for flops, the seventh threshold bit found none.
- With no radius for flops, which only their allotment can serve, the compare's a21o gates ran out at 200 um, because ``u_em.s2_p[6]`` stands about 200 um west of the write-back allotment.
- At 250 um the same gate found none.

The allotments were sized for this patch, so their spares are now taken at any distance, and the general groups serve only a type that the allotments lack, within 200 um.

The fifth attempt wired every gate from the allotments, and no general group gave a cell.

.. list-table::
   :header-rows: 1

   * - type
     - used
     - spares in the layout
     - left
     - mean and largest distance from the anchors
   * - sg13g2_sdfrbp_1
     - 9
     - 75
     - 66
     - 306 um, 416 um
   * - sg13g2_mux2_1
     - 24
     - 96
     - 72
     - 84 um, 181 um
   * - sg13g2_and2_1
     - 18
     - 87
     - 69
     - 84 um, 241 um
   * - sg13g2_nand2_1
     - 9
     - 138
     - 129
     - 23 um, 44 um
   * - sg13g2_nor4_1
     - 8
     - 12
     - 4
     - 45 um, 78 um
   * - sg13g2_a22oi_1
     - 8
     - 12
     - 4
     - 123 um, 182 um
   * - sg13g2_xor2_1
     - 7
     - 71
     - 64
     - 157 um, 223 um
   * - sg13g2_a21o_1
     - 7
     - 11
     - 4
     - 171 um, 252 um
   * - sg13g2_buf_2
     - 3
     - 67
     - 64
     - 71 um, 101 um
   * - sg13g2_and4_1
     - 2
     - 4
     - 2
     - 50 um, 52 um
   * - sg13g2_nor2_1
     - 1
     - 128
     - 127
     - 197 um

The threshold flops sit at chain 7 positions 58 to 118 and ``s3_hold`` at chain 1 position 892, each where it stood as a spare. The ECO touched 259 nets, and the router changed the wiring of 50 neighbours as well. scripts/layer_changes.py compared the two DEFs:

::

    layer       removed    added
    Metal1          321      362
    Metal2         1198     1492
    Metal3          760     1154
    Metal4          297      665
    Metal5           80      211
    Via1            534      684
    Via2            683     1163
    Via3            270      595
    Via4             90      277
    nets with changed wiring: 309
    cells added, removed, moved or resized: 0
    PASS metal-only change

No shape changed on TopVia1, TopMetal1, TopVia2 or TopMetal2. The same script on the base and the ECO revision, which adds cells, printed ``FAIL not a metal-only change`` with 464 cells changed (fill included).

Worst paths through the patch's data pins, flow extraction (build/flow/compact_eco/7_1_eco.timing):

::

    setup clk      u_em.s3_vb[1] -> vb mux -> u_em.s4_vb_new[20]/D            +1.01 ns
    setup axi_clk  u_mem.win_read_ack -> read select -> u_regs.s_axi_rdata[28]/D   +5.18 ns
    hold  axi_clk  u_regs.ctrl_threshold[0] -> a22oi -> its own D                 +0.19 ns
    hold  clk      u_em.s3_hold/Q -> u_em.s1_excess[22]/SCD (scan)                 +0.20 ns

No delay cell or buffer was needed for hold or setup.

Sign-off of the compact ECO revision
------------------------------------

The first whole run (17 min) passed every check but one:

::

    FAIL  frozen       7 of 8 items passed
        fail clock_tree: 18 changes: spare_register_bank_sg13g2_sdfrbp_1_0 (removed), spare_register_bank_sg13g2_sdfrbp_1_1 (removed), ... and 13 more
    SIGNOFF FAIL coconut_ine_compact_eco (not signed off): 29 passed; failed: frozen

The nine spare flops that the fix uses take the names of their RTL registers, so that the equivalence checks pair them by name, and the clock-tree item keys sinks by name. base_layers, pins, outline and the four held layers passed. The nine spare names and the two register patterns now stand under the frozen table's ``except`` with that reason, and ``--only frozen`` then passed, 9 of 9, with ``note: clock_tree: frozen.except allows 18 changes``. The whole run is repeated in the clean-checkout run of release 1.2 (run record r16).

Figures of the first whole run, beside the compact layout's:

.. list-table::
   :header-rows: 1

   * - 
     - compact with spares
     - compact ECO revision
   * - setup, func, slow corner
     - +0.732 ns
     - +0.732 ns
   * - hold, fast corner
     - +0.067 ns
     - +0.067 ns
   * - wire length
     - 2,845,571 um
     - 2,859,439 um
   * - power
     - 18.107 mW
     - 18.111 mW
   * - rtl check, registers proved (rest on random runs)
     - 
     - 6,728 of 7,250
   * - frozen figures
     - 
     - cells_added 9, cells_removed 9 (the renames), cells_moved 0, cells_resized 0, nets_rerouted 309

The project's checks on the revision passed: scan shift through all 8 chains with the renamed flops and the cut-chain case found, the four-state check and its bad case, the idle ratio (2.92%), the clock report (unchanged tree), and the routed netlist EQUIVALENT to the patched RTL.

Not run here
------------

The kit's extra DRC rules ran outside these runs; run record r15 has them.
