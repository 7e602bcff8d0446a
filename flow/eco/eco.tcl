set level $::env(LEVEL)
if {$level eq "udr_shard"} {
    source [file join [file dirname [info script]] .. shard backend.tcl]
    source [file join [file dirname [info script]] .. common report.tcl]
} else {
    source [file join [file dirname [info script]] .. top backend.tcl]
}
source $platform_dir/banned_cells.tcl
set eco $::env(ECO)
set work $results

# LOADING
# Each level is read as its own back end reads a routed stage: both corners,
# the SDC again with the tree built, and its scan_en handling. The banned
# list is the updated kit's own, so no repair can bring one back.
proc load_eco {odb} {
    global level
    if {$level eq "udr_shard"} {
        load_routed_stage $odb
        unset_case_analysis [get_ports scan_en]
    } else {
        load_backend $odb
        read_sdc_after_tree
    }
    set_eco_cell_choice
}

proc set_eco_cell_choice {} {
    set_cell_choice
    set_dont_use $::kit_banned_cells
}

# ROUTING SETTINGS
# As in the frozen stages: the shard routes M1 to M5 with its track
# reserves, the top up to M7, and vias onto M1 pins stay inside the pins.
proc set_eco_routing {} {
    global level
    if {$level eq "udr_shard"} {
        set_routing_layers -signal M2-M5 -clock M4-M5
        set_global_routing_layer_adjustment M2 0.25
        set_global_routing_layer_adjustment M3 0.10
        set_global_routing_layer_adjustment M4 0.25
        set_global_routing_layer_adjustment M5 0.10
    } else {
        set_routing_layers -signal M2-M7 -clock M4-M7
    }
}

proc top_routing_layer {} {
    return [expr {$::level eq "udr_shard" ? "M5" : "M7"}]
}

# FILL
# The shard's fill and decaps go in before routing, so the router sees
# their metal; the top's fill carries only the rails and goes in last.
proc fillers {} {
    set cells {}
    foreach vt {R L SL} {
        if {$::level eq "udr_shard"} {
            foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
                lappend cells ${cell}_ASAP7_75t_$vt
            }
        } else {
            lappend cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
        }
    }
    return $cells
}

# BANNED CELLS
# A fractional drive becomes the smallest whole drive of the same function
# and flavour, which has the same pins. No 333 gate has such a twin, and
# none is in either frozen netlist; one found later stops the ECO, since its
# replacement is a new structure that has to be written and proved.
proc replacement_master {name} {
    if {[regexp {^(AOI|OAI|AO|OA)333} $name]} {
        return ""
    }
    if {![regexp {^(.*)xp\d+_ASAP7_75t_(\w+)$} $name -> base vt]} {
        error "banned cell $name is neither a fractional drive nor a 333 gate"
    }
    set choices {}
    set cells {}
    foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
        lappend cells [get_name $cell]
    }
    foreach cell [lsort -unique $cells] {
        if {[regexp "^${base}x(\\d+)(p(\\d+))?_ASAP7_75t_${vt}$" $cell -> whole - fraction]
                && $whole >= 1 && [lsearch -exact $::kit_banned_cells $cell] < 0} {
            set master [[ord::get_db] findMaster $cell]
            lappend choices [list [expr {[$master getWidth] * 1000 + $whole}] $master]
        }
    }
    if {[llength $choices] == 0} {
        error "no allowed drive of $name"
    }
    return [lindex [lsort -integer -index 0 $choices] 0 1]
}

proc pin_names {master} {
    set names {}
    foreach term [$master getMTerms] {
        lappend names [$term getName]
    }
    return [lsort $names]
}

proc swap_banned_cells {} {
    set block [ord::get_db_block]
    set swapped {}
    set structures {}
    set by_cell {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[lsearch -exact $::kit_banned_cells $name] < 0} {
            continue
        }
        dict incr by_cell $name
        set master [replacement_master $name]
        if {$master eq ""} {
            lappend structures "[$inst getName] ($name)"
            continue
        }
        if {[pin_names $master] ne [pin_names [$inst getMaster]]} {
            error "[$master getName] has other pins than $name"
        }
        $inst swapMaster $master
        lappend swapped $inst
    }
    if {[llength $structures] > 0} {
        error "[llength $structures] 333 gates have no allowed twin: [lrange $structures 0 9]"
    }
    foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $by_cell] {
        puts [format "banned: %-24s %6d swapped to %s" $name $count [[replacement_master $name] getName]]
    }
    puts "banned: [llength $swapped] instances swapped"
    return $swapped
}

proc banned_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $::kit_banned_cells [[$inst getMaster] getName]] >= 0} {
            incr count
        }
    }
    return $count
}

