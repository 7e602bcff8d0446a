# Kolinsky-UDR block top: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 2.5                  # the top's share of the block's 3% per rail

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176                  # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0                   # APB at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# Send interface, north edge
[[timing.port]]
name = "snd_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Acknowledgment interface, south edge, across a channel
[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Retransmit interface, south edge, across a channel
[[timing.port]]
name = "rtx_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# APB, west edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Outline at RTL freeze: 918.0 x 183.6 um, 5:1, eight shards in one row; the
# ECO keeps it
[[goal]]
figure = "die_area_um2"
max = 168545.0

# Sustained rate with both sources always valid and the sweeper running
[[goal]]
figure = "bench_send_rate_pct"
min = 99.0

[[goal]]
figure = "bench_ack_rate_pct"
min = 99.0

# Send request to result without contention
[[goal]]
figure = "bench_send_latency_cycles"
max = 9
