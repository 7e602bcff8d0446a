source [file join [file dirname [info script]] grade.tcl]

load_eco $::env(FROZEN)
set_eco_routing

# THE ECO BUILD AT 1111 PS
# The ECO build's last extraction is read with the grade's constraints.
read_spef $::env(FROZEN_SPEF)
eco_line "eco build at 1111 ps"
eco_reports eco_build

# SCAN CHAINS AND HOLD CELLS
remove_fillers
global_route -start_incremental
set record [take_record]
reorder_scan_chains
trim_hold_cells [grade_hold_target]
legalize_changed $record
if {$level eq "udr_shard"} {
    filler_placement [fillers]
}
global_connect

set changes [changes_since $record]
change_line trim $changes
route_changes $changes

# TIMING
extract_wires 1_trim
eco_line "hold cells trimmed"
eco_reports 1_trim

save_stage 1_trim
