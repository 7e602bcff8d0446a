source [file join [file dirname [info script]] .. eco eco.tcl]
source [file join [file dirname [info script]] chains.tcl]

# HOLD TARGETS
# Derived in the specification, section "900 MHz grade": flat timing reads
# a shard's hold at most 2.2 ps worse than the shard alone, and the flat
# port reference moves the top's input hold by up to 20.6 ps and its output
# hold by up to 4.9 ps.
set shard_hold_target 5
set top_hold_target 8
set port_input_hold 25
set port_output_hold 10
set setup_target 5 ;# ps, on wires extracted as sign-off extracts them

proc grade_hold_target {} {
    return [expr {$::level eq "udr_shard" ? $::shard_hold_target : $::top_hold_target}]
}

# LOADING
# As for the kit update's ECO, except that the top's ports keep the derived
# outside hold in place of the back end's 60 and 70 ps.
proc load_eco {odb} {
    global level
    if {$level eq "udr_shard"} {
        load_routed_stage $odb
        unset_case_analysis [get_ports scan_en]
    } else {
        load_backend $odb
        read_grade_sdc
    }
    set_eco_cell_choice
}

proc read_grade_sdc {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set reference [at_mean_arrival clk]
    set outputs [get_ports {snd_req_ready snd_rsp_* ack_ready rtx_valid rtx_key* rtx_psn*}]
    set_output_delay {*}$reference -min -$::port_output_hold $outputs
    set inputs [get_ports {snd_req_valid snd_req_key* snd_req_tag* ack_valid ack_key* ack_psn* ack_sack* rtx_ready}]
    set_input_delay {*}$reference -min -$::port_input_hold $inputs
    set_backend_cell_choice
}

# HOLD CELLS
# Every delay cell is judged at its output: a cell whose hold slack, less
# its own early delay, still meets the target is taken out. One that can't
# go is tried one size down, which is kept where the slack stays at the
# target. Trying every smaller size left more delay cells after the repair,
# not fewer. The freest cells go first, and each decision reads the slack
# again, so that two cells of one chain are never both taken for the same
# margin. Hold repair also put plain buffers on some paths (instances named
# hold*), and those are judged the same way.
proc hold_cell_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match HB* $master] || ([string match hold* [$inst getName]] && [string match BUF* $master])} {
            lappend names [$inst getName]
        }
    }
    return $names
}

proc early_arrival {pin} {
    return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

proc smaller_hold_cells {master} {
    set cells {}
    if {[regexp {^HB(\d)xp67_ASAP7_75t_(\w+)$} $master -> size vt]} {
        for {set smaller 1} {$smaller < $size} {incr smaller} {
            lappend cells HB${smaller}xp67_ASAP7_75t_$vt
        }
    }
    return $cells
}

# A delay cell next to a port is also that port's buffer, which sign-off
# asks for. It is never taken out. At the top a plain buffer of the same
# flavour is tried in its place first, then every smaller delay cell,
# because one size down at a time left up to 150 ps of delay cells on the
# output paths that no hold check needed. The shard keeps one size down,
# with a plain buffer after the smallest: the top is built on its port
# timing, and trying the buffer first there saved no delay cell.
proc at_port {inst} {
    foreach pin {A Y} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

proc port_buffer {master} {
    if {![regexp {^HB\dxp67_ASAP7_75t_(\w+)$} $master -> vt]} {
        return ""
    }
    return BUFx2_ASAP7_75t_$vt
}

proc trim_hold_cells {target} {
    set block [ord::get_db_block]
    set ranked {}
    foreach name [hold_cell_names] {
        lappend ranked [list [get_property [get_pins $name/Y] slack_min] $name]
    }
    set removed 0
    set smaller 0
    set buffers 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        set name [lindex $entry 1]
        set inst [$block findInst $name]
        set output [get_pins $name/Y]
        set slack [get_property $output slack_min]
        set delay [expr {[early_arrival $output] - [early_arrival [get_pins $name/A]]}]
        if {$slack - $delay >= $target && ![at_port $inst]} {
            remove_buffers [list $name]
            if {[$block findInst $name] eq "NULL"} {
                incr removed
                continue
            }
        }
        set master [[$inst getMaster] getName]
        set choices [smaller_hold_cells $master]
        if {[at_port $inst] && $::level eq "udr_shim"} {
            set choices [concat [port_buffer $master] $choices]
        } elseif {[llength $choices] > 0} {
            set choices [lindex $choices end]
        } elseif {[at_port $inst]} {
            set choices [port_buffer $master]
        }
        set kept $master
        foreach next $choices {
            replace_cell $inst $next
            if {[get_property [get_pins $name/Y] slack_min] >= $target} {
                set kept $next
                break
            }
        }
        if {$kept eq $master} {
            if {[llength $choices] > 0} {
                replace_cell $inst $master
            }
        } elseif {[string match BUF* $kept]} {
            incr buffers
        } else {
            incr smaller
        }
    }
    set line "hold cells: [llength $ranked] before, $removed taken out, $smaller made smaller,\
        $buffers made port buffers"
    puts "$line, [llength [hold_cell_names]] left"
    set out [open $::work/changes.txt a]
    puts $out $line
    close $out
}
