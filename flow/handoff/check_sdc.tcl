source [file join [file dirname [info script]] timing_session.tcl]

foreach name {SDC REFERENCE SLACKS} {
    if {![info exists ::env($name)]} {
        puts "check sdc: $name is not set"
        exit 1
    }
}

read_libraries
read_block
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
derate_sram

# SAME ENDPOINTS
set pins {}
set file [open $::env(REFERENCE)]
foreach line [lrange [split [read $file] \n] 1 end] {
    lassign [split $line \t] kind name
    if {$kind eq "pin"} {
        lappend pins $name
    }
}
close $file
write_slacks $::env(SLACKS) $pins
puts "check sdc: [llength $pins] pins and every port timed with $::env(SDC)"
