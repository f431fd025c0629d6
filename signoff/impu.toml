include = "signoff/impu.limits.toml"
design = "design.json"

[files]
synth = "build/impu/synth/impu.v"
def = "build/impu/final/impu.def"
gds = "build/impu/final/impu.gds"

[[mode]]
name = "func"
sdc = ["constraints/impu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/impu_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
