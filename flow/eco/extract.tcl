foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance; the platform's layer RC
# has them in kilohms.
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $file] \n] {
    if {[regexp {^set_layer_rc -via (V\d+) -resistance (\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
