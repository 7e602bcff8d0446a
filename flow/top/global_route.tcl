source [file join [file dirname [info script]] backend.tcl]

load_backend $results/6_clock_tree.odb
read_sdc_after_tree
estimate_parasitics -placement

# ROUTE
# The top routes M2 to M7. The shards close M1 to M5 under their outlines, so
# every wire across them takes M6 or M7, and the request buses take M6 as
# planned.
set_routing_layers -signal M2-M7 -clock M4-M7
set overflow [route_overflow $reports/7_global_route.txt]
estimate_parasitics -global_routing
write_metrics $reports/7_global_route_before.json [concat [report_stage 7_global_route_before] overflow $overflow]
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1 > $reports/7_global_route_before_path.rpt

# REPAIR
set_opt_config -close_reachable 1

# Slew and load are repaired with a margin, because the estimates came out
# short of the extracted loads on the long wires, and the shards' outputs
# allow only 23 fF.
repair_design_scan_free -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap
repair_hold 10
global_connect
detailed_placement
check_placement -verbose

# ROUTE AGAIN
# The repairs moved and added cells, so the route is made again, and it must
# end without overflow.
set overflow [route_overflow $reports/7_global_route_after.txt]
estimate_parasitics -global_routing
write_metrics $reports/7_global_route.json [concat [report_stage 7_global_route] overflow $overflow]
if {$overflow != 0} {
    error "global route ends with $overflow overflow"
}

save_stage 7_global_route
