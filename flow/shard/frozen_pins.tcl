source [file join [file dirname [info script]] .. common settings.tcl]

load_stage 1_floorplan

# FROZEN PINS
# The pin placer puts each group of pins where the netlist draws it inside
# the group's stretch of edge, so a new netlist moves them. A build that must
# keep the freeze's pins sets every signal pin back to its place in the
# frozen record, which has one line a pin. A port without a record entry, or
# an entry without a port, stops the stage.
set recorded {}
set file [open $::env(PIN_RECORD)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*"([^"]+)": \{"layer": "(\w+)", "shape": \[([^\]]+)\], "at": \[([^\]]+)\]} $line \
            -> name layer shape at]} {
        dict set recorded $name [list $layer [split [string map {" " ""} $shape] ,] [split [string map {" " ""} $at] ,]]
    }
}
close $file

set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {![dict exists $recorded $name]} {
        error "frozen pins: no record of port $name in $::env(PIN_RECORD)"
    }
    lassign [dict get $recorded $name] layer shape at
    lassign $shape x1 y1 x2 y2
    lassign $at x y
    place_pin -pin_name $name -layer $layer -location [list [expr {$x + ($x1 + $x2) / 2.0}] [expr {$y + ($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -placed_status
    dict unset recorded $name
    incr placed
}
foreach name [dict keys $recorded] {
    if {$name ni {VDD VSS}} {
        error "frozen pins: recorded pin $name is no port of the shard"
    }
}
puts "frozen pins: $placed pins placed as recorded in $::env(PIN_RECORD)"

save_stage 1_floorplan
