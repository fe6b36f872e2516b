source flow/session.tcl
read_libraries
read_db $::env(FLOW_CHECK_DB)

# FEED POINTS
# The block is fed where the chip's TopMetal2 straps cross its TopMetal1
# straps of the same net. The chip's straps run east to west, VDD and VSS
# alternating every half feed pitch, the first VDD strap a quarter pitch
# above the core.
set feed_pitch 151.2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set out [open $build/power_sources.toml w]
foreach net {VDD VSS} offset {0.25 0.75} {
    set columns {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            if {[$box getDY] < [$core dy] / 2} continue
            lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    set points {}
    for {set y [expr {[$core yMin] / double($dbu) + $offset * $feed_pitch}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $feed_pitch}]} {
        foreach x [lsort -real -unique $columns] { lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y] }
    }
    puts $out "sources.$net = \[\n    [join $points ",\n    "]\n\]"
    puts "POWER $net: [llength [lsort -unique $columns]] straps, [llength $points] feed points"
}
close $out
