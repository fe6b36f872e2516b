Integration notes
=================

Coconut-INE is delivered as a hard block with its GDS, LEF, Liberty for the slow and fast corners, the routed netlist, SPEF and the constraints of both modes. It comes in two revisions: the base, and the ECO revision, which adds the impulse threshold in CTRL[31:24] by a change on the base's routed layout. For the cost-down chip the base is also laid out at a smaller outline, the compact derivative, for the modem's 66 MS/s variant it is built again for 132 MHz, the 132 MHz grade, and the chip's next tapeout takes the low-power revision in place of the base. The memory derivative holds the low-power revision's function in four larger SRAM macros. These notes say what the chip must provide around it.

Hand-off files
--------------

``make handoff`` writes one hand-off folder for each revision, for the compact derivative and its metal-only revision, and for the 132 MHz grade, ``build/handoff/base``, ``build/handoff/eco``, ``build/handoff/compact``, ``build/handoff/compact_eco``, ``build/handoff/132mhz`` and ``build/handoff/lp``, with the same files in each:

=========================  ================================================================
File                       Contents
=========================  ================================================================
``coconut_ine.gds``        layout
``coconut_ine.lef``        abstract for placement and routing at chip level
``coconut_ine_slow.lib``   timing model at the slow corner (1.08 V, 125 C)
``coconut_ine_fast.lib``   timing model at the fast corner (1.32 V, -40 C)
``coconut_ine.v``          routed netlist, without fill cells
``coconut_ine.spef``       parasitics extracted from the routed layout
``coconut_ine_func.sdc``   constraints for functional timing
``coconut_ine_shift.sdc``  constraints for scan shift at 25 MHz
``handoff_timing.txt``     worst slack of each mode with the files above, beside the flow's
=========================  ================================================================

The two SDC files are self-contained. The timer writes them from the routed database after the clock tree is built, so the clocks are propagated and every port delay is a plain number. They source no other file and hold no variables or procedures, so they are read with the netlist, the SPEF and the kit's Liberty alone.

- The functional SDC holds ``test_mode`` and ``scan_en`` at 0. It bounds ``rst_n`` and ``axi_rst_n`` by a maximum delay of one clk period, with no hold check.
- The shift SDC holds ``test_mode`` and ``scan_en`` at 1 and runs both clocks at 40 ns. The resets are timed as inputs of the scan clocks.
- Port delays count from the clock pin of one register of the block (``-reference_pin``) whose arrival is near the mean of its clock's registers. The budgets therefore hold at every corner without a latency figure for each.
- Both SDCs keep the driving cell (``sg13g2_buf_4``), the 20 fF output load and the 5% derates that the block was closed with. The Liberty views leave the driving cell out, because the chip's own drivers stand at the ports.

Every level of release 1.6 was laid out again from the RTL with the VAR_BG_INIT clamp, and the pin stage placed the pins for the new netlist. Every pin keeps its edge and layer, but 361 of the base's 379 signal pins stand at other positions along their edges than in release 1.5.2, and the other levels' pins moved with their own layouts. A chip that placed release 1.5.2's views takes the new LEF and routes the block's nets again at the boundary.

The ECO folder also holds ``eco.tcl``, the script that makes the ECO revision from the base's final database.

``make handoff`` reads each folder back in a fresh timer session for each mode and corner. Setup slack is read at the slow corner and hold slack at the fast corner, and each must agree with the flow's own figure on the final database to within 5 ps, or the target fails.

Clocks
------

- ``clk`` (120 MHz) and ``axi_clk`` (60 MHz) come from one divider. axi_clk rises on every other rising edge of clk.
- The two clock ports must be delivered within 150 ps of each other at the block's pins. The block's constraints add this skew to the uncertainty between the two clocks, in both directions and for setup and hold, so the crossing between them needs no synchronizer.
- The insertion delay inside the block is at most 2.7 ns at the slow corner, and the block's Liberty gives it for each corner. The chip balances its registers that talk to the block against that figure.
- In scan shift both clocks run at 25 MHz.

Resets and stream restart
-------------------------

