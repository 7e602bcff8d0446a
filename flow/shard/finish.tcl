source [file join [file dirname [info script]] backend.tcl]

load_routed_stage $results/9_detail_route.odb

# CHECKS
check_placement
set antennas [check_antennas -report_file $reports/antenna.rpt]
detailed_route -check_only -output_drc $reports/final_drc.rpt
puts "finish: $antennas antenna violations"

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches.
set final $::env(FINAL)
file mkdir $final
write_db $final/udr_shard.odb
write_def $final/udr_shard.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $final/udr_shard.v

# EXTRACTED TIMING
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $final/udr_shard.spef
slack_line "routed"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
clock_figures
report_design_area
