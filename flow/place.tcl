source flow/session.tcl
open_stage 3_2_scan_stitch
file delete -force $build/3_3_place.timing

# PLACEMENT
# The stitch added a net to every flop, so placement is refined from where
# the cells stand before it is legalized.
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement

# REPAIR
# A buffer on every port that switches, so that the chip sees one known cell
# at each pin. Then buffer trees for the high-fanout nets (scan enable,
# resets) and the long ones, and sizes and buffers for setup ahead of the tree.
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
timing_summary $build/3_3_place.timing "placement, slow corner with derates and uncertainty"
report_design_area
report_cell_usage > $build/3_3_place.cells

# The early sign-off run and other tools read the placement as DEF.
write_def $build/3_3_place.def

# The equivalence check reads the placed netlist, with the scan chains stitched.
write_verilog $build/3_3_place.v
save_stage 3_3_place
