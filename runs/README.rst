Runs
====

One row for each run of the flow that decided something, newest last. Slack is at the slow corner for setup and the fast corner for hold, with 5% OCV and the specification's uncertainties, from the flow's own timing unless the row says sign-off. Area is standard cells, macros excluded. The commit column names the commit whose sources built the layout and ran the checks; the runs before the RTL freeze did not record theirs. A record of each decisive run is in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - RTL
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - not recorded
     - 28 groups, before the per-group update
     - floorplan
     - 
     - 
     - 
     - 
     - 
     - 
     - r01_partial_rtl.rst
   * - r02
     - not recorded
     - 28 groups
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - r02_tree_depth.rst
   * - r03
     - not recorded
     - 28 groups, per-group update
     - GDS, partial sign-off
     - +0.716 (sign-off)
     - 0
     - +0.034 (sign-off)
     - 8
     - 0
     - 988,250
     - r03_first_route.rst
   * - r04
     - not recorded
     - 28 groups
     - whole sign-off, dry run
     - +0.716 (sign-off)
     - 0
     - +0.034 (sign-off)
     - 8
     - 0
     - 988,250
     - r04_first_signoff.rst
   * - r05
     - e474938 (layout), a2e19bd (clean rebuild)
     - 16 groups, frozen
     - GDS, whole sign-off PASS
     - +0.819 (sign-off)
     - 0
     - +0.021 (sign-off)
     - 1
     - 0
     - 946,219
     - r05_signoff.rst
   * - r06
     - a2e19bd (layout), 678cd10 (limits)
     - 16 groups, frozen
     - whole sign-off PASS, outline goal
     - +0.819 (sign-off)
     - 0
     - +0.021 (sign-off)
     - 1
     - 0
     - 946,219
     - r06_signoff.rst
   * - r07
     - c03e976 (ECO script)
     - ECO revision
     - ECO on the routed base, partial sign-off
     - +0.820 (sign-off)
     - 0
     - +0.021 (sign-off)
     - 0 (incremental)
     - 0
     - 947,926
     - r07_eco.rst
   * - r08
     - a0df8da (bench), e3f0713 (record)
     - ECO revision
     - whole sign-off PASS
     - +0.820 (sign-off)
     - 0
     - +0.021 (sign-off)
     - 0 (incremental)
     - 0
     - 947,926
     - r08_eco_signoff.rst
   * - r09
     - e3f0713 and cdacc06 (clean checkouts)
     - both revisions
     - make signoff and release runs, PASS at both levels
     - +0.819 / +0.820 (sign-off)
     - 0
     - +0.021 (sign-off)
     - 1 / 0
     - 0
     - 946,219 / 947,926
     - r09_release.rst
   * - r10
     - fa786b1
     - frozen (base)
     - clock tree stage, clock report
     - 
     - 
     - 
     - 
     - 
     - 946,219
     - r10_clock_report.rst
   * - r11
     - fa786b1, trial settings
     - frozen (base), compact outline
     - global route, nine trials
     - +0.67 to +1.10
     - 0
     - +0.10
     - 0 to 6
     - 
     - 
     - r11_compact_placement.rst
   * - r12
     - fa786b1, then 197c8b4
     - frozen (base), compact outline
     - whole sign-off, FAIL on one hold path, then PASS
     - +0.935 (sign-off)
     - 0
     - +0.043 (sign-off)
     - 0
     - 0
     - 932,750
     - r12_compact_signoff.rst
   * - r13
     - 09ce8ce (clean checkout)
     - every level
     - make signoff and release runs, PASS at every level
     - +0.819 / +0.820 / +0.935 (sign-off)
     - 0
     - +0.021 / +0.021 / +0.043 (sign-off)
     - 0
     - 0
     - 946,219 / 947,926 / 932,750
     - r13_release_1_1.rst
   * - r14
     - d30faf3 (compact layout from f2a2570)
     - frozen (base), compact outline with spares; patched RTL for the compact ECO
     - whole sign-off of the compact with spares, PASS; metal-only ECO, whole sign-off FAIL on frozen (renamed spare flops), then --only frozen PASS
     - +0.732 / +0.732 (sign-off)
     - 0
     - +0.067 / +0.067 (sign-off)
     - 0
     - 0
     - 956,856 / 956,856
     - r14_spares_metal_eco.rst
   * - r15
     - 8967993 layouts, script of the landing commit
     - every level
     - the kit's extra DRC rules, flat, in tiles
     - 
     - 
     - 
     - 
     - see record
     - 
     - r15_extra_drc.rst
   * - r16
     - 8967993 (clean checkout)
     - every level
     - make signoff and release runs, PASS at every level
     - +0.819 / +0.820 / +0.732 / +0.732 (sign-off)
     - 0
     - +0.021 / +0.021 / +0.067 / +0.067 (sign-off)
     - 0
     - 0
     - 946,219 / 947,926 / 956,856 / 956,856
     - r16_release_1_2.rst
   * - r17
     - 78679aa sources (base timing, first layout), 5b8e671 (second layout), ec7511b (record)
     - frozen (base), synthesized at 7.576 ns
     - base timed at 7.576 ns; 132 MHz grade to GDS twice, whole sign-off FAIL on the record alone, then PASS
     - +0.062 (base) / +0.282 / +0.282 (sign-off)
     - 0
     - +0.021 / +0.020 / +0.039 (sign-off)
     - 1 / 1
     - 0
     - 946,219 / 942,030 / 942,067
     - r17_grade_132mhz.rst
   * - r18
     - ec7511b (clean checkout)
     - every level
     - make signoff and release runs, PASS at every level
     - +0.819 / +0.820 / +0.732 / +0.732 / +0.282 (sign-off)
     - 0
     - +0.021 / +0.021 / +0.067 / +0.067 / +0.039 (sign-off)
     - 0
     - 0
     - 946,219 / 947,926 / 956,856 / 956,856 / 942,067
     - r18_release_1_3.rst
   * - r19
     - 373b647
     - frozen (base)
     - idle ratio and power breakdown on the released base layout
     - 
     - 
     - 
     - 
     - 
     - 946,219
     - r19_power_breakdown.rst
   * - r20
     - earlier patches, not committed (layouts 1 and 2); 447b0d7's patches with clusters of 6 (3); 8365687 (4); 9cafcce (5); 13105a0 (record)
     - low-power patches
     - five layouts to GDS; whole sign-off on layouts 4 and 5, PASS on 5
     - +0.67 / +1.01 / +1.05 / +0.99 / +0.74; sign-off +0.844 (4), +0.719 (5)
     - 0
     - +0.09 / +0.08 / +0.08 / +0.08 / +0.08; sign-off +0.061 (4), +0.056 (5)
     - 3 tracks in global route (5), 0 after detailed route
     - 0
     - 934,512 (5)
     - r20_low_power.rst
   * - r21
     - 13105a0 (working tree)
     - frozen, synthesized at 7.576 ns
     - the kit's extra DRC rules on the grade's and the low-power revision's GDS, 0 markers
     - 
     - 
     - 
     - 
     - 0
     - 
     - r21_grade_extra_drc.rst
   * - r22
     - 13105a0 (clean checkout)
     - every level
     - make signoff and release runs, PASS at every level
     - +0.819 / +0.820 / +0.732 / +0.732 / +0.282 / +0.719 (sign-off)
     - 0
     - +0.021 / +0.021 / +0.067 / +0.067 / +0.039 / +0.056 (sign-off)
     - 0
     - 0
     - 946,219 / 947,926 / 956,856 / 956,856 / 942,067 / 934,512
     - r22_release_1_4.rst
   * - r23
     - fc964fc (clean checkout)
     - every level; the revision's mutant 16 proved under the queue contract
     - make signoff, PASS at every level; layouts unchanged
     - +0.819 / +0.820 / +0.732 / +0.732 / +0.282 / +0.719 (sign-off)
     - 0
     - +0.021 / +0.021 / +0.067 / +0.067 / +0.039 / +0.056 (sign-off)
     - 0
     - 0
     - unchanged
     - r23_queue_contract.rst
   * - r24
     - f337353 (layout 1), 59e9227 (layout 2), working tree settings
     - memory derivative, four 512x64 macros
     - two layouts to GDS; whole sign-off FAIL on rtl (sources changed during the run) and record, then PASS with --record on layout 2
     - +0.925 / +0.798 (sign-off)
     - 0
     - +0.061 / +0.042 (sign-off)
     - 2 / 1 tracks in global route, 0 after detailed route
     - 0
     - 954,580 / 966,206
     - r24_memory_derivative.rst
   * - r25
     - 77132a3
     - memory derivative without the sample write buffer
     - GDS; whole sign-off PASS with --record; project checks
     - +0.556 (sign-off)
     - 0
     - +0.045 (sign-off)
     - 0
     - 0
     - 956,332
     - r25_sram64_layout3.rst
   * - r26
     - 77132a3 (seven levels), cb2161f (memory derivative)
     - release 1.5
     - make signoff from clean checkouts, the last three levels side by side; release run of the memory derivative; CI trial 46 of 46 in 1,038 s
     - +0.556 (memory derivative, sign-off)
     - 0
     - +0.045
     - 0
     - 0
     - 956,332
     - r26_release_1_5.rst
   * - r27
     - aafeb67 (seven levels, release run of the memory derivative, CI trial); 6e8f86e (derivative rebuild, extra DRC rules)
     - release 1.5.1
     - make signoff from a clean checkout left to end in order, SIGNOFF PASS at all seven levels with every project check, DEFs unchanged; release run of the memory derivative; extra DRC rules on its GDS, 0 markers; CI trial 49 of 49 in 1,003 s
     - +0.556 (memory derivative, sign-off)
     - 0
     - +0.045
     - 0
     - 0
     - 956,332
     - r27_release_1_5_1.rst
   * - r28
     - 19dd297 to 3d953a2 (reset runs), 3d953a2 (make signoff, CI trial)
     - release 1.5.1, bench only
     - memory derivative's reset runs with holds of up to 4 and 10 cycles; make signoff from a clean checkout of 3d953a2 left to end in order, SIGNOFF PASS at all seven levels with every project check, DEFs unchanged; CI trial 49 of 49 in 995 s
     - +0.556 (memory derivative, sign-off)
     - 0
     - +0.045
     - 0
     - 0
     - 956,332
     - r28_reset_holds.rst
   * - r29
     - 7b86cc9 to 04d6c57 (window meetings, reset runs), 04d6c57 (make signoff, CI trial)
     - release 1.5.1, bench only
     - release 1.5.2: window reads and writes served on another cycle than the low-power revision across a datapath access (M-16, M-17) stated and recognized by the comparison, which checks every window reply against its word; AXI, both-resets, merge, swap and random start reset runs; make signoff from a clean checkout of 04d6c57 left to end in order, SIGNOFF PASS at all seven levels with every project check, DEFs unchanged, 105 min; CI trial 50 of 50 in 1,144 s
     - +0.556 (memory derivative, sign-off)
     - 0
     - +0.045
     - 0
     - 0
     - 956,332
     - r29_release_1_5_2.rst
   * - r30
     - bebabde to 5357417
     - VAR_BG_INIT clamp (commit bebabde) at every level
     - every level synthesized and laid out again; the ECO relieves a full base net and the compact's spare lattice takes its slots first; sign-off with the new clock goals, SIGNOFF PASS at every level once recorded
     - +0.468 (132 MHz grade, sign-off)
     - 0
     - +0.047 (memory derivative)
     - 1 to 8 tracks at global route (grade 8)
     - 0
     - 941,931 (base)
     - r30_clamp_relayout.rst
   * - r31
     - 5fab266 (make signoff, CI trial)
     - VAR_BG_INIT clamp at every level
     - release 1.6: make signoff from a clean checkout of 5fab266 left to end in order, SIGNOFF PASS at all seven levels with every project check, the clock report on every final database and the clamp test among them, DEFs of r30, 100 min; CI trial 51 of 51 in 1,121 s
     - +0.468 (132 MHz grade, sign-off)
     - 0
     - +0.047 (memory derivative)
     - as r30
     - 0
     - 941,931 (base)
     - r31_release_1_6.rst
