# FLOORPLAN
# Outline of the memory derivative, fixed from its first synthesis: 52%
# starting utilization of its own scan netlist (845,402 um2 of cells and
# 600,410 um2 of macros, so 2,780,408 um2 of core) at 1.6:1 on the base's
# margins and row grid. That is 1,318.2 um or 348.7 rows, rounded to 349
# rows of 3.78 um, and 1.6 times the height is 4,397 sites of 0.48 um. The
# die is 2,171.04 x 1,357.02 um (2,946,145 um2), the specification's ceiling
# of 349 rows. The window merge of the memory control then added 15,436 um2,
# which the same rule would give 351 rows. The outline stays at the ceiling.
# The released layout (the third, without the sample write buffer) starts at
# 52.16% utilization: 851,788 um2 of cells with scan flops.
set utilization 0.52
set frozen_core_width 2110.56
set frozen_core_height 1319.22

# Two 784.48 um macros a row, each flush with the west or east edge of the
# core, and the channel between them takes the rest of the width.
set north_row {p - r}                     ;# "-" marks the AXI pin channel
set south_row {sa - sb}                   ;# "-" marks the clock and scan pin channel
set north_row_min_width 1648.96           ;# two macros and two halos either side of the channel
set north_channel [expr {$frozen_core_width - 2 * 784.48}]
set south_channel $north_channel
set macro_rows_flush 1

# SCAN
# The released layout has 7,243 clk flops, which the seven clk chains share
# as 1,034 or 1,035. The bound is the longest chain of an even split of that
# count, so a restitch that unbalances the chains or a netlist that gains
# flops fails the floorplan check.
set scan_clk_flops 7243
set scan_chain_limit [expr {($scan_clk_flops + [llength $scan_chains(clk)] - 1) / [llength $scan_chains(clk)]}]

# CLOCK TREE
# Leaves take the eight sinks that the fanout limit allows, as in the
# low-power revision, since no ECO is planned on the derivative.
set cts_cluster_size 8
set eco_free_slots {}                     ;# so the clock report counts none

# REPAIR
# Hold into the SRAM inputs at the fast corner needed this margin after
# routing on the other derivatives.
set routed_hold_margin 0.08
