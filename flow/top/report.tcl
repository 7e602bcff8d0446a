source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] .. common report.tcl]

load_stage 5_detail_place

set metrics [report_placed udr_shim]
set heads {}
foreach port [names_of [get_ports scan_in*]] {
    lappend heads $port
}
lappend metrics scan_chains [llength $heads]
lappend metrics scan_chain_lengths [join [chain_lengths [lsort -dictionary $heads]] /]
lappend metrics overflow [route_overflow $reports/global_route.txt]

# The kit update estimate edits the netlist, so it comes last and the
# database is not saved.
lappend metrics {*}[kit_update_estimate]

write_metrics $results/placed_metrics.json $metrics
puts [join $metrics " "]
