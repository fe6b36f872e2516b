# Sourced by the clock-tree stage and the final and ECO scripts on their
# design, or run alone on a saved stage named by FLOW_CHECK_STAGE.
if {[info exists ::env(FLOW_CHECK_STAGE)]} {
    source flow/session.tcl
    set ::clock_tree_built 1
    set stage $::env(FLOW_CHECK_STAGE)
    open_stage $stage
    set_propagated_clock [all_clocks]

    # The final database is timed on its own extracted wires, and a missing
    # SPEF stops the report rather than falling back on estimates.
    set spef $build/$::env(FLOW_TOP).spef
    if {$stage eq "6_1_final"} {
        if {![file exists $spef]} { error "no extracted parasitics for $stage: $spef" }
        read_spef $spef
        set wires "extracted wires"
    } else {
        estimate_parasitics -placement
        set wires "placement estimates"
    }
    set report_file $build/clock_report_$stage.txt
    set report_source "$stage, $wires, slow corner"
    if {[info exists ::env(FLOW_CHECK_CASE)]} {
        source $::env(FLOW_CHECK_CASE)
        set case [file rootname [file tail $::env(FLOW_CHECK_CASE)]]
        set report_file $build/clock_report_${stage}_$case.txt
        append report_source ", case $case"
    }
    set report_enforced 1
} else {
    # A stage session only prints its verdict and goes on, because a failed
    # stage loses its database to make. The figures that count are those of
    # the final database on its extracted wires, which the report run alone
    # holds to the targets.
    set report_file $::build/clock_report.txt
    set report_enforced 0
    set report_source "stage session, slow corner"
}
file delete -force $report_file

set insertion_target 2.7
set skew_target 0.6
set fanout_limit 8
set neighbour_distance 60.0
set revision base
if {[info exists ::env(FLOW_REVISION)] && $::env(FLOW_REVISION) ne ""} { set revision $::env(FLOW_REVISION) }
set failures {}
set slots_checked 0

# LATENCIES
set latencies {}
foreach clock {clk axi_clk} {
    dict set latencies $clock [clock_latencies $clock slow]
}

set out [open $report_file w]
puts $out $report_source
set all {}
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

set latest ""
foreach clock [dict keys $latencies] {
    dict for {pin latency} [dict get $latencies $clock] {
        if {$latency == $insertion} { set latest $pin }
    }
}
puts $out "latest   $latest"
if {$insertion > $insertion_target} {
    lappend failures [format "insertion delay %.3f ns over %.1f ns at %s" $insertion $insertion_target $latest]
}
if {$skew > $skew_target} {
    lappend failures [format "skew %.3f ns over %.1f ns" $skew $skew_target]
}

# FREE SLOTS
# A leaf is a clock net that drives register or macro clock pins. Its free
# slots are the fanout limit less its loads. The leaves counted are those
# that drive, or start within the neighbour distance of, the named registers.
# On an ECO revision the new flops already sit on those leaves, so the count
# is what is left after them and no need applies.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![llength $eco_free_slots]} {
    puts $out "free slots not counted, no ECO is planned on this level"
}
foreach {clock needed} $eco_free_slots {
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
    set counted [format "%d beside %d registers (%s)" $free [llength $targets] $pattern]
    if {$revision ne "base"} {
        puts $out [format "%-8s free slots %s, left after the ECO" $clock $counted]
    } elseif {$free < $needed} {
        puts $out [format "%-8s free slots %s, need %d: SHORT" $clock $counted $needed]
        lappend failures "free slots on $clock $counted, need $needed"
    } else {
        puts $out [format "%-8s free slots %s, need %d: ok" $clock $counted $needed]
        set slots_checked 1
    }
    puts $out "         [llength $described] leaves"
}

# VERDICT
foreach failure $failures { puts $out "FAIL $failure" }
if {![llength $failures]} {
    puts $out [format "PASS insertion delay %.3f ns, skew %.3f ns%s" $insertion $skew \
        [expr {$slots_checked ? ", free slots" : ""}]]
}
close $out
puts [read [set in [open $report_file]]]
close $in
if {$report_enforced && [llength $failures]} {
    error "clock report: [llength $failures] of its checks failed"
}
