r31: release 1.6, make signoff from a clean checkout at all seven levels
========================================================================

Release 1.6 carries the VAR_BG_INIT clamp at every level, on the layouts of run record r30. Commit 5fab266 was cloned into /work/rel31 beside the locked limits (``rsync -rl --exclude pending`` of the lock into the clone), with an empty build folder (/var/cache/coconut_ine/rel31build) and an empty home. ``make signoff`` ran there under ``env -i`` and was left to end by itself in the recipe's order. It started at 16:08 and ended at 17:49 with exit 0, after 100 min 29 s of wall time and 623 min of processor time on 15 cores. A CI trial shared the machine for its first 19 minutes.

::

    SIGNOFF PASS coconut_ine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_132mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS coconut_ine_sram64: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: every step passed

The seven DEFs are those of run record r30 byte for byte: 35e6aac9 (base), d6db7556 (ECO revision), 332bbddb (compact derivative), a59efe2a (compact ECO revision), 1d1eaa14 (132 MHz grade), fefd0c36 (low-power revision) and 8d19000e (memory derivative). Every sign-off figure is therefore r30's, and the record check passed against runs/signoff.csv at every level.

New checks
----------

The clock report on each final database with its extracted wires, and its bad cases at the base::

    PASS insertion delay 2.001 ns, skew 0.383 ns, free slots          (base)
    FAIL insertion delay 4.251 ns over 2.7 ns at u_em.s4_p[5]$_DFF_PP0_/CLK
    late leaf refused
    full leaves refused
    PASS insertion delay 2.001 ns, skew 0.383 ns                      (ECO revision)
    PASS insertion delay 1.847 ns, skew 0.372 ns, free slots          (compact derivative)
    PASS insertion delay 1.848 ns, skew 0.372 ns                      (compact ECO revision)
    PASS insertion delay 1.933 ns, skew 0.442 ns, free slots          (132 MHz grade)
    PASS insertion delay 1.892 ns, skew 0.313 ns                      (low-power revision)
    PASS insertion delay 2.211 ns, skew 0.414 ns                      (memory derivative)

The VAR_BG_INIT clamp test at every level, and its bad copy::

    VAR-BG-CLAMP PASS base eco lp sram64, 32 checks each
    VAR-BG-CLAMP-BAD PASS sram64: tests/cases/var_bg_no_clamp.patch refused, VAR-BG-CLAMP FAIL 15 of 32 checks

The proof of mutant 18::

    vx_result    mutant     PASS     expected PASS     45 s  ok
    vx_result    reach      PASS     expected PASS      4 s  ok
    vx_result    once       FAIL     expected FAIL     49 s  ok
    vx_result    control    FAIL     expected FAIL     45 s  ok

Idle ratios: 2.92% at the base and the ECO revision, 2.85% at both compact levels, 2.88% at the grade, 3.67% at the low-power revision and 3.99% at the memory derivative. The low-power bars held at both levels that they bind: busy 40.51 and 39.80 mW against 45.72 mW, quiet 1.487 and 1.590 mW within 1.476 to 1.599 mW.

CI trial
--------

A .ci/run trial from a fresh clone of 5fab266 in /var/cache/coconut_ine/citrial31, with no HOME, ran from 16:09 to 16:27 beside the release run and passed 51 of 51 steps in 1,121 s (18 min 41 s). Its largest steps were the function sign-off (459 s), the mutant proofs (193 s) and the memory derivative's reset runs (111 s).

Not run
-------

``signoff run --release`` was not run on these layouts, and neither were the kit's extra DRC rules (``make drc-extra``).
