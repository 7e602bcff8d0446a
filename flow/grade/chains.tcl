# SCAN CHAIN ORDER
# The chains were stitched by place before the clock tree was built, so
# neighbours in a chain often hang on different leaves or clock gates, and
# the skew between them needs delay cells on the link. Here each chain is
# ordered again inside its own flops: flops of one clock net follow each
# other, and a chain passes from one clock net to the next where the next
# is clocked no later, when such a net is near. The first and last flop of
# every chain keep their places, so its ports, its length and its shard
# pins stay as they are. A link through an inverter is kept as it is, and
# the flops on either side of it stay in place too.

# The cells between a flop's SI and the flop or pin that drives the link,
# and that source; the source is "" for a port or another cell.
proc scan_link {flop} {
    set cells {}
    set net [[$flop findITerm SI] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return [list "" $cells]
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list $driver $cells]
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return [list "" $cells]
        }
        lappend cells $driver
        set net [[$driver findITerm A] getNet]
    }
    return [list "" $cells]
}

# A link can be moved unless it holds an inverter, which would change the
# chain's polarity. Its buffers and delay cells may also drive other pins.
proc movable_link {cells} {
    foreach cell $cells {
        if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Once a moved SI pin has left its link, the link's cells that drive
# nothing more are taken out, from the pin back toward the source.
proc remove_unloaded_link {cells} {
    set removed 0
    foreach cell $cells {
        set net [[$cell findITerm Y] getNet]
        set loads [llength [$net getBTerms]]
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            break
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        incr removed
    }
    return $removed
}

# Every chain as a list of flops, from the flop after its head to its last.
proc scan_chains {} {
    set block [ord::get_db_block]
    set heads {}
    set next {}
    set links {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [scan_link $inst] source cells
        dict set links [$inst getName] $cells
        if {$source eq ""} {
            lappend heads $inst
        } else {
            if {[dict exists $next [$source getName]]} {
                error "scan: [$source getName] starts two links"
            }
            dict set next [$source getName] $inst
        }
    }
    set chains {}
    foreach head $heads {
        set chain [list $head]
        set flop $head
        while {[dict exists $next [$flop getName]]} {
            set flop [dict get $next [$flop getName]]
            lappend chain $flop
        }
        lappend chains $chain
    }
    return [list $chains $links]
}

proc flop_xy {flop} {
    return [list [ord::dbu_to_microns [[$flop getBBox] xMin]] [ord::dbu_to_microns [[$flop getBBox] yMin]]]
}

proc distance {a b} {
    lassign [flop_xy $a] ax ay
    lassign [flop_xy $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Early clock arrival at the fast corner, the one that hold is judged at.
proc clock_arrival {flop} {
    return [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
}

# The interior of one segment in its new order, from first toward last.
proc order_segment {first interior} {
    set groups {}
    foreach flop $interior {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set latency {}
    dict for {net flops} $groups {
        set sum 0.0
        foreach flop $flops {
            set sum [expr {$sum + [clock_arrival $flop]}]
        }
        dict set latency $net [expr {$sum / [llength $flops]}]
    }
    set order {}
    set here $first
    set net [[[$first findITerm CLK] getNet] getName]
    set arrival [clock_arrival $first]
    while {[dict size $groups] > 0} {
        if {![dict exists $groups $net]} {
            set net [next_group $groups $latency $here $arrival]
            set arrival [dict get $latency $net]
        }
        set flops [dict get $groups $net]
        dict unset groups $net
        while {[llength $flops] > 0} {
            set best 0
            for {set i 1} {$i < [llength $flops]} {incr i} {
                if {[distance $here [lindex $flops $i]] < [distance $here [lindex $flops $best]]} {
                    set best $i
                }
            }
            set here [lindex $flops $best]
            lappend order $here
            set flops [lreplace $flops $best $best]
        }
        set net ""
    }
    return $order
}

# The nearest clock net whose flops are clocked no later than the one just
# left, within reach; else the nearest of all.
set chain_reach_um 30.0
set chain_latency_slack_ps 2.0

proc next_group {groups latency here arrival} {
    set nearest ""
    set earlier ""
    dict for {net flops} $groups {
        set gap 1e9
        foreach flop $flops {
            set gap [expr {min($gap, [distance $here $flop])}]
        }
        if {$nearest eq "" || $gap < [lindex $nearest 0]} {
            set nearest [list $gap $net]
        }
        if {[dict get $latency $net] <= $arrival + $::chain_latency_slack_ps && $gap <= $::chain_reach_um
                && ($earlier eq "" || $gap < [lindex $earlier 0])} {
            set earlier [list $gap $net]
        }
    }
    return [lindex [expr {$earlier ne "" ? $earlier : $nearest} ] 1]
}

proc reorder_scan_chains {} {
    lassign [scan_chains] chains links
    set flops_before 0
    set moved 0
    set cells_removed 0
    set kept_links 0
    set rewired {}
    foreach chain $chains {
        incr flops_before [llength $chain]

        # Segments end at the chain's ends and at kept links.
        set segments {}
        set segment [list [lindex $chain 0]]
        foreach flop [lrange $chain 1 end] {
            if {[movable_link [dict get $links [$flop getName]]]} {
                lappend segment $flop
            } else {
                incr kept_links
                lappend segments $segment
                set segment [list $flop]
            }
        }
        lappend segments $segment

        foreach segment $segments {
            if {[llength $segment] < 4} {
                continue
            }
            set first [lindex $segment 0]
            set last [lindex $segment end]
            set order [concat [list $first] [order_segment $first [lrange $segment 1 end-1]] [list $last]]
            foreach flop [lrange $segment 1 end] {
                [$flop findITerm SI] disconnect
                incr cells_removed [remove_unloaded_link [dict get $links [$flop getName]]]
            }
            for {set i 1} {$i < [llength $order]} {incr i} {
                set flop [lindex $order $i]
                set source [lindex $order [expr {$i - 1}]]
                if {[lindex $segment $i] ne $flop} {
                    incr moved
                }
                [$flop findITerm SI] connect [[$source findITerm QN] getNet]
            }
        }
    }

    # The chains must hold the same flops, heads and ends as before.
    lassign [scan_chains] after
    set flops_after 0
    foreach chain $after {
        incr flops_after [llength $chain]
    }
    if {[llength $after] != [llength $chains] || $flops_after != $flops_before} {
        error "scan: reordering left [llength $after] chains of $flops_after flops, from [llength $chains] of $flops_before"
    }
    set ends_before [lsort [lmap chain $chains { list [[lindex $chain 0] getName] [[lindex $chain end] getName] }]]
    set ends_after [lsort [lmap chain $after { list [[lindex $chain 0] getName] [[lindex $chain end] getName] }]]
    if {$ends_before ne $ends_after} {
        error "scan: reordering changed the ends of a chain"
    }
    set line "scan: [llength $chains] chains of $flops_before flops, $moved flops moved in their chain,\
        $cells_removed link cells taken out, $kept_links links with inverters kept as they were"
    puts $line
    set out [open $::work/changes.txt a]
    puts $out $line
    close $out
}
