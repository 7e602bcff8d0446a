source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] .. common floorplan.tcl]

read_kit
read_verilog $::env(NETLIST)
link_design udr_shim
read_sdc $::env(SDC)
set_cell_choice
set_wire_estimates

# SHARDS
# Ordered by the index in their names; the first half stands west of the
# centre column, mirrored so that every shard's pins face the centre.
set shards {}
foreach cell [get_cells -hierarchical -filter "ref_name == udr_shard"] {
    set name [get_full_name $cell]
    regexp {(\d+)\D*$} $name -> index
    lappend shards [list $index $name]
}
set shards [lsort -integer -index 0 $shards]
set count [llength $shards]
if {$count != $::env(NUM_SHARDS) || $count % 2} {
    error "found $count shards for NUM_SHARDS $::env(NUM_SHARDS)"
}
set shard_master [[ord::get_db] findMaster udr_shard]
set shard_width [ord::dbu_to_microns [$shard_master getWidth]]
set shard_height [ord::dbu_to_microns [$shard_master getHeight]]

# OUTLINE
# The row of shards, their channels and the two columns set the width, and
# the block is 5:1. Where that leaves more height than the shards need, the
# rest is split above and below them; where it leaves less, the block grows
# taller and the centre column takes the added width.
set half [expr {$count / 2}]
set shard_channel [snap_down $shard_channel $macro_x_grid]
set side_width [expr {$half * $shard_width + ($half - 1) * $shard_channel}]
set row_pair 0.54
set die_width [expr {$west_column + 2 * $side_width + $centre_column}]
set die_height [expr {ceil($die_width / 5.0 / $row_pair) * $row_pair}]
if {$die_height < $shard_height + 2 * $top_margin} {
    set die_height [expr {ceil(($shard_height + 2 * $top_margin) / $row_pair) * $row_pair}]
}
set die_width [expr {5.0 * $die_height}]
set centre_column [expr {$die_width - $west_column - 2 * $side_width}]
puts "outline: $die_width x $die_height um, centre column $centre_column um"

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# SHARD ROW
set shard_y [snap_down [expr {($die_height - $shard_height) / 2}] $macro_y_grid]
set centre_west [expr {$west_column + $side_width}]
set centre_east [expr {$centre_west + $centre_column}]
for {set i 0} {$i < $count} {incr i} {
    set name [lindex $shards $i 1]
    if {$i < $half} {
        set x [expr {$west_column + $i * ($shard_width + $shard_channel)}]
        set orientation MY
    } else {
        set x [expr {$centre_east + ($i - $half) * ($shard_width + $shard_channel)}]
        set orientation R0
    }
    place_macro -macro_name $name -location [list [snap_down $x $macro_x_grid] $shard_y] \
        -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# KEEP-OUTS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $shard_halo -halo_width_y $shard_halo -row_min_width 5

# PINS
# Send interface, clock and reset on the north edge and the acknowledgment and
# retransmit interfaces on the south edge, both over the centre column; APB and
# scan on the west edge; none on the east edge.
set pin_margin 3.0
set centre_range [format %.3f-%.3f [expr {$centre_west + $pin_margin}] [expr {$centre_east - $pin_margin}]]
set_io_pin_constraint -pin_names [lsort -dictionary [names_of [get_ports {clk rst_n snd_*}]]] \
    -region top:$centre_range
set_io_pin_constraint -pin_names [lsort -dictionary [names_of [get_ports {ack_* rtx_*}]]] \
    -region bottom:$centre_range
set_io_pin_constraint -pin_names [lsort -dictionary [names_of [get_ports {apb_* pclk presetn}]]] \
    -region left:[format %.3f-%.3f $pin_margin [expr {$die_height / 2}]]
set_io_pin_constraint -pin_names [lsort -dictionary [names_of [get_ports {scan_*}]]] \
    -region left:[format %.3f-%.3f [expr {$die_height / 2}] [expr {$die_height - $pin_margin}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# POWER GRID
source [file join [file dirname [info script]] power.tcl]

report_design_area
save_stage 1_floorplan
