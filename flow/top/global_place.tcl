source [file join [file dirname [info script]] .. common settings.tcl]

load_stage 2_scan_swap

# COLUMNS
# The APB slave and the pclk half of the crossings are fenced into the west
# column, everything else of the top into the centre column. Synthesis keeps
# names only on registers, so a gate goes to the centre column when it feeds
# a clk register, a clk clock gate, a shard or a port outside the APB, and
# west otherwise. Repair buffers added later join no fence, so the channels
# between shards stay open to repeaters.
source [file join [file dirname [info script]] .. common scan.tcl]

# PORT BUFFERS
# Every port that switches gets a buffer between it and the logic, put in
# before placement so that it is placed, and fenced, with the rest. The
# buffers of the scan ports join no fence: those of the shards' chains stand
# between the south edge and the shard's scan pins, far from either column.
set block [ord::get_db_block]
set before [llength [$block getInsts]]
buffer_ports -inputs -outputs
puts "ports: [expr {[llength [$block getInsts]] - $before}] port buffers"
set unfenced {}
foreach port [$block getBTerms] {
    if {![string match scan_in* [$port getName]] && ![string match scan_out* [$port getName]]} {
        continue
    }
    foreach term [[$port getNet] getITerms] {
        set inst [$term getInst]
        if {![[$inst getMaster] isBlock]} {
            dict set unfenced [$inst getName] 1
        }
    }
}

set core_cells {}
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                lappend queue [$term getNet]
            }
        }
    } elseif {[string match SDFH* $name] || [string match ICG* $name]} {
        if {[clock_root [$inst findITerm CLK]] eq "clk"} {
            dict set core_cells [$inst getName] 1
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] && [[$term getMTerm] getName] ne "CLK"} {
                    lappend queue [$term getNet]
                }
            }
        }
    }
}
foreach port [$block getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && ![string match apb_* [$port getName]]} {
        lappend queue [$port getNet]
    }
}
while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || $net eq ""} {
        continue
    }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $core_cells $name] || [regexp {^(SDFH|ICG)} $master] || [[$inst getMaster] isBlock]} {
            continue
        }
        dict set core_cells $name 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend queue [$input getNet]
            }
        }
    }
}

set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spans [list [$box xMin] [$box xMax]]
    }
}
set spans [lsort -integer -index 0 $spans]
set half [expr {[llength $spans] / 2}]
set halo [ord::microns_to_dbu 1.08]
set die [$block getDieArea]
set west [odb::dbRegion_create $block west_column]
odb::dbBox_create $west [$die xMin] [$die yMin] [expr {[lindex $spans 0 0] - $halo}] [$die yMax]
set centre [odb::dbRegion_create $block centre_column]
odb::dbBox_create $centre [expr {[lindex $spans [expr {$half - 1}] 1] + $halo}] [$die yMin] \
    [expr {[lindex $spans $half 0] - $halo}] [$die yMax]
set counts {west_column 0 centre_column 0}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [dict exists $unfenced [$inst getName]]} {
        continue
    }
    if {[dict exists $core_cells [$inst getName]]} {
        $centre addInst $inst
        dict incr counts centre_column
    } else {
        $west addInst $inst
        dict incr counts west_column
    }
}
puts "fence: $counts"

global_placement -timing_driven -routability_driven -density 0.65 -keep_resize_below_overflow 0

report_design_area
save_stage 3_global_place
