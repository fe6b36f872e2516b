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
timing_summary $build/7_1_eco.timing "base, routed and extracted, before the change"

# ECO SETTINGS
set fanout_limit 8                        ;# the kit's Liberty limit, clock leaves too
set placement_radius 40.0                 ;# um searched for room around a target
set hold_buffer_count 3                   ;# s3_hold drives 24 muxes
set scan_flop sg13g2_sdfrbpq_1
set threshold_flop sg13g2_sdfrbp_1        ;# Q_N gives the threshold itself

# NEW CELLS
# Each cell of the patch is created here and placed below, next to its
# anchors, the base cells it connects to.
set new_cells {}
proc new_cell {master name anchors} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} { error "cannot create $name ($master)" }
    lappend ::new_cells $cell
    set ::anchors([$cell getName]) $anchors
    return $cell
}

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

# The global router follows every edit from here on, on top of the base's
# routing.
global_route -start_incremental
source flow/eco_patch.tcl

# PLACEMENT
# Each new cell goes into free or filled sites next to the centre of its
# anchors, the base cells it connects to. Only fill cells make way, so no
# base cell moves.

set site_width [[lindex [$block getRows] 0] getSpacing]

# Room for the new cells is where the base has fill. Sites left empty in the
# base lie in blockages beside the macros and are not used.
set fills [dict create]
set orients [dict create]
foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    set box [$inst getBBox]
    dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
foreach y [dict keys $fills] { dict set fills $y [lsort -integer -index 0 [dict get $fills $y]] }

# fill_runs Y: the spans of one row covered by touching fill cells
proc fill_runs {y} {
    set runs {}
    set low ""
    foreach fill [dict get $::fills $y] {
        lassign $fill start end
        if {$low ne "" && $start == $high} {
            set high $end
            continue
        }
        if {$low ne ""} { lappend runs [list $low $high] }
        set low $start
        set high $end
    }
    if {$low ne ""} { lappend runs [list $low $high] }
    return $runs
}

set radius [expr {round($placement_radius * $dbu)}]
set removed_fill 0
foreach cell $new_cells {
    lassign [centre $anchors([$cell getName])] target_x target_y
    set width [[$cell getMaster] getWidth]
    set best ""
    set best_cost ""
    foreach y [dict keys $fills] {
        if {abs($y - $target_y) > $radius} continue
        foreach run [fill_runs $y] {
            lassign $run low high
            if {$high - $low < $width} continue
            set x [expr {round($target_x - $width / 2.0)}]
            set x [expr {max($low, min($x, $high - $width))}]
            set x [expr {$low + (($x - $low) / $site_width) * $site_width}]
            if {$x + $width > $high} continue
            set cost [expr {abs($x + $width / 2.0 - $target_x) + abs($y - $target_y)}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set best [list $x $y]
            }
        }
    }
    if {$best eq ""} { error "no room within $placement_radius um for [$cell getName]" }
    lassign $best x y
    $cell setOrient [dict get $orients $y]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED

    # The fill under the new cell goes. What it leaves uncovered is filled
    # again after routing.
    set kept {}
    foreach fill [dict get $fills $y] {
        lassign $fill low high inst
        if {$high > $x && $low < $x + $width} {
            odb::dbInst_destroy $inst
            incr removed_fill
        } else {
            lappend kept $fill
        }
    }
    dict set fills $y $kept
    puts $record [format "placed %-44s %-18s at %9.3f %9.3f, %6.2f um from its target" \
        [$cell getName] [[$cell getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {$best_cost / $dbu}]]
}

# CLOCK LEAVES
# A new flop joins the nearest leaf net below its clock gate that has a free
# slot under the fanout limit. No clock buffer is added, moved or resized.
proc clock_leaves {gate_cell} {
    set leaves {}
    set queue [list [pin_net $gate_cell GCLK]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {_(buf|inv)_} [$master getName]]} {
                set output [[$iterm getInst] findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]]
                lappend queue [$output getNet]
            } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}

