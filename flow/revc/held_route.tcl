source [file join [file dirname [info script]] .. common settings.tcl]

set level $::env(LEVEL)
set start_def $::env(REVISION_B)/$level.def
set change_list $results/route_nets.txt
file copy -force $results/changed_nets.txt $change_list
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set def_script [file join [file dirname [info script]] .. .. scripts held_route.py]

set lef_args [list --lef $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lef_args --lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_args --lef $lef_dir/$sram_master.lef
if {[info exists ::env(SHARD_LEF)]} {
    lappend lef_args --lef $::env(SHARD_LEF)
}

proc def_work {args} {
    exec $::python $::def_script {*}$args >@stdout 2>@stderr
}

# The design is read again from a DEF for each step. The technology and
# masters stay in the database, so no LEF is read.
proc load_def {def} {
    odb::dbChip_destroy [[ord::get_db] getChip]
    read_def $def
    return [ord::get_db_block]
}

proc violation_count {report} {
    set file [open $report]
    set count [regexp -all {violation type} [read $file]]
    close $file
    return $count
}

set routed_nets {}
set file [open $change_list]
foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[lindex $words 0] in {route move}} {
        dict set routed_nets [lindex $words 1] [lindex $words 0]
    }
}
close $file

# PATCHED DESIGN
read_db $results/1_patch.odb
write_def $results/held_patched.def

# A DEF carries neither dont_touch nor LOCKED, so both are taken over by
# name into the database that is read back.
set untouchable_insts {}
set locked_insts {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend untouchable_insts [$inst getName]
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        lappend locked_insts [$inst getName]
    }
}
set untouchable_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        lappend untouchable_nets [$net getName]
    }
}

# TRIM
# Nets that lost pins keep their wires less the branches that led to the
# pins they lost.
def_work trim --start $start_def --patched $results/held_patched.def --changes $change_list \
    {*}$lef_args --out $results/held_trimmed.def

# HELD NETS
# The router moves other nets' wires to make way, whatever their wire type
# or dont_touch, and routes again any it finds broken. Every net that is not
# routed here is therefore made special in a scratch design, with its
# shapes as special wires, so that the router sees only fixed metal. The
# listed nets keep the wires they have, and the router adds what they lack.
proc scratch_design {} {
    global results routed_nets
    set block [load_def $results/held_trimmed.def]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set held 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $routed_nets [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set special [odb::dbSWire_create $net ROUTED]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {![$shape isVia]} {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        incr held
    }
    puts "held route: $held nets held, [dict size $routed_nets] to route"
    return $block
}

# ROUTING
# Kept wires may reach the level's top layer, so the route may too. New
# wire of the listed nets is held to the lowest layers that route clean:
# each try starts again from the trimmed DEF one layer higher.
if {[info exists ::env(HELD_LAYERS)]} {
    set top_layers $::env(HELD_LAYERS)
} elseif {$level eq "udr_shard"} {
    set top_layers {M3 M4 M5}
} else {
    set top_layers {M3 M4 M5 M6 M7}
}
set level_top [expr {$level eq "udr_shard" ? "M5" : "M7"}]
set drc $reports/held_route_drc.rpt

proc route_listed {top_layers} {
    global routed_nets level_top reports drc block
    foreach top $top_layers {
        set start [clock seconds]
        set block [scratch_design]
        set nets [get_nets -quiet [dict keys $routed_nets]]
        if {[llength $nets] != [dict size $routed_nets]} {
            error "held route: [llength $nets] of [dict size $routed_nets] listed nets found"
        }
        set_routing_layers -signal M2-$level_top
        source [file join $::env(TOOL_HOOKS) held_route_layers.tcl]
        global_route -critical_nets_percentage 0 -congestion_report_file $reports/held_route_congestion.rpt
        detailed_route -bottom_routing_layer M1 -top_routing_layer $level_top \
            -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 {*}$detail_args -output_drc $drc -verbose 1
        set violations [violation_count $drc]
        puts "held route: new wire up to $top, $violations violations, [expr {[clock seconds] - $start}] s"
        if {$violations == 0} {
            return 1
        }
    }
    return 0
}

# BLOCKING NETS
# Held wires within 0.1 um of a violation left, with the violation's place.
proc blocking_nets {} {
    global drc block
    set file [open $drc]
    set boxes [regexp -all -inline {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} \
        [read $file]]
    close $file
    set margin [ord::microns_to_dbu 0.1]
    set blocking {}
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    continue
                }
                foreach {- x1 y1 x2 y2 layer} $boxes {
                    if {[[$box getTechLayer] getName] eq $layer
                            && [$box xMin] <= [ord::microns_to_dbu $x2] + $margin
                            && [$box xMax] >= [ord::microns_to_dbu $x1] - $margin
                            && [$box yMin] <= [ord::microns_to_dbu $y2] + $margin
                            && [$box yMax] >= [ord::microns_to_dbu $y1] - $margin} {
                        dict set blocking [$net getName] "$layer at $x1 $y1"
                    }
                }
            }
        }
    }
    return $blocking
}

# Where the new wires can't reach a spare's pins past the held wires, the
# held nets beside the violations are let move, each named with its place
# in the route list, and the route is tried again, at most twice.
set clean [route_listed $top_layers]
for {set round 1} {!$clean && $round <= 2} {incr round} {
    set blocking [blocking_nets]
    if {[dict size $blocking] == 0} {
        break
    }
    set out [open $change_list a]
    dict for {name place} $blocking {
        puts $out "move $name held wire beside a violation of the new wires on $place um"
        dict set routed_nets $name move
    }
    close $out
    puts "held route: round $round lets [dict size $blocking] held nets move: [lsort [dict keys $blocking]]"
    set clean [route_listed [lrange $top_layers 0 1]]
}
if {!$clean} {
    error "held route: [violation_count $drc] violations left, in $drc; held nets beside them:\
        [lsort [dict keys [blocking_nets]]]"
}
write_def $results/held_routed.def

# SPLICE
def_work splice --base $results/held_trimmed.def --routed $results/held_routed.def --changes $change_list \
    --out $results/2_route.def

# CHECKS
# The spliced DEF is read back as the design. Its own DEF must come out
# byte for byte as spliced, and every net outside the list as it was at
# the start.
set block [load_def $results/2_route.def]
detailed_route -check_only -output_drc $reports/held_route_final_drc.rpt
set violations [violation_count $reports/held_route_final_drc.rpt]
set antennas [check_antennas -report_file $reports/held_route_antenna.rpt]
puts "held route: $violations routing violations, $antennas antenna violations"
if {$violations > 0} {
    error "held route: $violations routing violations in $reports/held_route_final_drc.rpt"
}
source [file join $::env(TOOL_HOOKS) held_route_checks.tcl]
foreach name $locked_insts {
    [$block findInst $name] setPlacementStatus LOCKED
}
foreach name $untouchable_insts {
    [$block findInst $name] setDoNotTouch 1
}
foreach name $untouchable_nets {
    [$block findNet $name] setDoNotTouch 1
}
write_db $results/2_route.odb
write_def $results/held_route_readback.def
if {[catch {exec cmp -s $results/2_route.def $results/held_route_readback.def}]} {
    error "held route: the database's DEF differs from the spliced one"
}
def_work check --start $start_def --final $results/2_route.def --changes $change_list \
    {*}$lef_args --report $reports/held_route_changes.txt
foreach scratch {held_patched held_trimmed held_routed held_route_readback} {
    file delete $results/$scratch.def
}
