source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] .. common floorplan.tcl]

read_kit
read_verilog $::env(NETLIST)
link_design udr_shard
read_sdc $::env(SDC)
set_cell_choice
set_wire_estimates

# OUTLINE
initialize_floorplan -die_area [list 0 0 $shard_width $shard_height] \
    -core_area [list 0 0 $shard_width $shard_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# SRAM ROW
# Two facing pairs, each around a pin channel that opens onto the logic below,
# and flush with the east and west edges so that the channels get the width.
# Ways 0 and 1 form the west pair. The row stands one macro step below the
# north edge, where the address, enable and clock nets that join the pairs
# cross on M2 and M4, which the SRAMs block.
set srams [lsort -dictionary [names_of [get_cells -hierarchical -filter "ref_name == $sram_master"]]]
if {[llength $srams] != 4} {
    error "expected four $sram_master instances, found [llength $srams]"
}
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram_master_db getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master_db getHeight]]

set pair_width [expr {2 * $sram_width + $pin_channel}]
set row_gap [expr {$shard_width - 2 * $pair_width - 2 * $sram_edge_gap}]
set sram_y [snap_down [expr {$shard_height - $sram_height - $sram_corridor}] $macro_y_grid]
set pair_x [list $sram_edge_gap [expr {$sram_edge_gap + $pair_width + $row_gap}]]
foreach pair {0 1} {
    set x [snap_down [lindex $pair_x $pair] $macro_x_grid]
    place_macro -macro_name [lindex $srams [expr {2 * $pair}]] \
        -location [list $x $sram_y] -orientation MY -exact
    set x [snap_down [expr {$x + $sram_width + $pin_channel}] $macro_x_grid]
    place_macro -macro_name [lindex $srams [expr {2 * $pair + 1}]] \
        -location [list $x $sram_y] -orientation R0 -exact
}
foreach name $srams {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# KEEP-OUTS
# No rows within the halo of an SRAM, so its pins stay reachable and the hold
# buffers that its inputs need later land in the channel, not against it. Row
# pieces under 5 um, beside the outer SRAM edges and between the pairs, are
# dropped: cells there would be stranded away from the logic.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width 5
set logic_top [expr {$sram_y - $sram_halo}]

# PINS
# All on M4 along the west edge, the inner edge once the east shards are
# placed R0 and the west ones MY. From the SRAM row down: results out,
# requests in, configuration, then clock, reset and scan.
set pin_top [expr {$logic_top - 2.0}]
set pin_bottom 2.0
set groups {
    results {snd_out_* rtx_out_* swp_done swp_rtx_count* snd_pop ack_pop evt_* init_done}
    requests {snd_in_* ack_in_* swp_in_*}
    configuration {cfg_*}
    control {clk rst_n scan_en scan_in* scan_out*}
}
set group_pins {}
set total 0
foreach {group patterns} $groups {
    set ports [get_ports $patterns]
    dict set group_pins $group [lsort -dictionary [names_of $ports]]
    incr total [llength $ports]
}
set pitch [expr {($pin_top - $pin_bottom) / double($total + 3 * [dict size $groups])}]
set top $pin_top
foreach {group patterns} $groups {
    set count [llength [dict get $group_pins $group]]
    set bottom [expr {$top - ($count + 2) * $pitch}]
    set_io_pin_constraint -pin_names [dict get $group_pins $group] \
        -region left:[format %.3f $bottom]-[format %.3f $top]
    set_io_pin_constraint -pin_names [dict get $group_pins $group] -group -order
    set top [expr {$bottom - $pitch}]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# POWER GRID
source [file join [file dirname [info script]] power.tcl]

report_design_area
save_stage 1_floorplan
