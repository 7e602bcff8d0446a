source [file join [file dirname [info script]] .. grade grade.tcl]

load_eco $::env(REVISION_A)/$level.odb
set_eco_routing
read_spef $::env(REVISION_A)/$level.spef
eco_line "revision A"

set block [ord::get_db_block]
set db [ord::get_db]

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

proc output_net {term} {
    foreach other [[$term getInst] getITerms] {
        if {[[$other getMTerm] getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
            return [$other getNet]
        }
    }
    error "patch: [[$term getInst] getName] drives nothing"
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

# The one load of a net whose cell matches a pattern.
proc load_of {net pattern} {
    set found {}
    foreach term [loads $net] {
        if {[string match $pattern [master_of $term]]} {
            lappend found $term
        }
    }
    if {[llength $found] != 1} {
        error "patch: [$net getName] has [llength $found] loads of $pattern"
    }
    return [lindex $found 0]
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
            return $term
        }
    }
    error "patch: nothing drives [$net getName]"
}

# The other signal inputs of a pin's cell, by pin name.
proc other_input {term} {
    set nets {}
    foreach other [[$term getInst] getITerms] {
        set mterm [$other getMTerm]
        if {$other ne $term && [$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            lappend nets [$mterm getName] [$other getNet]
        }
    }
    return $nets
}

# Names come back from the database with their brackets escaped.
proc drives_pin {net inst_name pin} {
    foreach term [$net getITerms] {
        if {[string map {\\ ""} [[$term getInst] getName]] eq $inst_name && [[$term getMTerm] getName] eq $pin} {
            return 1
        }
    }
    return 0
}

# SPARE CELLS
# A spare is taken from the clusters that the spare-cell plan placed for
# this change while they have one of the type, else from the nearest
# cluster. Its inputs leave the tie net and its output gets a net of the
# patch.
set used_spares {}
set change_clusters {}

proc take_spare {type x y} {
    set best ""
    set best_distance 1e30
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match spare_c* $name] || [string match *_tie $name]
                || [[$inst getMaster] getName] ne "${type}_ASAP7_75t_R" || [dict exists $::used_spares $name]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {hypot([$box xMin] - $x, [$box yMin] - $y)}]
        if {[lsearch -exact $::change_clusters [join [lrange [split $name _] 0 1] _]] < 0} {
            set distance [expr {$distance + 1e9}]
        }
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "patch: no spare $type left"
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

global_route -start_incremental
set record [take_record]

source [file join [file dirname [info script]] $level.tcl]

# ROUTING
# No cell moves, so the fill stays as it was; only the changed nets are
# routed again.
set changes [changes_since $record]
change_line "revision B patch" $changes
foreach kind {added resized moved} {
    if {[llength [logic_only [dict get $changes $kind]]] > 0 || [dict get $changes removed] > 0} {
        error "patch: a cell was $kind, which a metal-only change can't do"
    }
}
route_changes $changes

# LEFT OPENS
# In the top's crowded APB column the router left pins of the rerouted nets
# open. The wires of every net with a pin on a cell within 4 um of an open
# are then taken out too, and the window routed again. A violation that is
# left after three rounds stops the patch.
proc route_violations {report} {
    set boxes {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [list $x1 $y1 $x2 $y2]
        } elseif {[string match "*violation type*" $line] || [string trim $line] eq "" || [string match "*srcs:*" $line]} {
            continue
        } else {
            error "patch: unread line in $report: $line"
        }
    }
    close $file
    return $boxes
}

proc free_window {boxes margin} {
    set nets {}
    foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        foreach open $boxes {
            lassign $open x1 y1 x2 y2
            if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
                foreach term [$inst getITerms] {
                    set net [$term getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
                        dict set nets [$net getName] $net
                    }
                }
                break
            }
        }
    }
    set count 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

set drc $reports/eco_route_drc.rpt
for {set round 1} {[llength [set opens [route_violations $drc]]] > 0} {incr round} {
    if {$round > 3} {
        error "patch: [llength $opens] routing violations left, in $drc"
    }
    global_route -start_incremental
    puts "patch: [llength $opens] routing violations, wires of [free_window $opens 4] nets near them taken out"
    global_route -end_incremental
    detailed_route -bottom_routing_layer M1 -top_routing_layer [top_routing_layer] \
        -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -output_drc $drc -verbose 1
}

# SPARE RECORD
set out [open $work/spares_used.txt w]
dict for {name type} $used_spares {
    puts $out "$name $type"
}
close $out
puts "patch: [dict size $used_spares] spare cells used"

# TIMING
extract_wires 1_patch
eco_line "revision B patch"
eco_reports 1_patch

save_stage 1_patch
