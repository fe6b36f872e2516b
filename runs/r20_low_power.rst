r20: low-power revision, five layouts and its sign-off
======================================================

The revision (plan, section Low-power revision) was laid out five times from the patches in lp/ and the settings of flow/derivative_lp.tcl, each from synthesis to GDS in about 1.5 minutes at eight threads, and judged at the idle ratio's busy and quiet windows (``make lp``, then the idle rule with its bars, and ``make power-breakdown``). The fourth and fifth went through the whole sign-off. The windows of every run were the base's (42,527,465 to 103,225,037 ps and 134,048,804 to 174,047,204 ps), which the revision's idle rule checks.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - busy (mW)
     - quiet (mW)
     - starting utilization
     - setup / hold, flow (ns)
     - outcome
   * - 1
     - measures A to C, shared buses wired straight to the gated flops
     - 43.265
     - 1.4928
     - 51.20%
     - +0.67 / +0.09
     - gated flops burn power at their inputs
   * - 2
     - enable muxes hold the gated inputs
     - 39.663
     - 1.5578
     - 52.85%
     - +1.01 / +0.08
     - floorplan check fails (52% within half a point)
   * - 3
     - AND gates hold the gated inputs at zero
     - 39.937
     - 1.6491
     - 52.03%
     - +1.05 / +0.08
     - quiet window 7.3% over the base's, outside 4%
   * - 4
     - leaf clusters of eight
     - 39.786
     - 1.5193
     - 52.03%
     - +0.99 / +0.08
     - sign-off passes every check but the record; equivalence undecided
   * - 5
     - read index defined in slots 14 and 15
     - 39.773
     - 1.4955
     - 52.02%
     - +0.74 / +0.08
     - SIGNOFF PASS, every project check passes

Inputs under a held clock
-------------------------

The first layout saved 7.54 mW against the 11 mW priced. Its breakdown put the loss in the new gated flops themselves:

::

    u_llr_queue.g_entry[*].llr                      840    1.505    0.070    0.020
    u_prefetch.g_slot[*].sample                     512    1.293    0.062    0.028
    u_prefetch.g_slot[*].param                      512    0.702    0.062    0.014
    u_prefetch.g_slot[*].bm_term                    256    0.655    0.062    0.029
    u_rescaler.g_skid[*].entry                      128    0.172    0.000    0.000

The skid entries were never clocked and still drew 0.17 mW. A gated clock rests low, where a rising-edge flop's master latch is open, so every change of a shared bus (``llr1``, the prefetch results, the rescaler's result) switched the latch of every flop on it. The base never showed this: its slot fields and skid entries loaded through enable muxes, and its LLR registers were written on every cycle. The second layout gave each gated flop its enable mux back and read 39.66 mW, but the muxes took the starting utilization to 52.85%, which the floorplan check refuses on the base's fixed outline. The third layout instead holds each gated input at zero with an AND gate unless its register is written: 52.03% and 39.94 mW, with the queue entries at 0.547 mW and the slot fields at 1.07 mW.

Quiet window
------------

The third layout's quiet window read 1.6491 mW, 7.3% over the base's 1.5371 mW. The quiet breakdown (the same scripts on the quiet window) put all of the difference in the clock buffers above the unit gates: 38 buffers and 0.477 mW on clk, against 26 and 0.346 mW in the base, while flops (0.701 against 0.700 mW) and the rest matched. Those buffers pad the 58 flops on the clock root (the sequencer and the reset synchronizers) to the leaves' latency, and every gate stayed closed. Three tree-stage trials from the same placement, each a stated cause:

.. list-table::
   :header-rows: 1

   * - tree setting
     - buffers above the unit gates
     - quiet (mW)
     - busy (mW)
     - skew, insertion (ns)
   * - base settings (layout 3)
     - 38
     - 1.6491
     - 39.937
     - 0.384, 1.964
   * - skew target 0.4 ns instead of 0.3 (less padding expected)
     - 36
     - 1.6528
     - 39.450
     - 0.432, 1.964
   * - leaf clusters of 8 instead of 6 (fewer leaves on the root)
     - 26
     - 1.5193
     - 39.786
     - 0.370, 1.987
   * - both
     - 22
     - 1.5145
     - 39.708
     - 0.432, 1.922

A looser skew target did not shorten the padding, which refuted the first cause. Clusters of eight, which the fanout limit allows, cut the leaves from 1,466 to 1,117 and the root's buffers to the base's count. The base's six kept two free slots a leaf for the ECO's flops, and no ECO is planned on the revision, so the settings take eight with the 0.3 ns target. The fifth layout has 33 buffers above the unit gates and reads 1.4955 mW, 2.7% under the base's: the quiet figure follows the root tree of each layout, and the 4% bar is about that spread.

Equivalence
-----------

On the fourth layout the equivalence check ended undecided (exit 2, "no relation between the registers was found"), with its diagnosis on ``u_rescaler.llr16``. The queue's read index can take the values 14 and 15 only in states that never occur, where the RTL reads past the end of the entry array. Synthesis and the checker's reference filled those slots differently, so no register pairing held in every state. The fifth layout's RTL reads those slots as zero, and the placed and routed netlists were then proved equal to the patched RTL (EQUIVALENT, exit 0). Sign-off's own equivalence and rtl checks had passed on the fourth layout.

Sign-off of the fifth layout
----------------------------

