# DRIVER PINS BY NET NAME
# Names are compared without their escape characters, which the activity
# file and the netlist reader place differently.
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set net [$pin net]
    if {$net ne "NULL"} {
        lappend drivers([string map {\\ {}} [get_full_name $net]]) $pin
    }
}
set driven_nets [array size drivers]

# ACTIVITY
# The file holds nets of the block's own scope, while the power engine takes
# activity on pins. Ports come in through read_saif, and every other net's
# toggle count is set on the pins that drive it.
proc annotate {label file scope expected} {
    global drivers driven_nets
    read_saif -scope $scope $file

    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp {\(DURATION\s+(\d+)\)} $text -> duration] || $duration != $expected} {
        error "$file: duration is not the window's $expected ps"
    }
    if {![regexp {\(TIMESCALE\s+1\s*ps\)} $text]} {
        error "$file: time scale is not 1 ps"
    }
    set seconds [expr {$duration * 1e-12}]

    set matched 0
    foreach line [split $text \n] {
        if {![regexp {^\s*\((\S+)\s+\(T0} $line -> name]} continue
        if {![regexp {\(T1\s+(\d+)\)} $line -> high] || ![regexp {\(TC\s+(\d+)\)} $line -> toggles]} continue
        set name [string map {\\ {}} $name]
        if {![info exists drivers($name)]} continue
        foreach pin $drivers($name) {
            sta::set_power_pin_activity $pin [expr {$toggles / $seconds}] [expr {double($high) / $duration}]
        }
        incr matched
    }
    puts [format "%-6s window of %.3f us, %d of %d driven nets annotated" $label [expr {$seconds * 1e6}] $matched $driven_nets]
    if {$matched < 0.99 * $driven_nets} {
        error "$file: activity for only $matched of $driven_nets nets"
    }
    return $seconds
}
