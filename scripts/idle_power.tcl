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

# design_power gives internal, switching, leakage and total for the design,
# then for the sequential, combinational, clock, macro and pad groups.
proc window_power {label} {
    set values [sta::design_power [sta::cmd_scene]]
    set total [lindex $values 3]
    set sequential [lindex $values 7]
    set combinational [lindex $values 11]
    set clock [lindex $values 15]
    set macro [lindex $values 19]
    set pad [lindex $values 23]
    set cells [expr {$total - $macro - $pad}]
    puts [format "%-6s standard cells %.4f mW (sequential %.4f, combinational %.4f, clock %.4f), macros %.4f mW not counted" \
              $label [expr {$cells * 1e3}] [expr {$sequential * 1e3}] [expr {$combinational * 1e3}] \
              [expr {$clock * 1e3}] [expr {$macro * 1e3}]]
    return $cells
}

# WINDOWS
# Start and end of each window in ps, as the workload's FIGURE lines give them.
set stream [open $::env(GL_WINDOWS)]
foreach {name time} [read $stream] { set window($name) $time }
close $stream

set scope $::env(GL_SAIF_SCOPE)
annotate busy $::env(GL_BUSY_SAIF) $scope [expr {$window(busy_end) - $window(busy_start)}]
report_power > $::env(GL_DIR)/power_busy.rpt
set busy [window_power busy]

annotate quiet $::env(GL_QUIET_SAIF) $scope [expr {$window(quiet_end) - $window(quiet_start)}]
report_power > $::env(GL_DIR)/power_quiet.rpt
set quiet [window_power quiet]

# VERDICT
set limit $::env(IDLE_LIMIT)
set ratio [expr {$quiet / $busy}]
if {$ratio <= $limit} {
    puts [format "IDLE PASS ratio %.2f %% (quiet %.4f mW over busy %.4f mW, limit %.0f %%)" \
              [expr {$ratio * 100}] [expr {$quiet * 1e3}] [expr {$busy * 1e3}] [expr {$limit * 100}]]
} else {
    puts [format "IDLE FAIL ratio %.2f %% (quiet %.4f mW over busy %.4f mW, limit %.0f %%)" \
              [expr {$ratio * 100}] [expr {$quiet * 1e3}] [expr {$busy * 1e3}] [expr {$limit * 100}]]
    exit 1
}
