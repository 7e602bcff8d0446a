source [file join [file dirname [info script]] backend.tcl]

load_backend $::env(PLACED)
set block [ord::get_db_block]

# CLOCK GATE TEST ENABLES
# Synthesis ties SE low and the scan swap moved it to scan_en. Placement
# repair put a buffer tree on scan_en since, so a gate is checked through it.
check_clock_gate_enables scan_en

# SHARD CLOCK TREE
# The shards' clock pins sit 4 um above their south edge, on the side that
# faces the centre, beside a channel. A binary tree at the south end of the
# channels feeds them: its root at the foot of the centre column drives one
# buffer for each side, in the middle channel, which drives one buffer for
# each pair of shards, in the channel beside one pin of the pair. Every shard
# sees the same number of buffers, and the wires differ only in the last
# leg, by one shard's width. The root is one sink of the main tree. The
# wires run on M5 to M7.
set clock_buffer BUFx12f_ASAP7_75t_L
set spine_y 5.4
set clock_net [[$block findBTerm clk] getNet]

set shard_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "udr_shard"} {
        continue
    }
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    lappend shard_pins [list [ord::dbu_to_microns $x] $pin]
    $pin disconnect
}
set shard_pins [lsort -real -index 0 $shard_pins]

set spine_nets {}
proc clock_buffer {name x} {
    global block clock_buffer spine_y spine_nets
    set master [[ord::get_db] findMaster $clock_buffer]
    set inst [odb::dbInst_create $block $master $name]
    place_in_margin $inst [ord::microns_to_dbu $x] [ord::microns_to_dbu $spine_y]
    # A net named as its driver makes the SPEF's name map ambiguous, and
    # sign-off's timer then reads the net with no parasitics.
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend spine_nets ${name}_net
    return $inst
}

# The margins under the shards are closed to placement, so these buffers are
# put on a free site of the row by hand and kept there.
proc place_in_margin {inst x y} {
    global block
    set width [[$inst getMaster] getWidth]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] != $y} {
            continue
        }
        set site [[$row getSite] getWidth]
        set origin [$box xMin]
        set taken {}
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
                lappend taken [list [$other_box xMin] [$other_box xMax]]
            }
        }
        for {set step 0} {$step < 200} {incr step} {
            foreach sign {1 -1} {
                set left [expr {$origin + (($x - $origin) / $site + $sign * $step) * $site}]
                set free 1
                foreach span $taken {
                    if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    $inst setOrient [$row getOrient]
                    $inst setLocation $left $y
                    $inst setPlacementStatus FIRM
                    return
                }
            }
        }
    }
    error "no free site for [$inst getName] near $x $y"
}

# The middle of the channel, or of the centre column, nearest to x.
proc channel_x {x} {
    global block
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend edges [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
        }
    }
    set edges [lsort -real -index 0 $edges]
    set best ""
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set middle [expr {([lindex $edges $i 1] + [lindex $edges $i+1 0]) / 2}]
        if {$best eq "" || abs($middle - $x) < abs($best - $x)} {
            set best $middle
        }
    }
    return $best
}

proc mean_x {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [lindex $pin 0]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc drive_shards {driver pins name} {
    set net [[$driver findITerm Y] getNet]
    if {[llength $pins] <= 2} {
        foreach pin $pins {
            [lindex $pin 1] connect $net
        }
        return
    }
    set half [expr {[llength $pins] / 2}]
    foreach part [list [lrange $pins 0 $half-1] [lrange $pins $half end]] suffix {a b} {
        set buffer [clock_buffer ${name}_$suffix [channel_x [mean_x $part]]]
        [$buffer findITerm A] connect $net
        drive_shards $buffer $part ${name}_$suffix
    }
}

set half [expr {[llength $shard_pins] / 2}]
set centre [expr {([lindex $shard_pins $half-1 0] + [lindex $shard_pins $half 0]) / 2}]
set root [clock_buffer clk_shard_root $centre]
[$root findITerm A] connect $clock_net
foreach side [list [lrange $shard_pins 0 $half-1] [lrange $shard_pins $half end]] name {clk_shard_west clk_shard_east} {
    set buffer [clock_buffer $name [channel_x [mean_x $side]]]
    [$buffer findITerm A] connect [[$root findITerm Y] getNet]
    drive_shards $buffer $side $name
}

source [file join $::env(TOOL_HOOKS) top_spine_layers.tcl]
set spine_cells [get_cells {clk_shard_*}]
set_dont_touch $spine_cells
set_dont_touch [get_nets $spine_nets]
puts "clock: shard tree of [llength $spine_nets] buffers for [llength $shard_pins] shards"

# MAIN TREE
# Built from the clk pin at the north of the centre column and balanced
# against the shard tree, whose delay counts with the shards' own insertion
# delay from their timing views. The pclk tree stays in the west column with
# its registers. Leaf slew is aimed at the slow corner so that the typical
# corner stays under 60 ps.
set_routing_layers -signal M2-M7 -clock M4-M7
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -max_sink_slew 75 -max_skew 25 -apply_ndr half
repair_clock_nets

# REPAIR
read_sdc_after_tree
set_backend_wire_estimates
estimate_parasitics -placement
report_clock_skew
report_clock_latency

set_opt_config -close_reachable 1

# Slew and load are repaired with a margin, because the estimates came out
# short of the extracted loads on the long wires, and the shards' outputs
# allow only 23 fF.
repair_design_scan_free -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap
repair_hold 12
buffer_bare_ports BUFx4_ASAP7_75t_R

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_metrics $reports/6_clock_tree.json [report_stage 6_clock_tree]
report_design_area
save_stage 6_clock_tree
