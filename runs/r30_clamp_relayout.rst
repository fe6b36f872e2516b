r30: every level laid out again with the VAR_BG_INIT clamp, sign-off with the clock goals
=========================================================================================

A VAR_BG_INIT write under 16 was stored as it came, although the interface specification clamps it to [16, 2^24 - 1], so a write of 0 gave every tone vb = 0 after the next ``rst_n`` and the reciprocal a zero input. Commit bebabde merges the write's strobed bytes into the field and clamps the result to at least 16 in ``rtl/ine_regs.sv``, which every level carries unpatched. Every level was therefore synthesized and laid out again from that RTL, and the locked limits now also hold sign-off's goals on clock skew (at most 0.6 ns) and insertion delay (at most 2.7 ns). The project's clock report now fails a level whose final database, with its extracted wires, misses either target or the ECO's free leaf slots.

Layouts were built in /work/main with 4 threads a stage and the sign-off runs made there with ``-j 4`` or ``-j 6`` beside each other. The final sources of the seven layouts are those of commit 5357417.

What the new layouts needed
---------------------------

- The ECO script stopped on its own fanout check (``u_regs.win_read_request (9)``). The relaid base leaves that register's net at the fanout limit of 8, and the threshold's read select takes one more load. The patch now hands a full base net's two loads nearest the new cell to a new buffer before it adds a load (commit 1f87a6e). One buffer was added, so the ECO adds 97 cells instead of 96.
- The compact derivative failed the floorplan check's spare reach. The write-back allotment's centre fell 19 um from lattice group 4_3, and that group's spare flop was pushed 58 um from its place against a reach of 40 um. The lattice groups now take their slots before the allotments (commit d23cdae). Every lattice group is then within 28.4 um, and the allotments within 83.4 um against 120 um.
- The compact ECO revision's frozen check names the spare flops that the metal-only ECO renames. It now lists the eight register-bank flops that the ECO takes on the new compact layout (commit 21a5374).

Figures
-------

Sign-off runs (``signoff run signoff/LEVEL.toml --record``; the base, the ECO revision and the first compact layout ran whole without ``--record`` and then with ``--only size,placement,routing,power,slack,parasitics,corners,record``). Every check passed at every level except ``record`` before the new figures were written, and the memory derivative's coverage and mutants, which need its bench cases built first (``make sram64-bench-cases``) and then passed alone::

    SIGNOFF PASS coconut_ine_132mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS coconut_ine_lp: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS coconut_ine_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS coconut_ine_compact_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 572 s        (memory derivative, --only coverage,mutants)

.. list-table::
   :header-rows: 1

   * - level
     - DEF
     - setup, hold (ns, sign-off)
     - release 1.5.2
     - clock skew, latency (ns, sign-off)
     - insertion, skew (ns, clock report, final database)
     - power (mW)
   * - base
     - 35e6aac9
     - +0.691, +0.059
     - +0.819, +0.021
     - 0.166, 2.012
     - 2.001, 0.383
     - 17.90
   * - ECO revision
     - d6db7556
     - +0.619, +0.059
     - +0.820, +0.021
     - 0.166, 2.012
     - 2.001, 0.383
     - 17.91
   * - compact derivative with spares
     - 332bbddb
     - +0.892, +0.060
     - +0.732, +0.067
     - 0.190, 1.852
     - see below
     - 18.16
   * - compact ECO revision
     - a59efe2a
     - +0.892, +0.060
     - +0.732, +0.067
     - 0.190, 1.852
     - see below
     - 18.16
   * - 132 MHz grade
     - 1d1eaa14
     - +0.468, +0.048
     - +0.282, +0.039
     - 0.189, 1.936
     - 1.933, 0.442
     - 19.86
   * - low-power revision
     - fefd0c36
     - +0.884, +0.059
     - +0.719, +0.056
     - 0.145, 1.942
     - 1.892, 0.313
     - 14.86
   * - memory derivative
     - 8d19000e
     - +0.819, +0.047
     - +0.556, +0.045
     - 0.212, 2.263
     - 2.211, 0.414
     - 14.85

Sign-off's skew is taken over each clock's sinks and its latency is the largest mean clock arrival, at every corner and mode. The clock report takes the spread of every sink of both clocks at the slow corner, macros included, so it reads higher. The compact levels' clock report figures are those of the release run (run record r31), because the report was run here on the first compact layout only.

The project's checks on the first six layouts, run by hand in /work/main, passed except the compact floorplan check above: idle ratios of 2.92% (base, ECO revision), 2.88% (grade), 3.67% (low-power revision) and 3.99% (memory derivative). The low-power revision's and the memory derivative's bars held: busy 40.51 and 39.80 mW against 45.72 mW, quiet 1.487 and 1.590 mW within 1.476 to 1.599 mW. The relaid base itself reads 49.77 mW busy and 1.455 mW quiet, against the 50.81 and 1.537 mW from which the bars were set (run record r19), so the memory derivative's quiet window is 9.3% over the new base's. The bars stay as the plan sets them.

Global routing left 1 track of overflow on the base, 3 on the compact derivative and the low-power revision, 8 on the grade and 1 on the memory derivative, and detailed routing ended with no violation at every level.

Not run here: the extra DRC rules, and any check of the memory derivative's outline ceiling beyond the floorplan check (52.25% at the floorplan, 0.25 points under the check's limit).
