source [file join [file dirname [info script]] .. common settings.tcl]

set view $::env(VIEW)
set views $::env(VIEWS)
file mkdir $views

# ABSTRACT
# M1 to M5 are closed over the whole shard. M6 holds only the supply straps,
# which stay in the abstract as pins, so its blanket obstruction is dropped
# and the top's request buses can cross the shard on M6 between the straps.
if {$view eq "lef"} {
    load_stage 5_detail_place
    write_abstract_lef -bloat_occupied_layers $views/udr_shard.lef
    set file [open $views/udr_shard.lef]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    set in_obstruction 0
    set skip 0
    foreach line $lines {
        set word [lindex [string trim $line] 0]
        if {$word eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && $word eq "END"} {
            set in_obstruction 0
            set skip 0
        }
        if {$in_obstruction && $word eq "LAYER"} {
            set skip [expr {[lindex [string trim $line] 1] eq "M6"}]
        }
        if {!$skip} {
            lappend kept $line
        }
    }
    set file [open $views/udr_shard.lef w]
    puts -nonewline $file [join $kept \n]
    close $file
    exit
}

# TIMING MODEL
# The SDC's driving cells would be counted into every arc, so they are left
# out of the copy that the model is timed with.
set corner [string toupper $view]
set ::env(CORNER) $corner
read_kit
read_db $results/5_detail_place.odb

set file [open $::env(SDC)]
set lines {}
foreach line [split [read $file] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        lappend lines $line
    }
}
close $file
set sdc $views/udr_shard.views.sdc
set file [open $sdc w]
puts $file [join $lines \n]
close $file

read_sdc $sdc
set_wire_estimates
estimate_parasitics -placement
write_timing_model -library_name udr_shard_$view $views/udr_shard_$view.lib
