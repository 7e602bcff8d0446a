include = "signoff/udr_shim.limits.toml"
design = "designs/udr_shim.json"

[files]
synth = "build/udr_shim/synth/udr_shim.v"
def = "build/udr_shim/final/udr_shim.def"
gds = "build/udr_shim/final/udr_shim.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "udr_shard"
lef = "build/udr_shard/views/udr_shard.lef"
gds = "build/udr_shard/final/udr_shard.gds"
lib = { slow = "build/udr_shard/views/udr_shard_ss.lib", typical = "build/udr_shard/views/udr_shard_tt.lib", fast = "build/udr_shard/views/udr_shard_ff.lib" }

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

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously at its port and enters a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift mode the synchronizer flops are links of their chain and take the previous flop's data, not the reset"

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
