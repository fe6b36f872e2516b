# Deliberately bad floorplan for the floorplan check: the north macro west of
# the AXI channel turned to face up, the east end macro of the south row moved
# 10 um west, and signal routing allowed onto TopMetal1.
set turned u_sram_[lindex $north_row [expr {[lsearch $north_row -] - 1}]]
set moved u_sram_[lindex $south_row end]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp "(^|\[./\])${turned}(\[./\]|$)" [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
    }
    if {[regexp "(^|\[./\])${moved}(\[./\]|$)" [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - round(10 * [[ord::get_db_block] getDbUnitsPerMicron])}] $y
    }
}
set signal_layers Metal2-TopMetal1