# CHANGES
# A record of every instance (master, place) and of every signal net's pins
# tells afterwards which cells are new, resized or moved, and which nets
# must be routed again. A change of flavour alone keeps the cell's pins and
# its wires.
proc footprint {master} {
    return [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
}

proc take_record {} {
    set block [ord::get_db_block]
    set insts {}
    foreach inst [$block getInsts] {
        dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set nets [$net getName] [net_pins $net]
    }
    return [list $insts $nets]
}

proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    return [lsort $pins]
}

# Returns the changed instances by kind, and the nets to route again.
proc changes_since {record} {
    lassign $record insts nets
    set block [ord::get_db_block]
    set added {}
    set resized {}
    set swapped {}
    set moved {}
    set reroute {}
    set current {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set current $name 1
        set master [[$inst getMaster] getName]
        set touched 0
        if {![dict exists $insts $name]} {
            lappend added $inst
            set touched 1
        } else {
            lassign [dict get $insts $name] old_master location orient
            if {$old_master ne $master} {
                if {[footprint $old_master] eq [footprint $master]} {
                    lappend swapped $inst
                } else {
                    lappend resized $inst
                    set touched 1
                }
            }
            if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
                lappend moved $inst
                set touched 1
            }
        }
        if {$touched} {
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set reroute [$net getName] $net
                }
            }
        }
    }
    set removed 0
    dict for {name entry} $insts {
        if {![dict exists $current $name]} {
            incr removed
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
            dict set reroute $name $net
        }
    }
    return [list added $added resized $resized swapped $swapped moved $moved removed $removed \
        reroute [dict values $reroute]]
}

proc logic_only {insts} {
    set kept {}
    foreach inst $insts {
        if {![string match FILLER* [[$inst getMaster] getName]] && ![string match DECAP* [[$inst getMaster] getName]]} {
            lappend kept $inst
        }
    }
    return $kept
}

proc change_line {stage changes} {
    set line "$stage:"
    foreach kind {added resized swapped moved} {
        append line " [llength [logic_only [dict get $changes $kind]]] $kind"
    }
    append line " [dict get $changes removed] removed, [llength [dict get $changes reroute]] nets to route"
    puts $line
    set out [open $::work/changes.txt a]
    puts $out $line
    close $out
}

# LOCAL LEGALIZING
# Every cell that was there before and kept its master is LOCKED while the
# legalizer runs, so only new and resized cells move, and is PLACED again
# after it. Cells that were FIRM or FIXED keep that status throughout.
proc legalize_changed {record} {
    lassign $record insts
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $insts $name]} {
            continue
        }
        if {[lindex [dict get $insts $name] 0] ne [[$inst getMaster] getName]} {
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# ROUTING THE CHANGES
# Incremental global routing was opened before the edits. The wires of
# every net whose pins changed or moved are taken out, so that the router
# builds them again from the new guides.
proc route_changes {changes} {
    global reports
    set count 0
    foreach net [dict get $changes reroute] {
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "route: wires of $count nets taken out"
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    detailed_route -bottom_routing_layer M1 -top_routing_layer [top_routing_layer] \
        -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
        -output_drc $reports/eco_route_drc.rpt -verbose 1
}

# PARASITICS
# The router's own extraction read the total capacitance 4 to 8% above
# sign-off's and some long wires of the top 20% below it. Each round is
# therefore timed on the open extractor's reading of its DEF, with the
# updated rules and the kit's cut resistances, as sign-off extracts it.
set extract_script [file join [file dirname [info script]] extract.tcl]

proc extract_wires {tag} {
    global work lef_dir sram_master extract_script
    set def $work/$tag.def
    set spef $work/$tag.spef
    write_def $def
    set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    lappend lefs $lef_dir/$sram_master.lef
    if {[info exists ::env(SHARD_LEF)]} {
        lappend lefs $::env(SHARD_LEF)
    }
    exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
        openroad -no_splash -no_init -threads $::env(THREADS) -exit $extract_script \
        >$work/logs/extract_$tag.log 2>@1
    file delete $def
    read_spef $spef
}

# FIGURES
proc eco_line {stage} {
    set line "$stage:"
    foreach corner {slow fast} {
        append line [format " %s setup %.1f ps hold %.1f ps" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    append line [format " tns %.1f ps banned %d" [expr {1e12 * [sta::total_negative_slack_cmd max]}] [banned_count]]
    puts $line
    set out [open $::work/slack.txt a]
    puts $out $line
    close $out
}

proc eco_reports {stage} {
    global reports
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $reports/${stage}_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $reports/${stage}_hold.rpt
    report_path_list $reports/${stage}_worst_paths.txt 100
    unset_case_analysis [get_ports scan_en]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
    if {$::level eq "udr_shim"} {
        set_case_analysis 0 [get_ports scan_en]
    }
}
