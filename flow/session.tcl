source flow/settings.tcl

set build $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)

proc read_libraries {} {
    global corners corner_libs tech_lef cell_lef sram_lef
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
    }
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
}

# Wire values of the kit, with the layer adjustments of the platform replaced
# by the per-layer ones of the routing settings.
proc set_wire_values {} {
    global platform_dir signal_layers layer_adjustments
    lassign [split $signal_layers -] ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER)
    source $platform_dir/setRC.tcl
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_routing_layers -signal $signal_layers -clock $::clock_layers
}

proc read_constraints {} {
    set ::flow_scan_free 1
    read_sdc $::env(FLOW_SDC)
}

proc open_stage {name} {
    global build dont_use
    read_libraries
    read_db $build/$name.odb
    read_constraints
    set_wire_values
    set_dont_use $dont_use
}

proc save_stage {name} {
    write_db $::build/$name.odb
}

proc timing_summary {file label} {
    set out [open $file a]
    puts $out "== $label"
    close $out
    report_tns >> $file
    report_wns >> $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_checks -corner slow -path_delay max -group_path_count 3 -format end >> $file
    report_checks -corner fast -path_delay min -group_path_count 3 -format end >> $file
    report_checks -corner slow -path_delay max -fields {slew cap fanout} >> $file
}

# {pin latency}: the midpoint of the early and late arrival of the rising
# edge at each register and macro clock pin of the clock, at one corner.
proc clock_latencies {clock corner} {
    set found {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $found
}

proc mean_latency {clock corner} {
    set values [dict values [clock_latencies $clock $corner]]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
