r28: the memory derivative's reset in mid-pair with longer holds
=================================================================

Release 1.5.1's reset run (run record r27) resets the memory derivative at full rate, where each pair register holds data for one cycle at a time. This record adds two kinds of traffic in which four of them hold data longer: streams that idle after each word (holds of up to 4 cycles) and decoder stalls (holds of 10 cycles). No RTL, target, limit, layout or locked file changed. The bench changes are commits 19dd297 and d5508f6, their targets 32fc042 and 566a3c7, and ``make signoff`` and CI run them from 0d95bee and 3d953a2.

The held run
------------

``make sram64-reset-held`` runs tb/tb_sram64_reset.sv with ``+gap=3 +sweep=16``. From decoder transfer 3,456 to the end of pass 4 both streams idle 3 cycles after every word. The write-back's even halves then wait 3 cycles for their partners, and the prefetch, held back by its full queue, reads one tone every 4 cycles, so ``resid_even``, ``param_even``, ``held_sample`` and ``held_param`` hold data for 1 to 4 cycles. ``even_sample`` and the parameter buffer hold data for one cycle at any rate (the even sample is written alone when its partner does not follow, and the buffer is written in the next cycle). One idle decoder gap of 4 cycles after transfer 3,510 shifts the prefetch by half a pair period against the write-back pairs in flight, so that one pair meets an even prefetch read and fills the buffer. Sixteen resets of the specification's minimum eight cycles start 0 to 15 cycles after the decoder transfer of pass 4 tone 823. Working tree at commit 32fc042:

::

    streams idle 3 cycles after every word from decoder transfer 3456 to the end of pass 4, decoder idle 4 cycles after transfer 3510, 16 resets from transfer 3512
    register even_sample: caught loaded by 2 of 16 resets, ages held in traffic 1
    register resid_even: caught loaded by 4 of 16 resets, ages held in traffic 1 2 3 4
    register param_even: caught loaded by 8 of 16 resets, ages held in traffic 1 2 3 4
    register held_sample: caught loaded by 5 of 16 resets, ages held in traffic 1 2 3 4
    register held_param: caught loaded by 5 of 16 resets, ages held in traffic 1 2 3 4
    register parameter buffer: caught loaded by 1 of 16 resets, ages held in traffic 1
    SRAM64-RESET 16 resets of 8 cycles, 6 of 6 registers caught loaded at every age
    BENCH PASS
    SRAM64-COMPARE PASS 112167 clk edges, 0 B and 3205 R responses compared
    sram64-compare: rst_n in mid-pair: 4 residual words kept, 4 replies differed within the allowance
    SRAM64-RESET-HELD PASS 16 resets, 6 of 6 pair registers caught loaded at every age held, 4 of them held over one cycle

Resets 9 to 12 caught tone 822's residual in ``resid_even`` at ages 1 to 4, and each read its word back with pass 3's values (``06000fb1``, ``f7002c89``) where the low-power revision returned pass 4's, the outcome that the interface specification states. Resets 1 to 7 and 13 to 15 found no even residual waiting, between the write-back's pairs, and skipped only that word's check. All 7,168 outputs after the last reset were exact and latency was 17 on all 63,328 outputs. The target took 17 s of wall time.

The settings came from trial runs that were not committed: at full rate the buffer never fills in this traffic (gaps of 1 to 6 cycles, no idle gap), an idle gap of 4 cycles was the only one of 1 to 8 that filled it, and starting the sweep at tone 831 or 819 left waiting residual words whose neighbours pass 4 does not change (tones 828 and 816), which the run refuses.

Stall runs
----------

``make sram64-reset-stall`` runs the full-rate traffic twice with ``+stall=10 +sweep=16``. The decoder holds ``dec_out_ready`` low for 10 cycles once 3,520 decoder transfers have been taken (the last is pass 4 tone 831), and in the second run once 3,521 have. The datapath stops, and the prefetch stops when its queue is full: after an even tone's read in the first run, so that ``held_*`` hold the odd half through the stall, and in the second the write-back stops after an even tone, so that ``resid_even`` and ``param_even`` hold it. The sixteen resets start 0 to 15 cycles after the stall begins, and the bench counts ages of 8 and over as 8. Tones inside the block during a stall reach the output late, and the latency check skips them. Working tree at commit 566a3c7:

