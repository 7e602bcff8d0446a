source [file join [file dirname [info script]] backend.tcl]

load_routed_stage $results/8_global_route.odb

# FILL
# Fillers and decaps go in before routing, so the router sees their metal.
# Each threshold voltage needs its own, to continue the implant of its row.
set fillers {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement

# ROUTE
# Vias onto M1 pins stay inside the pins where they can. Left free, the router
# set two vias just beside a pin and joined them with M1 across the pin, over
# the cell's V0, which sign-off's DRC fails (V0.M1.AUX.3, shard-route-05).
# Taking M1 from the router altogether left 41 violations (shard-route-06).
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10
detailed_route -bottom_routing_layer M1 -top_routing_layer M5 -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -output_drc $reports/route_drc.rpt -verbose 1

# REPAIR ON ROUTED WIRES
# A few long nets read more slew extracted than on their global route. The
# routed clock also puts some port registers later than the estimate did, and
# hold on their inputs lost up to 13 ps after routing. Both are repaired on
# the extracted wires, and the changed nets are routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_routed.rpt
slack_line "routed before repair"
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
detailed_placement
filler_placement $fillers
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer M1 -top_routing_layer M5 -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -output_drc $reports/route_drc.rpt -verbose 1

save_stage 9_detail_route
