foreach name {LEVEL MODE CORNER PLATFORM_DIR SHARD_SIGNOFF TOP_SIGNOFF SHARD_VIEWS OUT ALONE_ENDPOINTS} {
    if {![info exists ::env($name)]} {
        puts "hold timing: $name is not set"
        exit 1
    }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set kit $::env(PLATFORM_DIR)
set lib_dir $kit/lib/NLDM
set views $::env(SHARD_VIEWS)
set tag ${level}_${mode}_${corner}
set root [pwd]

# The alone levels are timed as sign-off times them, in a session whose
# database knows the SRAM and the shard as macros, so that the mean clock
# arrival leaves them out. The flat design has two netlists that only a
# hierarchical link joins, which the standalone timer does.
set database [expr {[info commands ::ord::get_db] ne ""}]
if {$level ni {shard top flat}} {
    puts "hold timing: LEVEL must be shard, top or flat, not $level"
    exit 1
}
if {($level eq "flat") == $database} {
    puts "hold timing: level $level needs [expr {$database ? {the standalone timer} : {a session with a database}}]"
    exit 1
}

set shard_netlist $::env(SHARD_SIGNOFF)/layout/final.v
set top_netlist $::env(TOP_SIGNOFF)/layout/final.v
set shard_spef $::env(SHARD_SIGNOFF)/parasitics/$corner.spef
set top_spef $::env(TOP_SIGNOFF)/parasitics/$corner.spef
set view_corner [dict get {SS ss TT tt FF ff} $corner]
set shard_lib $views/udr_shard_$view_corner.lib
set shard_lef $views/udr_shard.lef
set shard_sdc $root/constraints/udr_shard.$mode.sdc
set top_sdc $root/constraints/udr_shim.$mode.sdc
set alone_table $::env(ALONE_ENDPOINTS)
set inputs [dict get {
    shard {shard_netlist shard_spef shard_sdc}
    top {top_netlist top_spef shard_lib shard_lef top_sdc}
    flat {shard_netlist shard_spef top_netlist top_spef top_sdc alone_table}
} $level]
foreach name $inputs {
    if {![file exists [set $name]]} {
        puts "hold timing: missing input [set $name]"
        exit 1
    }
}
file mkdir $out/liberty

# LIBRARIES
if {$database} {
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $kit/lef/fakeram_256x128.lef
    if {$level eq "top"} {
        read_lef $shard_lef
    }
}

# The clock gates' arcs carry a condition on ENA and SE, under which the timer
# passes no clock edge while scan_en is held high. The copies read here drop
# it, as sign-off and the flat timing do.
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    set source [open $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    set text [read $source]
    close $source
    set copy $out/liberty/asap7sc7p5t_SEQ_${vt}_${corner}.lib
    # Sessions of one level at one corner run side by side, so each writes
    # its own temporary copy.
    if {![file exists $copy]} {
        set file [open $copy.[pid] w]
        puts -nonewline $file [string map [list {when : "(ENA) + (!ENA * SE)";} {}] $text]
        close $file
        file rename -force $copy.[pid] $copy
    }
    read_liberty $copy
}
read_liberty $lib_dir/fakeram_256x128.lib
if {$level eq "top"} {
    read_liberty $shard_lib
}

# DESIGN
if {$level ne "top"} {
    read_verilog $shard_netlist
}
if {$level ne "shard"} {
    read_verilog $top_netlist
}
set design [expr {$level eq "shard" ? "udr_shard" : "udr_shim"}]
link_design $design

proc read_parasitics {} {
    global level shard_spef top_spef
    if {$level eq "shard"} {
        read_spef $shard_spef
        return
    }
    read_spef $top_spef
    if {$level eq "flat"} {
        foreach shard [get_cells -hierarchical -filter "ref_name == udr_shard"] {
            read_spef -path [get_full_name $shard] $shard_spef
        }
    }
}

# CONSTRAINTS
# The SPEF is read before the SDC, as sign-off and the flat timing read it,
# so that the port reference is picked on extracted wires, and again after
# it, because a load set by the SDC reaches a net only then.
read_parasitics
set ::clock_tree_built 1
read_sdc [expr {$level eq "shard" ? $shard_sdc : $top_sdc}]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {$level eq "flat"} {
    source scripts/sram_derate.tcl
    apply_sram_derates $mode
}
read_parasitics
if {![info exists core] || [llength $core] != 4} {
    puts "hold timing: the SDC set no port reference for clk"
    exit 1
}
set reference [lindex $core 3]

set shards {}
if {$level eq "flat"} {
    set shards [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == udr_shard"] { get_full_name $cell }]]
    if {[llength $shards] == 0} {
        puts "hold timing: no shard in the top's netlist"
        exit 1
    }
}

# HOLD CELLS
# Delay cells of the hold repair, by master or by the name that repair gives.
set hold_cells {}
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    if {[string match HB* [get_property $cell ref_name]] || [string match hold* [lindex [split $name /] end]]} {
        dict set hold_cells $name 1
    }
}

proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

# The launching register's clock pin and the delay and count of the hold
# cells on a path. Point arrivals are in the session's unit (ps); a path
# end's own times are in seconds. A pin's arrival is read only after the
# paths are done with, because that query can free the paths' storage.
proc launch_pin {start} {
    global launch_pins
    if {[get_property $start is_port]} {
        return -
    }
    set instance [$start instance]
    set name [get_full_name $instance]
    if {![dict exists $launch_pins $name]} {
        set clock_pin -
        foreach pin [get_pins -of_objects $instance] {
            if {[get_property $pin is_register_clock]} {
                set clock_pin [get_full_name $pin]
            }
        }
        dict set launch_pins $name $clock_pin
    }
    return [dict get $launch_pins $name]
}
set launch_pins {}

proc end_line {path_end} {
    global hold_cells
    set points [get_property $path_end points]
    set start_arrival [get_property [lindex $points 0] arrival]
    set previous $start_arrival
    set hold_delay 0.0
    set hold_count 0
    foreach point [lrange $points 1 end] {
        set arrival [get_property $point arrival]
        set pin [get_property $point pin]
        set instance [join [lrange [split [get_full_name $pin] /] 0 end-1] /]
        if {[dict exists $hold_cells $instance] && [get_property $pin direction] eq "output"} {
            set hold_delay [expr {$hold_delay + $arrival - $previous}]
            incr hold_count
        }
        set previous $arrival
    }
    set start [get_property $path_end startpoint]
    set required [$path_end data_required_time]
    set margin [$path_end margin]
    return [join [list [get_full_name [get_property $path_end endpoint]] [$path_end check_role] \
        [ps [$path_end slack]] [get_full_name $start] [launch_pin $start] [format %.2f $start_arrival] \
        [ps [$path_end data_arrival_time]] [ps [$path_end target_clk_delay]] [ps [expr {$required - $margin}]] \
        [ps $margin] [format %.2f $hold_delay] $hold_count] \t]
}
set end_header [join {endpoint role slack_ps start launch_pin start_ps arrival_ps capture_ps required_ps \
    library_ps hold_cells_ps hold_cells} \t]

# ENDPOINTS
# One line for every hold endpoint, with its worst path.
set file [open $out/$tag.endpoints.tsv w]
puts $file $end_header
set count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
    puts $file [end_line $path_end]
    incr count
}
close $file
if {$count == 0} {
    puts "hold timing: no hold endpoint"
    exit 1
}

