r29: release 1.5.2, window accesses across a datapath access and the remaining reset runs
==========================================================================================

Release 1.5.1 left two kinds of item open at the memory derivative: a window read that the derivative serves long after the low-power revision, across a write of its word, had no stated outcome (design review M-16), and its reset runs left out ``axi_rst_n``, both resets together, window merges at a reset, the bank swap and a random start. This record closes both without changing RTL, a limit, a locked file or a layout. The release commit is 04d6c57.

Window reads
------------

The base's table of requests that meet gave no outcome for a window read that meets a write of its word. The RTL serves a read in the first cycle in which the datapath leaves its macro free, and the read sees every write that the memory control took in that cycle or earlier (in the derivative, an even half that arrives in the serving cycle is bypassed to the reply). The interface specification now states this once, in section Requests that meet, and its section Memory derivative names the three cases in which the two designs serve one read on different cycles with the word written in between.

The port comparison keeps an image of the window's eight slots for each design, from the initialisation, the datapath's writes as they reach the memory control and the window writes as they are granted, and checks every window reply of both designs against its word in the serving cycle. A read-data difference is allowed only where the designs served the read on different cycles and their images agreed in both cycles. Working tree at commit 7b86cc9:

::

    sram64-compare: R response 77 to bb20 served at cycle 8659 by the derivative and 7787 by the revision, each with the word as it stood then: derivative 1800055f, revision 150004fc
    SRAM64-LATE-READ PASS late_read: 1 of 1 reads served on another cycle, each with the word as it stood then
    sram64-compare: R response 78 to ab68 served at cycle 8671 by the derivative and 7799 by the revision, each with the word as it stood then: derivative ff08b180, revision ff08b1ae
    SRAM64-LATE-READ PASS late_read_resid: 2 of 2 reads served on another cycle, each with the word as it stood then
    sram64-compare: R response 77 to 8be8 served at cycle 5555 by the derivative and 5553 by the revision, each with the word as it stood then: derivative 75dc2c41, revision 75ebe0ba
    SRAM64-LATE-READ PASS late_read_sample: 1 of 1 reads served on another cycle, each with the word as it stood then
    SRAM64-COMPARE FAIL cycle 8663 (72192.945 ns): window_read derivative 150004fc, word bb20 as it stood when served at cycle 8659: 1800055f
    SRAM64-LATE-READ-BAD PASS tests/cases/sram64_late_snoop.patch refused on the word before its write-back, with the reply paired exactly

The residual case reads tone 437 because tone 401's residual is the same in passes 3 and 4. The sample case needs a second idle cycle earlier in the symbol (before sample 100), because a request can first meet the memory control only on every other clk cycle and the gap in symbols 2 and 3 fell on the other one. The bad copy answers the late read with the half that the final pass's prefetch read of the word returned while the read waited, which is also the revision's reply, so only the check against the image can refuse it. On the ten runs of ``make sram64-compare`` every reply of both designs matched its word (1,792 to 1,868 reads a run, each word known in full).

Window writes
-------------

The AXI reset sweep with the request seen one cycle before an even residual arrives found the same effect for writes (design review M-17). The revision's even macro is free in that cycle, so it writes the bytes at once and the datapath's even write overwrites them a cycle later, while the derivative is busy with the pair before and merges the bytes into the arriving residual, where they stay until the next pass. The base's rule that the later write in cycle order stays gives both outcomes, so the specification states the cases in the derivative's section rather than the RTL changing: the parameter case, where the revision takes a write in a free cycle of a final pass and the derivative only after the prefetch, follows from the 64-bit macro being busy through the pass.

The comparison pairs each window write between the designs by slot, word, data and strobe. Where the two grants fall on each side of a datapath write or prefetch read of the word, it allows the word's replies, each still checked against its own design's image, and a prefetch read of the word while it differs allows its tone's output as an M-3 meeting would. Working tree at commit 3d98ef0, with the sweep's target at 5b08d58:

