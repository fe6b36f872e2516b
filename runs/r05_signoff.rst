r05: whole sign-off run on the frozen RTL, SIGNOFF PASS
=======================================================

The RTL frozen at 7a623b8 (16 groups) went through the flow with the outline fixed at 2,128.80 x 1,330.56 um of core, and the whole sign-off command ran on the result in 18 minutes, with the bench, cases and layout from one commit (e474938). It recorded its figures in runs/signoff.csv.

::

    PASS  bench        14 of 14 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 221 s
    PASS  coverage     3 of 3 items passed, 238 s
    PASS  slack        42 of 42 items passed, 313 s
    PASS  gatesim      20 of 20 items passed, 584 s
    PASS  power        4 of 4 items passed, 696 s
    PASS  mutants      2 of 2 items passed, 744 s
    PASS  routing      6 of 6 items passed, 785 s
    PASS  ir           2 of 2 items passed, 1016 s
    PASS  rtl          7 of 7 items passed, 1031 s
    PASS  drc          3 of 3 items passed, 1067 s
    PASS  lvs          10 of 10 items passed, 1081 s
    SIGNOFF PASS coconut_ine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The notes that qualify the pass:

- drc: the kit's extra rules were not run (``decks.extra_rules = false``), and density was not checked. The macros are black boxes.
- rtl: 524 compare points in the parameter update's multiplier rest on 20,000 random cycles, not a proof.
- equiv and rtl compare with scan_en at 0, and leave the scan outputs out. The scan shift is covered by ``make scan-sim`` instead.
- ir: static, with ideal supplies at the 252 feed points of each net.
- crossings: the reset bypass in shift mode is listed with a reason and not verified.

Mutants caught 29 of 30 over all modules and 16 of 20 in control logic. The survivors, each left with its reason:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test catches it
   * - 28
     - a bit of the 2^24 - 1 upper clamp of vb'
     - vb' never exceeds max(vb, r), so the clamp cannot bind
   * - 93, 102, 104
     - clock-gate enables forced on (datapath root, rescaler busy, memory control)
     - they only cost power, which no port shows
   * - 107
     - the equalizer port's wait after a symbol's last sample
     - under it the wait still ends at the bank swap, and fill_allowed is 0 throughout in both versions, so no port differs in the runs tried

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner (func / shift)
     - +0.819 / +16.597 ns
   * - hold slack, fast corner (func / shift)
     - +0.021 / +0.021 ns
   * - clock latency and register skew (sign-off)
     - 1.995 ns, 0.183 ns
   * - power on the workload, typical corner
     - 18.29 mW
   * - IR drop
     - 0.20% (2.4 mV)
   * - standard-cell area, routed utilization
     - 946,219 um2, 55.9%
   * - wire length, vias
     - 2.93 m, 424,196

``make signoff`` was then run from a clean checkout of commit a2e19bd: the flow from the sources to GDS and views, the whole sign-off command (SIGNOFF PASS, 30 checks, the record check now comparing against runs/signoff.csv), and the project's own checks, each bad case refused. It took 23 minutes on this machine.

::

    SIGNOFF PASS coconut_ine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN PASS 8 chains shifted 2086 cycles
    SCAN-BAD PASS the cut chain 3 was found
    XCHECK PASS 9 control outputs known in all 664 cycles after both resets
    XCHECK-BAD PASS the missing reset was found
    IDLE PASS ratio 3.03 % (quiet 1.5371 mW over busy 50.8058 mW, limit 15 %)
    equivalence: exit 0 in build/ci/equiv
    bad netlist refused