# SHARD OUTPUTS SEEN FROM THE TOP
# Each output of each shard, with the worst hold path through it into the
# top, to compare with the shard's own output check.
if {$level eq "flat"} {
    set file [open $out/$tag.shard_outputs.tsv w]
    puts $file "shard\tport\t$end_header"
    set ports [lmap pin [get_pins [lindex $shards 0]/*] {
        if {[get_property $pin direction] ne "output"} continue
        lindex [split [get_full_name $pin] /] end
    }]
    foreach shard $shards {
        foreach port $ports {
            set found [find_timing_paths -path_delay min -through [get_pins $shard/$port] -group_path_count 1 \
                -sort_by_slack]
            if {[llength $found] == 0} {
                continue
            }
            puts $file "$shard\t$port\t[end_line [lindex $found 0]]"
        }
    }
    close $file
}

# TOP PORTS
# The worst path from every input and to every output, for setup and hold.
if {$level ne "shard"} {
    set file [open $out/$tag.ports.tsv w]
    puts $file "port\tdirection\tcheck\t$end_header"
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction ni {input output} || [regexp {^(clk|pclk|rst_n|presetn|scan_en)$} $name]} {
            continue
        }
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach check {min max} {
            set found [find_timing_paths -path_delay $check $side $port -group_path_count 1 -sort_by_slack]
            if {[llength $found] == 0} {
                puts $file "$name\t$direction\t$check\tunconstrained"
                continue
            }
            puts $file "$name\t$direction\t$check\t[end_line [lindex $found 0]]"
        }
    }
    close $file
}

# CLOCK REFERENCE
# The register that the port budgets count from, and the mean arrival of
# the clock's registers.
proc clock_line {label pin} {
    set name [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    return [format "%s\t%s\t%.2f\t%.2f\t%.2f" $label $name $early $late [expr {($early + $late) / 2}]]
}
set file [open $out/$tag.launch.tsv w]
puts $file "pin\tearly_ps\tlate_ps"
foreach name [lsort -unique [dict values $launch_pins]] {
    if {$name eq "-"} {
        continue
    }
    set pin [get_pins $name]
    puts $file [format "%s\t%.2f\t%.2f" $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $file

set file [open $out/$tag.clock.tsv w]
puts $file "item\tpin\tearly_ps\tlate_ps\tmean_ps"
puts $file [clock_line reference $reference]
puts $file [format "mean\t-\t-\t-\t%.2f" [mean_clock_arrival clk]]

# The clock pin of each shard, as the first buffer of its tree sees it.
set roots {}
if {$level eq "shard"} {
    set roots [list "" clk]
} elseif {$level eq "flat"} {
    foreach shard $shards {
        lappend roots $shard $shard/clk
    }
}
foreach {shard pin} $roots {
    foreach load [get_pins -of_objects [get_nets $pin]] {
        if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} {
            continue
        }
        puts $file [clock_line "root $shard" $load]
        puts $file [format "slew\t%s\t%.2f\t%.2f\t-" [get_full_name $load] \
            [get_property $load slew_min_rise] [get_property $load slew_max_rise]]
    }
}
close $file

# PATH REPORTS
# The worst hold paths, and the paths to the shard's two worst endpoints
# launched by a register and by a port, alone and at every position.
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 2 \
    > $out/$tag.hold.rpt
if {$level ne "top"} {
    set table [expr {$level eq "shard" ? "$out/$tag.endpoints.tsv" : $alone_table}]
    set source [open $table]
    set rows {}
    foreach line [lrange [split [string trim [read $source]] \n] 1 end] {
        lassign [split $line \t] endpoint role slack start
        if {$role eq "hold"} {
            lappend rows [list $slack $endpoint [expr {[string first / $start] >= 0}]]
        }
    }
    close $source
    set chosen {}
    foreach register {1 0} {
        set ranked [lsort -real -index 0 [lsearch -all -inline -index 2 $rows $register]]
        foreach row [lrange $ranked 0 1] {
            lappend chosen [lindex $row 1]
        }
    }
    set prefixes [expr {$level eq "shard" ? [list ""] : [lmap shard $shards { string cat $shard / }]}]
    set file [open $out/$tag.paths.rpt w]
    close $file
    foreach prefix $prefixes {
        foreach name $chosen {
            report_checks -path_delay min -to [get_pins $prefix$name] -format full_clock_expanded \
                -fields {slew cap} -digits 2 >> $out/$tag.paths.rpt
        }
    }
}

set worst [ps [sta::worst_slack_cmd min]]
set file [open $out/$tag.done w]
puts $file "level\tmode\tcorner\thold_ps\tsetup_ps\tendpoints"
puts $file "$level\t$mode\t$corner\t$worst\t[ps [sta::worst_slack_cmd max]]\t$count"
close $file
puts "hold timing: $level $mode $corner hold $worst ps, $count endpoints"
