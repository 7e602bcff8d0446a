source [file join [file dirname [info script]] .. common settings.tcl]

load_stage 2_scan_swap
set block [ord::get_db_block]

# CHANNEL TOPS
# The address, enable and clock pins of each SRAM sit at the north end of its
# pin edge, and left alone the placer puts the address logic of both pairs
# there. A net between the two channel tops then runs down one channel and up
# the other in detail, far beyond its global route, and misses slew. A soft
# blockage over the upper half of each channel keeps that logic at the mouth.
# Repair buffers may still land under it.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams [list [[$inst getBBox] xMin] $inst]
    }
}
foreach {west east} [lsort -integer -index 0 $srams] {
    set west_box [[lindex $west 1] getBBox]
    set east_box [[lindex $east 1] getBBox]
    set left [$west_box xMax]
    set right [$east_box xMin]
    if {$right <= $left} {
        error "no pin channel between [[lindex $west 1] getName] and [[lindex $east 1] getName]"
    }
    set middle [expr {([$west_box yMin] + [$west_box yMax]) / 2}]
    set blockage [odb::dbBlockage_create $block $left $middle $right [$west_box yMax]]
    $blockage setSoft
    puts [format "channel top: soft blockage %.2f %.2f %.2f %.2f um" \
        [ord::dbu_to_microns $left] [ord::dbu_to_microns $middle] \
        [ord::dbu_to_microns $right] [ord::dbu_to_microns [$west_box yMax]]]
}

# The logic takes about a quarter of the band below the SRAMs. Packed against
# the pins and the channel mouths, it left the mouths short of horizontal
# tracks, so each cell keeps a free site at both sides and the target density
# spreads the rest. Later legalizing keeps the same padding.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -routability_driven -density 0.35

report_design_area
save_stage 3_global_place
