source flow/session.tcl
set ::clock_tree_built 1
set base_dir $::env(FLOW_BASE_DIR)

read_libraries
read_db $base_dir/6_1_final.odb
read_constraints
set_wire_values
set_dont_use $dont_use
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file delete -force $build/7_1_eco.timing
set record [open $build/7_1_eco_changes.txt w]

read_spef $base_dir/$::env(FLOW_TOP).spef
timing_summary $build/7_1_eco.timing "compact with spares, routed and extracted, before the change"

# ECO SETTINGS
set fanout_limit 8                        ;# the kit's Liberty limit
set group_radius 200.0                    ;# um searched in the general groups
set hold_buffer_count 3                   ;# s3_hold drives 24 muxes
set scan_flop sg13g2_sdfrbpq_1
set threshold_flop sg13g2_sdfrbp_1
set spare_flop sg13g2_sdfrbp_1            ;# serves both flop types of the patch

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

# The clock gate and the reset net behind a pin, through the tree's buffers
# and inverters.
proc source_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {_(buf|inv)_} $master]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
    return none
}

# SPARES
# Free spares by cell type, each with its centre. Tie cells are not spares.
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_.+_(sg13g2_[a-z0-9]+_[0-9]+)_[0-9]+$} [$inst getName] -> master]} continue
    dict lappend free $master $inst
}
set spare_total [dict create]
dict for {master insts} $free { dict set spare_total $master [llength $insts] }

# new_cell MASTER NAME ANCHORS: the free spare of the type nearest to the
# anchors. Its tied inputs are freed; a flop must already sit under the clock
# gate and on the reset of its first anchor, and takes the register's name.
set new_cells {}
set used [dict create]
set renamed [dict create]
proc new_cell {master name anchors} {
    global free dbu record
    set type [expr {[string match sg13g2_sdf* $master] ? $::spare_flop : $master}]
    if {![dict exists $free $type]} { error "no spare $type for $name" }
    lassign [centre $anchors] x y
    set sequential [string match sg13g2_sdf* $type]
    if {$sequential} {
        set anchor [lindex $anchors 0]
        set gate [source_of [$anchor findITerm CLK]]
        set reset [source_of [$anchor findITerm RESET_B]]
    }
    # The dense allotments were sized for this patch, so their spares are
    # taken at any distance. The general groups keep their few cells of each
    # type for later fixes and serve only within a radius. A flop must be on
    # its anchor's clock gate and reset, which only its allotment offers.
    foreach pool {allotment group} {
        set radius [expr {$pool eq "allotment" ? 1e9 : $::group_radius}]
        set best ""
        foreach spare [dict get $free $type] {
            if {[string match spare_group* [$spare getName]] != ($pool eq "group")} continue
            if {$sequential && ([source_of [$spare findITerm CLK]] ne $gate
                                || [source_of [$spare findITerm RESET_B]] ne $reset)} continue
            lassign [centre [list $spare]] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $spare] }
        }
        if {$best ne "" && [lindex $best 0] <= $radius * $dbu} break
    }
    if {$best eq "" || [lindex $best 0] > $radius * $dbu} {
        error "no free $type within $radius um for $name"
    }
    lassign $best distance spare
    dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $spare]
    dict incr ::used $type

    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
            touch $net
            $net setDoNotTouch 0
            $iterm disconnect
        }
    }
    set spare_name [$spare getName]
    if {$sequential} {
        $spare rename $name
        dict set ::renamed $spare_name $name
    }
    lappend ::new_cells $spare
    puts $record [format "spare  %-44s %-22s for %-40s %6.1f um from its anchors" \
        $spare_name $type $name [expr {$distance / $dbu}]]
    return $spare
}

# The global router follows every edit from here on, on top of the routing
# of the compact layout.
global_route -start_incremental
source flow/eco_patch.tcl

