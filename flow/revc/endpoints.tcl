source [file join [file dirname [info script]] .. grade grade.tcl]

# SLACK AT THE CHANGE
# Reads one final database with its extracted wires and reports the slack
# at every endpoint in the fan-out of the patch's changed nets, and the
# level's worst paths, so that revision B and revision C can be compared.
load_eco $::env(DATABASE)
read_spef $::env(PARASITICS)

# The endpoints are found by walking the netlist forward from each changed
# net through combinational cells up to register and macro inputs.
set block [ord::get_db_block]
set front {}
set file [open $::env(CHANGED_NETS)]
foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(route|trim|move) (\S+)} $line -> kind name]} {
        error "endpoints: unread line: $line"
    }
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend front $net
    }
}
close $file
if {[llength $front] == 0} {
    error "endpoints: none of the changed nets is in the database"
}

set seen {}
set endpoints {}
while {[llength $front] > 0} {
    set next {}
    foreach net $front {
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend endpoints "port:[$port getName]"
            }
        }
        foreach term [$net getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || [[$inst getMaster] getType] eq "BLOCK"} {
                lappend endpoints "[$inst getName]/[$mterm getName]"
                continue
            }
            foreach other [$inst getITerms] {
                if {[[$other getMTerm] getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
                    lappend next [$other getNet]
                }
            }
        }
    }
    set front $next
}

set out [open $::env(REPORT) w]
puts $out [format "%-60s %9s %9s" endpoint setup_ps hold_ps]
set unconstrained 0
foreach pin [lsort -unique $endpoints] {
    if {[string match port:* $pin]} {
        set object [get_ports [string range $pin 5 end]]
    } else {
        set object [get_pins $pin]
    }
    set setup [get_property $object slack_max]
    set hold [get_property $object slack_min]
    if {$setup > 1e20 && $hold > 1e20} {
        incr unconstrained
        continue
    }
    puts $out [format "%-60s %9.1f %9.1f" $pin $setup $hold]
}
close $out
puts "endpoints: $unconstrained endpoints without a timing check left out"
report_path_list $::env(REPORT).worst 40
