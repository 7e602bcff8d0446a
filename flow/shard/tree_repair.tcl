source [file join [file dirname [info script]] backend.tcl]

load_routed_stage $results/6_clock_tree.odb
set_backend_cell_choice

# Shift paths are repaired for hold together with the functional ones, so
# scan_en is left free here. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
slack_line "before repair"

# SETUP AND ELECTRICAL
repair_design
set_opt_config -close_reachable 1
repair_timing -setup -skip_pin_swap

# HOLD
# The SRAM inputs take their 50 ps hold from its Liberty view.
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap

detailed_placement
check_placement
estimate_parasitics -placement
slack_line "tree repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_tree.rpt
report_design_area

save_stage 7_tree_repair
