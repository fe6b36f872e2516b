source flow/session.tcl
set ::clock_tree_built 1
open_stage 5_1_global_route
set_propagated_clock [all_clocks]

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/5_2_route_drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
    -verbose 1

# ANTENNAS
# One more round where the routed wires still break the antenna rule.
if {[check_antennas -report_file $build/5_2_antenna.rpt]} {
    repair_antennas $antenna_cell -ratio_margin 30
    detailed_placement
    detailed_route -output_drc $build/5_2_route_drc.rpt \
        -bottom_routing_layer Metal1 -top_routing_layer $top_layer
    check_antennas -report_file $build/5_2_antenna.rpt
}

# POST-ROUTE REPAIR
# The tool's own repair on extracted routes, where the installation gives one.
if {[info exists ::env(FLOW_POST_ROUTE_HOOK)]} {
    source $::env(FLOW_POST_ROUTE_HOOK)
}

save_stage 5_2_detail_route