proc join_leaf {flop gate_cell} {
    lassign [centre [list $flop]] x y
    set best ""
    foreach net [clock_leaves $gate_cell] {
        if {[loads $net] >= $::fanout_limit} continue
        set driver [$net getFirstOutput]
        lassign [centre [list [$driver getInst]]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    if {$best eq ""} { error "no free leaf below [$gate_cell getName] for [$flop getName]" }
    set net [lindex $best 1]
    hook $flop CLK $net
    puts $::record [format "clock  %-44s joins %s (%d loads), %.1f um from its driver" \
        [$flop getName] [$net getName] [loads $net] [expr {[lindex $best 0] / $::dbu}]]
}

# RESETS
# Each new flop takes its reset from the nearest reset net of its own module
# that has room under the fanout limit.
proc join_nearest {flop pin pattern} {
    lassign [centre [list $flop]] x y
    set best ""
    set seen {}
    foreach other [$::block getInsts] {
        if {![string match $pattern [$other getName]] || ![string match sg13g2_sdf* [[$other getMaster] getName]]} continue
        if {$other in $::new_cells} continue
        set net [[$other findITerm $pin] getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[loads $net] >= $::fanout_limit} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match *tie* [[[$driver getInst] getMaster] getName]]} continue
        lassign [centre [list [$driver getInst]]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    if {$best eq ""} { error "no $pin net with room for [$flop getName]" }
    set net [lindex $best 1]
    hook $flop $pin $net
    puts $::record [format "%-6s %-44s joins %s (%d loads), %.1f um from its driver" \
        [string tolower $pin] [$flop getName] [$net getName] [loads $net] [expr {[lindex $best 0] / $::dbu}]]
}

foreach flop $threshold_flops { join_nearest $flop RESET_B u_regs.* }
join_nearest $hold_flop RESET_B u_em.*

set config_gate [$block findInst {u_regs.u_config_gate.u_cell}]
set writeback_gate [$block findInst {u_em.u_writeback_gate.u_cell}]
foreach flop $threshold_flops { join_leaf $flop $config_gate }
join_leaf $hold_flop $writeback_gate

# SCAN CHAINS
# Each new flop goes into the chain link of its own clock domain that it
# lengthens least. The flop after it takes its scan data from the new flop.
set chain_file $base_dir/scan_chains.txt
set chains [dict create]
set chain_domain [dict create]
set chain_file_handle [open $chain_file]
foreach line [split [read $chain_file_handle] "\n"] {
    if {[regexp {^chain (\d+) (\S+)} $line -> chain domain]} {
        dict set chain_domain $chain $domain
        dict set chains $chain {}
    } elseif {[string trim $line] ne ""} {
        dict lappend chains $chain [string trim $line]
    }
}
close $chain_file_handle

proc chain_insert {flop domain} {
    global chains chain_domain block
    lassign [centre [list $flop]] x y
    set best ""
    dict for {chain names} $chains {
        if {[dict get $chain_domain $chain] ne $domain} continue
        for {set index 0} {$index < [llength $names] - 1} {incr index} {
            set before [$block findInst [lindex $names $index]]
            set after [$block findInst [lindex $names [expr {$index + 1}]]]
            lassign [centre [list $before]] before_x before_y
            lassign [centre [list $after]] after_x after_y
            set detour [expr {abs($before_x - $x) + abs($before_y - $y) + abs($after_x - $x) + abs($after_y - $y)
                              - abs($before_x - $after_x) - abs($before_y - $after_y)}]
            if {$best eq "" || $detour < [lindex $best 0]} { set best [list $detour $chain $index $before $after] }
        }
    }
    lassign $best detour chain index before after
    set scan_data [unhook $after SCD]
    hook $flop SCD $scan_data
    join_nearest $flop SCE *
    set output [[$flop findITerm Q] getNet]
    hook $after SCD $output
    dict set chains $chain [linsert [dict get $chains $chain] [expr {$index + 1}] [$flop getName]]
    puts $::record [format "scan   %-44s chain %d, after %s, %.1f um longer" \
        [$flop getName] $chain [$before getName] [expr {$detour / $::dbu}]]
}

foreach flop $threshold_flops { chain_insert $flop axi_clk }
chain_insert $hold_flop clk

set chain_out [open $build/scan_chains.txt w]
dict for {chain names} $chains {
    puts $chain_out "chain $chain [dict get $chain_domain $chain] [llength $names]"
    foreach name $names { puts $chain_out "  $name" }
    foreach flop [concat $threshold_flops $hold_flop] {
        set position [lsearch -exact $names [$flop getName]]
        if {$position >= 0} {
            puts $record [format "chain  %-44s chain %d position %d of %d" [$flop getName] $chain [expr {$position + 1}] [llength $names]]
        }
    }
}
close $chain_out

# SUPPLIES
global_connect
foreach cell $new_cells {
    foreach iterm [$cell getITerms] {
        if {[$iterm getNet] eq "NULL"} { error "[$cell getName]/[[$iterm getMTerm] getName] is not connected" }
    }
}

# CHECKS BEFORE ROUTING
set crowded {}
foreach net [dict values $touched] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[loads $net] > $fanout_limit} { lappend crowded "[$net getName] ([loads $net])" }
}
if {[llength $crowded]} { error "nets over the fanout limit: [join $crowded {, }]" }
check_placement -verbose
puts $record "cells added [llength $new_cells], fill cells removed $removed_fill, nets touched [dict size $touched]"

# ROUTING
# The touched nets lose their wires and are routed again, first globally on
# top of the base's routing and then in detail.
save_stage 7_1_eco_place
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build/7_1_congestion.rpt
estimate_parasitics -global_routing
timing_summary $build/7_1_eco.timing "ECO cells placed, touched nets routed globally"
save_stage 7_1_eco_global_route

# FILL
filler_placement $fill_cells
check_placement -verbose

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build/7_1_route_drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1

# ANTENNAS
# One more round where the rerouted wires break the antenna rule.
if {[check_antennas -report_file $build/7_1_antenna.rpt]} {
    error "antenna violations after the ECO's detailed route, see $build/7_1_antenna.rpt"
}
save_stage 7_1_eco

# OUTPUTS
# As for the base: database and DEF first, since extraction drops the
# router's patches.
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
report_checks -corner slow -path_delay max -through [get_pins eco_*/*] -format end -group_path_count 5 >> $build/7_1_eco.timing
report_checks -corner fast -path_delay min -through [get_pins eco_*/*] -format end -group_path_count 5 >> $build/7_1_eco.timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/7_1_eco.timing
source scripts/clock_report.tcl
report_design_area

# RECORD
puts $record "nets rerouted: [join [lsort [dict keys $touched]] { }]"
close $record
