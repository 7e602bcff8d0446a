source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

load_stage 3_global_place

# CHAINS
# Four chains of the one clock, each a band of the placed flops.
set domains [scan_flops_by_clock]
if {[dict keys $domains] ne "clk"} {
    error "scan flops on clocks other than clk: [dict keys $domains]"
}
set chains [split_evenly [serpentine [dict get $domains clk] 5.4] 4]
for {set chain 0} {$chain < 4} {incr chain} {
    set length [stitch_chain [lindex $chains $chain] scan_in\[$chain\] scan_out\[$chain\]]
    puts "scan: chain $chain has $length flops"
}

save_stage 4_scan_stitch
