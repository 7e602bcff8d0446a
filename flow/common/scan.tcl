# SCAN SWAP
# The kit's scan flops are not pin-compatible with the plain ones, so each
# flop is rebuilt in place: SDFHx1..3 for DFFHQNx1..3, both with QN only.
proc swap_scan_flops {scan_enable} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        set module [$inst getModule]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        foreach pin {CLK D QN} {
            [$scan findITerm $pin] connect [dict get $nets $pin]
        }
        [$scan findITerm SE] connect $enable_net
        if {$module ne "NULL" && $module ne ""} {
            $module addInst $scan
        }
        if {$status ne "NONE"} {
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr count
    }
    puts "scan: $count flops swapped to scan flops"
    return $count
}

# CLOCK GATE TEST ENABLES
# Synthesis ties SE of every clock gate low; in shift mode the gates must pass
# the clock, so SE goes to the scan enable and orphaned tie cells are removed.
proc connect_clock_gate_enables {scan_enable} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set count 0
    set old_nets {}
    foreach inst [$block getInsts] {
        if {![string match ICGx* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [$inst findITerm SE]
        set net [$pin getNet]
        if {$net ne "NULL" && $net ne ""} {
            if {[$net getName] eq [$enable_net getName]} {
                continue
            }
            dict set old_nets [$net getName] $net
            $pin disconnect
        }
        $pin connect $enable_net
        incr count
    }
    remove_unloaded_ties [dict values $old_nets]
    puts "scan: $count clock gates take the scan enable"
}

proc remove_unloaded_ties {nets} {
    foreach net $nets {
        set loads 0
        set drivers {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                lappend drivers [$pin getInst]
            } else {
                incr loads
            }
        }
        incr loads [llength [$net getBTerms]]
        if {$loads == 0} {
            foreach driver $drivers {
                if {[string match TIE* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            odb::dbNet_destroy $net
        }
    }
}

# CLOCK DOMAINS
# The port that clocks a flop, traced back through clock gates and single
# input cells.
proc clock_root {pin} {
    while {1} {
        set net [$pin getNet]
        if {$net eq "NULL" || $net eq ""} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set pin [$inst findITerm CLK]
        } else {
            set inputs {}
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    lappend inputs $term
                }
            }
            if {[llength $inputs] != 1} {
                return ""
            }
            set pin [lindex $inputs 0]
        }
    }
}

proc scan_flops_by_clock {} {
    set domains {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend domains [clock_root [$inst findITerm CLK]] $inst
        }
    }
    return $domains
}

# A flop whose D comes from a flop of another clock, straight or through
# buffers and inverters, is the first stage of a synchronizer; no chain may
# end on one. A flop fed from an input port through buffers alone counts too,
# since a reset's synchronizer samples its port so.
proc first_sync_stage {inst} {
    set own [clock_root [$inst findITerm CLK]]
    set pin [$inst findITerm D]
    while {1} {
        set net [$pin getNet]
        if {$net eq "NULL" || $net eq ""} {
            return 0
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "INPUT"} {
                    return 1
                }
            }
            return 0
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            return [expr {[clock_root [$driver findITerm CLK]] ne $own}]
        }
        set inputs {}
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} {
                lappend inputs $term
            }
        }
        if {[llength $inputs] != 1} {
            return 0
        }
        set pin [lindex $inputs 0]
    }
}

# The tail's QN also drives the chain's end, so it must not be a port's
# driver already.
proc good_tail {inst} {
    set net [[$inst findITerm QN] getNet]
    return [expr {[llength [$net getBTerms]] == 0 && ![first_sync_stage $inst]}]
}

# SCAN ORDER
# Flops are visited in bands of rows, west to east and back, so that each
# chain is a compact stretch of the layout.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int([ord::dbu_to_microns $y] / $band)}]
        set along [ord::dbu_to_microns $x]
        if {$row % 2} {
            set along [expr {-$along}]
        }
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -real -index 1 $keyed] {
        lappend by_row([lindex $item 0]) [lindex $item 2]
    }
    foreach row [lsort -integer [array names by_row]] {
        lappend ordered {*}$by_row($row)
    }
    return $ordered
}

proc split_evenly {items count} {
    set parts {}
    set total [llength $items]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {($total * $i) / $count}]
        set last [expr {($total * ($i + 1)) / $count - 1}]
        lappend parts [lrange $items $first $last]
    }
    return $parts
}

# SCAN STITCH
# Each chain starts at its head, a scan input port or an output pin of a
# hardened block given as INSTANCE/PIN, and feeds its tail: an output port, or
# an input pin of a hardened block. Shifting inverts at every SDFH, which has
# QN only.
proc stitch_chain {flops head tail} {
    set block [ord::get_db_block]
    for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
        if {[good_tail [lindex $flops $i]]} {
            set flops [linsert [lreplace $flops $i $i] end [lindex $flops $i]]
            break
        }
    }
    # The head is a port, or a pin INSTANCE/PIN whose net the chain extends.
    set port [$block findBTerm $head]
    if {$port ne "NULL" && $port ne ""} {
        set from [$port getNet]
    } else {
        set from [[$block findITerm $head] getNet]
    }
    foreach flop $flops {
        set pin [$flop findITerm SI]
        if {[$pin getNet] ne "NULL" && [$pin getNet] ne ""} {
            $pin disconnect
        }
        $pin connect $from
        set from [[$flop findITerm QN] getNet]
    }
    set port [$block findBTerm $tail]
    if {$port ne "NULL" && $port ne ""} {
        # An output port with a buffer of its own keeps it: the chain feeds
        # the buffer.
        set old [$port getNet]
        set buffer ""
        if {$old ne "NULL" && $old ne ""} {
            foreach term [$old getITerms] {
                if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
                    set buffer [$term getInst]
                }
            }
        }
        if {$buffer ne ""} {
            set pin [$buffer findITerm A]
            set old [$pin getNet]
            $pin disconnect
            $pin connect $from
        } else {
            $port disconnect
            $port connect $from
        }
        remove_unloaded_ties [list $old]
    } else {
        set pin [$block findITerm $tail]
        $pin disconnect
        $pin connect $from
    }
    return [llength $flops]
}
