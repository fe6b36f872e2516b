r18: release 1.3, make signoff from a clean checkout of ec7511b and release runs, SIGNOFF PASS at all five levels
===================================================================================================================

Commit ec7511b was cloned beside the locked limits, with an empty build folder (a link to an empty cache folder) and an empty home, and ``make signoff`` ran there. It rebuilt every level from the sources, wrote every hand-off folder and read it back, ran the whole sign-off at each level and the project's checks on each, and ended by itself:

::

    SIGNOFF PASS coconut_ine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_132mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: every step passed

It took 72 minutes, while the release runs below and, for its first ten minutes, a trial of the CI script shared the machine. The lock was compared and passed at each level.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - level
     - DEF (sha256)
     - same as
   * - ``coconut_ine``
     - 71183db2ad6ca4d9...
     - release 1.0
   * - ``coconut_ine_eco``
     - 05627e3af9441f3e...
     - release 1.0
   * - ``coconut_ine_compact``
     - 48c9015e040dc0e9...
     - run r14, release 1.2
   * - ``coconut_ine_compact_eco``
     - 09ca7afcc4b01b02...
     - run r14, release 1.2
   * - ``coconut_ine_132mhz``
     - 0b73fb53a3af9818...
     - the second layout of run r17

The functional constraints now take the clk period from a variable, and the released levels' layouts did not change.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - setup (sign-off)
     - hold (sign-off)
     - clock report, tree stage
     - idle ratio
   * - ``coconut_ine``
     - +0.819 ns
     - +0.021 ns
     - 0.302 ns skew, 2.059 ns insertion
     - 3.03%
   * - ``coconut_ine_eco``
     - +0.820 ns
     - +0.021 ns
     - 
     - 3.02%
   * - ``coconut_ine_compact``
     - +0.732 ns
     - +0.067 ns
     - 0.355 ns, 1.823 ns
     - 2.92%
   * - ``coconut_ine_compact_eco``
     - +0.732 ns
     - +0.067 ns
     - 0.355 ns, 1.823 ns
     - 2.92%
   * - ``coconut_ine_132mhz``
     - +0.282 ns
     - +0.039 ns
     - 0.321 ns, 2.115 ns
     - 2.98%

Every project check passed at every level: floorplan checks and their bad cases, clock reports, scan shift through all 8 chains with the cut chain found, the four-state checks and their bad cases, the idle ratios, and equivalence (EQUIVALENT for the base's placed netlist, with the bad netlist refused, the ECO revisions' routed netlists, the compact's placed netlist, and the grade's placed and routed netlists).

Release runs
------------

``signoff run signoff/NAME.toml --release`` in the same clone, after the builds of ``make signoff``:

::

    SIGNOFF PASS coconut_ine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_132mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI
--

A trial of .ci/run from a fresh clone of ec7511b, with no home set, passed 22 of 22 steps in 9 min 48 s, the grade's synthesis, placement, floorplan check, early sign-off and bench among them.
