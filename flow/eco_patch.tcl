# NAMES
# Registers are found by their RTL names, the part of the instance name
# before the synthesis suffix.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set cut [string first {$} $name]
    if {$cut > 0} { dict set registers [string range $name 0 [expr {$cut - 1}]] $inst }
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "register $name not found" }
    dict get $::registers $name
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

proc register_net {name {pin Q}} { pin_net [register $name] $pin }

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
    return $count
}

# NETLIST EDITS
# Every net whose pins change is kept, so that its wires are redone.
set touched [dict create]
set serial 0

proc touch {net} { dict set ::touched [$net getName] $net }

proc new_net {stem} {
    set net [odb::dbNet_create $::block "eco_${stem}_[incr ::serial]"]
    touch $net
    return $net
}

proc hook {cell pin net} {
    [$cell findITerm $pin] connect $net
    touch $net
}

# flop_output FLOP PIN STEM: the net on a flop's output, new if it has none
proc flop_output {flop pin stem} {
    set net [[$flop findITerm $pin] getNet]
    if {$net eq "NULL"} {
        set net [new_net $stem]
        hook $flop $pin $net
    }
    touch $net
    return $net
}

proc unhook {cell pin} {
    set iterm [$cell findITerm $pin]
    set net [$iterm getNet]
    touch $net
    $iterm disconnect
    return $net
}

# relieve NET ANCHORS: a base net at the fanout limit hands its two loads
# nearest the anchors to a new buffer, so that one more load fits. Which
# nets are full follows the base's synthesis and repair, not the patch.
proc relieve {net anchors} {
    lassign [centre $anchors] x y
    set ranked {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre [list [$iterm getInst]]] load_x load_y
        lappend ranked [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $iterm]
    }
    set moved [lrange [lsort -real -index 0 $ranked] 0 1]
    set insts {}
    foreach entry $moved { lappend insts [[lindex $entry 1] getInst] }
    set buffer [new_cell sg13g2_buf_2 "eco_fanout_[incr ::serial]" $insts]
    hook $buffer A $net
    set branch [new_net fanout]
    hook $buffer X $branch
    foreach entry $moved {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $branch
    }
    puts $::record "relieve [$net getName]: [llength $moved] loads moved to [$branch getName]"
}

# gate MASTER STEM ANCHORS PIN NET ...: a new cell driving a new net
proc gate {master stem anchors args} {
    set cell [new_cell $master "eco_${stem}_[incr ::serial]" $anchors]
    foreach {pin net} $args {
        if {![string match eco_* [$net getName]] && [loads $net] >= $::fanout_limit} { relieve $net $anchors }
        hook $cell $pin $net
    }
    set output [expr {[string match *oi* $master] || [string match *nand* $master]
                      || [string match *nor* $master] || [string match *inv* $master] ? "Y" : "X"}]
    set net [new_net $stem]
    hook $cell $output $net
    return $net
}

# zero_detect STEM NETS ANCHORS: one when all sixteen nets are zero
proc zero_detect {stem nets anchors} {
    set groups {}
    foreach {a b c d} $nets {
        lappend groups [gate sg13g2_nor4_1 $stem $anchors A $a B $b C $c D $d]
    }
    lassign $groups a b c d
    gate sg13g2_and4_1 $stem $anchors A $a B $b C $c D $d
}

# THRESHOLD REGISTER
# CTRL[31:24], reset 255. The flops hold the inverse, so that they reset to
# zero like every other flop of the kit, and Q_N carries the threshold.
set ctrl_anchor [register {u_regs.ctrl_mu_shift[0]}]
set aw_flops {}
set ar_flops {}
set aw_nets {}
set ar_nets {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend aw_flops [register "u_regs.aw_address\[$bit\]"]
    lappend ar_flops [register "u_regs.ar_address\[$bit\]"]
    lappend aw_nets [register_net "u_regs.aw_address\[$bit\]"]
    lappend ar_nets [register_net "u_regs.ar_address\[$bit\]"]
}

set strobe [register {u_regs.write_strobe[3]}]
set write_ctrl [zero_detect write_ctrl $aw_nets [concat $aw_flops $ctrl_anchor]]
set load [gate sg13g2_and2_1 threshold_load [list $ctrl_anchor $strobe] A $write_ctrl B [pin_net $strobe Q]]
set keep [gate sg13g2_nand2_1 threshold_keep [list $ctrl_anchor $strobe] A $write_ctrl B [pin_net $strobe Q]]