# SPARE FLOPS
# The new flops keep the clock leaf, reset, scan enable and chain place that
# they had as spares. A flop's Q carries scan data and, now, the patch's loads.
set chain_in [open $base_dir/scan_chains.txt]
set chain_out [open $build/scan_chains.txt w]
set chain ""
set position 0
foreach line [split [string trimright [read $chain_in] "\n"] "\n"] {
    if {[regexp {^chain (\d+)} $line -> chain]} {
        set position 0
        puts $chain_out $line
        continue
    }
    incr position
    set name [string trim $line]
    if {[dict exists $renamed $name]} {
        set name [dict get $renamed $name]
        puts $record [format "chain  %-44s chain %s position %d, was %s" $name $chain $position [string trim $line]]
    }
    puts $chain_out "  $name"
}
close $chain_in
close $chain_out

foreach flop [concat $threshold_flops $hold_flop] {
    foreach pin {CLK RESET_B SCE SCD} {
        if {[[$flop findITerm $pin] getNet] eq "NULL"} { error "[$flop getName]/$pin is not connected" }
    }
    puts $record [format "flop   %-44s clock %s, reset %s" [$flop getName] \
        [source_of [$flop findITerm CLK]] [source_of [$flop findITerm RESET_B]]]
}

# CHECKS BEFORE ROUTING
set crowded {}
foreach net [dict values $touched] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[loads $net] > $fanout_limit} { lappend crowded "[$net getName] ([loads $net])" }
}
if {[llength $crowded]} { error "nets over the fanout limit: [join $crowded {, }]" }
foreach cell $new_cells {
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { error "[$cell getName]/[[$iterm getMTerm] getName] is not connected" }
    }
}
dict for {type count} $used {
    puts $record [format "used   %-22s %3d of %3d, %3d left" $type $count [dict get $spare_total $type] \
        [expr {[dict get $spare_total $type] - $count}]]
}
puts $record "spares used [llength $new_cells], cells added 0, nets touched [dict size $touched]"

# ROUTING
# Only wiring changes. The touched nets lose their wires and are routed
# again, globally on top of the compact layout's routing, then in detail.
save_stage 7_1_eco_place
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build/7_1_congestion.rpt
estimate_parasitics -global_routing
timing_summary $build/7_1_eco.timing "spares wired, touched nets routed globally"
save_stage 7_1_eco_global_route

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/7_1_route_drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1

# ANTENNAS
# A diode would be a new cell, so a rerouted wire that breaks the antenna
# rule stops the ECO.
if {[check_antennas -report_file $build/7_1_antenna.rpt]} {
    error "antenna violations after the ECO's detailed route, see $build/7_1_antenna.rpt"
}
save_stage 7_1_eco

# OUTPUTS
set top $::env(FLOW_TOP)
save_stage 6_1_final
write_def $build/$top.def
write_verilog -remove_cells [concat $fill_cells] $build/$top.v
write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells] $build/${top}_pg.v

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$top.spef
read_spef $build/$top.spef
timing_summary $build/7_1_eco.timing "ECO routed and extracted"
# Paths through the patch's data pins; the flops' clock, reset and scan pins
# belong to the compact layout's own paths.
set eco_pins {}
foreach pin [get_pins -of_objects [get_cells [lmap cell $new_cells { $cell getName }]]] {
    if {![regexp {/(CLK|RESET_B|SCE|SCD)$} [get_full_name $pin]]} { lappend eco_pins $pin }
}
report_checks -corner slow -path_delay max -through $eco_pins -format end -group_path_count 5 >> $build/7_1_eco.timing
report_checks -corner fast -path_delay min -through $eco_pins -format end -group_path_count 5 >> $build/7_1_eco.timing
report_checks -corner slow -path_delay max -through $eco_pins >> $build/7_1_eco.timing
report_checks -corner fast -path_delay min -through $eco_pins >> $build/7_1_eco.timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/7_1_eco.timing
source scripts/clock_report.tcl
report_design_area

# RECORD
puts $record "nets rerouted: [join [lsort [dict keys $touched]] { }]"
close $record
