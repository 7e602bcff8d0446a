source [file join [file dirname [info script]] grade.tcl]

load_eco $work/3_spares.odb
set_eco_routing

# FILL
if {$level eq "udr_shim"} {
    filler_placement [fillers]
}
global_connect

# CHECKS
check_placement
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
detailed_route -check_only -output_drc $reports/eco_final_drc.rpt
puts "finish: $antennas antenna violations"

# OUTPUTS
# Written before extraction, which drops the router's patches.
file mkdir $eco
write_db $eco/$level.odb
write_def $eco/$level.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $eco/$level.v

# EXTRACTED TIMING
extract_wires final
file copy -force $work/final.spef $eco/$level.spef
eco_line "eco final"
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
