source [file join [file dirname [info script]] timing_session.tcl]

foreach name {MODE SDC OUT} {
    if {![info exists ::env($name)]} {
        puts "resolve sdc: $name is not set"
        exit 1
    }
}
set mode $::env(MODE)
set sdc $::env(SDC)
set out $::env(OUT)

# The parasitics are read ahead of the constraints, as the chip's flat check
# and sign-off read them, so that the helper picks the reference register from
# the clock arrivals of the routed tree.
read_libraries
read_block
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# RESOLVED CONSTRAINTS
set resolved $work/$level.$mode.$corner.resolved.sdc
write_sdc -no_timestamp $resolved
set file [open $resolved]
set text [string map [list "\\\n" ""] [read $file]]
close $file

# The clock arrival at a reference register, early and late, for the rising
# edge of its clock.
proc reference_arrival {clock name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "reference pin $name not found"
    }
    with_output_to_variable text {
        report_arrival -digits 6 $pin
    }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no arrival of $clock at $name"
    }
    return [list $early $late]
}

# The timer credits an output check with the clock reconvergence pessimism
# between the launching register and the reference register, which a plain
# delay cannot name. That credit is measured per port as the change of its
# slack with the credit turned off, and folded in as well, so that a port fed
# by several registers keeps its worst slack too.
proc output_slacks {} {
    set slacks {}
    foreach port [get_ports -filter "direction == output"] {
        dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $slacks
}
set credited [output_slacks]
set ::sta_crpr_enabled 0
set uncredited [output_slacks]
set ::sta_crpr_enabled 1

proc reconvergence_credit {port side} {
    global credited uncredited
    set index [expr {$side eq "max" ? 0 : 1}]
    set with [lindex [dict get $credited $port] $index]
    set without [lindex [dict get $uncredited $port] $index]
    if {$with eq "" || $without eq "" || abs($with) > 1e20 || abs($without) > 1e20} {
        return 0.0
    }
    return [expr {$with - $without}]
}

# A port delay against a reference pin counts from that pin's clock arrival:
# an input's -max from the late one and its -min from the early one, an
# output's -max from the early one and its -min from the late one, since
# the required time of an output is the reference arrival less its delay.
# Each becomes a plain delay against the clock with that arrival folded in.
#
# The timer gives the reconvergence credit only to paths that a register
# launches, and none to a path from an input port to an output port. So each
# clock with port delays gets two virtual copies of the same waveform: NAME_ports
# launches the inputs and checks each output without the credit, and
# NAME_outputs checks each output with it. False paths keep register paths on
# NAME_outputs and port-to-port paths on NAME_ports.
set lines {}
set folded 0
set port_clocks {}
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    if {[regexp {^set_timing_derate (-early|-late) (\S+)$} $line -> side value]} {
        lappend lines "set_timing_derate -cell_delay $side $value"
        lappend lines "set_timing_derate -net_delay $side $value"
        continue
    }
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
            $line -> command delay options name objects]} {
        if {[regexp {^(set_input_delay|set_output_delay) } $line]} {
            error "resolve sdc: port delay without a reference pin: $line"
        }
        lappend lines $line
        continue
    }
    if {![regexp {^-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} {
        error "no clock in: $line"
    }
    if {$clock ni $port_clocks} {
        lappend port_clocks $clock
    }
    lassign [reference_arrival $clock $name] early late
    set sides {}
    foreach side {-min -max} {
        if {[regexp " ${side}( |\$)" $options]} {
            lappend sides $side
        }
    }
    if {![llength $sides]} {
        set sides {-min -max}
    }
    set rest [string trim [regsub -all { -(min|max|add_delay)(?= |$)} $options ""]]
    set rest [string trim [regsub {^-clock \[get_clocks \{\S+\}\]} $rest ""]]
    if {$rest ne ""} {
        set rest " $rest"
    }
    foreach side $sides {
        if {$command eq "set_input_delay"} {
            set offset [expr {$side eq "-max" ? $late : $early}]
            lappend lines [format "%s %.4f -clock \[get_clocks {%s_ports}\]%s -add_delay %s %s" \
                $command [expr {$delay + $offset}] $clock $rest $side $objects]
            continue
        }
        if {![regexp {^\[get_ports \{([^\}]*)\}\]$} $objects -> port]} {
            error "not a single port: $line"
        }
        if {$side eq "-max"} {
            set offset [expr {-$early}]
            set credit [expr {-[reconvergence_credit $port max]}]
        } else {
            set offset [expr {-$late}]
            set credit [reconvergence_credit $port min]
        }
        lappend lines [format "%s %.4f -clock \[get_clocks {%s_outputs}\]%s -add_delay %s %s" \
            $command [expr {$delay + $offset + $credit}] $clock $rest $side $objects]
        lappend lines [format "%s %.4f -clock \[get_clocks {%s_ports}\]%s -add_delay %s %s" \
            $command [expr {$delay + $offset}] $clock $rest $side $objects]
    }
    incr folded
}
if {!$folded} {
    error "resolve sdc: no port delay with a reference pin in $sdc"
}