``signoff run signoff/coconut_ine_lp.toml --record``, 13.5 minutes, DEF 1fc0e96c:

::

    slack setup/func/slow_1p08V_125C | 0.71921 ns, u_em.staged_n1[4]$_DFF_PP0_/Q to u_em.u_recip.seed_a[4]$_DFF_PP0_/D
    slack hold/func/fast_1p32V_m40C | 0.056414 ns, u_mem.macro_data[7][4]$_DFF_PP0_/Q to u_mem.u_sram_p1.u_macro/A_DIN[4]
    slack setup/shift/slow_1p08V_125C | 16.934 ns, eq_valid to u_writer.sample_data[28]$_DFFE_PP0P_/D
    slack hold/shift/fast_1p32V_m40C | 0.056392 ns, u_mem.macro_data[7][4]$_DFF_PP0_/Q to u_mem.u_sram_p1.u_macro/A_DIN[4]
    ir drop/VDD | 0.19158 % (at most 3)
    mutants all | 93.333 % (at least 85), 28 of 30 caught
    mutants control | 85 % (at least 70), 17 of 20 caught
    frozen outline, pins, pin_order | 0 changes
    power_mw=14.614 (base 18.29)
    SIGNOFF PASS coconut_ine_lp: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup path at the slow corner is the parameter update's reciprocal seed, as in the base's release. At the typical and fast corners the worst are the paths from ``dec_out_ready`` into the skid entries (+2.248 and +2.838 ns), the region that the plan named as the tightest new path; sign-off reports one path a check and corner, so the skid gates' enables themselves are known only to keep more than +0.719 ns at the slow corner. Hold binds at the parameter macro's data input, as in the base. The fourth layout's run had given +0.844 and +0.061 ns.

The project's checks on the fifth layout (``make lp-checks``, ``make lp-handoff``, ``make lp-compare``, ``make gate-activity``): floorplan 52.02%, placed 54.16%, seven clk chains of 1,011 flops and one axi_clk chain of 153, each bad case refused; clock report at the tree stage 0.358 ns of skew and 2.090 ns of insertion delay; scan shift through every chain (2,086 cycles) and the cut chain found; four-state check on the patched RTL and the routed netlist; idle ratio 3.76% with both bars met; placed and routed netlists EQUIVALENT to the patched RTL; hand-off read back within 0.5 ps of the flow, and its LEF equal to the base's in size and all 381 pins (a pin moved by 0.48 um refused); the ten bench runs with the revision's ports equal to the base's on every clock edge (a copy with ``irq`` one cycle late refused); every gate's activity within the specification's table at the base, ECO and revision RTL, and the three power mutants refused.

SRAM reads
----------

The memory control's gates are the base's, and ``make lp-timing`` (scripts/grade_timing.tcl on the fifth layout's final database, with the flow's extraction) puts each macro's capture flops 0.311 to 0.412 ns after its A_CLK, against 0.23 to 0.30 ns in the base (run record r17), and every read at +1.245 ns or more at 8.333 ns. The paths from ``dec_out_ready`` into the skid entries keep +1.270 ns there, and the queue's read mux into ``llr16`` keeps at least the rescaler's worst register path, +0.768 ns into ``upper17``.

Power by group
--------------

Busy window, standard cells, typical corner, mW (``make power-breakdown``):

.. list-table::
   :header-rows: 1

   * - group
     - base (r19)
     - revision, layout 5
   * - flops
     - 25.918
     - 19.063
   * - clock buffers
     - 13.194
     - 8.763
   * - clock gates
     - 0.407
     - 0.511
   * - logic
     - 8.452
     - 8.790
   * - repair buffers
     - 2.766
     - 2.602
   * - hold buffers
     - 0.069
     - 0.045
   * - standard cells (idle ratio: sequential, combinational, clock)
     - 50.806 (25.918, 11.146, 13.741)
     - 39.773 (19.063, 11.366, 9.344)

By measure, against its price: the LLR queue (A) replaced 5.61 mW of stage registers with 1.09 mW for the whole queue (entries 0.55, gates 0.04, their buffers 0.19, read mux and index 0.32); the clock buffers below the chain's stage gates fell from 5.98 to 2.71 mW, which A and C share. The slot fields (B) fell from 2.26 to 1.07 mW and the buffers below their gates from 1.59 to 0.32 mW, against 48 more gates. The skid entries (C) fell from 0.67 to 0.005 mW. Leaf clusters of eight (E) took the clock buffers from 1,882 to 1,451. In all, 11.03 mW, 21.7% of the base's busy figure, against the 5.09 mW needed and the 10.2 mW priced on the zero-delay basis before E.

Not run or left open
--------------------

- No timed (glitch) simulation: the read mux's glitch power is the plan's estimate only.
- The workload never drops ``dec_out_ready`` in its windows, so the gate activity check tested the skid gates' rule only where they stay closed. The stall runs of the bench exercise their function.
- Mutant 16 (``u_prefetch.g_slot[7].rho_term`` never reset) survives. A slot's field is always written before a tone reads it, from reset on, so a lost reset shows at no port and in no bench; it was not proved in this run (run record r23 proves it under the queue contract). Mutant 30 is the base's mutant 28 (the vb' clamp), whose proof (``make proofs``) covers this revision's unchanged parameter update. Mutants 93, 103 and 105 are the base's three power mutants, which the gate activity check refuses.
- The quiet window's margin to its bar rests on the root tree of one layout (2.7% under the base's, against 4%).
