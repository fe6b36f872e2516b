r19: the base's busy-window power by group, unit and bank
=========================================================

Before the low-power revision's first layout, the idle ratio ran again on the base's released layout (DEF 71183db2, built in the working tree from the frozen sources) and gave the same figures as run r06: busy 50.8058 mW, quiet 1.5371 mW, ratio 3.03%. ``scripts/power_instances.tcl`` then read the busy window's activity with the routed netlist and its extraction at the typical corner and wrote every cell's power, and ``scripts/power_breakdown.py`` grouped it (``make power-breakdown``, commit 373b647). Its sum, 50.806 mW of standard cells, is the idle ratio's busy figure, and 7.443 mW of macros lie outside it.

::

    window 60.698 us, 7284 cycles of 8.333 ns
    flops              7230 cells   25.918 mW
    clock buffers      1859 cells   13.194 mW
    logic             39157 cells    8.452 mW
    repair buffers     8802 cells    2.766 mW
    clock gates          91 cells    0.407 mW
    hold buffers        615 cells    0.069 mW
    clock buffers internal                              6.772 mW
    clock buffers switching (wire and pins below)       6.421 mW
    == flop energy: 42.3 fJ a clock edge, 55.4 fJ an output change (fit)

The register banks that decided the measures, with the share of cycles on which each flop is clocked and on which its output changes:

::

    bank                                          flops       mW  clocked  changed  idle-edge mW
    u_mem.macro_data[*]                             256    0.762    0.430    0.060         0.481
    u_rescaler.skid[*]                              128    0.672    1.000    0.000         0.649
    u_prefetch.g_slot[*].param                      512    0.658    0.246    0.014         0.602
    u_prefetch.g_slot[*].sample                     512    0.653    0.246    0.028         0.567
    u_rescaler.llr16                                 60    0.425    0.984    0.279         0.214
    u_regen.llr4                                     60    0.408    0.984    0.279         0.214
    ... fourteen more LLR banks of 60 flops at 0.397 to 0.406 mW
    u_prefetch.g_slot[*].bm_term                    256    0.345    0.246    0.029         0.282

The plan's section Low-power revision carries the tables by group, unit and bank and prices the measures from them. The unit of a logic cell is that of the registers that it feeds, shared equally where it feeds several, so the unit figures of logic and buffers are an attribution, not a measurement. The fit of flop energy ignores a flop whose input changes while its clock is held, which none of the base's gated flops had; the revision's first layout showed that cost (run record r20).

The quiet window ran through the same scripts: of its 1.537 mW, 0.700 mW are flops (0.29 mW the sequencer's and the reset synchronizers' on the clock root, 0.34 mW the decoder input registers, whose gated clocks rest while the bench keeps changing ``dec_in_data``), 0.548 mW the 26 buffers of clk and 23 of axi_clk above the unit gates, and 0.268 mW the repair buffers in front of the decoder and equalizer input registers. Every clock gate was closed on every cycle of the quiet window, which the gate activity check now holds.

Not run: a timed (glitch) simulation of any part of the design; the figures are zero-delay activity, as the idle ratio's.
