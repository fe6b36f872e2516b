# Deliberately bad floorplan for the floorplan check: a north macro turned to
# face up, and signal routing allowed onto TopMetal1.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_sram_p0* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
    }
}
set signal_layers Metal2-TopMetal1