::

    SRAM64-RESET-STALL PASS stall from transfer 3520: 16 resets, 6 of 6 pair registers caught loaded at every age held, held_sample,held_param to age 8 and over
    SRAM64-RESET-STALL PASS stall from transfer 3521: 16 resets, 6 of 6 pair registers caught loaded at every age held, resid_even,param_even to age 8 and over

In the first run the comparison covered 109,219 clk edges and kept 2 residual words. In the second it covered 109,235 and kept 14: tone 820 at reset 1, 822 at reset 3, and 824 at resets 5 to 16. Each was read back with pass 3's values where the low-power revision returned pass 4's. 46 and 45 outputs were in the block during a stall and were not timed, and latency was 17 on every other output (63,213 and 63,229). The target took 24 s of wall time. The stall tones came from trials of stalls starting after 3,518 to 3,521 transfers: the prefetch stops after an even read when the stall starts after an even number of transfers and the write-back after an odd one.

Bad cases
---------

``make sram64-reset-held-bad`` and ``make sram64-reset-stall-bad``, working tree at commits 32fc042 and 566a3c7:

::

    SRAM64-RESET 3 resets of 8 cycles, 0 of 6 registers caught loaded at every age
    SRAM64-RESET-HELD-BAD PASS a sweep of 3 resets refused on an age not caught
    SRAM64-COMPARE FAIL R response 709 to a66c: derivative 070010b6 00 at cycle 41135, revision 06000fb1 00 at cycle 41135
    SRAM64-RESET-HELD-BAD PASS tests/cases/sram64_reset_keeps_even.patch refused on a residual word read after rst_n
    SRAM64-COMPARE FAIL R response 239 to a66c: derivative 070010b6 00 at cycle 10353, revision 06000fb1 00 at cycle 10353
    ERROR cycle 10353 (86271549): residual word of tone 822 after rst_n: 070010b6 00, expected 06000fb1
    SRAM64-RESET-STALL-BAD PASS tests/cases/sram64_reset_keeps_even.patch refused on a residual word read after rst_n

The short sweep reports ``param_even`` not caught at age 4 and the other five registers never caught. The full-rate run (``make sram64-reset``) gave the figures of run record r27 again, unchanged.

CI
--

A trial of .ci/run from a fresh clone of 0d95bee, outside the lock's folder, with no home set, passed 49 of 49 steps in 996 s (16.6 minutes), with the held run in its step ``sram64-reset`` (23 s). A trial from a fresh clone of 3d953a2, in the same way, passed 49 of 49 steps in 995 s (16.6 minutes) beside the ``make signoff`` below, and its step ``sram64-reset`` ran the full-rate, held and stall runs with their bad cases in 46 s.

Clean checkout
--------------

Commit 3d953a2 was cloned beside the locked limits, with an empty build folder and an empty home, and ``make signoff`` ran there, left to end by itself in the recipe's order. It started at 23:41 and ended at 01:30 with exit 0, 109 minutes of wall time and 731 minutes of processor time on 15 cores; the CI trial above shared the machine for its first 17 minutes. A first run of the same kind from a clone of 0d95bee was stopped after 20 minutes, in its hand-off stage, when the stall runs were added, and gave no result. The seven DEFs are release 1.5.1's byte for byte: 71183db2, 05627e3a, 48c9015e, 09ca7afc, 0b73fb53, 1fc0e96c and 9be7f410.

::

    SIGNOFF PASS coconut_ine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_132mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_sram64: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SRAM64-RESET PASS 4 resets, 6 of 6 pair registers caught loaded, 2 residual words kept through rst_n with 2 replies allowed
    SRAM64-RESET-HELD PASS 16 resets, 6 of 6 pair registers caught loaded at every age held, 4 of them held over one cycle
    SRAM64-RESET-STALL PASS stall from transfer 3520: 16 resets, 6 of 6 pair registers caught loaded at every age held, held_sample,held_param to age 8 and over
    SRAM64-RESET-STALL PASS stall from transfer 3521: 16 resets, 6 of 6 pair registers caught loaded at every age held, resid_even,param_even to age 8 and over
    make signoff: every step passed

Every project check passed and every bad case was refused, with the figures of run record r27 at every level.

Not run
-------

- Stalls of other lengths and at other tones, and a stall together with throttled streams.
- Resets in other passes and fills, window writes merging into waiting data at the reset, ``axi_rst_n`` or both resets together in mid-pair, and a random start state.
- No release run: no layout moved, so the release runs of run records r22 and r27 stand.
