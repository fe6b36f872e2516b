r16: release 1.2, every level from a clean checkout
====================================================

``make signoff`` ran from a fresh clone of commit 8967993, placed beside the locked limits, with an empty build folder and an empty home. It rebuilt the base, the ECO revision, the compact derivative with spares and the compact ECO revision from the sources, wrote every hand-off folder, and ran the whole sign-off and the project's checks at each level.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - sign-off
     - project checks
     - DEF (sha256, first 16)
   * - ``coconut_ine``
     - SIGNOFF PASS, 30 passed
     - floorplan and its bad case, clock report, scan shift and its cut chain, four-state check and its bad case, idle ratio 3.03%, equivalence and its bad netlist: all pass
     - 71183db2ad6ca4d9, release 1.0's
   * - ``coconut_ine_eco``
     - SIGNOFF PASS, 31 passed
     - scan shift, four-state check, idle ratio 3.02%, clock report, equivalence to the patched RTL: all pass
     - 05627e3af9441f3e, release 1.0's
   * - ``coconut_ine_compact``
     - SIGNOFF PASS, 30 passed
     - floorplan, its bad case and the bad spares case, clock report, scan shift, four-state check, idle ratio 2.92%, equivalence: all pass
     - 48c9015e040dc0e9, run r14's
   * - ``coconut_ine_compact_eco``
     - SIGNOFF PASS, 31 passed (frozen 9 of 9, record 22 of 22)
     - scan shift through all 8 chains (2,104 cycles) and its cut chain, four-state check and its bad case, idle ratio 2.92%, clock report (skew 0.355 ns, insertion 1.823 ns), equivalence to the patched RTL: all pass (run by hand, 7.6 min)
     - 09ca7afcc4b01b02, run r14's

The hand-off read-back of the compact ECO revision, each mode and corner in a fresh timer, agreed with the flow within 0.2 ps (func setup +0.9546 ns, hold +0.0800 ns).

The run was not left to end by itself. While the compact ECO revision's sign-off was running, a command on the same machine that was meant to stop the extra DRC runs of the working tree matched ``make --no-print-directory`` and ended ``make signoff`` (``make: *** [Makefile:276: signoff] Terminated``, after 100 minutes). The sign-off process of that level survived, wrote to the same log and ended with ``SIGNOFF PASS coconut_ine_compact_eco: 31 passed``. The last step of ``make signoff``, ``make compact-eco-checks``, was then run by hand in the same clone. Every other step had ended before the stop.

Release runs
------------

``signoff run --release`` in the same clone:

::

    SIGNOFF PASS coconut_ine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_compact_eco: 31 passed; not applicable: rebuilt, levels, faults

Each release run noted that the kit's extra rules were not run, as for a release of over 10,000 cells; run record r15 has them. The release runs and the extra DRC runs of the working tree shared the machine, so their times say little.

CI
--

A trial of .ci/run from a fresh clone of commit 8967993 with no home set passed 18 of 18 steps in 13 min 1 s, while the clean-checkout run above used most of the machine.
