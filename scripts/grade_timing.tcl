# Run alone on a saved stage (FLOW_CHECK_STAGE), with extracted wires where
# the build folder holds the final SPEF. The functional constraints take the
# clk period from CLK_PERIOD_NS where it is set.
source flow/session.tcl
read_libraries
read_db $build/$::env(FLOW_CHECK_STAGE).odb
set ::clock_tree_built 1
set ::flow_scan_free 0
read_sdc $::env(FLOW_SDC)
set_wire_values
set_propagated_clock [all_clocks]

set top $::env(FLOW_TOP)
if {$::env(FLOW_CHECK_STAGE) eq "6_1_final" && [file exists $build/$top.spef]} {
    read_spef $build/$top.spef
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}

set period [get_property [get_clocks clk] period]
set report_file $build/grade_timing_[string map {. p} [format %.3f $period]].txt
# Setup is listed far enough out to show every class's worst path, hold only
# near failing.
set setup_margin_listed 4.0
set hold_margin_listed 0.3

# PATH CLASSES
# A path is classed by where it starts and ends: a macro's read data, a
# macro's inputs, a port, a transfer between the clocks, or register to
# register. Its unit is the first level of the endpoint's name (the
# startpoint's for a path into a port).
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return port }
    return [lindex [split [string map {/ .} $name] .] 0]
}

proc is_macro_pin {pin} {
    if {[get_property $pin is_port]} { return 0 }
    set cell [get_cells -of_objects $pin]
    return [string match RM_IHPSG13_* [get_property $cell ref_name]]
}

proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    if {[get_property $start is_port]} { return "input port" }
    if {[get_property $end is_port]} { return "output port" }
    if {[is_macro_pin $start]} { return "SRAM read" }
    if {[is_macro_pin $end]} { return "SRAM input" }
    if {$start_clock ne "" && $end_clock ne ""
        && [get_name $start_clock] ne [get_name $end_clock]} {
        return "[get_name $start_clock] to [get_name $end_clock]"
    }
    return "register to register"
}

proc path_unit {path class} {
    if {$class eq "output port"} { return [unit_of [get_property $path startpoint]] }
    return [unit_of [get_property $path endpoint]]
}

# CLASS TABLE
proc class_table {out kind corner margin} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -slack_max $margin \
        -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack]
    set rows {}
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        set class [path_class $path]
        set key [list $class [path_unit $path $class]]
        if {![dict exists $rows $key]} {
            dict set rows $key [list 0 0 0.0 $slack]
            dict set worst $key $path
        }
        lassign [dict get $rows $key] failing near tns least
        if {$slack < 0} {
            incr failing
            set tns [expr {$tns + $slack}]
        } else {
            incr near
        }
        if {$slack < $least} {
            set least $slack
            dict set worst $key $path
        }
        dict set rows $key [list $failing $near $tns $least]
    }
    puts $out [format "%-22s %-14s %8s %8s %10s %9s  %s" class unit failing near "TNS ns" "worst ns" "worst endpoint"]
    foreach key [lsort -command {apply {{a b} {
            upvar rows rows
            expr {[lindex [dict get $rows $a] 3] < [lindex [dict get $rows $b] 3] ? -1 : 1}
        }}} [dict keys $rows]] {
        lassign $key class unit
        lassign [dict get $rows $key] failing near tns least
        set path [dict get $worst $key]
        puts $out [format "%-22s %-14s %8d %8d %10.3f %9.3f  %s" $class $unit $failing $near $tns $least \
            [get_full_name [get_property $path endpoint]]]
    }
    return $worst
}

set out [open $report_file w]
puts $out [format "clk %.3f ns, axi_clk %.3f ns, func mode, %s wires" $period \
    [get_property [get_clocks axi_clk] period] $wires]
puts $out "endpoints by class and unit: failing, and near (slack from 0 to $setup_margin_listed ns for setup, $hold_margin_listed ns for hold)"
puts $out ""
puts $out "SETUP, slow corner"
set setup_worst [class_table $out max slow $setup_margin_listed]
puts $out ""
puts $out "HOLD, fast corner"
set hold_worst [class_table $out min fast $hold_margin_listed]
close $out

# SRAM READS BY MACRO
# The read keeps its margin only while the macro's clock pin leads its
# capture flops. The lead is the capture flops' mean clock arrival less the
# macro's, both as midpoints of early and late at the slow corner.
set latencies [clock_latencies clk slow]
set out [open $report_file a]
puts $out "\nSRAM READS BY MACRO, slow corner"
puts $out [format "%-34s %8s %9s %9s %8s %9s" macro "A_CLK ns" "flops ns" "lead ns" "flops" "read ns"]
foreach macro [get_cells -hierarchical -filter "ref_name == $sram_master"] {
    set clock_pin [get_full_name [get_pins -of_objects $macro -filter "name == A_CLK"]]
    set paths [find_timing_paths -path_delay max -corner slow -from $macro \
        -group_path_count 64 -endpoint_path_count 1 -sort_by_slack]
    set arrivals {}
    foreach path $paths {
        set flop_clock [get_full_name [get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]] -filter "name == CLK"]]
        if {[dict exists $latencies $flop_clock]} { lappend arrivals [dict get $latencies $flop_clock] }
    }
    set flops [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0.0}]
    set macro_arrival [dict get $latencies $clock_pin]
    puts $out [format "%-34s %8.3f %9.3f %9.3f %8d %9.3f" [get_full_name $macro] $macro_arrival $flops \
        [expr {$flops - $macro_arrival}] [llength $arrivals] [get_property [lindex $paths 0] slack]]
}
close $out

# WORST PATH OF EACH SETUP CLASS
foreach key [dict keys $setup_worst] {
    set path [dict get $setup_worst $key]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set file [open $report_file a]
    puts $file "\n== setup, [join $key {, }]"
    close $file
    report_checks -corner slow -path_delay max -from $start -to $end \
        -fields {fanout cap slew} -digits 3 >> $report_file
}

report_tns
report_wns
puts [read [set in [open $report_file]]]
close $in