set threshold_flops {}
set threshold {}
set threshold_inverse {}
for {set bit 0} {$bit < 8} {incr bit} {
    set data [register "u_regs.write_data\[[expr {24 + $bit}]\]"]
    set name "u_regs.ctrl_threshold\\\[$bit\\\]\$_DFFE_PP1P_"
    set flop [new_cell $threshold_flop $name [list $ctrl_anchor]]
    lappend threshold_flops $flop
    set value [flop_output $flop Q_N threshold]
    set inverse [flop_output $flop Q threshold_inverse]
    lappend threshold $value
    lappend threshold_inverse $inverse
    set next [gate sg13g2_a22oi_1 threshold_next [list $ctrl_anchor $data] \
                  A1 $load A2 [pin_net $data Q] B1 $keep B2 $value]
    hook $flop D $next
}

# CTRL READ
# Read data bits [31:24] were a constant one for CTRL. They now take the
# threshold when the read address is zero and no window or group read waits.
set win_read [register u_regs.win_read_request]
set grp_read [register u_regs.grp_read_request]
set read_ctrl [zero_detect read_ctrl $ar_nets $ar_flops]
set no_request [gate sg13g2_nor2_1 read_no_request [list $win_read $grp_read] \
                    A [pin_net $win_read Q] B [pin_net $grp_read Q]]
set select [gate sg13g2_and2_1 read_select [concat $ar_flops $win_read] A $read_ctrl B $no_request]
for {set bit 0} {$bit < 8} {incr bit} {
    set flop [register "u_regs.s_axi_rdata\[[expr {24 + $bit}]\]"]
    set old [unhook $flop D]
    set clear [gate sg13g2_nand2_1 read_clear [list $flop] A $select B [lindex $threshold_inverse $bit]]
    set data [gate sg13g2_and2_1 read_data [list $flop] A $old B $clear]
    hook $flop D $data
}

# HOLD DECISION
# s3_hold = s2_p > threshold, registered beside the stage-3 flops. With
# g = p & ~t and e = (p == t) for each bit, the carry chain from bit 0 up
# gives the strict compare.
set p_flops {}
for {set bit 0} {$bit < 8} {incr bit} { lappend p_flops [register "u_em.s2_p\[$bit\]"] }
set carry ""
for {set bit 0} {$bit < 8} {incr bit} {
    set p_flop [lindex $p_flops $bit]
    set p [pin_net $p_flop Q]
    set t_inverse [lindex $threshold_inverse $bit]
    set greater [gate sg13g2_and2_1 compare_greater [list $p_flop] A $p B $t_inverse]
    if {$carry eq ""} {
        set carry $greater
        continue
    }
    set equal [gate sg13g2_xor2_1 compare_equal [list $p_flop] A $p B $t_inverse]
    set carry [gate sg13g2_a21o_1 compare_carry [list $p_flop] A1 $equal A2 $carry B1 $greater]
}

set stage3_anchor [register {u_em.s3_p[0]}]
set hold_flop [new_cell $scan_flop "u_em.s3_hold\$_DFF_PP0_" [list $stage3_anchor]]
set hold [flop_output $hold_flop Q hold]
hook $hold_flop D $carry

# WRITE-BACK CHOICE
# s4_vb_new takes s3_vb when the tone is held.
set hold_buffers {}
for {set index 0} {$index < $hold_buffer_count} {incr index} {
    set anchor [register "u_em.s4_vb_new\[[expr {$index * 8 + 4}]\]"]
    lappend hold_buffers [gate sg13g2_buf_2 hold_fanout [list $anchor $hold_flop] A $hold]
}
for {set bit 0} {$bit < 24} {incr bit} {
    set flop [register "u_em.s4_vb_new\[$bit\]"]
    set old_vb [register "u_em.s3_vb\[$bit\]"]
    set updated [unhook $flop D]
    set chosen [gate sg13g2_mux2_1 vb_choice [list $flop] \
                    A0 $updated A1 [pin_net $old_vb Q] S [lindex $hold_buffers [expr {$bit / 8}]]]
    hook $flop D $chosen
}
