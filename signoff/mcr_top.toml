include = "signoff/mcr_top.limits.toml"
design = "designs/mcr_top.json"
patience = 4

[files]
synth = "build/mcr_top/1_synth.v"
def = "build/mcr_top/final.def"
gds = "build/mcr_top/final.gds"

# The chip feeds each rail at bumps on a 60 um square pitch, VDD and VSS 30 um
# apart, as the integration notes derive. Each bump lands on the nearest M9
# strap of its rail.
[power]
sources.VDD = [
  ["M9", 28.2, 30.0], ["M9", 93.0, 30.0], ["M9", 157.8, 30.0], ["M9", 201.0, 30.0], ["M9", 265.8, 30.0], ["M9", 330.6, 30.0], ["M9", 395.4, 30.0], ["M9", 460.2, 30.0], ["M9", 503.4, 30.0], ["M9", 568.2, 30.0], ["M9", 633.0, 30.0],
  ["M9", 28.2, 90.0], ["M9", 93.0, 90.0], ["M9", 157.8, 90.0], ["M9", 201.0, 90.0], ["M9", 265.8, 90.0], ["M9", 330.6, 90.0], ["M9", 395.4, 90.0], ["M9", 460.2, 90.0], ["M9", 503.4, 90.0], ["M9", 568.2, 90.0], ["M9", 633.0, 90.0],
  ["M9", 28.2, 150.0], ["M9", 93.0, 150.0], ["M9", 157.8, 150.0], ["M9", 201.0, 150.0], ["M9", 265.8, 150.0], ["M9", 330.6, 150.0], ["M9", 395.4, 150.0], ["M9", 460.2, 150.0], ["M9", 503.4, 150.0], ["M9", 568.2, 150.0], ["M9", 633.0, 150.0],
  ["M9", 28.2, 210.0], ["M9", 93.0, 210.0], ["M9", 157.8, 210.0], ["M9", 201.0, 210.0], ["M9", 265.8, 210.0], ["M9", 330.6, 210.0], ["M9", 395.4, 210.0], ["M9", 460.2, 210.0], ["M9", 503.4, 210.0], ["M9", 568.2, 210.0], ["M9", 633.0, 210.0],
]
sources.VSS = [
  ["M9", 4.0, 2.0], ["M9", 68.8, 2.0], ["M9", 112.0, 2.0], ["M9", 176.8, 2.0], ["M9", 241.6, 2.0], ["M9", 306.4, 2.0], ["M9", 349.6, 2.0], ["M9", 414.4, 2.0], ["M9", 479.2, 2.0], ["M9", 544.0, 2.0], ["M9", 608.8, 2.0], ["M9", 652.0, 2.0],
  ["M9", 4.0, 60.0], ["M9", 68.8, 60.0], ["M9", 112.0, 60.0], ["M9", 176.8, 60.0], ["M9", 241.6, 60.0], ["M9", 306.4, 60.0], ["M9", 349.6, 60.0], ["M9", 414.4, 60.0], ["M9", 479.2, 60.0], ["M9", 544.0, 60.0], ["M9", 608.8, 60.0], ["M9", 652.0, 60.0],
  ["M9", 4.0, 120.0], ["M9", 68.8, 120.0], ["M9", 112.0, 120.0], ["M9", 176.8, 120.0], ["M9", 241.6, 120.0], ["M9", 306.4, 120.0], ["M9", 349.6, 120.0], ["M9", 414.4, 120.0], ["M9", 479.2, 120.0], ["M9", 544.0, 120.0], ["M9", 608.8, 120.0], ["M9", 652.0, 120.0],
  ["M9", 4.0, 180.0], ["M9", 68.8, 180.0], ["M9", 112.0, 180.0], ["M9", 176.8, 180.0], ["M9", 241.6, 180.0], ["M9", 306.4, 180.0], ["M9", 349.6, 180.0], ["M9", 414.4, 180.0], ["M9", 479.2, 180.0], ["M9", 544.0, 180.0], ["M9", 608.8, 180.0], ["M9", 652.0, 180.0],
]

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

[[macro]]
name = "mcr_ingress"
lef = "build/mcr_ingress/mcr_ingress.lef"
gds = "build/mcr_ingress/final.gds"
lib = { slow = "build/mcr_ingress/mcr_ingress.slow.lib", typical = "build/mcr_ingress/mcr_ingress.typical.lib", fast = "build/mcr_ingress/mcr_ingress.fast.lib" }

[[macro]]
name = "mcr_block"
lef = "build/mcr_block/mcr_block.lef"
gds = "build/mcr_block/final.gds"
lib = { slow = "build/mcr_block/mcr_block.slow.lib", typical = "build/mcr_block/mcr_block.typical.lib", fast = "build/mcr_block/mcr_block.fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
