source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] .. common report.tcl]

# CORNERS
# From the clock tree on, setup and hold are repaired at the slow and the fast
# corner together, and slew at the typical one too: sign-off found three pins
# over the slew limit at TT alone in top-route-16. The SRAM has one timing
# view, which serves all three.
proc read_corners {} {
    global lib_dir lef_dir sram_master
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lef_dir/$sram_master.lef
    read_lef $::env(SHARD_LEF)

    define_corners slow typical fast
    foreach {corner kit_corner shard_lib} [list slow SS $::env(SHARD_LIB) \
            typical TT $::env(SHARD_LIB_TT) fast FF $::env(SHARD_LIB_FF)] {
        foreach vt {RVT LVT SLVT} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
        }
        read_liberty -corner $corner $lib_dir/$sram_master.lib
        read_liberty -corner $corner $shard_lib
    }
}

# Clock nets are estimated on the layers they are routed on: M6 across the
# shard row, M5 up and down the centre column.
proc set_backend_wire_estimates {} {
    set_wire_estimates
    set_wire_rc -clock -layers {M6 M5}
}

proc load_backend {odb} {
    read_corners
    read_db $odb

    # Crosstalk repair off
    source [file join $::env(TOOL_HOOKS) top_crosstalk.tcl]
    read_sdc $::env(SDC)
    set_backend_cell_choice
    set_backend_wire_estimates
}

proc set_backend_cell_choice {} {
    set_cell_choice
}

# SCAN ENABLE TREE
# Both modes hold scan_en constant, so the timer gives its buffer tree no slew
# and repair_design leaves the tree as it finds it. Sign-off judges that slew
# all the same (97 SE pins over the limit in top-route-15), so the electrical
# repairs run with scan_en free.
proc repair_design_scan_free {args} {
    unset_case_analysis [get_ports scan_en]
    repair_design {*}$args
    set_case_analysis 0 [get_ports scan_en]
}

# HOLD REPAIR
# The delay cells are freed for hold repair alone. Left free, repair_design
# took them as repeaters on the long wires to the shards (290 ps a stage).
proc repair_hold {margin} {
    unset_dont_use {HB*}
    set_dont_use [banned_by_kit_update]
    repair_timing -hold -hold_margin $margin
    set_dont_use {HB*}
}

# The SDC is read again once the tree stands, so that the port budgets count
# from the mean clock arrival at the registers.
#
# Flat across the hierarchy, the mean arrival that the budgets count from
# takes in the shards' own registers, which the clock reaches later than the
# top's at FF and earlier at SS: the project's flat timing found hold on the
# clk outputs 21 ps short at FF (top-route-13), where the top alone had 11 ps
# to spare, and then hold on the north and south inputs 15 ps short at SS
# (top-route-18). The back end therefore repairs hold on those outputs and
# inputs against an outside hold of 70 and 60 ps. The scan inputs keep their
# own budget, since their setup is the top's tightest. Sign-off's constraints
# are not changed by this.
proc read_sdc_after_tree {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set reference [at_mean_arrival clk]
    set outputs [get_ports {snd_req_ready snd_rsp_* ack_ready rtx_valid rtx_key* rtx_psn*}]
    set_output_delay {*}$reference -min -70 $outputs
    set inputs [get_ports {snd_req_valid snd_req_key* snd_req_tag* ack_valid ack_key* ack_psn* ack_sack* rtx_ready}]
    set_input_delay {*}$reference -min -60 $inputs
    set_backend_cell_choice
}

# FIGURES
proc corner_figures {} {
    set figures {}
    foreach corner {slow fast} {
        lappend figures ${corner}_wns_ps [format %.1f [worst_slack -max -corner $corner]]
        lappend figures ${corner}_hold_ps [format %.1f [worst_slack -min -corner $corner]]
    }
    return $figures
}

proc report_stage {stage} {
    global reports
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $reports/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $reports/${stage}_hold.rpt
    report_clock_skew > $reports/${stage}_skew.rpt
    unset_case_analysis [get_ports scan_en]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
    set_case_analysis 0 [get_ports scan_en]
    set functional [report_path_list $reports/${stage}_worst_paths.txt 200]
    set metrics [list stage $stage]
    lappend metrics {*}[timing_figures] functional_wns_ps $functional
    lappend metrics {*}[corner_figures]
    lappend metrics {*}[cell_figures]
    return $metrics
}

# CLOCK GATE TEST ENABLES
# Follows the SE pin of every clock gate back through buffers to its port; a
# gate left on anything but scan_en is moved onto it.
proc enable_source {pin} {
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
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set pin [$driver findITerm A]
    }
}

proc check_clock_gate_enables {scan_enable} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set gates 0
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICGx* [[$inst getMaster] getName]]} {
            continue
        }
        incr gates
        set pin [$inst findITerm SE]
        if {[enable_source $pin] ne $scan_enable} {
            $pin disconnect
            $pin connect $enable_net
            incr moved
        }
    }
    puts "scan: $gates clock gates, $moved moved onto $scan_enable"
}

# PORT BUFFERS
# Timing repair may take a port's buffer out and hang logic on the port's
# net, as it did with presetn once it fed synchronizers in two columns. A
# port whose net reaches any cell other than a buffer or a hold delay cell
# gets a buffer at its pin, and the buffer and the port's net are then
# kept from later repair.
proc buffer_bare_ports {buffer} {
    set block [ord::get_db_block]
    set count 0
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set name [$port getName]
        if {[sta::is_clock_src [sta::find_pin $name]] || $name eq "scan_en"} {
            continue
        }
        set bare 0
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {![$master isBlock] && ![string match BUF* [$master getName]] \
                    && ![string match HB* [$master getName]]} {
                set bare 1
            }
        }
        if {$bare} {
            lassign [$port getFirstPinLocation] found x y
            insert_buffer -buffer_cell $buffer -net [get_nets -of_objects [get_ports $name]] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name port_buffer -net_name port_net
            set_dont_touch [get_nets -of_objects [get_ports $name]]
            foreach term [[$port getNet] getITerms] {
                set_dont_touch [get_cells [[$term getInst] getName]]
            }
            incr count
        }
    }
    puts "ports: $count ports buffered at their pins"
}
