source flow/session.tcl
open_stage 2_3_power_grid

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# BASE PINS
# Each signal pin of the base's placed DEF: its layer, its box about its
# place, and its place.
set stream [open $::env(FLOW_PIN_DEF)]
set text [read $stream]
close $stream
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units] || $units != [$block getDbUnitsPerMicron]} {
    error "$::env(FLOW_PIN_DEF): DEF units are not the database's"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "$::env(FLOW_PIN_DEF): no PINS section"
}

set copied 0
foreach entry [regexp -all -inline {\n\s*- [^;]+;} $section] {
    if {![string match "*+ USE SIGNAL*" $entry]} continue
    if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ PLACED \( (-?\d+) (-?\d+) \) N ;$} \
              $entry -> name layer x0 y0 x1 y1 x y]} {
        error "$::env(FLOW_PIN_DEF): pin entry not in the expected form: [string trim $entry]"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "the base's pin $name is not a port of this netlist" }
    if {[llength [$bterm getBPins]]} { error "port $name has pins already" }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $pin setPlacementStatus PLACED
    incr copied
}

# Every signal port must have found its pin.
set missing {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "ports without a pin of the base: [lrange $missing 0 9]" }
puts "PINS $copied copied from $::env(FLOW_PIN_DEF)"

save_stage 2_4_pins
