# Deliberately bad spares for the floorplan check: a write-back mux removed, a
# general group's flop moved 100 um away, and a register-bank spare flop
# clocked from the write-back gate.
set block [ord::get_db_block]
set removed [$block findInst spare_write_back_sg13g2_mux2_1_0]
$removed setDoNotTouch 0
foreach iterm [$removed getITerms] { if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 } }
odb::dbInst_destroy $removed
set moved [$block findInst spare_group2_5_sg13g2_sdfrbp_1_0]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 100000}] $y
set flop [$block findInst spare_register_bank_sg13g2_sdfrbp_1_0]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [[[$block findInst u_em.u_writeback_gate.u_cell] findITerm GCLK] getNet]
