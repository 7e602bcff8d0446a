# SHARD
set shard_width 98.064
set shard_height 155.52
set pin_channel 15.5
set sram_edge_gap 0.0
set sram_corridor 2.16 ;# above the SRAM row, for the nets that join the pairs
set sram_halo 1.08
set tap_distance 25

# TOP
set west_column 15.0
set shard_channel 12.0 ;# at most, taken down to the macro grid
set centre_column 47.0
set top_margin 2.97 ;# least, above and below the shards
set shard_halo 1.08

# GRIDS
# Macros sit on rows and on the M4 track pitch, so the SRAMs' M4 pins and the
# shard's pins fall on tracks in either orientation.
set macro_y_grid 2.16
set macro_x_grid 0.432

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}
