source flow/session.tcl
set ::clock_tree_built 1
open_stage 5_2_detail_route
set_propagated_clock [all_clocks]
file delete -force $build/6_1_final.timing

# OUTPUTS
# Database and DEF go first, since extraction drops the router's patches.
set top $::env(FLOW_TOP)
save_stage 6_1_final
write_def $build/$top.def
write_verilog -remove_cells [concat $fill_cells] $build/$top.v
write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells] $build/${top}_pg.v

# EXTRACTED TIMING
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$top.spef
read_spef $build/$top.spef
timing_summary $build/6_1_final.timing "routed and extracted"
source scripts/clock_report.tcl

report_design_area
check_antennas -report_file $build/6_1_antenna.rpt
