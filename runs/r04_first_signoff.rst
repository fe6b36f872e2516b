r04: first whole sign-off run, 28 groups
========================================

The whole sign-off command ran on the layout of r03 (28 groups) in 21 minutes. It was a dry run of the command on a routed layout: while it ran, the bench gained new reset checks and the cases were regenerated for 16 groups, so every check that simulates read newer files than the layout had been built from.

What passed on the layout itself: lock, design, size, structure, placement, antenna, grid, macros, crossings, equiv, rtl (524 of 24,782 compare points in the parameter update's multiplier rest on 20,000 random cycles), parasitics, electrical, slack (setup +0.716 ns, hold +0.034 ns over both modes and corners), corners, clocks, sdc, constrained, exceptions, routing, DRC and LVS (the kit's main rules; the extra rules were off, and density was not checked).

What failed, and why:

- bench, coverage and mutants: a reset check that was being added to the bench at the time failed on the RTL (``read held through axi_rst_n: not taken at the first edge after the release``). It is followed up in the bench's own work.
- gatesim, power and ir: the netlists have 28 groups and the cases had been regenerated for 16, so from the first parameter update on the outputs differ (``case workload symbol 1 pass 1 tone 0: dec_out_data 000002080000081f, expected 00000238c00008dc``). Power and IR drop therefore have no figure yet.
- record: runs/signoff.csv did not exist yet.

The next whole run is on the frozen RTL at 16 groups, with the bench, cases and layout from one commit.
