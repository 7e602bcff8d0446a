source [file join [file dirname [info script]] timing_session.tcl]

foreach name {VIEW SDC SLACKS} {
    if {![info exists ::env($name)]} {
        puts "model check: $name is not set"
        exit 1
    }
}
set view $::env(VIEW)

# BLOCK OR ITS MODEL
# The block is timed as signed off. Its model is timed in a wrapper that has
# the block's ports and one instance of the model, so that both read the same
# constraints on the same port names.
read_libraries
if {$view eq "block"} {
    read_block
} else {
    read_liberty $::env(MODEL)
    if {$level eq "udr_shard"} {
        set netlist $::env(SHARD_SIGNOFF)/layout/final.v
    } else {
        set netlist $::env(TOP_SIGNOFF)/layout/final.v
    }
    set file [open $netlist]
    set text [read $file]
    close $file
    set start [string first "module $level " $text]
    set header [string range $text $start [string first "endmodule" $text $start]]
    set declarations {}
    set connections {}
    foreach line [split $header \n] {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend declarations "    $direction $range$name;"
            lappend connections ".$name\($name\)"
        }
    }
    if {![llength $declarations]} {
        puts "model check: no ports of $level in $netlist"
        exit 1
    }
    set wrapper $work/${level}_wrapper.v
    set file [open $wrapper w]
    puts $file "module ${level}_wrapper ([join [lmap connection $connections {regsub {^\.(\w+)\(.*$} $connection {\1}}] {, }]);"
    puts $file [join $declarations \n]
    puts $file "    $level model ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${level}_wrapper
}

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
derate_sram

# The model's arcs are nominal, without the derates of the constraints it was
# written from, so the wrapper derates them as the chip derates any cell.
write_slacks $::env(SLACKS) {}
puts "model check: $level $view at $corner timed with $::env(SDC)"
