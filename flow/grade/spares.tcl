source [file join [file dirname [info script]] grade.tcl]

load_eco $work/2_repair.odb
set_eco_routing

# SPARE CLUSTER
# Sized in the specification, section "Spare cells". Every cluster holds
# the same gates, in the base flavour, with one tie cell whose output holds
# every input of the cluster low. Outputs stay open. There is no spare
# flop: one held unclocked fails sign-off's constraint check.
set spare_types {
    INVx1 2 BUFx4 1 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 2 AO21x1 2 OA21x2 2
    AOI22x1 2 OAI22x1 1 NOR4xp25 1 XNOR2x2 1
}
set spare_flavour R
set spare_tie TIELOx1

# CLUSTER PLACES
# The first clusters go to the centre of revision B's cells, as many as its
# patch needs (the shard's takes 23 gates). Then, while
# some logic cell has no cluster within the reach, the next goes to the
# centre of the logic around the farthest such cell, which it then covers.
if {$level eq "udr_shard"} {
    set reach_um 22
    set change_clusters 3
} else {
    set reach_um 30
    set change_clusters 1
}

# Revision B's change sits in these cells: the shard's update stage around
# the registered give-up and retransmit flags, and the top's APB read data.
if {$level eq "udr_shard"} {
    set change_patterns {
        u_compare.compare_giveup* u_compare.compare_retransmit* retry_limit*
        u_update.update_retransmit* u_update.swp_rtx_count* u_update.evt_giveup_count*
    }
} else {
    set change_patterns {}
    foreach bit {0 1} {
        set net [[[ord::get_db_block] findBTerm "apb_prdata\[$bit\]"] getNet]
        foreach term [$net getITerms] {
            lappend change_patterns [[$term getInst] getName]
        }
    }
}

proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    return [expr {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]] \
        && ![string match TAPCELL* [$master getName]]}]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of {points} {
    set sum_x 0
    set sum_y 0
    foreach {x y} $points {
        incr sum_x $x
        incr sum_y $y
    }
    set count [expr {[llength $points] / 2}]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set block [ord::get_db_block]
set logic {}
set change {}
foreach inst [$block getInsts] {
    if {![is_logic $inst]} {
        continue
    }
    lassign [inst_centre $inst] x y
    lappend logic $x $y
    foreach pattern $change_patterns {
        if {$pattern eq [$inst getName] || [string match $pattern [$inst getName]]} {
            lappend change $x $y
            break
        }
    }
}
if {[llength $change] == 0} {
    error "spares: no cell of revision B's change found"
}

set reach [ord::microns_to_dbu $reach_um]
set places [lrepeat $change_clusters [centre_of $change]]
set nearest {}
foreach {x y} $logic {
    lappend nearest 1e30
}
while 1 {
    lassign [lindex $places end] place_x place_y
    set farthest -1
    set farthest_distance 0
    set index 0
    foreach {x y} $logic {
        set distance [expr {min([lindex $nearest $index], hypot($x - $place_x, $y - $place_y))}]
        lset nearest $index $distance
        if {$distance > $farthest_distance} {
            set farthest_distance $distance
            set farthest $index
        }
        incr index
    }
    if {$farthest_distance <= $reach} {
        break
    }
    set far_x [lindex $logic [expr {2 * $farthest}]]
    set far_y [lindex $logic [expr {2 * $farthest + 1}]]
    set around {}
    foreach {x y} $logic {
        if {hypot($x - $far_x, $y - $far_y) <= $reach / 2} {
            lappend around $x $y
        }
    }
    lappend places [centre_of $around]
}
puts "spares: [llength $places] clusters, the first at revision B's [expr {[llength $change] / 2}] cells,\
    every logic cell within $reach_um um of one"

# INSERTION
# Each cluster's cells start at its place, and the legalizer takes them to
# the nearest free sites while every placed cell is locked.
remove_fillers
global_route -start_incremental
set record [take_record]

proc connect_inputs {inst net} {
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            $term connect $net
        }
    }
}

set db [ord::get_db]
set cluster 0
set spare_count 0
foreach place $places {
    lassign $place x y
    set prefix [format spare_c%02d $cluster]
    set tie [odb::dbInst_create $block [$db findMaster ${spare_tie}_ASAP7_75t_$spare_flavour] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    foreach {type count} $spare_types {
        set master [$db findMaster ${type}_ASAP7_75t_$spare_flavour]
        if {$master eq "NULL"} {
            error "spares: no cell $type"
        }
        for {set index 1} {$index <= $count} {incr index} {
            set name ${prefix}_[string tolower [regsub {x[0-9p]+$} $type {}]]_$index
            set inst [odb::dbInst_create $block $master $name]
            connect_inputs $inst $low
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr spare_count
        }
    }
    incr cluster
}
puts "spares: $spare_count cells and $cluster tie cells"

legalize_changed $record
foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_c*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}
if {$level eq "udr_shard"} {
    filler_placement [fillers]
}
global_connect

set changes [changes_since $record]
change_line spares $changes
route_changes $changes

# TIMING
extract_wires 3_spares
eco_line "spare cells placed"
eco_reports 3_spares

save_stage 3_spares
