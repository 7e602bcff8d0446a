source [file join [file dirname [info script]] .. grade grade.tcl]

load_eco $work/2_route.odb
set_eco_routing

# CHECKS
# The fill and every held wire are revision B's.
check_placement
set antennas [check_antennas -report_file $reports/revc_antenna.rpt]
detailed_route -check_only -output_drc $reports/revc_final_drc.rpt
puts "finish: $antennas antenna violations"
set file [open $reports/revc_final_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
if {$violations > 0} {
    error "finish: $violations routing violations in $reports/revc_final_drc.rpt"
}

# OUTPUTS
# Written before extraction, which drops the router's patches.
file mkdir $eco
write_db $eco/$level.odb
write_def $eco/$level.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $eco/$level.v

# EXTRACTED TIMING
extract_wires final
file copy -force $work/final.spef $eco/$level.spef
eco_line "revision C final"
eco_reports final
set metrics [list design $level banned [banned_count] antennas $antennas]
foreach corner {slow fast} {
    lappend metrics ${corner}_setup_ps [format %.1f [worst_slack -max -corner $corner]]
    lappend metrics ${corner}_hold_ps [format %.1f [worst_slack -min -corner $corner]]
}
lappend metrics tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
lappend metrics {*}[cell_figures]
write_metrics $eco/eco_metrics.json $metrics
puts [join $metrics " "]
