include = "signoff/doeskin_ipf.limits.toml"
design = "design.json"

[files]
synth = "build/synth/doeskin_ipf.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/doeskin_ipf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/doeskin_ipf_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# POWER
[power]
workload = "test=workload"
