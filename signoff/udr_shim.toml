include = "signoff/udr_shim.limits.toml"
design = "designs/udr_shim.json"

[vars]
# Early sign-off in CI reads the placed shard's views instead.
shard_views = "build/udr_shard/final"

[files]
synth = "build/udr_shim/synth/udr_shim.v"
def = "build/udr_shim/final/udr_shim.def"
gds = "build/udr_shim/final/udr_shim.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "udr_shard"
lef = "$shard_views/udr_shard.lef"
gds = "build/udr_shard/final/udr_shard.gds"
lib = { slow = "$shard_views/udr_shard_ss.lib", typical = "$shard_views/udr_shard_tt.lib", fast = "$shard_views/udr_shard_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/udr_shim.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/udr_shim.shift.sdc"]

# PORTS THE SPECIFICATION LEAVES OPEN
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pclk"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no APB register is wider than 16 bits, so the upper half of the write data is ignored, as the interface specification states"

# COVERAGE
# The write case's default item in udr_apb can't be reached, since write
# needs writable, which the read decode sets for the six read-write offsets
# alone. It stays counted as uncovered: an exclusion names items by their
# text, and this item's text is also that of the read decode's default item,
# which drives apb_pslverr and which the apb run reaches.

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously at its port and enters a two-flop synchronizer of its own clock"

# CONFIGURATION HANDSHAKE, PCLK TO CLK
[[crossing]]
scheme = "synchroniser"
from = ["u_config_tx.req", "u_config_rx.ack"]
reason = "four-phase request and acknowledge, each a level that enters a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_tx.hold_data"]
reason = "held word, stable from before the request rises until the synchronized acknowledge falls, and captured only while the synchronized request is high"

# STATUS HANDSHAKE, CLK TO PCLK
[[crossing]]
scheme = "synchroniser"
from = ["u_status_tx.req", "u_status_rx.ack"]
reason = "four-phase request and acknowledge, each a level that enters a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_status_tx.hold_data"]
reason = "held counter snapshot, stable from before the request rises until the synchronized acknowledge falls, and captured only while the synchronized request is high"

