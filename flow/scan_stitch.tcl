source flow/session.tcl
open_stage [expr {$spares ? "3_1_spares" : "3_1_global_place"}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# Each scan flop belongs to the clock port that its clock pin traces back to,
# through clock gates, buffers and inverters.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {1} {
        if {$net eq "NULL"} { error "[[$iterm getInst] getName]: clock pin not connected" }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other; break }
        }
        if {$driver eq ""} { error "clock net [$net getName] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock net [$net getName] is driven by $master"
        }
    }
}

# A synchronizer's first stage samples a reset port on its data pin.
proc samples_reset_port {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {rst_n axi_rst_n}} { return 1 }
    }
    return 0
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock [clock_root [$inst findITerm CLK]]
    if {![info exists scan_chains($clock)]} { error "[$inst getName] is clocked by $clock, which has no chains" }
    lappend domain($clock) $inst
}

# ORDER
# A domain's flops are cut into as many strips across the core as it has
# chains, equal in count, and each strip is walked row band by row band,
# turning at each end.
set band_height 40.0
proc band_order {insts} {
    global band_height dbu
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($band_height * $dbu))}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

set report [open $build/scan_chains.txt w]
foreach clock [lsort [array names domain]] {
    set chains $scan_chains($clock)
    set by_x [lmap item [lsort -integer -index 0 [lmap inst $domain($clock) {
        list [lindex [$inst getLocation] 0] $inst
    }]] { lindex $item 1 }]
    set count [llength $by_x]
    set start 0
    foreach chain $chains index [lsearch -all $chains *] {
        set end [expr {($index + 1) * $count / [llength $chains]}]
        set members [band_order [lrange $by_x $start [expr {$end - 1}]]]
        set start $end

        # A chain must not end on a synchronizer's first stage.
        if {[samples_reset_port [lindex $members end]]} {
            set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
        }

        # STITCH
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $members {
            set data [$inst findITerm SCD]
            if {[$data getNet] ne "NULL"} { $data disconnect }
            $data connect $previous
            set q [$inst findITerm Q]
            if {[$q getNet] eq "NULL"} {
                set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
                $q connect $net
            }
            set previous [$q getNet]
        }

        # The scan output port is tied low in the RTL; the last flop drives it now.
        set out [$block findBTerm "scan_out\[$chain\]"]
        set tie_net [$out getNet]
        $out disconnect
        $out connect $previous
        if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
            set loads [lsearch -all -inline -not [lmap iterm [$tie_net getITerms] { $iterm isOutputSignal }] 1]
            if {[llength $loads] == 0} {
                foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $tie_net
            } elseif {[$block findBTerm [$tie_net getName]] ne "NULL"} {
                # A tie net that other pins still use keeps the port's name,
                # which a netlist reader would join to the port again.
                $tie_net rename "scan_tie_$chain"
            }
        }

        puts [format "SCAN chain %d on %s: %d flops" $chain $clock [llength $members]]
        puts $report "chain $chain $clock [llength $members]"
        foreach inst $members { puts $report "  [$inst getName]" }
    }
}
close $report

save_stage 3_2_scan_stitch
