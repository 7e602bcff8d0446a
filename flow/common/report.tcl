# FIGURES
proc write_metrics {file metrics} {
    set out [open $file w]
    puts $out "\{"
    set lines {}
    foreach {key value} $metrics {
        if {[string is double -strict $value]} {
            lappend lines "  \"$key\": $value"
        } else {
            lappend lines "  \"$key\": \"$value\""
        }
    }
    puts $out [join $lines ",\n"]
    puts $out "\}"
    close $out
}

proc logic_cell {master} {
    return [expr {![$master isBlock] && ![string match *WELLTAP* [$master getType]] \
        && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]] \
        && ![string match DECAP* [$master getName]]}]
}

proc cell_figures {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cells 0
    set slvt 0
    set flops 0
    set buffers 0
    set occupied 0.0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set occupied [expr {$occupied + $area}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {![logic_cell $master]} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        set name [$master getName]
        if {[string match *_SL $name]} {
            incr slvt
        }
        if {[string match SDF* $name] || [string match DFF* $name]} {
            incr flops
        }
        if {[regexp {^(BUF|HB)} $name]} {
            incr buffers
        }
    }
    return [list cells $cells flops $flops buffers $buffers \
        slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]] \
        cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area] \
        core_area_um2 [format %.1f $core_area] \
        utilization_pct [format %.1f [expr {100.0 * $occupied / $core_area}]]]
}

# WORST PATHS
# One line per path: slack, cell stages, start and end. Returns the worst
# slack of the paths that neither start nor end on the scan ports or a scan
# input, which are timed in functional mode only to keep them constrained.
proc report_path_list {file count} {
    set out [open $file w]
    puts $out [format "%-9s %-6s %-60s %s" slack stages startpoint endpoint]
    set functional ""
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
            -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
        set stages 0
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                incr stages
            }
        }
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        puts $out [format "%-9.1f %-6d %-60s %s" $slack $stages $start $end]
        if {$functional eq "" && ![regexp {scan_(in|out)|/SI$} "$start $end"]} {
            set functional [format %.1f $slack]
        }
    }
    close $out
    return $functional
}

proc timing_figures {} {
    return [list wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] \
        tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] \
        hold_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]]
}

# KIT UPDATE
# Each banned fractional drive is swapped for the smallest drive of the same
# gate at x1 or more, and wire capacitance on M1 to M7 rises by 12%. Gates of
# the 333 family have no such twin and are only counted.
proc kit_update_estimate {} {
    set banned [banned_by_kit_update]
    set swapped 0
    set unmatched 0
    set area_before 0.0
    set area_after 0.0
    foreach inst [get_cells *] {
        set lib_cell [get_property $inst ref_name]
        if {[lsearch -exact $banned $lib_cell] < 0} {
            continue
        }
        if {![regexp {^(.*)xp\d+_ASAP7_75t_(\w+)$} $lib_cell -> base vt] || [regexp {333} $base]} {
            incr unmatched
            continue
        }
        set choices {}
        foreach candidate [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
            set name [get_name $candidate]
            if {[regexp "^${base}x(\\d+)(p\\d+)?_ASAP7_75t_${vt}$" $name -> drive]} {
                lappend choices [list $drive [get_property $candidate area] $candidate]
            }
        }
        if {[llength $choices] == 0} {
            incr unmatched
            continue
        }
        set choice [lindex [lsort -real -index 1 [lsort -integer -index 0 $choices]] 0]
        set area_before [expr {$area_before + [get_property [get_lib_cells */$lib_cell] area]}]
        set area_after [expr {$area_after + [lindex $choice 1]}]
        replace_cell $inst [lindex $choice 2]
        incr swapped
    }
    set_wire_estimates 1.12
    estimate_parasitics -placement
    set figures [timing_figures]
    set functional [report_path_list $::reports/worst_paths_kit_update.txt 200]
    return [list kit_functional_wns_ps $functional kit_banned_cells [expr {$swapped + $unmatched}] kit_unmatched_cells $unmatched \
        kit_added_area_um2 [format %.1f [expr {$area_after - $area_before}]] \
        kit_wns_ps [dict get $figures wns_ps] kit_tns_ps [dict get $figures tns_ps]]
}

# PLACED REPORT
proc report_placed {design} {
    global reports results
    estimate_parasitics -placement

    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $reports/setup.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $reports/hold.rpt
    set functional [report_path_list $reports/worst_paths.txt 200]
    report_failing_paths -file $reports/failing_paths.json -max_count 100
    report_design_area > $reports/area.rpt
    report_cell_usage > $reports/cell_usage.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

    set metrics [list design $design]
    lappend metrics {*}[timing_figures] functional_wns_ps $functional
    lappend metrics {*}[cell_figures]
    return $metrics
}

# SCAN CHAINS
# Follows each chain from its input port through SI and QN, across any
# buffers that repair put on the way, and returns the flops on each.
proc next_in_chain {net} {
    set seen {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[[$term getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
                dict set seen [$inst getName] 1
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return ""
}

proc chain_lengths {heads} {
    set block [ord::get_db_block]
    set lengths {}
    foreach head $heads {
        set net [[$block findBTerm $head] getNet]
        set length 0
        while {[set flop [next_in_chain $net]] ne "" && $length < 100000} {
            incr length
            set net [[$flop findITerm QN] getNet]
        }
        lappend lengths $length
    }
    return $lengths
}

# CONGESTION
# A trial global route, not kept: its final table gives the overflow, and
# its tightest area is worth a look in the log.
proc route_overflow {file} {
    tee -variable text -quiet {global_route -allow_congestion -verbose}
    set out [open $file w]
    puts $out $text
    close $out
    set overflow -1
    foreach line [split $text \n] {
        if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
            set overflow $total
        }
    }
    return $overflow
}
