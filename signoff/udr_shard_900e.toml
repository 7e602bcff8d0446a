include = "signoff/udr_shard.limits.toml"
# REVISION E
# A new layout of both levels from revision E's patched copy of the RTL, by
# the same stages as the ECO build and the grade, in a build folder of its
# own. Outlines, ports and shard pins are the ECO build's.
name = "udr_shard-900e"
design = "designs/udr_shard_900e.json"

[files]
synth = "build/reve/udr_shard/synth/udr_shard.v"
def = "build/reve/udr_shard/grade900/udr_shard.def"
gds = "build/reve/udr_shard/grade900/udr_shard.gds"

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
start = "build/reve/udr_shard/eco/udr_shard.def"
keep = ["ports", "outline", "pins", "pin_order"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# 900 MHZ GRADE
# Only the core clock of the functional mode moves, to 1111 ps.
[[mode]]
name = "func"
sdc = ["constraints/udr_shard.func.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/udr_shard.shift.sdc"]

# PORT BUDGETS
# The shard takes 40% of each wire cycle to the centre column and leaves 60%
# to the top, as the functional constraints derive: 667 ps of 1111 ps.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]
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
# The top's M7 straps (10.8 um pitch, 2.0 um in) drop onto every M6 strap of
# the shard, so each crossing is a feed point.
sources.VDD = [
    ["M6", 2.272, 0.897], ["M6", 13.072, 0.897], ["M6", 23.872, 0.897], ["M6", 34.672, 0.897], ["M6", 45.472, 0.897], ["M6", 56.272, 0.897], ["M6", 67.072, 0.897], ["M6", 77.872, 0.897], ["M6", 88.672, 0.897],
    ["M6", 2.272, 6.297], ["M6", 13.072, 6.297], ["M6", 23.872, 6.297], ["M6", 34.672, 6.297], ["M6", 45.472, 6.297], ["M6", 56.272, 6.297], ["M6", 67.072, 6.297], ["M6", 77.872, 6.297], ["M6", 88.672, 6.297],
    ["M6", 2.272, 11.697], ["M6", 13.072, 11.697], ["M6", 23.872, 11.697], ["M6", 34.672, 11.697], ["M6", 45.472, 11.697], ["M6", 56.272, 11.697], ["M6", 67.072, 11.697], ["M6", 77.872, 11.697], ["M6", 88.672, 11.697],
    ["M6", 2.272, 17.097], ["M6", 13.072, 17.097], ["M6", 23.872, 17.097], ["M6", 34.672, 17.097], ["M6", 45.472, 17.097], ["M6", 56.272, 17.097], ["M6", 67.072, 17.097], ["M6", 77.872, 17.097], ["M6", 88.672, 17.097],
    ["M6", 2.272, 22.497], ["M6", 13.072, 22.497], ["M6", 23.872, 22.497], ["M6", 34.672, 22.497], ["M6", 45.472, 22.497], ["M6", 56.272, 22.497], ["M6", 67.072, 22.497], ["M6", 77.872, 22.497], ["M6", 88.672, 22.497],
    ["M6", 2.272, 27.897], ["M6", 13.072, 27.897], ["M6", 23.872, 27.897], ["M6", 34.672, 27.897], ["M6", 45.472, 27.897], ["M6", 56.272, 27.897], ["M6", 67.072, 27.897], ["M6", 77.872, 27.897], ["M6", 88.672, 27.897],
    ["M6", 2.272, 33.297], ["M6", 13.072, 33.297], ["M6", 23.872, 33.297], ["M6", 34.672, 33.297], ["M6", 45.472, 33.297], ["M6", 56.272, 33.297], ["M6", 67.072, 33.297], ["M6", 77.872, 33.297], ["M6", 88.672, 33.297],
    ["M6", 2.272, 38.697], ["M6", 13.072, 38.697], ["M6", 23.872, 38.697], ["M6", 34.672, 38.697], ["M6", 45.472, 38.697], ["M6", 56.272, 38.697], ["M6", 67.072, 38.697], ["M6", 77.872, 38.697], ["M6", 88.672, 38.697],
    ["M6", 2.272, 44.097], ["M6", 13.072, 44.097], ["M6", 23.872, 44.097], ["M6", 34.672, 44.097], ["M6", 45.472, 44.097], ["M6", 56.272, 44.097], ["M6", 67.072, 44.097], ["M6", 77.872, 44.097], ["M6", 88.672, 44.097],
    ["M6", 2.272, 49.497], ["M6", 13.072, 49.497], ["M6", 23.872, 49.497], ["M6", 34.672, 49.497], ["M6", 45.472, 49.497], ["M6", 56.272, 49.497], ["M6", 67.072, 49.497], ["M6", 77.872, 49.497], ["M6", 88.672, 49.497],
    ["M6", 2.272, 54.897], ["M6", 13.072, 54.897], ["M6", 23.872, 54.897], ["M6", 34.672, 54.897], ["M6", 45.472, 54.897], ["M6", 56.272, 54.897], ["M6", 67.072, 54.897], ["M6", 77.872, 54.897], ["M6", 88.672, 54.897],
    ["M6", 2.272, 60.297], ["M6", 13.072, 60.297], ["M6", 23.872, 60.297], ["M6", 34.672, 60.297], ["M6", 45.472, 60.297], ["M6", 56.272, 60.297], ["M6", 67.072, 60.297], ["M6", 77.872, 60.297], ["M6", 88.672, 60.297],
    ["M6", 2.272, 65.697], ["M6", 13.072, 65.697], ["M6", 23.872, 65.697], ["M6", 34.672, 65.697], ["M6", 45.472, 65.697], ["M6", 56.272, 65.697], ["M6", 67.072, 65.697], ["M6", 77.872, 65.697], ["M6", 88.672, 65.697],
    ["M6", 2.272, 71.097], ["M6", 13.072, 71.097], ["M6", 23.872, 71.097], ["M6", 34.672, 71.097], ["M6", 45.472, 71.097], ["M6", 56.272, 71.097], ["M6", 67.072, 71.097], ["M6", 77.872, 71.097], ["M6", 88.672, 71.097],
    ["M6", 2.272, 76.497], ["M6", 13.072, 76.497], ["M6", 23.872, 76.497], ["M6", 34.672, 76.497], ["M6", 45.472, 76.497], ["M6", 56.272, 76.497], ["M6", 67.072, 76.497], ["M6", 77.872, 76.497], ["M6", 88.672, 76.497],
    ["M6", 2.272, 81.897], ["M6", 13.072, 81.897], ["M6", 23.872, 81.897], ["M6", 34.672, 81.897], ["M6", 45.472, 81.897], ["M6", 56.272, 81.897], ["M6", 67.072, 81.897], ["M6", 77.872, 81.897], ["M6", 88.672, 81.897],
    ["M6", 2.272, 87.297], ["M6", 13.072, 87.297], ["M6", 23.872, 87.297], ["M6", 34.672, 87.297], ["M6", 45.472, 87.297], ["M6", 56.272, 87.297], ["M6", 67.072, 87.297], ["M6", 77.872, 87.297], ["M6", 88.672, 87.297],
    ["M6", 2.272, 92.697], ["M6", 13.072, 92.697], ["M6", 23.872, 92.697], ["M6", 34.672, 92.697], ["M6", 45.472, 92.697], ["M6", 56.272, 92.697], ["M6", 67.072, 92.697], ["M6", 77.872, 92.697], ["M6", 88.672, 92.697],
    ["M6", 2.272, 98.097], ["M6", 13.072, 98.097], ["M6", 23.872, 98.097], ["M6", 34.672, 98.097], ["M6", 45.472, 98.097], ["M6", 56.272, 98.097], ["M6", 67.072, 98.097], ["M6", 77.872, 98.097], ["M6", 88.672, 98.097],
    ["M6", 2.272, 103.497], ["M6", 13.072, 103.497], ["M6", 23.872, 103.497], ["M6", 34.672, 103.497], ["M6", 45.472, 103.497], ["M6", 56.272, 103.497], ["M6", 67.072, 103.497], ["M6", 77.872, 103.497], ["M6", 88.672, 103.497],
    ["M6", 2.272, 108.897], ["M6", 13.072, 108.897], ["M6", 23.872, 108.897], ["M6", 34.672, 108.897], ["M6", 45.472, 108.897], ["M6", 56.272, 108.897], ["M6", 67.072, 108.897], ["M6", 77.872, 108.897], ["M6", 88.672, 108.897],
    ["M6", 2.272, 114.297], ["M6", 13.072, 114.297], ["M6", 23.872, 114.297], ["M6", 34.672, 114.297], ["M6", 45.472, 114.297], ["M6", 56.272, 114.297], ["M6", 67.072, 114.297], ["M6", 77.872, 114.297], ["M6", 88.672, 114.297],
    ["M6", 2.272, 119.697], ["M6", 13.072, 119.697], ["M6", 23.872, 119.697], ["M6", 34.672, 119.697], ["M6", 45.472, 119.697], ["M6", 56.272, 119.697], ["M6", 67.072, 119.697], ["M6", 77.872, 119.697], ["M6", 88.672, 119.697],
    ["M6", 2.272, 125.097], ["M6", 13.072, 125.097], ["M6", 23.872, 125.097], ["M6", 34.672, 125.097], ["M6", 45.472, 125.097], ["M6", 56.272, 125.097], ["M6", 67.072, 125.097], ["M6", 77.872, 125.097], ["M6", 88.672, 125.097],
    ["M6", 2.272, 130.497], ["M6", 13.072, 130.497], ["M6", 23.872, 130.497], ["M6", 34.672, 130.497], ["M6", 45.472, 130.497], ["M6", 56.272, 130.497], ["M6", 67.072, 130.497], ["M6", 77.872, 130.497], ["M6", 88.672, 130.497],
    ["M6", 2.272, 135.897], ["M6", 13.072, 135.897], ["M6", 23.872, 135.897], ["M6", 34.672, 135.897], ["M6", 45.472, 135.897], ["M6", 56.272, 135.897], ["M6", 67.072, 135.897], ["M6", 77.872, 135.897], ["M6", 88.672, 135.897],
    ["M6", 2.272, 141.297], ["M6", 13.072, 141.297], ["M6", 23.872, 141.297], ["M6", 34.672, 141.297], ["M6", 45.472, 141.297], ["M6", 56.272, 141.297], ["M6", 67.072, 141.297], ["M6", 77.872, 141.297], ["M6", 88.672, 141.297],
    ["M6", 2.272, 146.697], ["M6", 13.072, 146.697], ["M6", 23.872, 146.697], ["M6", 34.672, 146.697], ["M6", 45.472, 146.697], ["M6", 56.272, 146.697], ["M6", 67.072, 146.697], ["M6", 77.872, 146.697], ["M6", 88.672, 146.697],
    ["M6", 2.272, 152.097], ["M6", 13.072, 152.097], ["M6", 23.872, 152.097], ["M6", 34.672, 152.097], ["M6", 45.472, 152.097], ["M6", 56.272, 152.097], ["M6", 67.072, 152.097], ["M6", 77.872, 152.097], ["M6", 88.672, 152.097],
]
sources.VSS = [
    ["M6", 3.136, 0.513], ["M6", 13.936, 0.513], ["M6", 24.736, 0.513], ["M6", 35.536, 0.513], ["M6", 46.336, 0.513], ["M6", 57.136, 0.513], ["M6", 67.936, 0.513], ["M6", 78.736, 0.513], ["M6", 89.536, 0.513],
    ["M6", 3.136, 5.913], ["M6", 13.936, 5.913], ["M6", 24.736, 5.913], ["M6", 35.536, 5.913], ["M6", 46.336, 5.913], ["M6", 57.136, 5.913], ["M6", 67.936, 5.913], ["M6", 78.736, 5.913], ["M6", 89.536, 5.913],
    ["M6", 3.136, 11.313], ["M6", 13.936, 11.313], ["M6", 24.736, 11.313], ["M6", 35.536, 11.313], ["M6", 46.336, 11.313], ["M6", 57.136, 11.313], ["M6", 67.936, 11.313], ["M6", 78.736, 11.313], ["M6", 89.536, 11.313],
    ["M6", 3.136, 16.713], ["M6", 13.936, 16.713], ["M6", 24.736, 16.713], ["M6", 35.536, 16.713], ["M6", 46.336, 16.713], ["M6", 57.136, 16.713], ["M6", 67.936, 16.713], ["M6", 78.736, 16.713], ["M6", 89.536, 16.713],
    ["M6", 3.136, 22.113], ["M6", 13.936, 22.113], ["M6", 24.736, 22.113], ["M6", 35.536, 22.113], ["M6", 46.336, 22.113], ["M6", 57.136, 22.113], ["M6", 67.936, 22.113], ["M6", 78.736, 22.113], ["M6", 89.536, 22.113],
    ["M6", 3.136, 27.513], ["M6", 13.936, 27.513], ["M6", 24.736, 27.513], ["M6", 35.536, 27.513], ["M6", 46.336, 27.513], ["M6", 57.136, 27.513], ["M6", 67.936, 27.513], ["M6", 78.736, 27.513], ["M6", 89.536, 27.513],
    ["M6", 3.136, 32.913], ["M6", 13.936, 32.913], ["M6", 24.736, 32.913], ["M6", 35.536, 32.913], ["M6", 46.336, 32.913], ["M6", 57.136, 32.913], ["M6", 67.936, 32.913], ["M6", 78.736, 32.913], ["M6", 89.536, 32.913],
    ["M6", 3.136, 38.313], ["M6", 13.936, 38.313], ["M6", 24.736, 38.313], ["M6", 35.536, 38.313], ["M6", 46.336, 38.313], ["M6", 57.136, 38.313], ["M6", 67.936, 38.313], ["M6", 78.736, 38.313], ["M6", 89.536, 38.313],
    ["M6", 3.136, 43.713], ["M6", 13.936, 43.713], ["M6", 24.736, 43.713], ["M6", 35.536, 43.713], ["M6", 46.336, 43.713], ["M6", 57.136, 43.713], ["M6", 67.936, 43.713], ["M6", 78.736, 43.713], ["M6", 89.536, 43.713],
    ["M6", 3.136, 49.113], ["M6", 13.936, 49.113], ["M6", 24.736, 49.113], ["M6", 35.536, 49.113], ["M6", 46.336, 49.113], ["M6", 57.136, 49.113], ["M6", 67.936, 49.113], ["M6", 78.736, 49.113], ["M6", 89.536, 49.113],
    ["M6", 3.136, 54.513], ["M6", 13.936, 54.513], ["M6", 24.736, 54.513], ["M6", 35.536, 54.513], ["M6", 46.336, 54.513], ["M6", 57.136, 54.513], ["M6", 67.936, 54.513], ["M6", 78.736, 54.513], ["M6", 89.536, 54.513],
    ["M6", 3.136, 59.913], ["M6", 13.936, 59.913], ["M6", 24.736, 59.913], ["M6", 35.536, 59.913], ["M6", 46.336, 59.913], ["M6", 57.136, 59.913], ["M6", 67.936, 59.913], ["M6", 78.736, 59.913], ["M6", 89.536, 59.913],
    ["M6", 3.136, 65.313], ["M6", 13.936, 65.313], ["M6", 24.736, 65.313], ["M6", 35.536, 65.313], ["M6", 46.336, 65.313], ["M6", 57.136, 65.313], ["M6", 67.936, 65.313], ["M6", 78.736, 65.313], ["M6", 89.536, 65.313],
    ["M6", 3.136, 70.713], ["M6", 13.936, 70.713], ["M6", 24.736, 70.713], ["M6", 35.536, 70.713], ["M6", 46.336, 70.713], ["M6", 57.136, 70.713], ["M6", 67.936, 70.713], ["M6", 78.736, 70.713], ["M6", 89.536, 70.713],
    ["M6", 3.136, 76.113], ["M6", 13.936, 76.113], ["M6", 24.736, 76.113], ["M6", 35.536, 76.113], ["M6", 46.336, 76.113], ["M6", 57.136, 76.113], ["M6", 67.936, 76.113], ["M6", 78.736, 76.113], ["M6", 89.536, 76.113],
    ["M6", 3.136, 81.513], ["M6", 13.936, 81.513], ["M6", 24.736, 81.513], ["M6", 35.536, 81.513], ["M6", 46.336, 81.513], ["M6", 57.136, 81.513], ["M6", 67.936, 81.513], ["M6", 78.736, 81.513], ["M6", 89.536, 81.513],
    ["M6", 3.136, 86.913], ["M6", 13.936, 86.913], ["M6", 24.736, 86.913], ["M6", 35.536, 86.913], ["M6", 46.336, 86.913], ["M6", 57.136, 86.913], ["M6", 67.936, 86.913], ["M6", 78.736, 86.913], ["M6", 89.536, 86.913],
    ["M6", 3.136, 92.313], ["M6", 13.936, 92.313], ["M6", 24.736, 92.313], ["M6", 35.536, 92.313], ["M6", 46.336, 92.313], ["M6", 57.136, 92.313], ["M6", 67.936, 92.313], ["M6", 78.736, 92.313], ["M6", 89.536, 92.313],
    ["M6", 3.136, 97.713], ["M6", 13.936, 97.713], ["M6", 24.736, 97.713], ["M6", 35.536, 97.713], ["M6", 46.336, 97.713], ["M6", 57.136, 97.713], ["M6", 67.936, 97.713], ["M6", 78.736, 97.713], ["M6", 89.536, 97.713],
    ["M6", 3.136, 103.113], ["M6", 13.936, 103.113], ["M6", 24.736, 103.113], ["M6", 35.536, 103.113], ["M6", 46.336, 103.113], ["M6", 57.136, 103.113], ["M6", 67.936, 103.113], ["M6", 78.736, 103.113], ["M6", 89.536, 103.113],
    ["M6", 3.136, 108.513], ["M6", 13.936, 108.513], ["M6", 24.736, 108.513], ["M6", 35.536, 108.513], ["M6", 46.336, 108.513], ["M6", 57.136, 108.513], ["M6", 67.936, 108.513], ["M6", 78.736, 108.513], ["M6", 89.536, 108.513],
    ["M6", 3.136, 113.913], ["M6", 13.936, 113.913], ["M6", 24.736, 113.913], ["M6", 35.536, 113.913], ["M6", 46.336, 113.913], ["M6", 57.136, 113.913], ["M6", 67.936, 113.913], ["M6", 78.736, 113.913], ["M6", 89.536, 113.913],
    ["M6", 3.136, 119.313], ["M6", 13.936, 119.313], ["M6", 24.736, 119.313], ["M6", 35.536, 119.313], ["M6", 46.336, 119.313], ["M6", 57.136, 119.313], ["M6", 67.936, 119.313], ["M6", 78.736, 119.313], ["M6", 89.536, 119.313],
    ["M6", 3.136, 124.713], ["M6", 13.936, 124.713], ["M6", 24.736, 124.713], ["M6", 35.536, 124.713], ["M6", 46.336, 124.713], ["M6", 57.136, 124.713], ["M6", 67.936, 124.713], ["M6", 78.736, 124.713], ["M6", 89.536, 124.713],
    ["M6", 3.136, 130.113], ["M6", 13.936, 130.113], ["M6", 24.736, 130.113], ["M6", 35.536, 130.113], ["M6", 46.336, 130.113], ["M6", 57.136, 130.113], ["M6", 67.936, 130.113], ["M6", 78.736, 130.113], ["M6", 89.536, 130.113],
    ["M6", 3.136, 135.513], ["M6", 13.936, 135.513], ["M6", 24.736, 135.513], ["M6", 35.536, 135.513], ["M6", 46.336, 135.513], ["M6", 57.136, 135.513], ["M6", 67.936, 135.513], ["M6", 78.736, 135.513], ["M6", 89.536, 135.513],
    ["M6", 3.136, 140.913], ["M6", 13.936, 140.913], ["M6", 24.736, 140.913], ["M6", 35.536, 140.913], ["M6", 46.336, 140.913], ["M6", 57.136, 140.913], ["M6", 67.936, 140.913], ["M6", 78.736, 140.913], ["M6", 89.536, 140.913],
    ["M6", 3.136, 146.313], ["M6", 13.936, 146.313], ["M6", 24.736, 146.313], ["M6", 35.536, 146.313], ["M6", 46.336, 146.313], ["M6", 57.136, 146.313], ["M6", 67.936, 146.313], ["M6", 78.736, 146.313], ["M6", 89.536, 146.313],
    ["M6", 3.136, 151.713], ["M6", 13.936, 151.713], ["M6", 24.736, 151.713], ["M6", 35.536, 151.713], ["M6", 46.336, 151.713], ["M6", 57.136, 151.713], ["M6", 67.936, 151.713], ["M6", 78.736, 151.713], ["M6", 89.536, 151.713],
]
