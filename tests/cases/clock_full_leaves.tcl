# Deliberately full clock leaves for the clock report: every clock net that
# drives, or starts within 60 um of, a control register flop gets spare
# buffer inputs up to the fanout limit of 8.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare [[ord::get_db] findMaster sg13g2_buf_1]
set flops {}
foreach inst [$block getInsts] {
    if {[string match $eco_neighbours(axi_clk) [$inst getName]] && [[$inst getMaster] isSequential]} { lappend flops $inst }
}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] dx dy
    foreach flop $flops {
        lassign [$flop getLocation] x y
        if {[[$flop findITerm CLK] getNet] eq $net || hypot($x - $dx, $y - $dy) <= 60 * $dbu} { lappend leaves $net; break }
    }
}
set added 0
foreach net $leaves {
    set loads 0
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
    lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
    for {} {$loads < 8} {incr loads} {
        set inst [odb::dbInst_create $block $spare clock_full_$added]
        $inst setLocation $dx $dy
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        incr added
    }
}
puts "CASE [llength $leaves] clock leaves filled with $added spare loads"
