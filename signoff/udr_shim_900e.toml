include = "signoff/udr_shim.limits.toml"
# REVISION E
# A new layout of both levels from revision E's patched copy of the RTL, by
# the same stages as the ECO build and the grade, in a build folder of its
# own. Outlines, ports and shard pins are the ECO build's.
name = "udr_shim-900e"
design = "designs/udr_shim_900e.json"

[vars]
shard_views = "build/reve/udr_shard/grade900"

[files]
synth = "build/reve/udr_shim/synth/udr_shim.v"
def = "build/reve/udr_shim/grade900/udr_shim.def"
gds = "build/reve/udr_shim/grade900/udr_shim.gds"

# KIT UPDATE
# Every corner is extracted with the updated rules, whose M1 to M7
# capacitances are 12% above the kit's. The Liberty is the kit's own.
[[corner]]
name = "SS"
rcx = "build/reve/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/reve/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/reve/kit/asap7/rcx_patterns.rules"

[frozen]
start = "build/reve/udr_shim/eco/udr_shim.def"
keep = ["ports", "outline", "pins", "pin_order"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "udr_shard"
lef = "$shard_views/udr_shard.lef"
gds = "build/reve/udr_shard/grade900/udr_shard.gds"
report = "build/signoff/udr_shard-900e/report.json"
lib = { slow = "$shard_views/udr_shard_ss.lib", typical = "$shard_views/udr_shard_tt.lib", fast = "$shard_views/udr_shard_ff.lib" }

# 900 MHZ GRADE
# Only the core clock of the functional mode moves, to 1111 ps.
[[mode]]
name = "func"
sdc = ["constraints/udr_shim.func.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/udr_shim.shift.sdc"]

# PORTS THE SPECIFICATION LEAVES OPEN
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.556]
output_ns = [0.0, 0.556]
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

# CORE RESET STATE, CLK TO PCLK
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.reset_n"]
reason = "the core's synchronized reset, a level from a flop, enters a two-flop synchronizer on pclk that holds STATUS at 0 while the core is in reset"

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
