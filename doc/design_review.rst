Design review
=============

The plan was reviewed by readers who had no part in writing it and were given only the requirements and the plan. They worked concrete cases through it and reported the faults that they could show. A second reading of the plan followed later and gave the cases R2-1 to R2-5, a reading of the ECO revision's plan, before its patch was written, gave E-1 to E-7, and a reading of the compact derivative's floorplan (plan, section Compact derivative), before its first layout, gave C-1 to C-10, a reading of the spares and the metal-only ECO (plan, section Spares and the metal-only ECO), before the first layout with spares, gave S-1 to S-6, and a reading of the 132 MHz grade (plan, section 132 MHz grade), given the requirements, the grade's targets and the base's figures, and that section, gave G-1 to G-5. The low-power revision was read twice: once in the plan, given the requirements and the base's measured power, which gave LP-1 to LP-5, and once in the plan's section Low-power revision, given the requirements, the revision's bars and the base's busy-window breakdown, before the revision's first layout, which gave the rows from LP-6 on. The memory derivative was read twice as well: in the plan, given the requirements and the plan, which gave M-1 to M-5, and in the plan's section Memory derivative, given the requirements and the plan, before the derivative's first layout, which gave the rows from M-6 on. Each row below gives the failing case, its severity, the fix that the plan now carries (or the reason for none) and the test or run that covers it. A test named here is a run of the top-level testbench (Testbench notes, section Runs), a test of the reference model, or a flow script.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - With 8-bit posteriors a clean group's posterior sum reaches exactly zero within some tens of symbols. The update then sets vx, both transitions and the prior to zero, b becomes zero and every later impulse goes undetected. An all-hit group loses its background count the same way.
     - serious
     - A quantity whose denominator is under its minimum keeps its old value. Probabilities are clamped to [1/256, 255/256], and vb and vx have floors of 16.
     - model test of 200 clean symbols followed by impulses; bench run ``floors`` with a clean group and an all-hit group preset near the floors; ``make var-bg-clamp`` on the RTL of every level, with VAR_BG_INIT written under 16 whole and by bytes and the parameter words read after the initialisation from the floored value
   * - DR-2
     - Accumulating p r gives the mean of r under impulse, vb plus the excess, which the plan then added to vb again. At p = 1 the scale came out 1/3 where 1/2 is right.
     - serious
     - Accumulate the signed excess p (r - vb), and form vb + p vx.
     - model test of the estimate on a known mixture; every bench run compares against the model
   * - DR-3
     - axi_clk rises on every other clk edge, so a one-cycle event from clk is missed in one phase. Half of the window replies and interrupt causes were lost, and a lost reply left RVALID low for good.
     - serious
     - Events from clk to axi_clk are held for exactly two clk cycles, or as a level until acknowledged.
     - bench run ``axi``: window reads and both interrupt causes started in both clk phases, every event counted
   * - DR-4
     - The prefetch, running ahead in the final pass, read the next symbol's first tones before the swap and the update.
     - serious
     - The prefetch stops after the final pass's last tone and restarts after the swap and the update. ``dec_in_ready`` rises only when 16 tones' terms are queued.
     - bench run ``workload``: every tone of each first pass against the model, first tone offered at the earliest cycle
   * - DR-5
     - After ``rst_n`` the empty bank A was the read bank, so symbol 0, written to B, was never read, and every later symbol used the previous one's samples.
     - serious
     - Both banks start empty, and a full bank becomes the read bank when the read bank holds no symbol or its final pass and update are done.
     - bench reset run: ``rst_n`` alone in mid-traffic, then the first symbol against the model
   * - DR-6
     - A window read waited through the whole clk reset and initialisation, and after ``axi_rst_n`` alone a stale reply answered the first read.
     - serious
     - Window accesses answer SLVERR at once while the clk domain is in reset or initialising. A request is a level that ``axi_rst_n`` clears, and a reply to a fallen request is dropped.
     - bench reset runs: window access during ``rst_n`` and the initialisation; ``axi_rst_n`` during a waiting read, then an access in the first cycle after release
   * - DR-7
     - Clock nets are held to a fanout of 8, and the tree builder fills leaves to 8, so the ECO's new flops would need a new leaf buffer and change the frozen tree.
     - serious
     - The base tree leaves at least 8 free sink slots on axi_clk leaves beside the control register and 2 on clk leaves beside the write-back.
     - free-slot count in ``make clock-report``, which fails the base below the need (70 on axi_clk, 244 on clk in r05); the ECO's frozen clock-tree check once the ECO is built
   * - DR-8
     - A figure of four passes left out the swap, the refill and the update, so it passed while a symbol needed more than 4,608 cycles.
     - minor
     - symbol_cycles, from one symbol's first pass-1 input handshake to the next symbol's under saturated input, with a limit of 4,608.
     - bench run ``workload``, FIGURE symbol_cycles
   * - DR-9
     - Port delays were planned for one mode only, while scan_out is driven in func and the functional outputs toggle in shift.
     - minor
     - Every port has a delay in both modes.
     - early sign-off in CI, sdc and constrained checks in both modes
   * - DR-10
     - The area estimate took 32,000 cells where the plan's own model gave 33,000, which is 53.1% on the planned core.
     - minor
     - 742,000 um2 of cells, about 2.65 mm2 of core.
     - utilization at the floorplan from the floorplan check script
   * - DR-11
     - A 1.6:1 core with equal margins gives a die of 1.591:1, and the requirement fixes the outline.
     - minor
     - The die is 1.6:1, with x margins 1.6 times the y margins.
     - floorplan check script in CI (die ratio)
   * - DR-12
     - A fallback with turned macros put their Metal4 supply stripes parallel to the Metal5 straps and covered the west pins.
     - minor
     - No fallback. A core narrower than 1,847 um sends the floorplan back to review.
     - floorplan check script in CI (macro orientation, pin sides)
   * - DR-13
     - Stage 8 put two squares and the gain product in series, about 9 ns at the slow corner.
     - minor
     - Residual power takes stages 8 and 9, 18 stages and 17 cycles in all.
     - placed timing at the slow corner; FIGURE latency_cycles
   * - DR-14
     - The quiet-line plan left axi_clk ungated.
     - minor
     - The AXI registers sit behind enable-driven gates.
     - ``make idle-ratio`` on the workload's quiet window (3.03% in r05)
   * - R2-1
     - An asynchronous reset of one domain cleared a flip-flop that the other, live domain samples at an arbitrary time, for example a window request seen by some memory-control flip-flops and not by others.
     - serious
     - Each reset passes both edges through two flip-flops of its own domain, so a cleared flip-flop changes only at its clock edge and the timer covers its paths into the other domain.
     - bench reset runs with each reset alone during window traffic; timing of the clear paths in sign-off
   * - R2-2
     - The clocks arrive on separate ports, and the constraints assumed aligned edges, so a chip-level skew of 200 ps between them broke hold on the crossing.
     - serious
     - The chip delivers the two clock ports within 150 ps (integration notes), and the constraints add 150 ps to the uncertainty between the clocks in both directions, setup and hold.
     - sign-off timing in func at both corners
   * - R2-3
     - With vx at its floor and vb large, b was so small that a residual of 100 vb left the posterior at the prior, and the group never recovered.
     - serious
     - The ratio rho has a lower bound of 8, so the impulse state is always at least eight times the background.
     - model test of a decayed group; bench run ``floors``
   * - R2-4
     - The plan fixed neither the amplitude grid nor the LLR positions for constellations below 1024-QAM, so a QPSK tone came out far from its point.
     - serious
     - One grid for every order (QPSK at ±16, 16-QAM at ±8 and ±24), used LLRs at the outermost levels, unused ones zero.
     - the workload mixes QPSK to 1024-QAM tones and compares against the model
   * - R2-5
     - Base software writes zeros to the reserved control bits, and an ECO threshold of zero would then hold the background of every tone with a nonzero posterior.
     - serious
     - The threshold resets to 255, which never holds. The base reads CTRL[31:24] as 255, and software preserves the bits by read-modify-write.
     - bench run ``axi`` (CTRL[31:24] reads 255 and ignores writes); the ECO's bench once the ECO is built
   * - E-1
     - With a threshold of 128 and the noise floor rising fourfold, only tones with a small residual stay at or below the threshold and they pull vb down. The group model moves to the impulse state, every posterior then stays above 128, and every tone is held for good: vb ended at 428 against 4,096 after 2,500 symbols, with LLRs scaled by about 0.1.
     - serious
     - None in the design: the requirements specify the hold without a bound. Listed in the plan's known weaknesses, with the way software detects it and recovers (threshold 255, or vb rewritten through the window) in the interface specification.
     - model test of the trap and of its recovery at threshold 255
   * - E-2
     - The base's final database has fill in every free site, so with every base cell locked the ECO's cells have no legal site, and removing fill wholesale would count hundreds of cells.
     - serious
     - The ECO script removes only the fill under each new cell and fills the rest of the gap after routing. Fill is not counted among the 300 cells.
     - ECO run record (cells added and moved, fill removed); sign-off frozen and placement checks
   * - E-3
     - The plan did not show that the configuration gate's leaves had eight free slots; with six CTRL flops on one leaf only two would be free.
     - moderate
     - Counted from the base's final database: the gate clocks 32 flops on six leaves with 16 free slots, and the write-back gate 138 free slots.
     - ECO run record (the leaf each new flop joins); sign-off clock_tree check
   * - E-4
     - Under back-pressure on dec_out_ready the chain stops, so a tone taken more than 20 cycles before the write's response could still be compared with the new threshold, against the specified window.
     - moderate
     - Without back-pressure the compare comes exactly 14 cycles after the tone's decoder transfer. With back-pressure, the interface specification states only that the threshold changes once, in tone order, and that tones taken after the response use the new value.
     - ECO bench run ``threshold_write`` with and without back-pressure
   * - E-5
     - The vb mux follows the stage-3 adder and clamp, so it adds delay to that path, and the base cells cannot be resized to make room.
     - minor
     - The base has 1.60 ns of setup slack at the ``s4_vb_new`` endpoints at the slow corner, against about 0.3 ns for the mux.
     - ECO run record (slack before and after); sign-off slack
   * - E-6
     - The interface said the group parameters were the same as at threshold 255 and that the held vb was the value read for the symbol; both hold only within a symbol and for the final pass's prefetch read.
     - minor
     - Restated per symbol and per final-pass read.
     - ECO bench run ``threshold`` (parameter words and outputs against the patched model over several symbols)
   * - E-7
     - The plan did not say what equivalence must prove, and the threshold flops reset to 0 and hold the inverse of the RTL's register.
     - minor
     - The ECO netlist must equal the patched RTL in the functional mode, with the threshold flops matched in inverted form; the base netlist stays equal to the frozen RTL.
     - sign-off equiv and rtl on the ECO revision; ``make equiv`` on the ECO netlist
   * - C-1
     - The derivative starts at 65%, and the requirements fix the starting utilization at 52%. At 52% the core alone would need 2,831,758 um2, above the die ceiling, so the base's limits and the derivative's cannot both hold.
     - serious
     - The derivative is a level of its own, ``coconut_ine_compact``, with its own locked limits (the base's targets and a die-area ceiling of 2,420,000 um2). The plan now says that the 52% sets the base's outline and the cost-down chip asks for 65%.
     - sign-off of the compact level (goal die_area_um2); ``make check-floorplan DERIVATIVE=compact`` holds 65%
   * - C-2
     - Congestion was scaled over the whole core, but Metal2 to Metal4 are free only outside the macros: usage rises 1.16 times there, not 1.12, and the fullest routing cells reach about 110%. The east end, which loses the rows beside the macro rows' ends, was not among the expected hot spots.
     - moderate
     - Estimate restated on the area outside the macros, with the east end among the hot spots.
     - run record r11 (overflow and fullest cells of each placement tried); the first global route's fullest cell was 106%
   * - C-3
     - A target density of 0.68 lets clusters pack to about 1.23 times the average and reach about 0.77 after repair, which does the opposite of leaving room.
     - moderate
     - Target density 0.62, 1.12 times the placed average.
     - run record r11 (0.68 against 0.62 at global route)
   * - C-4
     - The widened AXI channel holds about 25,000 um2 of rows, and every net of a cell there leaves through the channel's mouth.
     - moderate
     - Tried: a 40% density limit on the channel rows, with and without one in front of the mouths. The overflow moved but stayed, so no limit is kept. The global-route settings cured it (plan, section Compact derivative, Global route).
     - run record r11
   * - C-5
     - The section did not say which revision the cost-down chip ships; an ECO on the compact database would need its own run and cell count.
     - minor
     - The plan says that only the base revision is derived at the compact outline.
     - none: the ECO revision is not laid out at the compact outline
   * - C-6
     - The SRAM address hold at the fast corner grows with the clock slew at A_CLK (about 74 ps for 90 ps of slew), so the claim that it cannot change was wrong.
     - moderate
     - Restated; hold repair keeps its 0.1 ns margin, and sign-off judges the result.
     - sign-off's first whole run on the compact layout missed hold by 1.4 ps at an SRAM address pin, the capture clock 53 ps later than in the flow; the routed hold margin of the derivative went to 0.08 ns and the second run passed with +0.043 ns (run record r12)
   * - C-7
     - The drop estimate spread the power over the whole core, but the standard cells sit in 73.4% of the base's rows (1.36 times the density); the feed points belong to the new chip.
     - minor
     - Estimate restated (about 0.28%); the integration notes state the feed pattern that the figure assumes.
     - sign-off ir on the compact layout with the feed points of ``make power-sources DERIVATIVE=compact``: 0.064% on VDD, below the base's 0.204%, because the base's worst drop sat in its narrow south channel (run record r12)
   * - C-8
     - The outline cannot grow by one row under the ceiling; only smaller margins could lower the utilization.
     - note
     - None: the base's margins stay, as the chip asks for a die of about 1,964 x 1,228 um.
     - sign-off goal die_area_um2
   * - C-9
     - The east pin region was taken to start 10 um inside the macros, 788 um rather than 808 um, and the pitches to be the platform's track file's.
     - note
     - None: only the channel regions start 10 um inside the macros, and the east and west regions span the band (the compact layout's decoder pins run from 238.56 to 994.14 um). The floorplan script makes its own tracks (0.48 um across, 0.42 um up). The plan now says both.
     - floorplan check, pin sides and layers
   * - C-10
     - The clock distance ran to the core's corner, inside a macro; the furthest flops are about 1,930 um from the clock ports.
     - note
     - Corrected.
     - clock report of the compact layout: insertion 1.977 ns, skew 0.317 ns (run record r12)
   * - S-1
     - A gate that took the nearest spare to the centre of every cell it connects to could land in a general group between the two allotments (the compare's and2 gates sit between ``u_em.s2_p`` and the threshold flops 420 um away), emptying up to 15 groups of their only and2 or xor2.
     - minor
     - Each gate is sought near its anchors, the base registers beside which the ECO revision places it, and in the allotments before the general groups. The mapping order is the patch's order.
     - ECO record of the metal-only revision: every gate from an allotment (run record r14)
   * - S-2
     - A flop covers two 12 um slots, so the allotments take about 15% of their sites, not a tenth. Under the placer's target of 0.62 that is about 0.68 locally, the density at which the AXI channel mouth overflowed in r11.
     - minor
     - The plan gives the real share. No change to the slots, because the register-bank allotment sits mostly below the mouth, and the layout is judged at global route.
     - global route of the compact layout with spares: no overflow after repair, detailed route without violations (run record r14)
   * - S-3
     - The spared netlist has 1,312 instances that the frozen RTL lacks, 75 of them flops; no statement says how the equivalence checks treat them, and a check by name could report 75 unmatched registers.
     - minor
     - Every spare carries the prefix ``spare_``. The plan states why the spares are unobservable with scan_en at 0, and that the checks must accept them.
     - equivalence run of the compact level, sign-off equiv and rtl on the compact level and on the metal-only revision (run record r14)
   * - S-4
     - The plan said the kit has no flop with a set; ``sg13g2_sdfbbp_1`` has one.
     - note
     - Corrected: one spare flop type serves both the inverted threshold and ``s3_hold``.
     - none needed
   * - S-5
     - 65.65% with the spares is further from 65% than the 314-row core that the outline rejected, and 65% counted with the spares needs a die over the ceiling.
     - note
     - The starting utilization is counted without spares (64.91%), as the floorplan check counts it; 65.65% is reported as the placed figure with spares.
     - floorplan check of the compact level
   * - S-6
     - The held layers leave no room for antenna diodes, and a fresh fill run would redraw held layers.
     - note
     - Antennas are repaired by layer changes only, and the ECO script stops on a violation. The fill cells stay, and the layout has no metal fill.
     - antenna check in the ECO script and in sign-off; the frozen base_layers and layers checks (run record r14)
   * - G-1
     - The read budget of +0.281 ns at 7.576 ns rests on the capture flops' clock arriving 0.28 ns (nominal) after the macro's A_CLK. With equal arrivals the worst read misses by 0.02 ns at 6.445 ns of access and by 0.13 ns at 6.55 ns, and the plan's rule allowing A_CLK up to 0.2 ns after its flops had the wrong sign. A tree balanced to zero skew would fail the read.
     - serious
     - The plan now says where the lead comes from (each read port's output clock gate puts its capture flops one gate below the macro's branch), gives the lead that each access time needs (0, 0.12 and 0.26 ns), and drops the wrong rule. ``make grade-timing`` reports each macro's lead and worst read.
     - per-macro table of ``make grade-timing``: leads of 0.23 to 0.30 ns in the base and 0.29 to 0.39 ns in the grade's layout; sign-off's setup check on every read (run record r17)
   * - G-2
     - Sign-off read the worst arithmetic paths 0.09 to 0.13 ns below the flow on the base's database, more than the repair's setup margin of 0.05 ns, so a grade that the flow repairs to +0.05 ns could miss at sign-off.
     - serious
     - None to the margin: the grade's first layout was timed by sign-off and compared with the flow endpoint by endpoint. Repair at 7.576 ns left the worst paths well above the margin, and sign-off read them 0.016 to 0.049 ns below the flow, at +0.282 ns.
     - sign-off of the grade's layouts, with the flow's slack beside sign-off's on the worst endpoints (run record r17)
   * - G-3
     - Sign-off read hold at the SRAM inputs 0.035 ns below the flow on the base (+0.021 against +0.056 ns), so a post-route hold margin of 0.03 ns leaves an input that can miss.
     - serious
     - The grade repairs hold after routing to 0.08 ns, as the compact derivative does. The first layout, at 0.03 ns, had +0.020 ns at sign-off, where the flow read +0.066 ns at an SRAM data input.
     - sign-off hold of the grade: +0.020 ns at 0.03 ns, +0.039 ns at 0.08 ns (run record r17)
   * - G-4
     - The plan held the grade's starting utilization under 53%, a ceiling above the requirements' 52%.
     - serious
     - The grade is held to 52% within half a point, the floorplan check's rule for the base. The outline is the base's, fixed at RTL freeze, so the figure is what the grade's netlist gives on it and is reported.
     - floorplan check of the grade in CI: 52.09% (run record r17)
   * - G-5
     - The power estimate counted the macros at 0.61 mW, while the kit's 36 pJ a read and 42 pJ a write give at least 6.7 mW at full rate at 120 MHz.
     - minor
     - The plan now says that sign-off's figure averages the whole workload, quiet window included, and gives the macros' power in the idle ratio's busy window at 132 MHz beside it. The static drop stays far under 3% at either figure.
     - sign-off power and IR drop of the grade; idle ratio's busy window (run record r17)
   * - LP-1
     - A saving of 15% needs 7.62 mW, about 2,200 flops stopped on every busy cycle. The passes run back to back in the busy window (116 idle cycles of 7,284) and the base already gates by stage, unit, bank and queue slot, so gating idle cycles gives about 0.4 mW.
     - serious
     - The bar is 10% (at most 45.72 mW), sought where flops are clocked on cycles on which they keep their value, then in the clock network, sizing and hold buffers, each measure priced from the base's busy activity before it is made.
     - the plan's breakdown of the base's busy window by group, unit and bank (``make power-breakdown``); the idle ratio on the revision's routed netlist
   * - LP-2
     - The revision copies the base, so a chip that ships the impulse threshold (CTRL[31:24]) could not take it.
     - minor
     - The revision replaces the base only. A chip that ships the threshold keeps the ECO revision.
     - integration notes, section Low-power revision
   * - LP-3
     - Windows taken from the revision's own run could move; 1,000 quiet cycles moved into the busy window read 11.7% lower. A read mux of about 1,650 cells adds glitch power that zero-delay activity cannot see.
     - minor
     - Both windows stay at the base's times, and the revision's idle rule fails when the run gives others. A measure that adds logic in front of registers has its glitch cost estimated and is credited no further.
     - the revision's idle ratio, windows compared with the base's; plan, section What zero-delay activity leaves out
   * - LP-4
     - New gates add enable logic and the chains are stitched again, so cycle-for-cycle behaviour cannot hold in shift mode.
     - minor
     - The rule binds functional mode. Eight chains on the base's scan ports, none longer than the base's longest.
     - port comparison on every bench run; scan shift through every chain; floorplan check of the revision (chain count and length)
   * - LP-5
     - "The quiet window must not rise" had no tolerance, while a new layout of one netlist moves it by about 4%, and a gate on an always-running branch adds about 3 uW.
     - minor
     - The quiet window stays within 4% of the base's 1.54 mW, and every new gate sits below a unit gate.
     - the revision's idle ratio, quiet window; gate activity check, quiet window
   * - LP-6
     - The skid gates' enable comes from ``dec_out_ready`` at 50% of the period. The plan's "about 1 ns" at the gate took the grade's 0.83 ns as if the input delay had stayed 4.17 ns. At 50% of 7.576 ns it means 1.21 ns at 8.333 ns, and less the gate clock's lead of 0.5 to 1.0 ns and its setup, 0.1 to 0.6 ns are left. Before the tree is built the gate and its flops are clocked together, so synthesis and placement see 1.6 ns and leave the path alone. The entry gates' enables, through a mod-14 reduction and a 14-way decode, take 2.6 to 4.0 ns, not "4 ns or more" of slack.
     - minor
     - The plan gives the figure on the right basis and names the skid gates' enable as the path to watch. The flow times every gate's enable with the propagated tree after clock tree synthesis, where the constraints are read again and timing is repaired, and sign-off times them with propagated clocks and OCV at both corners.
     - setup at the gates' enables after the tree and at sign-off (run record r20)
   * - LP-7
     - The count of valid flags runs from 0 to 15, but the modulus is 14. A subtraction read as (``in_tone`` mod 14 - count, plus 14 once if negative) gives -1 for ``in_tone`` 28 with stages 1 to 15 full, where entry 13 is right. In steady flow that happens on every 14th read.
     - minor
     - The plan writes the index as (``in_tone`` mod 14 + 28 - count) mod 14.
     - port comparison on every bench run (every tone's LLRs reach ``dec_out_data``); the workload holds stages 1 to 15 full for whole passes
   * - LP-8
     - Both bars are read from zero-delay activity, so the 0.5 mW charged for the read mux's glitches never shows in the measured figure, and on silicon it is no upper bound: bit 0 of the select toggles every cycle into about 420 select pins (about 2.5 pF), 0.4 mW for each extra transition.
     - minor
     - The plan prices A at 6.6 mW on the bars' basis and keeps the glitch charge beside it as a charge against the margin, not as a bound.
     - plan, section What zero-delay activity leaves out
   * - LP-9
     - The whole workload's sign-off power (at most 18.29 mW) was in no check, and the chain rule leaves no spare: 7,077 clk flops are exactly 7 x 1,011, so one added flop (a registered enable, a duplicated register) gives a chain of 1,012.
     - minor
     - The revision's run record compares sign-off's power figure with the base's. The floorplan check fails the revision on a chain over 1,011 flops or a count other than eight, and the RTL adds no flop to the clk domain.
     - floorplan check of the revision and its bad case; sign-off power (run record r20)
   * - LP-10
     - Figures in the section's tables: a unit row summed to 0.96 where its parts give 1.01, the residual and vb row was 1.26 where the banks give 1.29 mW, and a 16-entry queue gives chains of 1,029, not 1,028.
     - note
     - Corrected.
     - none needed
   * - M-1
     - First symbol after ``rst_n``: tone 895 is taken at edge E and reaches ``u_sram_sa`` as a write at E + 2, while the swap at E starts the prefetch, whose read of word 0 reaches the same macro at E + 2. The base had them on ``u_sram_sa1`` and ``u_sram_sa0``. One of the two is lost for four passes, and a later swap would move ``dec_in_ready`` by a cycle.
     - serious
     - A write buffer for the sample macros was planned. The RTL then showed that the case does not occur: the last request of a fill is made in the cycle of ``bank_filled``, and the first read of the filled bank comes four cycles later at the earliest, through the bank's full flag, ``prefetch_start``, the prefetch's start and ``pf_read``. The buffer was taken out, and the port comparison fails on any cycle with a prefetch read and a sample write on one macro (plan, section Memory derivative, Cycles on one macro).
     - bench run of its own (``make sram64-bench``, case m1) with a reset, fills that end into a swap and the decoder offering tones 894, 895, 0 and 1 of pass 1 at the earliest cycles, against the model; port comparison with the low-power revision on every bench run, with its bad case ``sram64_fill_read``
   * - M-2
     - On the base's row grid 52% gives 348 rows (die 2,930,144 um2), which holds only 0.43% more standard-cell area, and 349 rows (about 2,946,145 um2) was over the planned ceiling of 2,940,000 um2.
     - minor
     - Ceiling at 349 rows, at most 2,947,000 um2. The floorplan check keeps 52% within half a point.
     - floorplan check; sign-off goal die_area_um2
   * - M-3
     - The prefetch reads parameter word w at cycle t for tones 2w and 2w + 1 and stops with a full queue. A window write to tone 2w + 1 lands at t + 1. The low-power revision reads that tone at t + 50 and uses the new variance, the derivative uses the held half, so ``dec_out_data`` differs.
     - minor
     - Handshakes match cycle for cycle. Data matches except where a window write meets a held half, which the interface specification states and the port comparison allows exactly.
     - port comparison with the low-power revision on every bench run; bench run of its own that writes the odd tone's word in that interval
   * - M-4
     - A macro turned on its side (191.34 x 784.48 um) fits against the west or east edge of the 931 um band, which the plan denied.
     - note
     - The plan gives the reason for two rows of two: a turned macro's Metal4 supply stripes run parallel to the Metal5 straps.
     - floorplan check (macro orientation)
   * - M-5
     - 7,077 clk flops are exactly seven chains of 1,011. The held odd halves need 64 flops of their own, so that a window read can take the cycle after a prefetch read, and the net change is at least 24 flops.
     - minor
     - Chains balanced within one flop, the longest stated against 1,011 in the integration notes.
     - floorplan check (chain count and balance); scan shift through every chain
   * - M-6
     - The section put the macro select at bits [11:10] and the half at bit 9 of "the window address". Of the AXI offset those are word bits, so offset 0x8800 (slot 1, word 0) would read the residual macro.
     - serious
     - The bits are those of the memory control's word address. The plan now gives both: offset bits [13:12] macro, bit 11 half, bits [10:2] word. The RTL decoded the word address as intended.
     - bench run ``axi`` and the window checks of the locked bench, which reach every slot by offset
   * - M-7
     - The interface specification had no section on the derivative, although the plan said it gave the derivative's outcomes.
     - serious
     - Interface specification, section Memory derivative.
     - port comparison and the derivative's bench runs, written from it
   * - M-8
     - Tone 2w is taken at edge E and waits for its odd partner, so the fill bank's macro is free in cycle E. A window write to tone 2w's half lands in E and is performed at E + 2, and the pair at E + 3 overwrites it. In the low-power revision the window lands one cycle later and its value stays, so all four passes and later window reads differ.
     - minor
     - A window access to an even tone's half while its data waits (sample, residual or write-back) merges its bytes into the waiting data, or reads it, so the low-power revision's order holds.
     - port comparison with the low-power revision on every bench run; case m8 of ``make sram64-bench`` (two residual, one parameter and one sample write merged, seven reads of waiting data, each counted)
   * - M-9
     - A window read of an even tone's residual offered in the cycle of that tone's result is served in that cycle and returns the previous pass's value, where the low-power revision serves it a cycle later with the new value. The comparison of AXI responses would fail, as for M-8 and the even write-back half.
     - minor
     - As M-8. M-3 and the residual word kept through a reset in mid-pair (M-15) remain as allowed differences.
     - port comparison with the low-power revision on every bench run; case m8 of ``make sram64-bench``
   * - M-10
     - M-3 also happens at full rate. A window write to an odd parameter half offered in the cycle of the even tone's read lands in the low-power revision at once, before its odd read, but in the derivative one cycle later, after the word's read, so the held half is old.
     - minor
     - The plan and the interface specification state it, and the comparison recognizes M-3 by the derivative's landing cycle, not by a stall.
     - port comparison; case m3 of ``make sram64-bench`` (four meetings, one at full rate in the cycle of the even read)
   * - M-11
     - The M-1 run fills at full rate only. A fill with a gap before tone 895 writes that sample alone, and its single-half write meets the swap's read; a buffer that lost its mask would write stale data over tone 894.
     - minor
     - The M-1 run adds fills with a gap between tones 894 and 895 and just before 894.
     - case m11 of ``make sram64-bench`` (gaps between 894 and 895, before 894, before 895, and 895 alone, each fill ending into a swap)
   * - M-12
     - The read budget took 0.15 ns of setup, where the scan flop at the macro pins needs 0.335 ns at the slow corner. The margin is 1.19 ns before skew and OCV, not 1.37 ns.
     - note
     - Corrected, with the derate worked in (about 0.62 ns). The read still closes with no lead.
     - sign-off setup at the slow corner; ``make sram64-timing`` by macro
   * - M-13
     - The macro power estimate assumed paired sample writes, while a fill with gaps writes every sample alone (+2.5% against the low-power revision instead of -5%). The engine's busy-window macro power is also under half of what the kit's access energies give, so a ratio of those energies does not carry over.
     - note
     - The plan gives both fill patterns and reports the macros' power as measured.
     - idle ratio's busy window and sign-off power of the derivative
   * - M-14
     - The chain length was not stated. About 7,280 clk flops give chains of about 1,040, 2.9% over 1,011, and the low-power revision's floorplan check fails any chain over 1,011.
     - note
     - The plan states the flop count and chain length. The derivative has no chain bound of 1,011. Its floorplan check bounds each chain at 1,035, an even split of the released layout's 7,243 clk flops, and holds the balance, and the integration notes give the test time.
     - floorplan check of the derivative; integration notes
   * - M-15
     - A ``rst_n`` that finds an even tone's residual in ``resid_even`` drops it with its pair, so the word keeps the previous pass's value for both tones. The low-power revision wrote the even tone a cycle earlier and loses only the odd one, so a window read of the even half differs until the pair's next write.
     - minor
     - The interface specification states the outcome. The port comparison recognizes that word from the memory control's ``resid_even`` state in the last cycle before the reset and allows only replies to it until the pair's next write.
     - mid-pair reset runs (``make sram64-reset``: four resets of eight cycles across two pairs of pass 4 at full rate, each pair register caught loaded, the kept word read after the reset; ``make sram64-reset-held``: sixteen resets with the streams idling 3 cycles after each word, each pair register caught at every age held, up to 4; ``make sram64-reset-stall``: two 10-cycle decoder stalls with sixteen resets each, ``held_*`` and then ``resid_even`` and ``param_even`` caught at every age to 8 and over), with the bad copy ``sram64_reset_keeps_even`` refused in all three and a short sweep refused in the held run
   * - M-16
     - A window read can wait across a write of its word on one side only. A read of a parameter word offered where the final pass's write-back of tone 0 arrives is served by the low-power revision at once and by the derivative 872 cycles later, after the word's own write-back, so the read data differ. A residual read queued behind such a read on AR, and a sample read that meets a one-cycle equalizer gap inside a pair, differ the same way.
     - minor
     - The interface specification states the outcome once, in section Requests that meet: a window read returns its word as it stands at the end of the cycle in which the memory control serves it. The base's RTL does this, and its table gave no outcome before. The derivative's section names the three cases. The port comparison keeps an image of the window for each design, made from the writes that reach its memory control, checks every window reply of both designs against its word in the serving cycle, and allows a read-data difference only where the designs served the read on different cycles and their words agreed in both. The RTL did not change.
     - ``make sram64-late-read``, three cases (the parameter read 872 cycles late, a residual read of tone 437 queued behind it, and a read of sample 501's half in a one-cycle equalizer gap), each reported as served on another cycle; ``make sram64-late-read-bad``, where the copy ``sram64_late_snoop`` answers the late read with the word before its write-back, which the revision also returns, and is refused on that reply
   * - M-17
     - A window write can be granted on each side of the datapath's access to its word. A write to an even residual or sample half offered in the cycle in which the pair before it is written is taken by the low-power revision at once and overwritten by the even tone a cycle later, while the derivative merges it into the arriving data and keeps it. A parameter write offered in a free cycle of the low-power revision's final pass is read by later tones in that pass and overwritten by the tone's write-back there, while the derivative takes it after the prefetch and keeps it. A ``rst_n`` just after the two grants of such a write can find it answered OKAY by the derivative and SLVERR by the revision. Found by the AXI and ``rst_n`` reset runs at a merge into the arriving residual.
     - minor
     - The interface specification states the outcome in the derivative's section, from the base's rule that the later write in cycle order stays, and says in section Resets how a write granted in the last two cycles before ``rst_n`` is answered. The port comparison pairs each window write between the designs and, where the grants straddle a datapath access to the word, allows the word's replies and its tone's outputs as stated, with each reply checked against its own image, and allows OKAY against SLVERR on a write that the designs granted on different cycles just before ``rst_n``. The RTL did not change, because the parameter case follows from the 64-bit macro being busy through a final pass.
     - ``make sram64-write-order`` (cases ``early_write`` and ``late_write``, one write each), ``make sram64-reset-axi-early`` (7 merges) and ``make sram64-reset-merge-arrival`` (2 B responses across ``rst_n``); ``make sram64-write-order-bad`` and ``make sram64-reset-early-bad``, where copies that merge the wrong bytes into a sample or a residual are refused on the word read back
