set_thread_count $::env(GL_THREADS)

# DESIGN AT THE TYPICAL CORNER
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/$::env(SRAM_MASTER).lef
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(SRAM_DIR)/lib/$::env(SRAM_MASTER)_typ_1p20V_25C.lib
read_verilog $::env(GL_NETLIST)
link_design $::env(FLOW_TOP)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GL_SPEF)

source scripts/power_activity.tcl

# One window's activity, as the idle ratio annotates it
set stream [open $::env(GL_WINDOWS)]
foreach {name time} [read $stream] { set window($name) $time }
close $stream
set label $::env(GL_WINDOW)
annotate $label $::env(GL_SAIF) $::env(GL_SAIF_SCOPE) \
    [expr {$window(${label}_end) - $window(${label}_start)}]

# PER INSTANCE
# internal, switching, leakage and total in watts, one line a cell
set out [open $::env(GL_OUT) w]
set scene [sta::cmd_scene]
foreach cell [get_cells *] {
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    puts $out [format "%s %s %.6e %.6e %.6e %.6e" [string map {\\ {}} [get_full_name $cell]] \
                   [get_property $cell ref_name] $internal $switching $leakage $total]
}
close $out
puts "INSTANCES written to $::env(GL_OUT)"
