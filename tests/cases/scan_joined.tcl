# Deliberately bad chains for the scan bounds: the first flop of chain 6 takes
# its scan input from the last flop of chain 5, so chain 5 runs on through
# chain 6 and scan_in[6] reaches no flop.
set block [ord::get_db_block]
set stream [open $::env(FLOW_DIR)/scan_chains.txt]
set members [dict create]
foreach line [split [read $stream] \n] {
    if {[regexp {^chain (\d+)} $line -> chain]} continue
    if {[string trim $line] ne ""} { dict lappend members $chain [string trim $line] }
}
close $stream

set last [$block findInst [lindex [dict get $members 5] end]]
set first [$block findInst [lindex [dict get $members 6] 0]]
set data [$first findITerm SCD]
$data disconnect
$data connect [[$last findITerm Q] getNet]
