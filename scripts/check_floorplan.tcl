source flow/session.tcl
read_libraries
read_db $::env(FLOW_CHECK_DB)
if {[info exists ::env(FLOW_CHECK_CASE)]} { source $::env(FLOW_CHECK_CASE) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed [expr {[llength [$block getBTerms]] && [[lindex [$block getBTerms] 0] getFirstPinPlacementStatus] ne "NONE"}]
set failures 0

proc microns {value} { expr {$value / double($::dbu)} }

proc verdict {name problems {figure ""}} {
    if {[llength $problems]} {
        puts "FAIL $name: [join [lrange $problems 0 9] {; }]"
        incr ::failures
    } else {
        puts "PASS $name $figure"
    }
}

proc find_macro {suffix} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])u_sram_${suffix}(\[./\]|$)" [$inst getName]]} { return $inst }
    }
    return ""
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
set problems {}
if {abs($ratio - $die_ratio) > 0.001 * $die_ratio} { lappend problems [format "die ratio %.4f" $ratio] }
set left [microns [expr {[$core xMin] - [$die xMin]}]]
set bottom [microns [expr {[$core yMin] - [$die yMin]}]]
if {abs($left - 1.6 * $bottom) > 0.01} { lappend problems [format "x margin %.2f is not 1.6 times the y margin %.2f" $left $bottom] }
verdict "outline" $problems [format "(die %.2f x %.2f um, ratio %.4f)" [microns [$die dx]] [microns [$die dy]] $ratio]

# UTILIZATION
# Cells and macros over the core, as the floorplan counts it. It is held to
# the target on the floorplan with its scan flops, and only reported later.
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set measured [expr {$area / $core_area}]
set problems {}
if {!$placed && abs($measured - $utilization) > 0.005} { lappend problems [format "%.2f%%" [expr {100 * $measured}]] }
verdict "utilization" $problems [format "(%.2f%%, target %.0f%% at the floorplan)" [expr {100 * $measured}] [expr {100 * $utilization}]]

# MACROS
# North row R0 flush with the top of the core, south row MX flush with the
# bottom, in the planned order, at least the planned gap apart. A level whose
# settings set macro_rows_flush also has each row's end macros flush with the
# west and east edges of the core.
set problems {}
set flush [expr {[info exists macro_rows_flush] && $macro_rows_flush}]
foreach {row orient edge} [list $north_row R0 top $south_row MX bottom] {
    set previous ""
    set macro_names [lsearch -all -inline -not $row -]
    foreach {end side} [list [lindex $macro_names 0] west [lindex $macro_names end] east] {
        set inst [find_macro $end]
        if {!$flush || $inst eq ""} continue
        set box [$inst getBBox]
        if {($side eq "west" && [$box xMin] != [$core xMin]) || ($side eq "east" && [$box xMax] != [$core xMax])} {
            lappend problems "u_sram_$end is not flush with the $side edge of the core"
        }
    }
    foreach name $row {
        if {$name eq "-"} continue
        set inst [find_macro $name]
        if {$inst eq ""} { lappend problems "u_sram_$name missing"; continue }
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} { lappend problems "u_sram_$name is [$inst getOrient], not $orient" }
        if {$edge eq "top" && [$box yMax] != [$core yMax]} { lappend problems "u_sram_$name is not flush with the top of the core" }
        if {$edge eq "bottom" && [$box yMin] != [$core yMin]} { lappend problems "u_sram_$name is not flush with the bottom of the core" }
        if {$previous ne "" && [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]] < $macro_gap - 0.01} {
            lappend problems "u_sram_$name is under $macro_gap um from its neighbour"
        }
        set previous $inst
    }
}
verdict "macro rows and orientation" $problems

# KEEP-OUTS
# No row, and so no cell, comes within the halo of a macro.
set problems {}
set halo [expr {round(($macro_halo - 0.01) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < [$box xMax] + $halo && [$r xMax] > [$box xMin] - $halo
            && [$r yMin] < [$box yMax] + $halo && [$r yMax] > [$box yMin] - $halo} {
            lappend problems "row [$row getName] within the halo of [$inst getName]"
        }
    }
}
verdict "macro halos ($macro_halo um)" $problems

# ROUTING LAYERS
set problems {}
set order {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
    foreach layer [split $layers -] {
        if {$layer ni $order} { lappend problems "$kind routing reaches $layer" }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        set layer [[$shape getTechLayer] getName]
        if {[$shape isVia]} continue
        if {$layer ni $order} { lappend problems "[$net getName] is routed on $layer"; break }
    }
}
verdict "routing layers Metal1 to Metal5" $problems

if {!$placed} {
    if {$failures} { error "$failures floorplan checks failed" }
    puts "CHECK floorplan: all passed"
    exit 0
}

