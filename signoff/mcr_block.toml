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

# the rest of the unit's RTL runs in the testbench with this macro
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# partition budgets from the bus plan, derived in the budgets document
[[timing.port]]
name = "db_*"
modes = ["func"]
input_ns = [0.0, 0.448]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.448]

[[timing.port]]
name = "cr_return"
modes = ["func"]
output_ns = [0.0, 0.416]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.448]
output_ns = [0.0, 0.416]

[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.384]

[[timing.port]]
name = "pbf_*"
modes = ["func"]
input_ns = [0.0, 0.248]
output_ns = [0.0, 0.248]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