[power]
workload = "test=workload"
# The chip's grid feeds each rail through M9 points on a 50 um pitch, one on
# every strap of the rail at four heights.
sources.VDD = [
    ["M9", 30.0, 16.8], ["M9", 30.0, 66.8], ["M9", 30.0, 116.8], ["M9", 30.0, 166.8],
    ["M9", 80.0, 16.8], ["M9", 80.0, 66.8], ["M9", 80.0, 116.8], ["M9", 80.0, 166.8],
    ["M9", 130.0, 16.8], ["M9", 130.0, 66.8], ["M9", 130.0, 116.8], ["M9", 130.0, 166.8],
    ["M9", 180.0, 16.8], ["M9", 180.0, 66.8], ["M9", 180.0, 116.8], ["M9", 180.0, 166.8],
    ["M9", 230.0, 16.8], ["M9", 230.0, 66.8], ["M9", 230.0, 116.8], ["M9", 230.0, 166.8],
    ["M9", 280.0, 16.8], ["M9", 280.0, 66.8], ["M9", 280.0, 116.8], ["M9", 280.0, 166.8],
    ["M9", 330.0, 16.8], ["M9", 330.0, 66.8], ["M9", 330.0, 116.8], ["M9", 330.0, 166.8],
    ["M9", 380.0, 16.8], ["M9", 380.0, 66.8], ["M9", 380.0, 116.8], ["M9", 380.0, 166.8],
    ["M9", 430.0, 16.8], ["M9", 430.0, 66.8], ["M9", 430.0, 116.8], ["M9", 430.0, 166.8],
    ["M9", 480.0, 16.8], ["M9", 480.0, 66.8], ["M9", 480.0, 116.8], ["M9", 480.0, 166.8],
    ["M9", 530.0, 16.8], ["M9", 530.0, 66.8], ["M9", 530.0, 116.8], ["M9", 530.0, 166.8],
    ["M9", 580.0, 16.8], ["M9", 580.0, 66.8], ["M9", 580.0, 116.8], ["M9", 580.0, 166.8],
    ["M9", 630.0, 16.8], ["M9", 630.0, 66.8], ["M9", 630.0, 116.8], ["M9", 630.0, 166.8],
    ["M9", 680.0, 16.8], ["M9", 680.0, 66.8], ["M9", 680.0, 116.8], ["M9", 680.0, 166.8],
    ["M9", 730.0, 16.8], ["M9", 730.0, 66.8], ["M9", 730.0, 116.8], ["M9", 730.0, 166.8],
    ["M9", 780.0, 16.8], ["M9", 780.0, 66.8], ["M9", 780.0, 116.8], ["M9", 780.0, 166.8],
    ["M9", 830.0, 16.8], ["M9", 830.0, 66.8], ["M9", 830.0, 116.8], ["M9", 830.0, 166.8],
    ["M9", 880.0, 16.8], ["M9", 880.0, 66.8], ["M9", 880.0, 116.8], ["M9", 880.0, 166.8],
]
sources.VSS = [
    ["M9", 5.0, 16.8], ["M9", 5.0, 66.8], ["M9", 5.0, 116.8], ["M9", 5.0, 166.8],
    ["M9", 55.0, 16.8], ["M9", 55.0, 66.8], ["M9", 55.0, 116.8], ["M9", 55.0, 166.8],
    ["M9", 105.0, 16.8], ["M9", 105.0, 66.8], ["M9", 105.0, 116.8], ["M9", 105.0, 166.8],
    ["M9", 155.0, 16.8], ["M9", 155.0, 66.8], ["M9", 155.0, 116.8], ["M9", 155.0, 166.8],
    ["M9", 205.0, 16.8], ["M9", 205.0, 66.8], ["M9", 205.0, 116.8], ["M9", 205.0, 166.8],
    ["M9", 255.0, 16.8], ["M9", 255.0, 66.8], ["M9", 255.0, 116.8], ["M9", 255.0, 166.8],
    ["M9", 305.0, 16.8], ["M9", 305.0, 66.8], ["M9", 305.0, 116.8], ["M9", 305.0, 166.8],
    ["M9", 355.0, 16.8], ["M9", 355.0, 66.8], ["M9", 355.0, 116.8], ["M9", 355.0, 166.8],
    ["M9", 405.0, 16.8], ["M9", 405.0, 66.8], ["M9", 405.0, 116.8], ["M9", 405.0, 166.8],
    ["M9", 455.0, 16.8], ["M9", 455.0, 66.8], ["M9", 455.0, 116.8], ["M9", 455.0, 166.8],
    ["M9", 505.0, 16.8], ["M9", 505.0, 66.8], ["M9", 505.0, 116.8], ["M9", 505.0, 166.8],
    ["M9", 555.0, 16.8], ["M9", 555.0, 66.8], ["M9", 555.0, 116.8], ["M9", 555.0, 166.8],
    ["M9", 605.0, 16.8], ["M9", 605.0, 66.8], ["M9", 605.0, 116.8], ["M9", 605.0, 166.8],
    ["M9", 655.0, 16.8], ["M9", 655.0, 66.8], ["M9", 655.0, 116.8], ["M9", 655.0, 166.8],
    ["M9", 705.0, 16.8], ["M9", 705.0, 66.8], ["M9", 705.0, 116.8], ["M9", 705.0, 166.8],
    ["M9", 755.0, 16.8], ["M9", 755.0, 66.8], ["M9", 755.0, 116.8], ["M9", 755.0, 166.8],
    ["M9", 805.0, 16.8], ["M9", 805.0, 66.8], ["M9", 805.0, 116.8], ["M9", 805.0, 166.8],
    ["M9", 855.0, 16.8], ["M9", 855.0, 66.8], ["M9", 855.0, 116.8], ["M9", 855.0, 166.8],
    ["M9", 905.0, 16.8], ["M9", 905.0, 66.8], ["M9", 905.0, 116.8], ["M9", 905.0, 166.8],
]