::

    sram64-compare: window write to 84b0 granted at cycle 1110 by the derivative and 1109 by the revision, across the datapath's access to tone 600: the word is 3f175a5a and 3f179c67
    SRAM64-WRITE-ORDER PASS early_write: 1 window write granted on other cycles across the datapath's access, each design with its own outcome
    sram64-compare: window write to bb20 granted at cycle 5017 by the derivative and 4145 by the revision, across the datapath's access to tone 401: the word is 15000ef4 and 04000f56
    SRAM64-WRITE-ORDER PASS late_write: 1 window write granted on other cycles across the datapath's access, each design with its own outcome
    SRAM64-WRITE-ORDER-BAD PASS tests/cases/sram64_merge_lanes.patch refused on the read of the merged half
    SRAM64-RESET-AXI-EARLY PASS 7 merges granted a cycle after the revision's write, across the datapath's write, each design with its own outcome

In ``late_write`` the revision's tone 401 reads the written word in symbol 0's final pass and its output differs there, before the derivative has granted the write, so the allowance must start at the earlier grant. A first version that judged the pair only at the later grant refused that output. In the bench's m3 case the full-rate write of finding M-10 is also reported as granted on other cycles across the pair's read, with the same one output allowed as M-3 gives it.

Reset runs
----------

Each run is a mode of tb/tb_sram64_reset.sv with the revision bound beside the derivative, and each must pass the bench, the comparison and its own counts. The results are those of the release run below, which gave the same lines as the single runs made before it, and the wall times are those of single runs at commit 36b7c2b:

.. list-table::
   :header-rows: 1

   * - target
     - result
     - wall time
   * - ``sram64-reset-axi``
     - ``axi_rst_n`` alone for 4 axi_clk cycles around 9 writes and 9 reads of an arriving even residual half: 7 merges and 7 bypasses granted before the reset, every outcome seen (dropped, granted in the last axi_clk cycle with the reply dropped, reply given), both designs on the same side of the reset
     - 3 s
   * - ``sram64-reset-axi-early``
     - the same with the request seen a cycle before the arrival: 7 merges reported as granted on other cycles across the datapath's write
     - 3 s
   * - ``sram64-reset-both``
     - 4 resets of both together at the minimum length in mid-pair, 6 of 6 pair registers caught loaded, a read and a write held through each release taken at the fourth axi_clk edge and answered SLVERR
     - 5 s
   * - ``sram64-reset-merge``
     - 16 resets across a window write merged into tone 824's residual held by a decoder stall: 2 dropped before the grant, 1 granted in the last cycle and lost (SLVERR), 7 pairs lost after an OKAY reply with the bytes kept on the earlier word, 6 written with their pair
     - 8 s
   * - ``sram64-reset-merge-arrival``
     - 6 resets at a merge into the arriving residual at full rate: 2 B responses OKAY from the derivative and SLVERR from the revision, which granted a cycle later
     - 7 s
   * - ``sram64-reset-swap``
     - 14 resets at the bank swap into pass 1 of symbol 1 (``even_sample``, ``held_*`` caught) and 10 at the wrap into pass 4 (``resid_even`` too), every output, residual and parameter word after the last reset exact
     - 10 s
   * - ``sram64-reset-random``
     - seeds 15, 23 and 30, ``rst_n`` alone and both resets: every pair register loaded as drawn one cycle before the reset and empty through it, the first accesses answered as specified, 7,168 outputs exact
     - 24 s

Each has a bad case that must be refused: a 4-reset sweep on an outcome not seen (axi), the copy that keeps ``resid_even`` (both, merge), a 4-reset sweep on a register not caught (swap), the copy that keeps ``param_even`` (random), and the copy that merges the wrong residual bytes in the early and arrival sweeps (``sram64-reset-early-bad``), which the comparison refuses on a word read back where it would otherwise allow the designs to differ.

