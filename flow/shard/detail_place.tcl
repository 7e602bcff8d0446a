source [file join [file dirname [info script]] .. common settings.tcl]

load_stage 4_scan_stitch
set_placement_padding -global -left 1 -right 1

# REPAIR
# The chains added a load to one output of every flop; slew, capacitance and
# fanout are mended before legalizing.
estimate_parasitics -placement
repair_design

# Ends that cannot be met must not stop the repair of the rest, so that the
# paths listed in the report are the ones that really miss.
set_opt_config -close_reachable 1
repair_timing -setup -skip_pin_swap

# LEGALIZE
global_connect
detailed_placement
improve_placement
check_placement -verbose

report_design_area
save_stage 5_detail_place
write_verilog $results/udr_shard.v
file copy -force $results/5_detail_place.def $results/udr_shard.def