- ``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and need their clocks running. Their minimum lengths are 8 clk cycles and 4 axi_clk cycles.
- ``rst_n`` empties both sample banks and restarts both streams at tone 0 of pass 1. The equalizer and the decoder must restart their own streams when they reset the block.
- After ``rst_n`` the block initialises its parameter memories for 448 cycles before it accepts samples or tones. Software that changes VAR_BG_INIT writes it before releasing ``rst_n``.
- ``axi_rst_n`` alone leaves the datapath running with the reset values of CTRL.

Software
--------

- CTRL[31:24] reads 255 in the base revision and ignores writes. In the ECO revision it is the impulse threshold, reset to 255. Software preserves these bits by read-modify-write, so that code written for the base leaves the threshold at 255 and the base behaviour in the ECO revision. Software tells the revisions apart by writing a value below 255 to CTRL[31:24] and reading it back.
- In the ECO revision, software that lowers the threshold watches for a group whose prior (GROUP_PROB) stays pinned high while its background words in the memory window stop changing, which is the lasting hold of the plan's known weaknesses. It recovers by writing 255, or by rewriting the background words through the window while CTRL.run is 0.
- The memory window is for test and monitoring. A write to a parameter word during a final pass may be overwritten by the block, as the interface specification says.

Power
-----

- The block's supply pins are its TopMetal1 vertical straps, VDD and VSS alternating. The chip feeds them where its TopMetal2 straps cross them. The sign-off of the block assumes a feed on every TopMetal1 strap at a vertical pitch of 151.2 um for each net, which is the pitch the chip's TopMetal2 grid must provide or better.
- The block is allowed 3% of static drop on each rail. The chip's own drop from its pads to the block's straps comes on top and is budgeted at chip level.
- TopMetal2 over the block belongs to the chip. The block routes signals on Metal1 to Metal5 only.

Scan
----

- Eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, each within one clock domain. ``test_mode`` and ``scan_en`` are 1 in shift and 0 in functional mode. In functional mode scan_out toggles with the last flip-flop of each chain.
- The chain lengths and orders are in the hand-off netlist and in the flow's scan report.

Differences between the revisions
---------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - base
     - ECO revision
   * - CTRL[31:24]
     - reads 255, ignores writes
     - impulse threshold, read-write, reset 255
   * - function at a threshold of 255
     - the base's
     - exactly the base's
   * - cells
     - base netlist
     - 97 cells added (nine scan flops and a buffer), none moved, removed or resized
   * - scan chains
     - seven clk chains of 1,011 flops, one axi_clk chain of 153
     - clk chain 1 has 1,012 flops, the axi_clk chain 161
   * - pins, outline, macros, power grid, clock tree cells
     - as built
     - unchanged
   * - hand-off folder
     - ``build/handoff/base``
     - ``build/handoff/eco``, with ``eco.tcl``

The scan test program must use the chain lengths of the revision that it tests.

Compact derivative for the cost-down chip
-----------------------------------------

The compact derivative is the base revision's netlist laid out again at a smaller outline (plan, section Compact derivative). Function, ports, registers, clocks, modes and port budgets are the base's, and so are the eight scan chains, lengthened by the spare flops (seven clk chains of 1,019 or 1,020 flops, one axi_clk chain of 166, against 1,011 and 153), and its views carry the same cell and port names, so the cost-down chip instantiates ``coconut_ine`` from ``build/handoff/compact`` exactly as another chip would from ``build/handoff/base``. What differs is physical:

.. list-table::
   :header-rows: 1

   * - item
     - base
     - compact derivative
   * - die (LEF SIZE)
     - 2,189.28 x 1,368.36 um
     - 1,965.60 x 1,228.50 um
   * - core, from the die's lower left corner
     - 2,128.80 x 1,330.56 um at (30.24, 18.90)
     - 1,905.12 x 1,190.70 um at (30.24, 18.90)
   * - macro rows
     - centred on the core
     - flush with the core's side edges, 158.56 um channels in the middle
   * - ``dec_*`` pins, east edge, Metal3
     - y 210.42 to 1,157.94 um
     - y 238.56 to 994.14 um
   * - ``eq_*`` pins, west edge, Metal3
     - y 242.76 to 916.86 um
     - y 242.34 to 807.66 um
   * - ``s_axi_*`` and ``irq``, north edge, Metal4
     - x 1,055.04 to 1,127.04 um
     - x 913.92 to 1,008.48 um
   * - clocks, resets, test and scan, south edge, Metal4
     - x 1,077.60 to 1,114.56 um
     - x 917.28 to 1,000.80 um
   * - TopMetal1 supply straps
     - 28 VDD, 28 VSS
     - 25 VDD, 26 VSS
   * - Liberty
     - the base's arcs and delays
     - the same arcs, with the derivative's own delays and insertion delay

