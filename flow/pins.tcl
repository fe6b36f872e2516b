source flow/session.tcl
open_stage 2_3_power_grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ports {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        foreach pattern $args {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return $names
}

proc macro_box {suffix} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_master
            && [regexp "(^|\[./\])u_sram_${suffix}(\[./\]|$)" [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "macro u_sram_$suffix not found"
}

proc microns {value} { expr {$value / double($::dbu)} }

# The macros either side of a row's channel ("-")
proc channel_sides {row} {
    set at [lsearch $row -]
    list [lindex $row [expr {$at - 1}]] [lindex $row [expr {$at + 1}]]
}

# SIDES
# The equalizer enters from the west and the decoder link from the east,
# both along the logic band between the macro rows. AXI pins come down the
# channel of the north row, and clocks, resets and scan come up the channel
# of the south row.
set band_bottom [microns [[macro_box [lindex $south_row 0]] yMax]]
set band_top [microns [[macro_box [lindex $north_row 0]] yMin]]
lassign [channel_sides $north_row] north_west north_east
lassign [channel_sides $south_row] south_west south_east
set north_left [expr {[microns [[macro_box $north_west] xMax]] + 10}]
set north_right [expr {[microns [[macro_box $north_east] xMin]] - 10}]
set south_left [expr {[microns [[macro_box $south_west] xMax]] + 10}]
set south_right [expr {[microns [[macro_box $south_east] xMin]] - 10}]

set west [ports eq_*]
set east [ports dec_*]
set north [ports s_axi_* irq]
set south [ports clk axi_clk rst_n axi_rst_n test_mode scan_en scan_in* scan_out*]
set placed [concat $west $east $north $south]
set all [ports *]
if {[llength $placed] != [llength $all]} {
    error "ports without a side: [lmap name $all { expr {$name in $placed ? [continue] : $name} }]"
}

set_io_pin_constraint -pin_names $west -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $east -region right:$band_bottom-$band_top
set_io_pin_constraint -pin_names $north -region top:$north_left-$north_right
set_io_pin_constraint -pin_names $south -region bottom:$south_left-$south_right

# The 115 AXI pins need every Metal4 track across the north channel.
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance 1 -min_distance_in_tracks

save_stage 2_4_pins
