source flow/session.tcl
open_stage 2_4_pins
file delete -force $build/3_1_global_place.timing

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
timing_summary $build/3_1_global_place.timing "global placement, before the scan stitch"

save_stage 3_1_global_place
