r27: release 1.5.1, the memory derivative's open checks, and one make signoff at all seven levels
=================================================================================================

Release 1.5.1 closes the checks that release 1.5 left open on the memory derivative. No target, limit or locked file changed, and no layout moved. All runs below were made on commit aafeb67 or on the commits before it that it contains, as named.

Clean checkout
--------------

Commit aafeb67 was cloned beside the locked limits (``rsync -rl --exclude pending`` of the lock into the clone), with an empty build folder and an empty home, and ``make signoff`` ran there, left to end by itself in the recipe's order. It started at 20:54 and ended at 22:50 with exit 0, 116 minutes of wall time and 753 minutes of processor time on 15 cores. A CI trial (20:55 to 21:12) and the derivative's release run (21:30 to 22:00) shared the machine. The hand-off stage rebuilt the seven levels from the sources in 21 minutes, and each level's sign-off and project checks then took 12 to 14 minutes.

.. list-table::
   :header-rows: 1

   * - level
     - DEF (sha256)
     - against
   * - base
     - 71183db2
     - release 1.5, unchanged
   * - ECO revision
     - 05627e3a
     - unchanged
   * - compact derivative with spares
     - 48c9015e
     - unchanged
   * - compact ECO revision
     - 09ca7afc
     - unchanged
   * - 132 MHz grade
     - 0b73fb53
     - unchanged
   * - low-power revision
     - 1fc0e96c
     - unchanged
   * - memory derivative
     - 9be7f410
     - unchanged

::

    SIGNOFF PASS coconut_ine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_132mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_sram64: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: every step passed

Every project check passed and every bad case was refused. Among the derivative's:

::

    IDLE PASS ratio 3.85 % (quiet 1.5430 mW over busy 40.0384 mW, limit 15 %)
    equivalence: exit 0 in build/ci/equiv_sram64
    equivalence: exit 0 in build/ci/equiv_sram64_routed
    SRAM64-COMPARE PASS all 10 runs
    SRAM64-COMPARE-BAD PASS sram64_tone_cleared refused on write_back_order
    SRAM64-BENCH PASS all 5 runs (m1 m3 m8 m11 overlap)
    SRAM64-OVERLAP-BAD PASS the held read of 0014 without its reply was refused
    SRAM64-RESET PASS 4 resets, 6 of 6 pair registers caught loaded, 2 residual words kept through rst_n with 2 replies allowed
    SRAM64-RESET-BAD PASS tests/cases/sram64_reset_keeps_even.patch refused on a residual word read after rst_n
    param_buffer mutant     PASS     expected PASS     22 s  ok
    param_buffer control    FAIL     expected FAIL      2 s  ok

With the derivative's bench cases as an extra bench, its mutant check caught 27 of 30 (90%) and 16 of 20 (80%), against 26 of 30 and 15 of 20 with the locked bench alone, and coverage rose from 98.5% and 96.5% to 99.2% of lines and 98.0% of branches. Survivors 4 and 96 are now caught. Survivors 16, 26, 30, 93, 104, 106 and 109 remain. ``make proofs`` proves 16 and 26 equivalent on the low-power revision's and the derivative's RTL, 30 and 109 are the base's mutants 28 and 107 in the same code, proved there, and 93, 104 and 106 hold a clock gate open.

Release run
-----------

``signoff run signoff/coconut_ine_sram64.toml -j 4 --release`` in the same clone, on the layout that its ``make signoff`` had built (DEF 9be7f410), in 30 minutes beside it:

::

    PASS  mutants      2 of 2 items passed, 1795 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS coconut_ine_sram64: 30 passed; not applicable: frozen, rebuilt, levels, faults

A release counts the locked bench alone, so its mutant check gave 26 of 30 and 15 of 20, and coverage 98.5% and 96.5%. No other layout moved, so the six earlier levels' release runs stand from run record r22.

Settings of the memory derivative
---------------------------------

flow/derivative_sram64.tcl gave layout 2's figures in its comments and bounded the clk chains at 1,046. Commit 6e8f86e gives the released third layout's figures (52.16%, 2,946,145 um2) and derives the bound from its 7,243 clk flops as the longest chain of an even split over the seven clk chains, 1,035. The bound is read only by the floorplan check, so the layout did not move. ``make sram64`` with 8 threads in the working tree redid every stage from synthesis, because the settings file is an input of each, and gave DEF 9be7f410 again, byte for byte, with the GDS unchanged (88d18454). The floorplan check passed on the same chains, and the joined-chain case was refused on the new bound:

::

    PASS scan chains (clk 1034 1035 1035 1034 1035 1035 1035, axi_clk 153)
    FAIL scan chains: chain 5 does not reach scan_out[5]; chain 5 holds 2070 flops, over 1035; chain 6 does not reach scan_out[6]; 7 chains hold flops, not 8; clk chains unbalanced: 1034 1035 1035 1034 1035 2070 0
    joined chains refused

Extra DRC rules
---------------

``make sram64-drc-extra DRC_JOBS=4`` ran the kit's extra deck on the derivative's final GDS (88d18454, DEF 9be7f410), flat in tiles as at the other levels (run records r15 and r21):

::

    15 tiles of about 434 x 452 um, halo 40.0 um
    PASS 0 markers in 15 tiles (15 checked here), 35 min (build/flow/sram64/coconut_ine.gds)

The run took 35 minutes of wall time and 119 minutes of processor time. The density rules were not checked, as at every other level.

Reset in mid-pair
-----------------