Pin positions are given by the LEF of each folder, which the chip must take from the folder of the layout that it places. The derivative's sign-off assumes the same supply feed as the base's: every TopMetal1 strap fed at a vertical pitch of 151.2 um for each net from the chip's TopMetal2.

The compact layout carries 1,019 spare cells and 293 tie cells for late changes (plan, section Spares and the metal-only ECO). Their inputs are tied low and their outputs are open, so they do nothing until a metal-only change wires them in. The 75 spare flops are in the scan chains and hold 0 after reset, so test patterns for the compact derivative must come from its own netlist.

Compact ECO revision
~~~~~~~~~~~~~~~~~~~~

The impulse threshold of the ECO revision is available at the compact outline as a metal-only change, the level ``coconut_ine_compact_eco`` in ``build/handoff/compact_eco``. Its function, registers and software view are the ECO revision's. Every cell, fill cell, pin and strap stands where it stands in the compact derivative, so the two compact revisions share every mask up to Cont and TopVia1 to TopMetal2, and differ only in:

- Metal1, Metal2, Metal3, Metal4 and Metal5
- Via1, Via2, Via3 and Via4

The chip can therefore make its base layers before the customer decides, and take either set of nine masks. The LEF, the pins and the supply feed are the compact derivative's. The Liberty views differ in the new threshold paths and in small delay changes on the nets that the router moved. The scan chains keep their lengths, and the nine flops that the fix uses keep their chain positions under their register names. The ECO script is in the hand-off folder with the views.

132 MHz grade
-------------

