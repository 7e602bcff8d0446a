foreach name {PLATFORM_DIR SHARD_SIGNOFF TOP_SIGNOFF MODE CORNER OUT} {
    if {![info exists ::env($name)]} {
        puts "flat timing: $name is not set"
        exit 1
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set shard_netlist $::env(SHARD_SIGNOFF)/layout/final.v
set top_netlist $::env(TOP_SIGNOFF)/layout/final.v
set shard_spef $::env(SHARD_SIGNOFF)/parasitics/$corner.spef
set top_spef $::env(TOP_SIGNOFF)/parasitics/$corner.spef
set sdc constraints/udr_shim.$mode.sdc
foreach path [list $shard_netlist $top_netlist $shard_spef $top_spef $sdc] {
    if {![file exists $path]} {
        puts "flat timing: missing input $path"
        exit 1
    }
}
file mkdir $out/liberty

# LIBRARIES
# The clock gates' arcs carry a condition on ENA and SE, under which the timer
# passes no clock edge while scan_en is held high. The copies read here drop
# that condition, so the gated registers stay timed in shift mode.
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    set source [open $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    set text [read $source]
    close $source
    set copy $out/liberty/asap7sc7p5t_SEQ_${vt}_${corner}.lib
    set file [open $copy w]
    puts -nonewline $file [string map [list {when : "(ENA) + (!ENA * SE)";} {}] $text]
    close $file
    read_liberty $copy
}
read_liberty $lib_dir/fakeram_256x128.lib

# DESIGN
read_verilog $shard_netlist
read_verilog $top_netlist
link_design udr_shim

# PARASITICS
# Read ahead of the constraints, as sign-off reads them, so that the port
# budgets take their reference register from the arrivals of the routed tree.
read_spef $top_spef
set shards [get_cells -hierarchical -filter "ref_name == udr_shard"]
if {[llength $shards] == 0} {
    puts "flat timing: no shard in the top's netlist"
    exit 1
}
foreach shard $shards {
    read_spef -path [get_full_name $shard] $shard_spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

source scripts/sram_derate.tcl
apply_sram_derates $mode

# REPORTS
report_parasitic_annotation -report_unannotated > $out/${mode}_${corner}_annotation.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/${mode}_${corner}_hold.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
set file [open $out/${mode}_${corner}.tsv w]
puts $file "mode\tcorner\tsetup_ns\thold_ns\tshards"
puts $file [format "%s\t%s\t%.4f\t%.4f\t%d" $mode $corner [expr {$setup / 1000.0}] [expr {$hold / 1000.0}] \
    [llength $shards]]
close $file
puts "flat timing: $mode $corner setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
