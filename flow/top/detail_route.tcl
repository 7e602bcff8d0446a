source [file join [file dirname [info script]] backend.tcl]

load_backend $results/7_global_route.odb
read_sdc_after_tree

# ROUTE
# Vias onto M1 pins stay inside the pins where they can, as in the shard: M1
# wires beside pins left a corner-spacing marker on M1 in top-route-13 and
# top-route-20.
set_routing_layers -signal M2-M7 -clock M4-M7
set ::via_in_pin {-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1}
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 {*}$::via_in_pin \
    -output_drc $reports/8_route_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# The estimates of global routing missed the load of some long wires, and the
# shards' outputs allow only 23 fF, so slew, capacitance and hold are mended
# on extracted parasitics, with the router's help.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
unset_dont_use {HB*}
set_dont_use [banned_by_kit_update]
source [file join $::env(TOOL_HOOKS) top_routed_repair.tcl]
set_dont_use {HB*}

save_stage 8_detail_route