# PIN SIDES
proc side_of {bterm} {
    global block
    set die [$block getDieArea]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] == [$die xMin]} { return [list left $layer [$box yMin]] }
            if {[$box xMax] == [$die xMax]} { return [list right $layer [$box yMin]] }
            if {[$box yMax] == [$die yMax]} { return [list top $layer [$box xMin]] }
            if {[$box yMin] == [$die yMin]} { return [list bottom $layer [$box xMin]] }
        }
    }
    return {none none 0}
}
# The channel of a row lies between the macros either side of its "-".
proc channel_gap {row} {
    set at [lsearch $row -]
    list [[[find_macro [lindex $row [expr {$at - 1}]]] getBBox] xMax] \
        [[[find_macro [lindex $row [expr {$at + 1}]]] getBBox] xMin]
}
set north_gap [channel_gap $north_row]
set south_gap [channel_gap $south_row]
set problems {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    switch -glob -- $name {
        eq_*    { set want {left Metal3} }
        dec_*   { set want {right Metal3} }
        s_axi_* - irq { set want {top Metal4} }
        default { set want {bottom Metal4} }
    }
    lassign [side_of $bterm] side layer place
    if {[list $side $layer] ne $want} { lappend problems "$name on $side $layer" ; continue }
    if {$side eq "top" && ($place < [lindex $north_gap 0] || $place > [lindex $north_gap 1])} { lappend problems "$name outside the north channel" }
    if {$side eq "bottom" && ($place < [lindex $south_gap 0] || $place > [lindex $south_gap 1])} { lappend problems "$name outside the south channel" }
}
verdict "pin sides and layers" $problems

# SCAN CHAINS
# Each chain runs from scan_in to scan_out through SCD and Q, within one
# clock domain, and does not end on a synchronizer's first stage. Chains of a
# domain differ in length by one at most, and every scan flop is in one. A
# level whose settings give scan_chain_limit also has eight chains that hold
# flops, none longer than the limit.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} { set net [[$inst findITerm CLK] getNet]; continue }
        set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    }
    return none
}
# The next flop on a chain: the SCD pin on the net, or behind the buffers,
# delay cells and inverter pairs that repair put on it.
proc next_scan_flop {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    return ""
}

proc reaches_port {net port} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    return 0
}

set problems {}
set chained 0
set filled 0
set lengths {}
foreach clock [array names scan_chains] {
    foreach chain $scan_chains($clock) {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        set seen {}
        while {1} {
            lassign [next_scan_flop $net] next
            if {$next eq ""} break
            if {[dict exists $seen [$next getName]]} { lappend problems "chain $chain loops"; break }
            dict set seen [$next getName] 1
            if {[clock_root [$next findITerm CLK]] ne $clock} { lappend problems "chain $chain leaves $clock at [$next getName]" }
            incr length
            set last $next
            set net [[$next findITerm Q] getNet]
        }
        if {![reaches_port $net "scan_out\[$chain\]"]} { lappend problems "chain $chain does not reach scan_out\[$chain\]" }
        if {$last ne ""} {
            set data [[$last findITerm D] getNet]
            if {$data ne "NULL" && [llength [lmap b [$data getBTerms] { expr {[$b getName] in {rst_n axi_rst_n} ? 1 : [continue]} }]]} {
                lappend problems "chain $chain ends on synchronizer stage [$last getName]"
            }
        }
        if {[info exists scan_chain_limit] && $length > $scan_chain_limit} {
            lappend problems "chain $chain holds $length flops, over $scan_chain_limit"
        }
        if {$length} { incr filled }
        dict lappend lengths $clock $length
        incr chained $length
    }
}
if {[info exists scan_chain_limit] && $filled != 8} { lappend problems "$filled chains hold flops, not 8" }
dict for {clock counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} { lappend problems "$clock chains unbalanced: $counts" }
}
set flops 0
foreach inst [$block getInsts] { if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr flops } }
if {$chained != $flops} { lappend problems "$chained of $flops scan flops are on chains" }
if {[dict size $lengths] == 0 || [llength [concat {*}[dict values $lengths]]] != 8} { lappend problems "not 8 chains" }
verdict "scan chains" $problems "([join [lmap {clock counts} $lengths { string cat $clock " " $counts }] {, }])"

# ECO ROOM
# The planned ECO adds nine flops and about 80 gates (some 1,400 um2) beside
# the parameter write-back. The rows within 50 um of those registers must
# leave three times that free.
set write_back {}
foreach inst [$block getInsts] {
    if {[string match $eco_neighbours(clk) [$inst getName]]} { lappend write_back [$inst getBBox] }
}
set problems {}
if {![llength $write_back]} {
    lappend problems "no registers match $eco_neighbours(clk)"
} else {
    set reach [expr {50 * $dbu}]
    set x0 [expr {[tcl::mathfunc::min {*}[lmap box $write_back { $box xMin }]] - $reach}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap box $write_back { $box yMin }]] - $reach}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap box $write_back { $box xMax }]] + $reach}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap box $write_back { $box yMax }]] + $reach}]
    set rows_area 0.0
    foreach row [$block getRows] {
        set r [$row getBBox]
        set dx [expr {min($x1, [$r xMax]) - max($x0, [$r xMin])}]
        set dy [expr {min($y1, [$r yMax]) - max($y0, [$r yMin])}]
        if {$dx > 0 && $dy > 0} { set rows_area [expr {$rows_area + [microns $dx] * [microns $dy]}] }
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        lassign [$inst getLocation] x y
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    set free [expr {$rows_area - $used}]
    if {$free < 4200} { lappend problems [format "%.0f um2 free" $free] }
}
verdict "room beside the parameter write-back" $problems [format "(%.0f um2 free of %.0f um2)" $free $rows_area]

