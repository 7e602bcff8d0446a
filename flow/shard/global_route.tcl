source [file join [file dirname [info script]] backend.tcl]

load_routed_stage $results/7_tree_repair.odb
set_backend_cell_choice
unset_case_analysis [get_ports scan_en]

# LAYERS
# Signals stay on M2 to M5, so the top's buses have M6 and M7 over the shard.
# The clock keeps to M4 and M5, on which the tree was estimated. Each pin
# channel takes about 540 nets of its two SRAMs through a 15 um mouth, which
# the vertical M3 and M5 carry. Those two keep a tenth of their tracks back
# for the router instead of a quarter.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10

global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
slack_line "global route"

# REPAIR ON ROUTES
# Extraction reads long wires above the route's estimate, so slew and
# capacitance keep a margin. A second round catches the nets that the first
# one's moves rerouted.
for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 10
    repair_timing -setup -skip_pin_swap
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
    detailed_placement
    tee -variable route_log {global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt}
    estimate_parasitics -global_routing
    slack_line "global route repaired $round"
}

# OVERFLOW
# What the last update leaves over the adjusted capacity is what detailed
# routing starts from; edges short of free tracks are counted apart.
set overflow 0
set short 0
foreach line [split $route_log \n] {
    if {[regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $line -> edges tracks]} {
        set overflow $tracks
    } elseif {[regexp {GRT-9014\] (\d+) gcell edges have more wires than free tracks} $line -> edges]} {
        set short $edges
    }
}
set file [open $reports/overflow.txt w]
puts $file "overflow $overflow tracks over the adjusted capacity, $short gcell edges short of free tracks"
close $file
puts "global route overflow: $overflow tracks over the adjusted capacity, $short gcell edges short of free tracks"

check_antennas -report_file $reports/antenna_global.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_global.rpt
report_design_area

save_stage 8_global_route
