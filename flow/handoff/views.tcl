source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] .. eco timing_model.tcl]

set view $::env(VIEW)
set views $::env(VIEWS)
file mkdir $views

# ABSTRACT
# The block routes signals up to M7 and its grid fills M8 and M9, so every
# layer stays closed to the chip over the whole outline. The pins remain:
# signals on M4 and M5 at the edges, the supplies on the M8 and M9 straps.
if {$view eq "lef"} {
    read_kit
    read_db $::env(ODB)
    write_abstract_lef -bloat_occupied_layers $views/udr_shim.lef
    exit
}

# TIMING MODEL
# One corner a session, for the shard alone or for the top with the shard's
# model of the same corner, so that no corner's clock-to-output leaks into
# another's view.
set level $::env(LEVEL)
set ::env(CORNER) [string toupper $view]
read_kit
read_db $::env(ODB)

# The driving cells of the constraints would be counted into every arc, so
# the model is timed from a copy without them.
set file [open $::env(SDC)]
set lines {}
foreach line [split [read $file] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        lappend lines $line
    }
}
close $file
set sdc $results/views_${level}_$view.sdc
set file [open $sdc w]
puts $file [join $lines \n]
close $file

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_estimates

# The arcs are timed on sign-off's extraction of the level, so that the model
# and the signed-off layout see the same wires.
read_spef $::env(SPEF_DIR)/$::env(CORNER).spef
write_block_model ${level}_$view $views/${level}_$view.lib
