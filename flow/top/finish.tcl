source [file join [file dirname [info script]] backend.tcl]

load_backend $results/8_detail_route.odb
read_sdc_after_tree

# FILL
# Fillers go in after routing and carry no metal but the rails. Each
# threshold voltage has its own implant, so each gets its own fillers.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect

# CHECKS
# The kit's technology LEF has no antenna rules, so the count stays at zero
# here whatever the abstract of the shard states.
check_placement
set antennas [check_antennas -report_file $reports/antenna.rpt]
set wiring [check_wiring]
detailed_route -check_only -output_drc $reports/9_finish_drc.rpt
puts "finish: $antennas antenna violations, $wiring wiring faults"

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches.
set final $::env(FINAL)
file mkdir $final
write_db $final/udr_shim.odb
write_def $final/udr_shim.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $final/udr_shim.v

# EXTRACTED TIMING
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $final/udr_shim.spef
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/final_hold.rpt
set metrics [concat [report_stage final] antennas $antennas wiring_faults $wiring]
write_metrics $final/final_metrics.json $metrics
puts [join $metrics " "]
