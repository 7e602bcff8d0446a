source [file join [file dirname [info script]] grade.tcl]

load_eco $work/1_trim.odb
set_eco_routing
extract_wires 2_repair_0
eco_line "repair round 0"

set hold_target [grade_hold_target]

proc timing_met {} {
    foreach corner {slow fast} {
        if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} {
            return 0
        }
    }
    return [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
}

proc repair_electrical {} {
    if {$::level eq "udr_shard"} {
        repair_design -slew_margin 10 -cap_margin 10
    } else {
        repair_design_scan_free -slew_margin 10 -cap_margin 10
    }
}

# REPAIR ROUNDS
# As in the kit update's ECO: each round repairs on the extracted wires of
# the last, legalizes the changed cells, routes their nets again and
# extracts. Flavour swaps keep the footprint and the wires, so they come
# before sizing, and repeaters last. Hold is mended after setup, with the
# delay cells freed for it alone, at the grade's targets.
set_opt_config -close_reachable 1
for {set round 1} {$round <= 4 && ![timing_met]} {incr round} {
    remove_fillers
    global_route -start_incremental
    set record [take_record]

    repair_electrical
    repair_timing -setup -sequence vt_swap -setup_margin $setup_target -skip_pin_swap
    repair_timing -setup -sequence sizeup -setup_margin $setup_target -skip_pin_swap
    repair_timing -setup -setup_margin $setup_target -skip_pin_swap

    unset_dont_use {HB*}
    set_dont_use $kit_banned_cells
    repair_timing -hold -hold_margin $hold_target -skip_pin_swap
    set_eco_cell_choice

    legalize_changed $record
    if {$level eq "udr_shard"} {
        filler_placement [fillers]
    }
    global_connect
    set changes [changes_since $record]
    change_line "repair round $round" $changes
    route_changes $changes

    extract_wires 2_repair_$round
    eco_line "repair round $round"
}
eco_reports 2_repair

save_stage 2_repair