The merge run showed that a window write merged into ``resid_even`` is also written to the word's even half in its grant cycle, so a reset that drops the pair keeps the bytes on the earlier word. The arrival run showed that a write granted in the last two cycles before ``rst_n`` is answered by its own grant cycle and the axi_clk phase, so one write can get OKAY from one design and SLVERR from the other. Section Resets of the interface specification now states both, and the comparison allows OKAY against SLVERR only for a write whose two grants were on different cycles with the later one in the last two cycles before the reset.

The random start run redraws the derivative's clk-domain state one cycle after ``rst_n`` falls, so that the one-cycle registers are loaded when the domain enters reset. Each full flag is drawn on its own and about one seed in 64 loads all six. The first three of seeds 1 to 48 that do are taken, and every such seed passed. Before the change at commit f05e92d the comparison judged the drawn cycle and refused most of these seeds on states that traffic cannot reach (a window reply without a request, an odd write-back without its pair), so its memory-control checks now start once the domain has been in reset and skip the cycle that ends as it enters reset, whose macro requests the reset clears. The existing runs gave the same results after that change.

Sign-off of the derivative
--------------------------

The derivative's sign-off configuration runs tb/tb_sram64_cases.sv as an extra bench, and that file gained the gap and idle triggers. ``signoff run signoff/coconut_ine_sram64.toml -j 8`` on the released layout (9be7f410) with the working tree of commit 3d98ef0 gave SIGNOFF PASS in 16 min 41 s, with the mutant check at 86.7% by the locked bench alone and survivors 16, 26 and 30 with the extra bench, as in run record r27.

Release run
-----------

``make signoff`` from a clean checkout of 04d6c57 in /work/rel29, beside the locked limits, with an empty build folder (/var/cache/coconut_ine/rel29build) and home, was started with ``env -i`` and left to end by itself in the recipe's order. It rebuilt every level from the sources and ended with ``make signoff: every step passed`` (exit 0) after 105 min 12 s of wall time:

::

    SIGNOFF PASS coconut_ine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_132mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_sram64: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: every step passed

.. list-table::
   :header-rows: 1

   * - level
     - DEF (sha256, first 8)
     - setup (ns)
     - hold (ns)
   * - ``coconut_ine``
     - 71183db2
     - +0.819
     - +0.021
   * - ``coconut_ine_eco``
     - 05627e3a
     - +0.820
     - +0.021
   * - ``coconut_ine_compact``
     - 48c9015e
     - +0.732
     - +0.067
   * - ``coconut_ine_compact_eco``
     - 09ca7afc
     - +0.732
     - +0.067
   * - ``coconut_ine_132mhz``
     - 0b73fb53
     - +0.282
     - +0.039
   * - ``coconut_ine_lp``
     - 1fc0e96c
     - +0.719
     - +0.056
   * - ``coconut_ine_sram64``
     - 9be7f410
     - +0.556
     - +0.045

The seven DEFs are those of release 1.5.1 byte for byte, and so are the figures. Every project check in the recipe passed, the new runs above among them, with the lines quoted in this record.

A .ci/run trial from a fresh clone of 04d6c57 in /var/cache/coconut_ine/citrial29, with no HOME, ran beside the release run and passed 50 of 50 steps in 1,144 s (19 min 4 s). Its largest steps were the function sign-off (537 s) and the derivative's reset runs (123 s). The margin to the 20 minutes is small, and a trial alone on the machine was not run.

Not run or left out
-------------------

- No bad copy aims at the allowance for B responses across ``rst_n``, and the allowance for sample and parameter words after a write granted on other cycles allows a tone's group from the next symbol on, which is wider than the outcome.
- That a write granted in the cycle before the last one ahead of ``rst_n`` is done rests on the RTL. The runs show done writes only when granted two cycles or more before.
- The reset runs still leave out the items of the Testbench notes' section Left out.
