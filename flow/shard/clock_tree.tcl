source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

read_kit_corners
read_db $::env(PLACED)/5_detail_place.odb
read_sdc $::env(SDC)
set_backend_cell_choice
set_wire_estimates
set block [ord::get_db_block]

# SCAN ENABLE
# The scan swap put SE of every scan flop and clock gate on scan_en, and
# placement repair grew a buffer tree on it. Both are checked here because
# the tree below is built with the gates as they stand.
set stray {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {([string match ICG* $master] || [string match SDFH* $master])
            && [clock_root [$inst findITerm SE]] ne "scan_en"} {
        lappend stray [$inst getName]
    }
}
if {[llength $stray] > 0} {
    error "[llength $stray] SE pins do not reach scan_en, such as [lindex $stray 0]"
}

# PORT BUFFERS
# An input that feeds gates besides its register gets a buffer at the pin, so
# the top drives one known load and the gates see a clean edge.
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] in {clk scan_en}} {
        continue
    }
    set net [$port getNet]
    set gates 0
    foreach term [$net getITerms] {
        if {![regexp {^(SDFH|DFF|BUF)} [[[$term getInst] getMaster] getName]]} {
            incr gates
        }
    }
    if {$gates > 0} {
        set name [$port getName]
        set label input_[string map {[ _ ] {}} $name]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name $label -net_name $label
        puts "ports: $name buffered before $gates gates"
    }
}

# An output whose register also feeds gates gets a buffer of its own at the
# pin, such as the scan chain's last flop.
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT"} {
        continue
    }
    set net [$port getNet]
    set gates 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr gates
        }
    }
    if {$gates > 0} {
        set name [$port getName]
        set label output_[string map {[ _ ] {}} $name]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${label}_buffer]
        set pin_net [odb::dbNet_create $block $label]
        $port disconnect
        $port connect $pin_net
        # A net that keeps the port's name after the port has left it reads
        # as the port in a DEF, so it is renamed.
        if {[$net getName] eq $name} {
            $net rename ${label}_source
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $pin_net
        set box [$port getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        puts "ports: $name buffered apart from $gates gates"
    }
}
global_connect
detailed_placement

# TREE
# Buffers are LVT, so less of the latency is exposed to the 5% derate. The
# 20 ps skew bound leaves the port registers well inside 30 ps of the mean.
set_routing_layers -clock M4-M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L -max_skew 20 -max_slew 60

global_connect
detailed_placement
check_placement

# TIMING WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
slack_line "clock tree"
clock_figures

# SRAM BALANCE
# The builder takes the SRAM clock pins as sinks of the register tree. An SRAM
# clocked apart from its registers moves the read path or the hold at its
# inputs, so the stage stops if one lands more than 15 ps off the mean.
proc clock_midpoint {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master"] {
        set arrival [clock_midpoint [get_pins [get_full_name $sram]/clk] $corner]
        puts [format "clock: %s at %s %.1f ps, registers %.1f ps" [get_full_name $sram] $corner $arrival $mean]
        if {abs($arrival - $mean) > 15.0} {
            error "[get_full_name $sram] is clocked [format %.1f [expr {$arrival - $mean}]] ps off its registers at $corner"
        }
    }
}

save_stage 6_clock_tree
