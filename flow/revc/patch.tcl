source [file join [file dirname [info script]] .. grade grade.tcl]

load_eco $::env(REVISION_B)/$level.odb
set_eco_routing
read_spef $::env(REVISION_B)/$level.spef
eco_line "revision B"

set block [ord::get_db_block]

# NETLIST QUERIES
proc inst {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} {
        error "patch: no instance $name"
    }
    return $found
}

proc pin_net {name pin} {
    set net [[[inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "patch: $name/$pin is open"
    }
    return $net
}

proc master_of {term} {
    return [[[$term getInst] getMaster] getName]
}

# The loads of a net, scan inputs left out, as a list of pin terms.
proc loads {net} {
    set terms {}
    foreach term [$net getITerms] {
        set io [[$term getMTerm] getIoType]
        if {$io ne "INPUT" || [[$term getMTerm] getName] eq "SI"} {
            continue
        }
        lappend terms $term
    }
    return $terms
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
            return $term
        }
    }
    error "patch: nothing drives [$net getName]"
}

# SPARE CELLS
# A spare is free while every signal input is still on its cluster's tie
# net, so no gate that revision B took is taken again. The nearest free
# spare of the type is used.
set used_spares {}

proc free_spare {inst} {
    set name [$inst getName]
    if {![regexp {^(spare_c[0-9]+)_} $name -> cluster] || [string match *_tie $name]} {
        return 0
    }
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL" || [$net getName] ne "${cluster}_low"} {
            return 0
        }
    }
    return 1
}

proc take_spare {type x y} {
    set best ""
    set best_distance 1e30
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne "${type}_ASAP7_75t_R" || ![free_spare $inst]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {hypot([$box xMin] - $x, [$box yMin] - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "patch: no free spare $type left"
    }
    dict set ::used_spares [$best getName] $type
    $best setDoNotTouch 0
    foreach term [$best getITerms] {
        if {[[$term getMTerm] getSigType] eq "SIGNAL" && [[$term getMTerm] getIoType] eq "INPUT"} {
            set tie [$term getNet]
            $tie setDoNotTouch 0
            $term disconnect
            $tie setDoNotTouch 1
        }
    }
    puts [format "patch: %s at %.1f um" [$best getName] [ord::dbu_to_microns [expr {round($best_distance)}]]]
    return $best
}

# A spare of the type, taken near the cell named, with its inputs on the
# nets given, drives a new net of the name given.
proc gate {type name near connections} {
    set box [[inst $near] getBBox]
    set spare [take_spare $type [$box xMin] [$box yMin]]
    foreach {pin net} $connections {
        [$spare findITerm $pin] connect $net
    }
    set out [odb::dbNet_create $::block $name]
    foreach term [$spare getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
            $term connect $out
        }
    }
    set inputs {}
    foreach {pin net} $connections {
        lappend inputs $pin [$net getName]
    }
    puts "patch: $name = $type [$spare getName] ($inputs)"
    return $out
}

proc move_load {term net} {
    set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
    puts "patch: $name from [[$term getNet] getName] to [$net getName]"
    $term disconnect
    $term connect $net
}

set record [take_record]

source [file join [file dirname [info script]] $level.tcl]

# CHANGED NETS
# Only connections change. A net that is new or gains a pin is routed again
# whole on the lowest layers. Routed to its new pins with its old wire kept,
# such a net still had its upper wires laid again, so M4 and M5 changed as
# well. One that only loses pins keeps its wire, less the dead branch.
# Every other wire is held.
set changes [changes_since $record]
change_line "revision C patch" $changes
foreach kind {added resized moved} {
    if {[llength [logic_only [dict get $changes $kind]]] > 0 || [dict get $changes removed] > 0} {
        error "patch: a cell was $kind, which a metal-only change can't do"
    }
}
lassign $record record_insts record_nets
set lines {}
foreach net [dict get $changes reroute] {
    set name [$net getName]
    set pins [net_pins $net]
    set old {}
    if {[dict exists $record_nets $name]} {
        set old [dict get $record_nets $name]
    }
    set gained [expr {$old eq ""}]
    foreach pin $pins {
        if {[lsearch -exact $old $pin] < 0} {
            set gained 1
        }
    }
    if {$gained} {
        lappend lines "route $name"
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
        }
    } else {
        lappend lines "trim $name"
    }
}
set lines [lsort -unique $lines]
set out [open $work/changed_nets.txt w]
puts $out [join $lines \n]
close $out
puts "patch: [llength [lsearch -all $lines route*]] nets to route, [llength [lsearch -all $lines trim*]] to trim"

# SPARE RECORD
set out [open $work/spares_used.txt w]
dict for {name type} $used_spares {
    puts $out "$name $type"
}
close $out
puts "patch: [dict size $used_spares] spare cells used"

save_stage 1_patch
