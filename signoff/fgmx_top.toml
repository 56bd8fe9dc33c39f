include = "signoff/fgmx_top.limits.toml"
design = "designs/fgmx_top.json"
patience = 4

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fgmx_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fgmx_top_shift.sdc"]

# SCAN OUTPUTS IN FUNCTIONAL MODE
# scan_en is held low in func, so scan_out carries no data there and nothing outside captures it. Each output keeps
# a nominal 100 ps budget on its chain's clock, so that no output is left unconstrained and the wire to the east
# edge has most of the cycle.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
output_ns = [0.0, 0.100]

[[macro]]
name = "fgmx_partition"
lef = "build/top/abstract/fgmx_partition.lef"
gds = "build/partition/final.gds"
lib = { slow = "build/top/abstract/fgmx_partition_SS.lib", typical = "build/top/abstract/fgmx_partition_TT.lib", fast = "build/top/abstract/fgmx_partition_FF.lib" }

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
