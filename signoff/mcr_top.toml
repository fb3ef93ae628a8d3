include = "signoff/mcr_top.limits.toml"
design = "designs/mcr_top.json"
patience = 4

[files]
synth = "build/mcr_top/1_synth.v"
def = "build/mcr_top/final.def"
gds = "build/mcr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcr_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
