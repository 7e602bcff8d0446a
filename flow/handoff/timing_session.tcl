foreach name {PLATFORM_DIR LEVEL CORNER SHARD_SIGNOFF TOP_SIGNOFF WORK} {
    if {![info exists ::env($name)]} {
        puts "timing session: $name is not set"
        exit 1
    }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set work $::env(WORK)
file mkdir $work/liberty

# LIBRARIES
# As in the flat timing run, the clock gates' Liberty is read without the
# condition on ENA and SE, so the gated registers stay timed in shift mode.
proc read_libraries {} {
    global corner work
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        set source [open $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
        set text [read $source]
        close $source
        set copy $work/liberty/asap7sc7p5t_SEQ_${vt}_${corner}.lib
        set file [open $copy w]
        puts -nonewline $file [string map [list {when : "(ENA) + (!ENA * SE)";} {}] $text]
        close $file
        read_liberty $copy
    }
    read_liberty $lib_dir/fakeram_256x128.lib
}

# BLOCK AS SIGNED OFF
# The shard alone, or the top with every shard's netlist and parasitics on its
# instance, as the flat timing run reads them.
proc read_block {} {
    global level corner
    set shard_signoff $::env(SHARD_SIGNOFF)
    set top_signoff $::env(TOP_SIGNOFF)
    read_verilog $shard_signoff/layout/final.v
    if {$level eq "udr_shard"} {
        link_design udr_shard
        read_spef $shard_signoff/parasitics/$corner.spef
        return
    }
    read_verilog $top_signoff/layout/final.v
    link_design udr_shim
    read_spef $top_signoff/parasitics/$corner.spef
    set shards [get_cells -hierarchical -filter "ref_name == udr_shard"]
    if {[llength $shards] == 0} {
        puts "timing session: no shard in the top's netlist"
        exit 1
    }
    foreach shard $shards {
        read_spef -path [get_full_name $shard] $shard_signoff/parasitics/$corner.spef
    }
}

# Across the hierarchy the top's constraints leave the SRAM out, so its
# derates come from the shard's own constraints, as in the flat timing run.
source scripts/sram_derate.tcl
proc derate_sram {} {
    global level
    if {$level ne "udr_shim"} {
        return
    }
    if {![regexp {\.(func|shift)(\.[A-Za-z]+)?\.sdc$} $::env(SDC) -> mode]} {
        puts "SRAM derates: no mode in $::env(SDC)"
        exit 1
    }
    apply_sram_derates $mode
}

# SLACKS
# One line per port or pin: its kind, name, and the worst setup and hold
# slack of the paths through it, "-" where none is constrained. A clock's
# source port is marked apart, because its slack also counts the clock paths.
proc slack_text {value} {
    if {$value eq "" || abs($value) > 1e20} {
        return "-"
    }
    return [format %.3f $value]
}

proc write_slacks {path pins} {
    set file [open $path w]
    puts $file "kind\tname\tsetup\thold"
    puts $file "worst\tdesign\t[slack_text [worst_slack -max]]\t[slack_text [worst_slack -min]]"
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    foreach port [get_ports *] {
        set setup [slack_text [get_property $port slack_max]]
        set hold [slack_text [get_property $port slack_min]]
        set kind port
        if {[get_full_name $port] in $sources} {
            set kind clock
        }
        puts $file "$kind\t[get_full_name $port]\t$setup\t$hold"
    }
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            close $file
            puts "timing session: pin $name not found"
            exit 1
        }
        set setup [slack_text [get_property $pin slack_max]]
        set hold [slack_text [get_property $pin slack_min]]
        puts $file "pin\t$name\t$setup\t$hold"
    }
    close $file
}

# The endpoints of the worst paths of every group, setup and hold.
proc worst_endpoints {count} {
    set names {}
    foreach side {max min} {
        with_output_to_variable text {
            report_checks -path_delay $side -group_path_count $count -format end -digits 3
        }
        foreach line [split $text \n] {
            if {[regexp {^(\S+/\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+} $line -> name]} {
                lappend names $name
            }
        }
    }
    return [lsort -unique $names]
}