``make sram64-reset`` (tb/tb_sram64_reset.sv, case r1 from the model) runs two symbols of the workload at full rate, with symbol 1's fill beside pass 4 of symbol 0, and asserts ``rst_n`` alone for the minimum eight clk cycles at four starts, 0 to 3 cycles after the decoder transfer of pass 4 tone 831. In the first cycle after each reset a window read answers SLVERR with data 0, and the equalizer's sample is taken at the 451st edge. The low-power revision runs beside the device.

::

    SRAM64-RESET 4 resets of 8 cycles, 6 of 6 registers caught loaded at every age
    SRAM64-COMPARE PASS 50149 clk edges, 0 B and 2247 R responses compared
    SRAM64-RESET PASS 4 resets, 6 of 6 pair registers caught loaded, 2 residual words kept through rst_n with 2 replies allowed

Resets 1 and 3 catch ``param_even``, ``held_sample`` and ``held_param``, resets 2 and 4 ``even_sample``, ``resid_even`` and the parameter buffer. The parameter buffer never fills at full rate, so the run leaves one idle decoder cycle 12 transfers before the reset. The comparison now recognizes the residual word that the interface specification states (design review, M-15): the revision had written the even tone a cycle before the reset, so a window read of that half differs until the pair's next write, and the comparison allows only those replies. ``make sram64-reset-bad`` runs a copy whose reset keeps ``resid_even`` loaded:

::

    SRAM64-COMPARE FAIL R response 153 to a668: derivative 010007b7 00 at cycle 5437, revision 010007e3 00 at cycle 5437
    ERROR cycle 5437 (45306521): residual word of tone 820 after rst_n: 010007b7 00, expected 010007e3
    SRAM64-RESET-BAD PASS tests/cases/sram64_reset_keeps_even.patch refused on a residual word read after rst_n

The locked bench's two resets runs each find one residual word kept and no reply that differs.

AXI hold and hide path
----------------------

A channel's ready rises again only on the ``axi_clk`` edge that completes its previous response, so a request offered before that response is taken on a cycle that follows the reply, and window replies come on other cycles in the two designs. Case ``overlap`` of ``make sram64-bench`` offers six pairs of window requests, the second while the first waits. The target holds it to the counts:

::

    sram64-compare: requests held for the revision AW 2 W 2 AR 1, taken by it first AW 2 W 2 AR 1
    BENCH PASS; SRAM64-COMPARE PASS 30413 clk edges, 8 B and 1907 R responses compared; exit 0; 0 M-3 meetings
    SRAM64-BENCH PASS all 5 runs (m1 m3 m8 m11 overlap)

``make sram64-overlap-bad`` runs a copy whose ``ARREADY`` rises with the read response:

::

    SRAM64-COMPARE FAIL R response 78 to 0014: derivative 01000395 00 at cycle 10241, revision 00003810 00 at cycle 5033
    SRAM64-OVERLAP-BAD PASS the held read of 0014 without its reply was refused

Building the case found that a window read can wait across a write of its word on one side only (design review, M-16). Case ``late_read`` reads tone 401's parameter word where the final pass's write-back of tone 0 arrives. The revision answers at once, the derivative 872 cycles later after the word's own write-back, and the comparison refuses the data. The interface specification gives no outcome for this, and ``make sram64-late-read`` stays as a listed miss:

::

    SRAM64-COMPARE FAIL R response 77 to bb20: derivative 1800055f 00 at cycle 8667, revision 150004fc 00 at cycle 7795
    SRAM64-LATE-READ MISS R data of bb20: derivative 1800055f at cycle 8667, revision 150004fc at cycle 7795, 872 cycles apart

A residual read queued behind such a read on AR, and a sample read that meets a one-cycle equalizer gap inside a pair, differed the same way in trial runs that were not committed.

Mutant 26 and the bench cases in sign-off
-----------------------------------------

``make proofs`` now proves mutant 26 of the derivative's draw equivalent on two copies of the memory control, under the order of the parameter write-backs (an odd tone's write-back is the first after its even partner's, with ``param_tone`` held in between). The port comparison checks that order on every run, and ``make sram64-compare-bad`` refuses a fourth copy, one that clears ``param_tone`` between write-backs, on it (the bench alone passes that copy).

::

    param_buffer mutant     PASS     expected PASS     19 s  ok
    param_buffer reach      PASS     expected PASS      2 s  ok
    param_buffer control    FAIL     expected FAIL      3 s  ok
    SRAM64-COMPARE-BAD PASS sram64_tone_cleared refused on write_back_order

The reach and control tasks initialise 4 parameter words in place of 448 to stay short. signoff/coconut_ine_sram64.toml runs cases m1, m3, m8 and m11 as an extra bench beside the locked bench, against the model alone, since sign-off's bench cannot bind the revision. ``make signoff`` generates the cases first. The extra runs take about 1.6 s of the bench's time. An extra bench does not count at a release.

CI
--

A trial of .ci/run from a fresh clone of aafeb67, outside the lock's folder, with no home set, passed 49 of 49 steps in 1,003 s (16.7 minutes) while ``make signoff`` ran beside it. The new steps are the derivative's bench cases, its bench runs with their bad copies, and its mid-pair reset run with its bad copy.

Not run
-------

- ``make sram64-late-read`` is a listed miss and runs in neither ``make signoff`` nor CI. Its figures above come from the working tree at commit aafeb67.
- The rebuild with the derived chain bound and the extra DRC rules ran in the working tree at commit 6e8f86e. The clean checkout then gave the same DEF.
- The residual and sample meetings of design review M-16 were seen in trial runs only.
- The extra DRC rules' density checks, as at every level.