A chip for the modem's 66 MS/s variant takes the 132 MHz grade, level ``coconut_ine_132mhz``, from ``build/handoff/132mhz``. It is the base revision's function, registers and software view, synthesized and laid out again for a clk period of 7.576 ns on the base's outline, macro places and supply grid (plan, section 132 MHz grade). Its LEF has the base's size and straps, and every pin on the base's edge and layer, but the pin placer put 362 of the 379 signal pins at other positions along their edges, so a chip that swaps the base's view for the grade's must route the block's nets again at the boundary. The netlist, Liberty, SPEF and SDC are its own.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - 132 MHz grade
   * - ``clk``
     - 120 MHz, 8.333 ns
     - 132 MHz, 7.576 ns
   * - ``axi_clk``
     - 60 MHz, 16.666 ns
     - 66 MHz, 15.152 ns
   * - scan shift, both clocks
     - 25 MHz
     - 25 MHz
   * - ``eq_*``, delay outside the block (45%)
     - 3.750 ns
     - 3.409 ns
   * - ``dec_*``, delay outside the block, in and out (50%)
     - 4.167 ns
     - 3.788 ns
   * - ``s_axi_*`` and ``irq``, delay outside the block (40% of axi_clk)
     - 6.666 ns
     - 6.061 ns
   * - ``rst_n``, ``axi_rst_n`` into their synchronizers, maximum delay
     - 8.333 ns
     - 7.576 ns
   * - minimum reset lengths
     - 8 clk cycles, 4 axi_clk cycles
     - 8 clk cycles (60.6 ns), 4 axi_clk cycles (60.6 ns)
   * - power on the workload, typical corner, whole-run average (sign-off)
     - 18.29 mW
     - see the README
   * - standard cells and macros at full load (idle ratio's busy window)
     - 
     - 54.6 mW and 8.2 mW
   * - scan chains
     - seven clk chains of 1,011 flops, one axi_clk chain of 153
     - the same lengths, from the grade's own netlist

The clock ports must still be delivered within 150 ps of each other, and axi_clk must rise on every other clk edge. The port budgets are the same shares of the period, so every delay outside the block is 10% shorter in ns. The block's insertion delay stays under 2.7 ns, and the grade's Liberty gives its own. The chip feeds the grade's straps as the base's, every 151.2 um on each TopMetal1 strap. Test patterns for the grade come from its own netlist, because synthesis at 7.576 ns gives different cells and chain orders, though the chain lengths are the base's.

Low-power revision
------------------

The chip's next tapeout takes the low-power revision, level ``coconut_ine_lp``, from ``build/handoff/lp``, in place of the base. Its function, ports, registers, software view, clocks, modes and port budgets are the base's, and every port behaves as the base's in functional mode, cycle for cycle. Its LEF has the base's size, straps and every pin at the base's position and layer (``make lp-handoff`` compares the two LEFs), so the chip places it in the base's slot with no change of its own. The netlist, Liberty, SPEF and SDC are its own.

A chip that ships the impulse threshold (CTRL[31:24]) keeps the ECO revision, since the low-power revision does not carry it: CTRL[31:24] reads 255 and ignores writes there, as in the base.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - low-power revision
   * - standard cells at full load (idle ratio's busy window, typical corner)
     - 50.81 mW
     - see the README
   * - quiet line (idle ratio's quiet window)
     - 1.54 mW
     - within 4% of the base's
   * - scan chains
     - seven clk chains of 1,011 flops, one axi_clk chain of 153
     - the same lengths, stitched again from the revision's netlist
   * - pins, outline, macro places, power grid and feed points
     - as built
     - the base's
   * - hand-off folder
     - ``build/handoff/base``
     - ``build/handoff/lp``

The chip feeds the revision's straps as the base's. Test patterns must come from the revision's own netlist, because its chains hold other flops in another order, though their lengths are the base's.


Memory derivative
-----------------

The memory derivative, level ``coconut_ine_sram64``, holds the low-power revision's function in four 512x64 macros in place of the eight 512x32, so the chip tests and places half as many macro instances. Its ports, registers, software view, clocks, modes and port budgets are the low-power revision's, with the window outcomes that the interface specification gives for the derivative. It comes from ``build/handoff/sram64``. A chip that ships the impulse threshold keeps the ECO revision.

The outline and the pin positions are the derivative's own, so the chip places it from its own LEF. The pins keep the base's edges and layers: ``eq_*`` west and ``dec_*`` east on Metal3 along the logic band, ``s_axi_*`` and ``irq`` north and the clock, reset, test and scan pins south on Metal4, each group in the middle channel of its macro row.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - memory derivative
   * - die
     - 2,189.28 x 1,368.36 um
     - 2,171.04 x 1,357.02 um
   * - macros
     - eight ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - four ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - scan chains
     - seven clk chains of 1,011 flops, one axi_clk chain of 153
     - seven clk chains of 1,034 or 1,035 flops, one axi_clk chain of 153
   * - feed points
     - every 151.2 um on each TopMetal1 strap
     - the same pitch on the derivative's own straps
   * - hand-off folder
     - ``build/handoff/base``
     - ``build/handoff/sram64``

The longest clk chain is 1,035 flops against the base's 1,011, so a scan test of the derivative shifts 2.4% longer (41.4 us a load at 25 MHz against 40.4 us). Test patterns must come from the derivative's own netlist.

The chip's memory test sees four macros, ``u_mem.u_sram_sa.u_macro``, ``u_mem.u_sram_sb.u_macro``, ``u_mem.u_sram_r.u_macro`` and ``u_mem.u_sram_p.u_macro``, each an ``RM_IHPSG13_1P_512x64_c2_bm_bist`` with its BIST port tied off inside the block as in the base, in place of eight 512x32. Words 0 to 511 of each are reached through the memory window, the low half of a word at the even slot of the pair and the high half at the odd one.

Power, from run record r25 at the typical corner:

.. list-table::
   :header-rows: 1

   * - figure
     - low-power revision
     - memory derivative
   * - standard cells in the busy window (at most 45.72 mW)
     - 39.77 mW
     - 40.04 mW
   * - macros in the busy window
     - 7.44 mW
     - 7.36 mW
   * - standard cells in the quiet window
     - 1.496 mW
     - 1.543 mW
   * - whole workload, sign-off, macros included
     - 14.61 mW
     - 14.91 mW

The impulse threshold stays with the ECO revision: CTRL[31:24] of the derivative reads 255 and ignores writes, as in the low-power revision.
