set options [dict create -params {} -blackbox {} -resets {} -lefs {} -threads 4]
foreach {key value} $argv {
    dict set options $key $value
}
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out

set_thread_count [dict get $options -threads]

# LIBRARIES
# Flops without a scan twin of the same output are barred: the layout swaps
# DFFHQNx1..3 for SDFHx1..3 in place. Scan flops, latches, larger clock gates,
# asynchronous flops and hold buffers are left to the layout or not used.
set barred {
    SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* HB*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
read_liberty -dont_use $barred {*}[dict get $options -libs]
read_lef {*}[dict get $options -lefs]

# DESIGN
set read_options [list -top $top]
foreach param [dict get $options -params] {
    lappend read_options -parameter $param
}
foreach module [dict get $options -blackbox] {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}[dict get $options -files]

# REGISTERS
# Registers keep their names and polarity, and none are merged, because the
# sign-off RTL check pairs them by name.
set_reset_inputs [dict get $options -resets]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# Enables of fewer than 16 bits keep their multiplexer. Below that a gate saves
# little area and adds a branch that the clock tree has to balance.
set_clock_gating -min_bits 16 -cells ICGx1_ASAP7_75t_R

# CONSTRAINTS
read_sdc -read_dir [dict get $options -sdc_dir] [dict get $options -sdc]

# BUILD
synthesize -effort medium -stages $out/hints
write_hints $out/hints
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv

# REPORTS
report_results
report_cell_usage
report_checks -path_count 5
