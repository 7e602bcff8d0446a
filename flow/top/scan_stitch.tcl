source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

load_stage 3_global_place

# SHARDS IN PLACE ORDER
set block [ord::get_db_block]
set shards {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "udr_shard"} {
        lappend shards [list [lindex [$inst getLocation] 0] [$inst getName]]
    }
}
set shard_names {}
set shard_by_place {}
foreach shard [lsort -integer -index 0 $shards] {
    regexp {(\d+)\D*$} [lindex $shard 1] -> index
    dict set shard_names $index [lindex $shard 1]
    lappend shard_by_place $index
}
set core_chains [expr {4 * [llength $shards]}]

# CHAINS
# Each shard's chain comes first, entered from its own scan_in port as the
# RTL connects it, and the top's clk flops follow it, from the shard's
# scan_out pin to the chain's scan_out port. The shards' inputs then stay as
# the RTL has them. The westmost flops go with the westmost shard's chains,
# so that no chain runs back and forth across the block. The pclk flops form
# the last chain on their own.
set domains [scan_flops_by_clock]
foreach clock [dict keys $domains] {
    if {$clock ni {clk pclk}} {
        error "scan flops on an unknown clock: $clock"
    }
}
set by_x {}
foreach flop [dict get $domains clk] {
    lappend by_x [list [lindex [$flop getLocation] 0] $flop]
}
set groups [split_evenly [lsort -integer -index 0 $by_x] $core_chains]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set index [expr {$chain / 4}]
    set place [lsearch -exact $shard_by_place $index]
    set group [lindex $groups [expr {4 * $place + $chain % 4}]]
    set flops {}
    foreach item $group {
        lappend flops [lindex $item 1]
    }
    set shard [dict get $shard_names $index]
    set head "$shard/scan_out\[[expr {$chain % 4}]\]"
    set length [stitch_chain [serpentine $flops 5.4] $head scan_out\[$chain\]]
    puts "scan: chain $chain has $length top flops after $shard"
}
set length [stitch_chain [serpentine [dict get $domains pclk] 5.4] \
    scan_in\[$core_chains\] scan_out\[$core_chains\]]
puts "scan: chain $core_chains has $length pclk flops"

save_stage 4_scan_stitch