# VIRTUAL CLOCKS
# Each copy follows its clock's definition and uncertainty, and every
# exception that names the clock names its copies too.
proc with_copies {names} {
    global port_clocks
    set all {}
    foreach name $names {
        lappend all $name
        if {$name in $port_clocks} {
            lappend all ${name}_ports ${name}_outputs
        }
    }
    return $all
}
set copied {}
foreach line $lines {
    lappend copied $line
    if {[regexp {^create_clock -name (\S+) (.*) \[get_(ports|pins) \{[^\}]*\}\]$} $line -> clock definition]} {
        if {$clock in $port_clocks} {
            foreach copy [list ${clock}_ports ${clock}_outputs] {
                lappend copied "create_clock -name $copy $definition"
            }
        }
    } elseif {[regexp {^create_clock } $line]} {
        error "resolve sdc: unparsed clock: $line"
    } elseif {[regexp {^set_clock_uncertainty (-setup|-hold) (\S+) (\S+)$} $line -> side value clock]} {
        if {$clock in $port_clocks} {
            foreach copy [list ${clock}_ports ${clock}_outputs] {
                lappend copied "set_clock_uncertainty $side $value $copy"
            }
        }
    } elseif {[regexp {^set_clock_uncertainty } $line]} {
        error "resolve sdc: unparsed uncertainty: $line"
    } elseif {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path) } $line]} {
        set rewritten ""
        set at 0
        foreach {whole names} [regexp -all -inline -indices {\[get_clocks \{([^\}]*)\}\]} $line] {
            lassign $whole first last
            lassign $names name_first name_last
            append rewritten [string range $line $at [expr {$first - 1}]]
            append rewritten "\[get_clocks {[with_copies [string range $line $name_first $name_last]]}\]"
            set at [expr {$last + 1}]
        }
        append rewritten [string range $line $at end]
        lset copied end $rewritten
    }
}
set lines $copied
set real_clocks {}
foreach clock [all_clocks] {
    lappend real_clocks [get_full_name $clock]
}
set ports_copies {}
set outputs_copies {}
foreach clock $port_clocks {
    lappend ports_copies ${clock}_ports
    lappend outputs_copies ${clock}_outputs
}
lappend lines "set_false_path -from \[get_clocks {$real_clocks}\] -to \[get_clocks {$ports_copies}\]"
lappend lines "set_false_path -from \[get_clocks {$ports_copies}\] -to \[get_clocks {$outputs_copies}\]"

# PLAIN CONSTRAINTS
set inputs "$sdc, $::env(SHARD_SIGNOFF)"
if {$level eq "udr_shim"} {
    append inputs ", $::env(TOP_SIGNOFF)"
}
set plain $out/$level.$mode.$corner.sdc
set file [open $plain w]
puts $file "# Written by flow/handoff/resolve_sdc.tcl from $inputs (layout/final.v, parasitics/$corner.spef) at $corner"
puts $file "set_units -time ps -capacitance fF"
puts $file [join $lines \n]
close $file
puts "resolve sdc: $level $mode $corner, $folded port delays folded into $plain"

# REFERENCE SLACKS
derate_sram
write_slacks $work/$level.$mode.$corner.reference.tsv [worst_endpoints 100]
