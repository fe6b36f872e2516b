r22: release 1.4, make signoff from a clean checkout of 13105a0 and release runs, SIGNOFF PASS at all six levels
================================================================================================================

Commit 13105a0 was cloned beside the locked limits, with an empty build folder and an empty home, and ``make signoff`` ran there. It rebuilt every level from the sources, the low-power revision from its patches with its own synthesis, wrote every hand-off folder and read it back, compared the revision's hand-off LEF with the base's, ran the whole sign-off at each level and the project's checks on each, the port comparison and the gate activity check among them, and ended by itself:

::

    SIGNOFF PASS coconut_ine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_132mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_lp: 31 passed; not applicable: rebuilt, levels, faults
    make signoff: every step passed

It took 101 minutes, on a machine that a trial of the CI script, release runs and the kit's extra DRC rules on the revision shared for most of it. The lock was compared and passed at each level.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - level
     - DEF (sha256)
     - same as
   * - ``coconut_ine``
     - 71183db2...
     - release 1.0
   * - ``coconut_ine_eco``
     - 05627e3a...
     - release 1.0
   * - ``coconut_ine_compact``
     - 48c9015e...
     - run r14, release 1.2
   * - ``coconut_ine_compact_eco``
     - 09ca7afc...
     - run r14, release 1.2
   * - ``coconut_ine_132mhz``
     - 0b73fb53...
     - the second layout of run r17, release 1.3
   * - ``coconut_ine_lp``
     - 1fc0e96c...
     - the fifth layout of run r20

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - setup (sign-off)
     - hold (sign-off)
     - power on the workload (sign-off)
     - idle ratio
   * - ``coconut_ine``
     - +0.819 ns
     - +0.021 ns
     - 18.29 mW
     - 3.03%
   * - ``coconut_ine_eco``
     - +0.820 ns
     - +0.021 ns
     - 18.30 mW
     - 3.02%
   * - ``coconut_ine_compact``
     - +0.732 ns
     - +0.067 ns
     - 18.11 mW
     - 2.92%
   * - ``coconut_ine_compact_eco``
     - +0.732 ns
     - +0.067 ns
     - 18.11 mW
     - 2.92%
   * - ``coconut_ine_132mhz``
     - +0.282 ns
     - +0.039 ns
     - 19.65 mW
     - 2.98%
   * - ``coconut_ine_lp``
     - +0.719 ns
     - +0.056 ns
     - 14.61 mW
     - 3.76% (busy 39.773 mW, quiet 1.4955 mW)

Every project check passed at every level: floorplan checks and their bad cases, the revision's chain bound and its bad case, clock reports (the revision 0.358 ns of skew and 2.090 ns of insertion at the tree stage), scan shift through all 8 chains with the cut chain found, the four-state checks and their bad cases, the idle ratios with the revision's windows and bars, equivalence (the revision's placed and routed netlists EQUIVALENT to its patched RTL), the revision's LEF equal to the base's with a moved pin refused, the port comparison on all ten bench runs with the late ``irq`` refused, and the gate activity check at the base, ECO and revision RTL with the three power mutants refused.

Release runs
------------

``signoff run signoff/NAME.toml --release`` in the same clone, after the builds of ``make signoff``:

::

    SIGNOFF PASS coconut_ine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_132mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_lp: 31 passed; not applicable: rebuilt, levels, faults

The low-power revision's release run also passed in the working tree, on the same layout, before the clean checkout's.

CI
--

A trial of .ci/run from a fresh clone of 13105a0, with no home set, passed 34 of 34 steps in 11 min 25 s, on the machine that the clean-checkout run above shared. The revision's sources, synthesis, placement, floorplan and scan checks, early sign-off and bench, the port comparison, the gate activity check and the design-file check, each with its bad case, are among them.
