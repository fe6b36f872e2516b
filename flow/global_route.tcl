source flow/session.tcl
set ::clock_tree_built 1
open_stage 4_1_cts
set_propagated_clock [all_clocks]
file delete -force $build/5_1_global_route.timing

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $build/5_1_congestion.rpt
estimate_parasitics -global_routing
timing_summary $build/5_1_global_route.timing "global route, before repair"

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repaired.rpt

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin 30
detailed_placement
check_placement -verbose

estimate_parasitics -global_routing
timing_summary $build/5_1_global_route.timing "global route, after repair"

# FILL
# Fill goes in before detailed routing, so the router sees it. Decap cells are
# left out because they break the Metal1 spacing rule.
filler_placement $fill_cells
check_placement -verbose

save_stage 5_1_global_route
