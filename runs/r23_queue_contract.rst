r23: the low-power revision's mutant 16 proved under the queue contract, the contract checked on every bench run; make signoff from a clean checkout of fc964fc
===============================================================================================================================================================

What changed
------------

No RTL, constraint or layout script changed. Three checks were added:

- ``tb/tb_lp_shadow.sv`` checks the revision's prefetch queue contract on every bench run of the port comparison (``LP-QUEUE``). The mixture may take a tone's terms only on an edge after the one that wrote its bm. ``make lp-compare`` now passes a run only with ``LP-QUEUE PASS`` as well.
- ``make lp-queue-bad`` runs the workload on a copy of the revision whose prefetch reads return one ``clk`` cycle late (tests/cases/lp_late_read.patch). It passes only when the check reports an early take.
- ``make proofs`` has three new tasks, ``rho_reset``. They prove the revision's mutant 16 (``u_prefetch.g_slot[7].rho_term`` never reset) equivalent by induction on the revision's prefetch unit, under the contract (tests/proofs, notes). ``make proofs`` now runs in CI and at the end of ``make signoff``.

The plan and the run records r02, r06, r10, r17, r18 and r22 were reworded without the first person. No figure changed.

Runs in the working tree (commit fc964fc)
-----------------------------------------

``make lp-compare``, ten bench runs of design.json:

::

    run 1 (+test=workload): BENCH PASS; LP-QUEUE PASS 14336 takes, each after its entry's bm write (fewest entries ready at a take: 1); LP-COMPARE PASS 46228 clk and 23114 axi_clk edges compared
    run 4 (+test=axi): ... LP-QUEUE PASS 25088 takes ...
    run 10 (+test=short ...): ... LP-QUEUE PASS 3584 takes ...
    LP-COMPARE PASS all 10 runs

In every run the fewest entries ready at a take is 1. At full rate the queue is exactly one edge ahead of the chain, as the plan's read issue rule says. A late read therefore breaks the contract at once.

``make lp-queue-bad``:

::

    LP-QUEUE FAIL cycle 1487 (12387.004 ns): terms taken with 0 entries written and not taken
    BENCH PASS
    lp-queue: 10704 of 10752 takes came before their entry's bm write
    LP-QUEUE-BAD PASS the early take was found

The bench passes that copy because it judges only the base. The port comparison is not run on it.

``make proofs``:

::

    rho_reset    mutant     PASS     expected PASS      2 s  ok
    rho_reset    reach      PASS     expected PASS      3 s  ok
    rho_reset    control    FAIL     expected FAIL      2 s  ok

The ``reach`` task reaches the first take from slot 7 at step 39 of 48 with the contract in force. The ``control`` task, without the contract, breaks ``same_rho`` at step 15. The six earlier tasks gave their expected results.

Limits of what was shown
------------------------

- The proof takes the contract as an assumption. The contract is argued from the RTL in the mutant proofs notes and checked on the ten bench runs. It is not proved on the whole block.
- Sign-off's mutant check runs only the locked bench, so it still counts mutant 16 among the survivors (28 of 30 in the revision's draw).
- The proof covers functional mode (``scan_en`` low), the mode in which sign-off's mutant check judges.

make signoff from a clean checkout
----------------------------------

Commit fc964fc was cloned beside the locked limits, with an empty build folder and an empty home, and ``make signoff`` ran there. It ended by itself after 79 minutes. For its first 12 minutes the CI trial below shared the machine.

::

    SIGNOFF PASS coconut_ine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_132mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_lp: 31 passed; not applicable: rebuilt, levels, faults
    make signoff: every step passed

The six DEFs are release 1.4's byte for byte (sha256 71183db2..., 05627e3a..., 48c9015e..., 09ca7afc..., 0b73fb53..., 1fc0e96c...). Sign-off's figures equal r22's: setup +0.819 / +0.820 / +0.732 / +0.732 / +0.282 / +0.719 ns, hold +0.021 / +0.021 / +0.067 / +0.067 / +0.039 / +0.056 ns, workload power 18.29 / 18.30 / 18.11 / 18.11 / 19.65 / 14.61 mW. Every project check passed, each bad case was refused, and the new steps passed as above: ``LP-COMPARE PASS all 10 runs``, ``LP-QUEUE-BAD PASS``, and all nine proof tasks ``ok``. The release runs of r22 were not repeated, since no layout changed.

CI
--

A trial of .ci/run from a fresh clone of fc964fc, with no home set, passed 36 of 36 steps in 11 min 36 s (696 s). The new steps were ``lp-queue-bad`` (2 s) and ``proofs`` (28 s).
