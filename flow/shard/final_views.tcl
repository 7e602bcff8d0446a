source [file join [file dirname [info script]] .. common settings.tcl]

set view $::env(VIEW)
set final $::env(FINAL)

# ABSTRACT
# M1 to M5 are closed over the whole shard and its signal pins stay on M4
# where the placement froze them. On M6 only the supply straps remain, as
# pins, so the top's buses can cross the shard between them.
if {$view eq "lef"} {
    read_kit
    read_db $final/udr_shard.odb
    set lef $final/udr_shard.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set file [open $lef]
    set lines [split [read $file] \n]
    close $file
    set kept {}
    set in_obstruction 0
    set skip 0
    foreach line $lines {
        set words [string trim $line]
        set word [lindex $words 0]
        if {$word eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && $word eq "END"} {
            set in_obstruction 0
            set skip 0
        }
        if {$in_obstruction && $word eq "LAYER"} {
            set skip [expr {[lindex $words 1] ni {M1 M2 M3 M4 M5}}]
        }
        if {!$skip} {
            lappend kept $line
        }
    }
    set file [open $lef w]
    puts -nonewline $file [join $kept \n]
    close $file
    exit
}

# TIMING MODEL
# One corner a session. The driving cells of the constraints would be counted
# into every arc, so the model is timed from a copy without them.
set ::env(CORNER) [string toupper $view]
read_kit
read_db $final/udr_shard.odb

set file [open $::env(SDC)]
set lines {}
foreach line [split [read $file] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        lappend lines $line
    }
}
close $file
set sdc $results/views_$view.sdc
set file [open $sdc w]
puts $file [join $lines \n]
close $file

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_estimates
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_timing_model -library_name udr_shard_$view $final/udr_shard_$view.lib
