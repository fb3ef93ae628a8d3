include = "signoff/mcr_ingress.limits.toml"
design = "designs/mcr_ingress.json"
patience = 4

[files]
synth = "build/mcr_ingress/synth.v"
def = "build/mcr_ingress/final.def"
gds = "build/mcr_ingress/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcr_ingress.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcr_ingress.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
