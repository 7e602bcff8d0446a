# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CELL GRID
# Rails on M1 and M2, straps on M3, M5 and M6; the supply pins are the M6
# straps, which the top joins from M7. M3 runs parallel to M5, so the rails
# reach M5 by stacked vias and M3 only ties the rails together.
define_pdn_grid -name shard -pins M6
add_pdn_stripe -grid shard -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid shard -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid shard -layer M3 -width 0.09 -spacing 0.09 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid shard -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid shard -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid shard -layers {M1 M2}
add_pdn_connect -grid shard -layers {M2 M3}
add_pdn_connect -grid shard -layers {M2 M5}
add_pdn_connect -grid shard -layers {M5 M6}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across the macro; the M5 straps drop
# onto them.
define_pdn_grid -name sram -macro -cells $sram_master -halo [lrepeat 4 $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "the $net grid is not connected"
    }
}
