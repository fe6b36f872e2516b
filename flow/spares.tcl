source flow/session.tcl
open_stage 3_1_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set report [open $build/spares.txt w]

proc microns {value} { expr {$value / double($::dbu)} }

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc flops_matching {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# SLOTS
# Spares stand on every second row, on slots a fixed pitch apart, filled
# outward from the centre of their group. Only the rows left by the floorplan
# are used, so no spare falls into a macro's halo.
set slot_pitch [expr {round($spare_slot_pitch * $dbu)}]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]
set occupied [dict create]

proc fits {y low high} {
    if {![dict exists $::occupied $y]} { return 1 }
    foreach span [dict get $::occupied $y] {
        if {$low < [lindex $span 1] && $high > [lindex $span 0]} { return 0 }
    }
    return 1
}

proc place_spare {inst x_centre y_centre} {
    global rows row_height slot_pitch occupied
    set width [[$inst getMaster] getWidth]
    set centre_row [expr {int(($y_centre - [lindex $rows 0 0]) / $row_height)}]
    set nearby {}
    foreach row $rows {
        set index [expr {([lindex $row 0] - [lindex $rows 0 0]) / $row_height}]
        if {($index - $centre_row) % 2} continue
        lappend nearby [list [expr {abs([lindex $row 0] + $row_height / 2.0 - $y_centre)}] {*}$row]
    }
    set best ""
    foreach row [lsort -real -index 0 $nearby] {
        lassign $row dy y row_low row_high orient site
        if {$best ne "" && $dy > [lindex $best 0]} break
        for {set step 0} {$step < 40} {incr step} {
            foreach sign {1 -1} {
                if {$step == 0 && $sign < 0} continue
                set x [expr {round($x_centre + $sign * $step * $slot_pitch - $width / 2.0)}]
                set x [expr {$row_low + (($x - $row_low) / $site) * $site}]
                if {$x < $row_low || $x + $width > $row_high} continue
                if {![fits $y $x [expr {$x + $width}]]} continue
                set cost [expr {$dy + abs($x + $width / 2.0 - $x_centre)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y $orient] }
            }
        }
    }
    if {$best eq ""} { error "no slot for [$inst getName]" }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    return $cost
}

# GROUPS
# add_group NAME X Y CELLS CLOCK RESET ENABLE: the spare cells of one group,
# placed around X Y (dbu), their flops on the given clock, reset and scan
# enable nets. Every other input is tied low, at most spare_tie_fanout inputs
# to a tie cell of the group.
set tie_master [$db findMaster $spare_tie_cell]
foreach term [$tie_master getMTerms] {
    if {[$term getIoType] eq "OUTPUT"} { set tie_output [$term getName] }
}
set spare_count 0
set tie_count 0

proc add_group {name x y cells clock reset enable} {
    global block db tie_master tie_output spare_tie_fanout spare_count tie_count report
    set made {}
    set tied {}
    set keep {}
    foreach {master_name count} $cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "no cell $master_name" }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master "spare_${name}_${master_name}_$index"]
            lappend made $inst
            if {[$master isSequential]} {
                [$inst findITerm CLK] connect $clock
                [$inst findITerm RESET_B] connect $reset
                [$inst findITerm SCE] connect $enable
                lappend tied [$inst findITerm D]
                continue
            }
            foreach term [$master getMTerms] {
                if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
                    lappend tied [$inst findITerm [$term getName]]
                }
            }
        }
    }

    # Each tie cell takes the next inputs in placement order, so that it
    # stands among its loads.
    set order {}
    set tie_index 0
    for {set first 0} {$first < [llength $tied]} {incr first $spare_tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master "spare_${name}_tie_$tie_index"]
        set net [odb::dbNet_create $block "spare_${name}_low_$tie_index"]
        [$tie findITerm $tie_output] connect $net
        set loads [lrange $tied $first [expr {$first + $spare_tie_fanout - 1}]]
        foreach iterm $loads { $iterm connect $net }
        lappend keep $tie $net
        lappend order $tie
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {$inst ni $order} { lappend order $inst }
        }
        incr tie_index
    }
    foreach inst $made { if {$inst ni $order} { lappend order $inst } }

    # Repair must neither remove nor size the gates and ties. Flops stay free,
    # because the tree builder stops on a dont-touch sink.
    foreach inst $made { if {![[$inst getMaster] isSequential]} { lappend keep $inst } }
    foreach object $keep { $object setDoNotTouch 1 }

    set distance 0.0
    foreach inst $order { set distance [expr {max($distance, [place_spare $inst $x $y])}] }
    incr spare_count [llength $made]
    incr tie_count $tie_index
    puts $report [format "group %-14s at %8.2f %8.2f: %3d spares, %2d tie cells, furthest %.1f um" \
        $name [microns $x] [microns $y] [llength $made] $tie_index [microns $distance]]
}

# GENERAL SPREAD
# A lattice of groups over the logic band between the macro rows. Each
# group's flop joins the clock, reset and scan enable of the nearest flop,
# skipping reset synchronizers, whose reset is the raw port. The lattice
# takes its slots before the allotments, because its places are fixed and
# its reach is 40 um, while an allotment's place follows its anchors and may
# fall beside a lattice place.
set macro_height 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set macro_height [[$inst getMaster] getHeight]; break }
}
set halo [expr {round($macro_halo * $dbu)}]
set band_low [expr {[$core yMin] + $macro_height + $halo}]
set band_high [expr {[$core yMax] - $macro_height - $halo}]
set pitch_x [expr {[$core dx] / double($spare_columns)}]
set pitch_y [expr {($band_high - $band_low) / double($spare_rows)}]

set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset eq "NULL" || [llength [$reset getBTerms]]} continue
    lappend flops [concat [centre [list $inst]] $inst]
}

for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
        set y [expr {$band_low + ($row + 0.5) * $pitch_y}]
        set best ""
        foreach flop $flops {
            lassign $flop flop_x flop_y inst
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
        }
        set neighbour [lindex $best 1]
        add_group [format "group%d_%d" $row $column] $x $y $spare_group \
            [[$neighbour findITerm CLK] getNet] [[$neighbour findITerm RESET_B] getNet] [[$neighbour findITerm SCE] getNet]
    }
}

# DENSE ALLOTMENTS
# Beside the registers that a pending change joins, on the clock gate that
# those registers use.
foreach {name allotment} $spare_allotments {
    set anchors {}
    foreach pattern [dict get $allotment anchors] { lappend anchors {*}[flops_matching $pattern] }
    if {![llength $anchors]} { error "allotment $name: no anchor flops" }
    lassign [centre $anchors] x y
    set gate [$block findInst [dict get $allotment clock_gate]]
    if {$gate eq "NULL"} { error "allotment $name: no clock gate [dict get $allotment clock_gate]" }
    set clock [[$gate findITerm GCLK] getNet]
    set neighbour [lindex [flops_matching [dict get $allotment neighbour]] 0]
    if {$neighbour eq ""} { error "allotment $name: no flop matches [dict get $allotment neighbour]" }
    add_group $name $x $y [dict get $allotment cells] $clock \
        [[$neighbour findITerm RESET_B] getNet] [[$neighbour findITerm SCE] getNet]
}

# SUPPLIES
global_connect

set area 0.0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts $report [format "total %d spares and %d tie cells, %.0f um2" $spare_count $tie_count $area]
close $report
puts [format "SPARES %d spares and %d tie cells, %.0f um2" $spare_count $tie_count $area]

save_stage 3_1_spares
