source [file join [file dirname [info script]] .. common settings.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

load_stage 1_floorplan

swap_scan_flops scan_en
connect_clock_gate_enables scan_en

# The rebuilt flops come without supplies.
global_connect

report_design_area
save_stage 2_scan_swap
