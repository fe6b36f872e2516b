r26: release 1.5, make signoff from a clean checkout of 77132a3, release run of the memory derivative, CI trial
===============================================================================================================

Clean checkout
--------------

Commit 77132a3 was cloned beside the locked limits, with an empty build folder and an empty home, and ``make signoff`` ran there. Its hand-off stage rebuilt all seven levels from the sources. The seven DEFs:

.. list-table::
   :header-rows: 1

   * - level
     - DEF (sha256)
     - against
   * - base
     - 71183db2
     - release 1.4, unchanged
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
     - the third layout of run r25, byte for byte

The run went on in order through the base, the ECO revision, the compact derivative and the compact ECO revision with their project checks, about 16 minutes a level on the loaded machine. That order would have ended after the session's time, so the recipe's remaining steps were started by hand in the same clone, as three runs side by side: the 132 MHz grade with ``make grade-checks``; the low-power revision with ``make lp-checks``, the port comparison, the queue contract's bad case, the gate activity checks and ``make proofs``; and the memory derivative with ``make sram64-checks sram64-timing``, its port comparison with the bad copies, its bench cases and its gate activity. ``make signoff`` itself was then stopped where it reached the grade. Each command is the recipe's own, with the sign-off's threads set to 3.

::

    SIGNOFF PASS coconut_ine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_132mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL coconut_ine_sram64 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
            fail setup_slack_ns: 0.55612, recorded as 0.7978 (within 0.167)
            fail wire_length_um: 3.0375e+06, recorded as 3.1196e+06 (within 6.24e+04)

The memory derivative's only failure is the record. Commit 77132a3 still held the second layout's figures in runs/signoff.csv, and the third layout's were recorded in commit 358d8fd (run record r25). The project checks of every level that ran passed, and every bad case was refused: floorplan and spares checks, scan shift and the cut chain, the four-state check, the idle ratios (3.03%, 3.02%, 2.92%, 2.92%, 2.98% and 3.85%, the derivative's busy window 40.04 mW and quiet window 1.543 mW against its bars), equivalence of every level (exit 0, the bad netlist exit 1), the derivative's port comparison (``SRAM64-COMPARE PASS all 10 runs``, three bad copies refused), its bench cases m1 and m3 and their bad case, and its gate activity (``GATES PASS sram64 and its stalls runs``).

The low-power revision's run beside them:

::

    SIGNOFF PASS coconut_ine_lp: 31 passed; not applicable: rebuilt, levels, faults
    LP-COMPARE PASS all 10 runs
    LP-COMPARE-BAD PASS the late irq was found
    LP-QUEUE-BAD PASS the early take was found
    GATES PASS base, eco and lp, and lp's stalls runs
    GATES-BAD PASS tests/cases/lp_skid_gate_open.patch refused on u_rescaler.g_skid[0].u_gate

with its floorplan and scan checks, idle ratio (3.76%, busy 39.77 mW, quiet 1.496 mW), equivalence of the placed and routed netlists, the three earlier gate mutants refused, and all nine proof tasks ``ok``.

Memory derivative at the release commit
---------------------------------------

Commit cb2161f, which records the third layout's figures and adds the derivative's later bench cases, was cloned in the same way, and the memory derivative alone was built from its sources (``make sram64``) and signed off there. Its DEF is again 9be7f410, and the whole run passed, record included:

::

    SIGNOFF PASS coconut_ine_sram64: 30 passed; not applicable: frozen, rebuilt, levels, faults
    setup_slack_ns=0.55612 hold_slack_ns=0.044533 power_mw=14.908

Release run
-----------

``signoff run signoff/coconut_ine_sram64.toml --release`` on the third layout (DEF 9be7f410) in a clone of commit 358d8fd, beside the lock:

::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS coconut_ine_sram64: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release runs of the six earlier levels were not repeated. Their DEFs are release 1.4's byte for byte, on which ``signoff run --release`` passed at all six (run record r22).

CI
--

A trial of .ci/run from a fresh clone of 77132a3, with no home set, passed 46 of 46 steps in 1,038 s (17.3 minutes), against 36 steps in 696 s at release 1.4. The new steps are the derivative's sources, placement, floorplan check and its two bad cases, early sign-off, function sign-off, port comparison, its bad copies and its gate activity. The clean checkout's run shared the machine for the whole trial.

Not run
-------

- The kit's extra DRC rules on the memory derivative.
- ``make signoff`` left to end by itself in order: its last three levels ran side by side by hand, as above, and the derivative's project checks were not repeated at commit cb2161f, whose later bench cases ran in the working tree (``make sram64-bench``, all four cases PASS).
