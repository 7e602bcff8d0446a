source [file join [file dirname [info script]] eco.tcl]

load_eco $::env(FROZEN)
set_eco_routing

# FROZEN FIGURES
extract_wires frozen
eco_line "frozen, updated kit"
eco_reports frozen

# SWAP
# Fill comes out first, so that the larger twins find room beside their old
# places.
remove_fillers
global_route -start_incremental
set record [take_record]
swap_banned_cells
legalize_changed $record
if {$level eq "udr_shard"} {
    filler_placement [fillers]
}
global_connect

set changes [changes_since $record]
change_line swap $changes
route_changes $changes

# TIMING
extract_wires 1_swap
eco_line "banned cells swapped"
eco_reports 1_swap

save_stage 1_swap
