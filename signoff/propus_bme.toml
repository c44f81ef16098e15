# Sign-off of propus_bme, the one flat level.
include = "signoff/propus_bme.limits.toml"
design = "design.json"

[files]
synth = "build/synth/propus_bme.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# SRAMs
[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/propus_bme.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/propus_bme.shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Workload for power
[power]
workload = "test=workload"
