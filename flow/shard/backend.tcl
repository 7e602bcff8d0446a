source [file join [file dirname [info script]] .. common settings.tcl]

# CORNERS
# Repair after the tree looks at the slow and the fast corner together. The
# SRAM has only a typical view, which stands in at both, with the wider
# derate that the constraints give it.
proc read_kit_corners {} {
    global lib_dir lef_dir sram_master
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lef_dir/$sram_master.lef
    define_corners slow fast
    foreach {corner suffix} {slow SS fast FF} {
        foreach vt {RVT LVT SLVT} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
        }
        read_liberty -corner $corner $lib_dir/$sram_master.lib
    }
}

# HOLD MARGIN
# Flat timing at the top reads hold inside a block 4 to 6 ps worse than the
# block alone, so the shard keeps about 25 ps at the fast corner. The last
# repair runs on the extracted wires, and sign-off then reads within 1 ps of
# the margin.
set hold_margin 25

# The constraints set the port budgets from the tree's mean arrival once
# ::clock_tree_built is set, so they are read again after the tree.
proc load_routed_stage {file} {
    read_kit_corners
    read_db $file
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set_cell_choice
    set_wire_estimates
    set_placement_padding -global -left 1 -right 1
}

# Hold buffers were kept out of placement; from the tree on they are free.
proc set_backend_cell_choice {} {
    set_cell_choice
    unset_dont_use {HB*}
    set_dont_use [banned_by_kit_update]
}

# FIGURES
proc slack_line {stage} {
    set line "$stage:"
    foreach corner {slow fast} {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        append line [format " %s setup %.1f ps hold %.1f ps" $corner $setup $hold]
    }
    append line [format " tns %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
    puts $line
    set out [open $::results/slack.txt a]
    puts $out $line
    close $out
}

proc clock_figures {} {
    global reports
    report_clock_skew > $reports/clock_skew.rpt
    report_clock_skew -hold >> $reports/clock_skew.rpt
    foreach corner {slow fast} {
        report_clock_latency -scenes $corner > $reports/clock_latency_$corner.rpt
    }
}
