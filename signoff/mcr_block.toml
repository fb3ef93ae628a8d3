include = "signoff/mcr_block.limits.toml"
design = "designs/mcr_block.json"
patience = 4

[files]
synth = "build/mcr_block/synth.v"
def = "build/mcr_block/final.def"
gds = "build/mcr_block/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcr_block.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcr_block.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
