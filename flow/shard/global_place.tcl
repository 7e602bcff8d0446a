source [file join [file dirname [info script]] .. common settings.tcl]

load_stage 2_scan_swap

# The logic band has room to spare; a target above the average keeps the
# logic near its pins and the channel mouths instead of spreading it thin.
global_placement -timing_driven -routability_driven -density 0.45

report_design_area
save_stage 3_global_place
