source flow/session.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# SWAP
# Every flop becomes its scan twin under the same name. The twins have two
# more pins, so each flop is rebuilt rather than swapped in place. The scan
# enable joins the port now, so that repair builds its tree; scan data waits
# for the stitch.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_swap $name]} continue
    set scan_master [$db findMaster [dict get $scan_swap $name]]
    set inst_name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $pins { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]] && ![$master isBlock]
        && ![string match *lgcp* [$master getName]]} {
        puts "SCAN not swapped: [$inst getName] ([$master getName])"
        incr plain
    }
}
puts "SCAN swapped $swapped flops, $plain sequential cells left plain"
if {$plain} { error "$plain sequential cells have no scan twin" }

save_stage 2_2_scan_swap
