source [file join [file dirname [info script]] .. common settings.tcl]

set view $::env(VIEW)
set eco $::env(ECO)

# TIMING MODEL
# One corner a session, timed from a copy of the constraints without their
# driving cells, as for the frozen shard, on the parasitics of the ECO's
# last extraction.
set ::env(CORNER) [string toupper $view]
read_kit
read_db $eco/udr_shard.odb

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
read_spef $eco/udr_shard.spef

# HOLD_ARCS=1 takes the hold arcs at data inputs from a model without the
# input wires' delay, as the hand-off writes its models.
if {[info exists ::env(HOLD_ARCS)] && $::env(HOLD_ARCS)} {
    source [file join [file dirname [info script]] timing_model.tcl]
    write_block_model udr_shard_$view $eco/udr_shard_$view.lib
} else {
    write_timing_model -library_name udr_shard_$view $eco/udr_shard_$view.lib
}
