set_thread_count $::env(THREADS)

# KIT
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set site asap7sc7p5t
set sram_master fakeram_256x128
set tap_master TAPCELL_ASAP7_75t_R
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

proc read_kit {} {
    global lib_dir lef_dir sram_master
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lef_dir/$sram_master.lef
    set corner SS
    if {[info exists ::env(CORNER)]} {
        set corner $::env(CORNER)
    }
    foreach vt {RVT LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty $lib_dir/$sram_master.lib
    if {[info exists ::env(SHARD_LEF)]} {
        read_lef $::env(SHARD_LEF)
        read_liberty $::env(SHARD_LIB)
    }
}

# CELL CHOICE
# Repairs add none of the cells that the kit update bans (fractional drives of
# cells that also come at x1 or more, and the 333 AOI/OAI), so the update's ECO
# only has the synthesized ones to replace.
proc banned_by_kit_update {} {
    set names {}
    foreach cell [get_lib_cells */*] {
        lappend names [get_name $cell]
    }
    set banned {}
    foreach name $names {
        if {[regexp {^(AOI|OAI|AO|OA)333} $name]} {
            lappend banned $name
        } elseif {[regexp {^(.*)xp\d+_ASAP7_75t_(\w+)$} $name -> base vt]} {
            foreach other $names {
                if {[regexp "^${base}x(\\d+)(p\\d+)?(DC)?_ASAP7_75t_${vt}$" $other -> drive] && $drive >= 1} {
                    lappend banned $name
                    break
                }
            }
        }
    }
    return [lsort -unique $banned]
}

# Hold buffers are left to hold repair after the clock tree.
proc set_cell_choice {} {
    set_dont_use {HB* DFFHQx4_* DFFL* SDFL* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* SDFHx4_*}
    set_dont_use [banned_by_kit_update]
}

# WIRE ESTIMATES
# The platform's clock value is an average of M2 to M7; the tree is built on
# M5, whose resistance is 19 ohm/um against 51. A scale above 1 raises the
# capacitance of M1 to M7 and of the signal estimate, as the kit update will.
proc set_wire_estimates {{scale 1.0}} {
    global platform_dir
    source $platform_dir/setRC.tcl
    if {$scale != 1.0} {
        set file [open $platform_dir/setRC.tcl]
        foreach line [split [read $file] \n] {
            if {[regexp {^set_layer_rc -layer (M[1-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
                set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
            } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> res cap]} {
                set_wire_rc -signal -resistance $res -capacitance [expr {$cap * $scale}]
            }
        }
        close $file
    }
    set_wire_rc -clock -layer M5

    # Over the shards only M6 and M7 are open, so the top's long buses and
    # return wires are priced on them, not on the average of M2 to M7.
    if {[ord::get_db_block] ne "NULL" && [[ord::get_db_block] getName] eq "udr_shim"} {
        set_wire_rc -signal -layers {M6 M7}
    }
}

# STAGES
proc names_of {objects} {
    set names {}
    foreach object $objects {
        lappend names [get_full_name $object]
    }
    return $names
}

proc load_stage {stage} {
    global results
    read_kit
    read_db $results/$stage.odb
    read_sdc $::env(SDC)
    set_cell_choice
    set_wire_estimates
}

proc save_stage {stage} {
    global results
    write_db $results/$stage.odb
    write_def $results/$stage.def
}
