# Kolinsky-UDR shard partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000                      # ceiling: twice the estimate of 22,000

[limits]
ir_drop_pct = 0.5                  # the shard's share of the block's 3% per rail

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 3.0     # assumed power of each SRAM

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176                  # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze: 98.064 x 155.52 um, from the 52% utilization target
# with room for the larger cells of the kit update; the ECO keeps it
[[goal]]
figure = "die_area_um2"
max = 15251.0
