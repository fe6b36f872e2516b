# Sourced by the clock-tree stage on its design, or run alone on a saved
# stage named by FLOW_CHECK_STAGE.
if {[info exists ::env(FLOW_CHECK_STAGE)]} {
    source flow/session.tcl
    set ::clock_tree_built 1
    open_stage $::env(FLOW_CHECK_STAGE)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

set insertion_target 2.7
set skew_target 0.6
set fanout_limit 8
set slots_needed {axi_clk 8 clk 2}
set neighbour_distance 60.0

# LATENCIES
set latencies {}
foreach clock {clk axi_clk} {
    dict set latencies $clock [clock_latencies $clock slow]
}

set all {}
set out [open $::build/clock_report.txt w]
foreach clock [dict keys $latencies] {
    set values [dict values [dict get $latencies $clock]]
    set all [concat $all $values]
    puts $out [format "%-8s sinks %5d  latency %.3f to %.3f ns  skew %.3f ns" $clock [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
set insertion [tcl::mathfunc::max {*}$all]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
puts $out [format "both     sinks %5d  insertion %.3f ns (target %.1f)  skew %.3f ns (target %.1f)" \
    [llength $all] $insertion $insertion_target $skew $skew_target]

# FREE SLOTS
# A leaf is a clock net that drives register or macro clock pins. Its free
# slots are the fanout limit less its loads. The leaves counted are those
# that drive, or start within the neighbour distance of, the named registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slots_ok 1
foreach {clock needed} $slots_needed {
    set pattern $::eco_neighbours($clock)
    set targets {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} { lappend targets $inst }
    }
    set leaves {}
    foreach inst $targets {
        set net [[$inst findITerm CLK] getNet]
        dict set leaves [$net getName] $net
    }
    set near {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] dx dy
        foreach inst $targets {
            lassign [$inst getLocation] x y
            if {hypot($x - $dx, $y - $dy) <= $neighbour_distance * $dbu} { dict set leaves [$net getName] $net; break }
        }
    }
    set free 0
    set described {}
    dict for {name net} $leaves {
        set loads 0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            if {[[[$iterm getInst] getMaster] isSequential] || [[[$iterm getInst] getMaster] isBlock]} { incr sinks }
        }
        if {$sinks == 0} continue
        incr free [expr {max(0, $fanout_limit - $loads)}]
        lappend described "$name $loads"
    }
    set verdict [expr {$free >= $needed ? "ok" : "SHORT"}]
    if {$free < $needed} { set slots_ok 0 }
    puts $out [format "%-8s free slots %3d beside %d registers (%s), need %d: %s" \
        $clock $free [llength $targets] $pattern $needed $verdict]
    puts $out "         [llength $described] leaves"
}
close $out
puts [read [set in [open $::build/clock_report.txt]]]
close $in
