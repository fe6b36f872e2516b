# Deliberately late clock leaf for the clock report: four delay cells between
# the leaf driver of the first write-back flop by name and its sinks.
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    if {[string match $eco_neighbours(clk) [$inst getName]] && [[$inst getMaster] isSequential]} { lappend names [$inst getName] }
}
set flop [$block findInst [lindex [lsort $names] 0]]
set leaf [[[$flop findITerm CLK] getNet] getName]
for {set step 0} {$step < 4} {incr step} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $leaf -buffer_name clock_late_$step -net_name clock_late_net_$step
}
puts "CASE [$flop getName] behind 4 delay cells on $leaf"
