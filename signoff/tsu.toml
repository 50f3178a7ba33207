include = "signoff/tsu.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]

[vars]
build = "build"

[files]
synth = "$build/synth/tsu.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
