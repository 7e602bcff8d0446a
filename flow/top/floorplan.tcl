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

# The rows above and below each shard are closed to cells. Repeaters on the
# wires over the shards then stand in the channels, where the wires pass, and
# not in the margins, from which every wire would climb back over the shard's
# edge to its pins. The taps under the closed rows go, and each stretch of a
# margin row in a channel gets a tap of its own.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $shard_halo]
set closed {}
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend closed [list [$box xMin] 0 [$box xMax] [expr {[$box yMin] - $halo}]]
        lappend closed [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [ord::microns_to_dbu $die_height]]
        lappend spans [list [$box xMin] [$box xMax]]
    }
}
set spans [lsort -integer -index 0 $spans]

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} {
        continue
    }
    foreach area $closed {
        if {[overlaps [$inst getBBox] {*}$area]} {
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
}
foreach area $closed {
    odb::dbBlockage_create $block {*}$area
}

set tap_cell [[ord::get_db] findMaster $tap_master]
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    for {set i 0} {$i < [llength $spans] - 1} {incr i} {
        set left [lindex $spans $i 1]
        set right [lindex $spans $i+1 0]
        if {![overlaps $box $left [$box yMin] $right [$box yMax]]} {
            continue
        }
        set inside 0
        foreach area $closed {
            lassign $area x1 y1 x2 y2
            if {[$box yMin] >= $y1 && [$box yMax] <= $y2} {
                set inside 1
            }
        }
        set tapped 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $tap_master && [overlaps [$inst getBBox] $left [$box yMin] $right [$box yMax]]} {
                set tapped 1
                break
            }
        }
        if {!$inside || $tapped} {
            continue
        }
        set x [expr {[$box xMin] + (($left + $right) / 2 - [$box xMin]) / $site * $site}]
        set tap [odb::dbInst_create $block $tap_cell TAP_CHANNEL_$added]
        $tap setOrient [$row getOrient]
        $tap setLocation $x [$box yMin]
        $tap setPlacementStatus FIRM
        incr added
    }
}
puts "floorplan: [llength $closed] margins closed, $removed taps removed, $added channel taps added"

# POWER GRID
source [file join [file dirname [info script]] power.tcl]

# PINS
# Send interface, clock and reset on the north edge and the acknowledgment and
# retransmit interfaces on the south edge, both over the centre column; APB,
# scan_en and the pclk chain on the west edge; none on the east edge.
#
# Each shard's four chains enter and leave it on their own ports, as the RTL
# connects them, and the top's clk flops follow each shard's chain (see the
# stitch stage). Those ports stand on the south edge beside the shard's pin
# edge, where its scan pins are, 4 um above its south edge: in the channel
# east of a west shard and west of an east shard, and for the two shards
# beside the centre column at that column's ends. A scan input then reaches
# its shard in some 20 um, so that in func mode its budget holds.
set pin_margin 3.0
set scan_width 8.0
set centre_range [format %.3f-%.3f [expr {$centre_west + $scan_width + $pin_margin}] \
    [expr {$centre_east - $scan_width - $pin_margin}]]
set_io_pin_constraint -pin_names [lsort -dictionary [names_of [get_ports {clk rst_n snd_*}]]] \
    -region top:[format %.3f-%.3f [expr {$centre_west + $pin_margin}] [expr {$centre_east - $pin_margin}]]
set_io_pin_constraint -pin_names [lsort -dictionary [names_of [get_ports {ack_* rtx_*}]]] \
    -region bottom:$centre_range
set_io_pin_constraint -pin_names [lsort -dictionary [names_of [get_ports {apb_* pclk presetn}]]] \
    -region left:[format %.3f-%.3f $pin_margin [expr {$die_height / 2}]]
set shard_chains 4
set pclk_chain [expr {$count * $shard_chains}]
set_io_pin_constraint -pin_names [list scan_en "scan_in\[$pclk_chain\]" "scan_out\[$pclk_chain\]"] \
    -region left:[format %.3f-%.3f [expr {$die_height / 2}] [expr {$die_height - $pin_margin}]]
for {set i 0} {$i < $count} {incr i} {
    if {$i < $half} {
        set edge [expr {$west_column + $i * ($shard_width + $shard_channel) + $shard_width}]
        set left [expr {$edge + 1.0}]
        set right [expr {$edge + ($i == $half - 1 ? $scan_width : $shard_channel - 1.0)}]
    } else {
        set edge [expr {$centre_east + ($i - $half) * ($shard_width + $shard_channel)}]
        set left [expr {$edge - ($i == $half ? $scan_width : $shard_channel - 1.0)}]
        set right [expr {$edge - 1.0}]
    }
    regexp {(\d+)\D*$} [lindex $shards $i 1] -> index
    set names {}
    for {set k 0} {$k < $shard_chains} {incr k} {
        set chain [expr {$index * $shard_chains + $k}]
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set_io_pin_constraint -pin_names $names -region bottom:[format %.3f-%.3f $left $right]
}

# The M5 straps of the grid run out to the north and south edges, and a pin
# beside one breaks the spacing to the strap and its vias: those stretches of
# the edges are left free.
set block [ord::get_db_block]
set excluded {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
                continue
            }
            set left [format %.3f [expr {[ord::dbu_to_microns [$box xMin]] - 0.2}]]
            set right [format %.3f [expr {[ord::dbu_to_microns [$box xMax]] + 0.2}]]
            if {[$box yMin] == 0} {
                lappend excluded -exclude bottom:$left-$right
            }
            if {[ord::dbu_to_microns [$box yMax]] >= $die_height - 0.001} {
                lappend excluded -exclude top:$left-$right
            }
        }
    }
}
puts "pins: [expr {[llength $excluded] / 2}] stretches of edge beside straps left free"
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$excluded

report_design_area
save_stage 1_floorplan
