# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CELL GRID
# Rails on M1 and M2 and straps on M5 and M6 for the top's own cells, M7
# across the block, M8 and M9 above it all. M9 straps alternate every 25 um,
# so each rail has a strap every 50 um under the chip's feed points.
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 5.0

# M8 is wider and twice as dense over the SRAM row at the north of each
# shard, the densest load of the block.
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_height [ord::dbu_to_microns [$sram_master_db getHeight]]
set sram_row_bottom [expr {$shard_y + [snap_down [expr {$shard_height - $sram_height}] $macro_y_grid] - 1.0}]
set logic_straps [expr {int(($sram_row_bottom - 2.0) / 10.8)}]
add_pdn_stripe -grid top -layer M8 -width 1.2 -spacing 4.2 -pitch 10.8 -offset 2.0 \
    -number_of_straps $logic_straps
set sram_straps [expr {int(($die_height - $sram_row_bottom - 1.0) / 5.76)}]
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.0 -pitch 5.76 \
    -offset [expr {$sram_row_bottom + 1.0}] -number_of_straps $sram_straps

# Vias from M6 up need a wider cut pitch than pdngen's default, or the V6 and
# V8 spacing rules fail.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SHARD GRID
# The top's M7 straps drop onto the shards' M6 supply pins.
define_pdn_grid -name shards -macro -cells udr_shard -halo [lrepeat 4 $shard_halo]
add_pdn_stripe -grid shards -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_connect -grid shards -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid shards -layers {M7 M8}

pdngen

foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "the $net grid is not connected"
    }
}
