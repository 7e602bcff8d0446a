source [file join [file dirname [info script]] .. common settings.tcl]

load_stage 4_scan_stitch

# FENCES OFF
# The column fences have served global placement. Cells that repairs add join
# no fence, and the legalizer keeps such cells out of fenced rows: in
# top-route-13 they went to the feet of the channels beside the centre column,
# 100 to 150 um away, and return paths from the shards ran out to them and
# back. With the fences gone, new cells stand where their nets are.
set block [ord::get_db_block]
set fences [llength [$block getRegions]]
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "fences: $fences removed"

# REPAIR
# The chains added a load to one output of every flop; slew, capacitance and
# fanout are mended before legalizing. Wires to and from the shards are
# repeated about every 110 um, the spacing planned for the channels.
# Both modes hold scan_en constant, which would hide its tree's slew from
# the repair, so scan_en is left free for it.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 110
set_case_analysis 0 [get_ports scan_en]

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
write_verilog $results/udr_shim.v
file copy -force $results/5_detail_place.def $results/udr_shim.def
