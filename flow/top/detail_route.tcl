source [file join [file dirname [info script]] backend.tcl]

load_backend $results/7_global_route.odb
read_sdc_after_tree

# ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $reports/8_route_drc.rpt -verbose 1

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
