source flow/session.tcl

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_constraints
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# SYNTHESIS BUFFERS
# Synthesis buffers every long net for its own wire estimate. Placement and
# repair buffer again from real distances, so these go before sizing.
remove_buffers

# SIZE
# The core follows from the starting utilization of the scan netlist: each
# flop is counted at the area of the scan flop that replaces it.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[dict exists $scan_swap [$master getName]]} {
        set scan [$db findMaster [dict get $scan_swap [$master getName]]]
        set area [expr {[$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

set site_width 0.48
set row_height 3.78

# The outline was fixed at RTL freeze. It came from the rule below on the
# frozen netlist, which is still worked out and printed beside it, so that
# a netlist that drifts from the frozen one shows in the utilization.
set core_width $frozen_core_width
set core_height $frozen_core_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set sized_area [expr {($cell_area + $macro_area) / $utilization}]
set sized_rows [expr {round(sqrt($sized_area / $die_ratio) / $row_height)}]
puts [format "FLOOR cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "FLOOR %.0f%% rule on this netlist: %d rows, core %.2f um high" [expr {100 * $utilization}] $sized_rows [expr {$sized_rows * $row_height}]]

# The north row's macros at the planned gaps need this much core width.
# A narrower core means the floorplan itself has to change.
if {$core_width < $north_row_min_width} {
    error "core width [format %.1f $core_width] um is under the $north_row_min_width um that the north macro row needs"
}
set planned [llength [lsearch -all -not [concat $north_row $south_row] -]]
if {[llength $macros] != $planned} {
    error "expected $planned $sram_master macros, found [llength $macros]"
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# Metal1 to Metal5 follow the cells' grid (0.48 um across, 0.42 um up) rather
# than the layers' own pitches, which miss the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_wire_values

# MACROS
# North row faces down (R0) and south row faces up (MX), so every macro's
# pin edge looks into the logic band. Each row is centred on the core, with
# one channel ("-") that takes the place of a gap.
proc find_macro {suffix} {
    global macros
    set found {}
    foreach inst $macros {
        if {[regexp "(^|\[./\])u_sram_${suffix}(\[./\]|$)" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "macro u_sram_$suffix: found [llength $found]" }
    return [lindex $found 0]
}

proc place_row {names channel orient y} {
    global macro_gap margin_x core_width site_width dbu
    set master [[find_macro [lindex [lsearch -all -inline -not $names -] 0]] getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set count [llength [lsearch -all -not $names -]]
    set row_width [expr {$count * $width + ($count - 2) * $macro_gap + $channel}]
    set x [expr {$margin_x + round(($core_width - $row_width) / 2 / $site_width) * $site_width}]
    foreach name $names {
        if {$name eq "-"} {
            set x [expr {$x + $channel - $macro_gap}]
            continue
        }
        set inst [find_macro $name]
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width + $macro_gap}]
    }
}

set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
place_row $north_row $north_channel R0 [expr {$margin_y + $core_height - $macro_height}]
place_row $south_row $south_channel MX $margin_y

# KEEP-OUTS
# No rows within the halo of a macro. The gaps between macros in a row are
# narrower than two halos, so they hold no cells either.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# REPORT
foreach inst $macros {
    set box [$inst getBBox]
    puts [format "MACRO %-40s %s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
puts [format "FLOOR utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

save_stage 2_1_floorplan
