include = "signoff/udr_shard.limits.toml"
design = "designs/udr_shard.json"

[files]
synth = "build/udr_shard/synth/udr_shard.v"
def = "build/udr_shard/final/udr_shard.def"
gds = "build/udr_shard/final/udr_shard.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/udr_shard.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/udr_shard.shift.sdc"]

# PORT BUDGETS
# The shard takes 40% of each wire cycle to the centre column and leaves 60%
# to the top, as the functional constraints derive.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.706]
output_ns = [0.0, 0.706]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

[power]
workload = "test=workload"
