source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] .. common report.tcl]

load_stage 5_detail_place

set metrics [report_placed udr_shard]
lappend metrics scan_chains 4
lappend metrics scan_chain_lengths [join [chain_lengths {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}] /]
lappend metrics overflow [route_overflow $reports/global_route.txt]

# The kit update estimate edits the netlist, so it comes last and the
# database is not saved.
lappend metrics {*}[kit_update_estimate]

write_metrics $results/placed_metrics.json $metrics
puts [join $metrics " "]
