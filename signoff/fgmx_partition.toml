include = "signoff/fgmx_partition.limits.toml"
design = "designs/fgmx_partition.json"

[files]
synth = "build/partition/synth.v"
odb = "build/partition/final.odb"
gds = "build/partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fgmx_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fgmx_partition_shift.sdc"]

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