# SPARES
# Count by type in every group, each group where the plan puts it, gates and
# ties kept, every spare input tied, and each spare flop on the clock gate of
# its allotment.
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match *lgcp* [[$inst getMaster] getName]]} { return [$inst getName] }
        if {![regexp {_(buf|inv)_} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return none
}

proc spare_centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

if {$spares} {
    set problems {}
    set groups [dict create]
    set ties [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(.+)_(sg13g2_[a-z0-9]+_[0-9]+)_[0-9]+$} [$inst getName] -> group master]} {
            dict lappend groups $group $inst
        } elseif {[regexp {^spare_(.+)_tie_\d+$} [$inst getName] -> group]} {
            dict lappend ties $group $inst
        }
    }
    set plan [dict create]
    set reach [dict create]
    set gate [dict create]
    foreach {name allotment} $spare_allotments {
        dict set plan $name [dict get $allotment cells]
        set anchors {}
        foreach pattern [dict get $allotment anchors] {
            foreach inst [$block getInsts] {
                if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
                    lappend anchors $inst
                }
            }
        }
        dict set reach $name [concat [spare_centre $anchors] 120]
        dict set gate $name [dict get $allotment clock_gate]
    }
    set macro_height [[[lindex [lmap i [$block getInsts] { expr {[[$i getMaster] isBlock] ? $i : [continue]} }] 0] getMaster] getHeight]
    set band_low [expr {[$core yMin] + $macro_height + round($macro_halo * $dbu)}]
    set band_high [expr {[$core yMax] - $macro_height - round($macro_halo * $dbu)}]
    for {set row 0} {$row < $spare_rows} {incr row} {
        for {set column 0} {$column < $spare_columns} {incr column} {
            set name [format "group%d_%d" $row $column]
            dict set plan $name $spare_group
            dict set reach $name [list [expr {[$core xMin] + ($column + 0.5) * [$core dx] / double($spare_columns)}] \
                [expr {$band_low + ($row + 0.5) * ($band_high - $band_low) / double($spare_rows)}] 40]
        }
    }

    set counted 0
    dict for {name cells} $plan {
        set found [dict create]
        if {[dict exists $groups $name]} {
            foreach inst [dict get $groups $name] { dict incr found [[$inst getMaster] getName] }
        }
        foreach {master count} $cells {
            set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
            if {$have != $count} { lappend problems "$name holds $have $master, plan $count" }
            incr counted $have
        }
        if {![dict exists $groups $name]} continue
        lassign [dict get $reach $name] x y limit
        foreach inst [concat [dict get $groups $name] [expr {[dict exists $ties $name] ? [dict get $ties $name] : {}}]] {
            lassign [spare_centre [list $inst]] cell_x cell_y
            set distance [microns [expr {abs($cell_x - $x) + abs($cell_y - $y)}]]
            if {$distance > $limit} { lappend problems [format "%s is %.0f um from its group's place" [$inst getName] $distance] }
            if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "[$inst getName] is not fixed" }
            set master [$inst getMaster]
            if {[$master isSequential]} {
                if {[dict exists $gate $name] && [clock_gate_of [$inst findITerm CLK]] ne [dict get $gate $name]} {
                    lappend problems "[$inst getName] is clocked from [clock_gate_of [$inst findITerm CLK]], not [dict get $gate $name]"
                }
                set checked {D}
            } else {
                if {![$inst isDoNotTouch]} { lappend problems "[$inst getName] is not dont-touch" }
                set checked {}
                foreach term [$master getMTerms] {
                    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} { lappend checked [$term getName] }
                }
            }
            if {[string match *tie* [$master getName]]} {
                set net [[$inst getFirstOutput] getNet]
                if {$net eq "NULL" || [llength [$net getITerms]] - 1 > $spare_tie_fanout} {
                    lappend problems "[$inst getName] drives over $spare_tie_fanout inputs"
                }
                continue
            }
            foreach pin $checked {
                set net [[$inst findITerm $pin] getNet]
                set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
                if {$driver eq "NULL" || ![string match *tie* [[[$driver getInst] getMaster] getName]]} {
                    lappend problems "[$inst getName]/$pin is not tied"
                }
            }
        }
    }
    dict for {name insts} $groups {
        if {![dict exists $plan $name]} { lappend problems "spares of an unplanned group $name" }
    }
    verdict "spares" $problems "($counted spares in [dict size $plan] groups)"
}

if {$failures} { error "$failures floorplan checks failed" }
puts "CHECK floorplan and scan: all passed"
