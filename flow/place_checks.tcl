source flow/session.tcl
read_libraries
read_db $build/3_3_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name problems} {
    if {[llength $problems]} {
        puts "FAIL $name: [llength $problems]"
        foreach problem [lrange $problems 0 19] { puts "  $problem" }
        incr ::failures
    } else {
        puts "PASS $name"
    }
}

# CONSTRAINTS THAT MATCH NOTHING
# Every object query in the constraints must find something. The queries are
# wrapped while the flow's constraints and then each mode's are read.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ::strict_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::strict_QUERY {*}$args]
        if {"-quiet" in $args} { return $found }
        if {"-of_objects" in $args || "-filter" in $args} {
            if {![llength $found]} { lappend ::unmatched "QUERY $args" }
            return $found
        }
        # Each pattern of a list must match on its own, not only the list.
        set flags [lsearch -all -inline -glob $args -*]
        foreach word [lsearch -all -inline -not -glob $args -*] {
            foreach pattern $word {
                if {![llength [::strict_QUERY -quiet {*}$flags $pattern]]} { lappend ::unmatched "QUERY $pattern" }
            }
        }
        return $found
    }]
}

read_constraints
verdict "constraints match (layout flow)" $unmatched
set_wire_values
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
# The layout flow leaves the scan controls free, so functional and shift
# paths are both timed in this one session. An asynchronous input and its
# synchronizer are timed by their set_max_delay alone, which the timer's own
# report does not count, so each name it lists must also have no timed path.
with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
}
set unconstrained {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} continue
    if {[llength [get_ports -quiet $name]]} {
        set paths [find_timing_paths -from [get_ports $name] -path_delay max]
    } else {
        set paths [find_timing_paths -to [get_pins $name] -path_delay max]
    }
    if {![llength $paths]} { lappend unconstrained $name }
}
verdict "every endpoint, register and input constrained" $unconstrained

unset ::flow_scan_free
foreach sdc [list $::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)] {
    set unmatched {}
    read_sdc $sdc
    verdict "constraints match ([file tail $sdc])" $unmatched
}

# MACROS
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend problems "$name is off the manufacturing grid" }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend problems "[$first getName] overlaps [$second getName]"
        }
    }
}
set planned [llength [lsearch -all -not [concat $north_row $south_row] -]]
if {[llength $macros] != $planned} { lappend problems "[llength $macros] macros where $planned are planned" }
verdict "macros placed legally" $problems

# CELLS
set problems {}
if {[catch { check_placement -verbose } message]} { lappend problems $message }
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        lappend problems "[$inst getName] is not placed"
    }
}
verdict "cells placed legally" $problems

# SUPPLIES
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net } message]} { lappend problems "$net: $message" }
}
verdict "every supply pin on its net, grids connected" $problems

if {$failures} { error "$failures placement checks failed" }
puts "CHECK placement: all passed"
