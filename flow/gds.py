import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--macros", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()
platform = args.platform
macros = args.macros.split()

# layer map and reader settings of the kit, with absolute LEF paths
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
] + [f"{platform}/lef/{macro}.lef" for macro in macros]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cells()[0]

# Cell views from the DEF are emptied and filled again from the kit's GDS.
# Vias stay as the DEF reader built them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(f"{platform}/gds/{gds}")

# The SRAM and register file views have no layout. They stay empty cells,
# which sign-off treats as black boxes. Any other empty cell is an error.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not re.match(r"fake", cell.name) and not cell.name.startswith("VIA"):
        empty.append(cell.name)
if empty:
    print("cells without layout: " + " ".join(sorted(set(empty))))
    sys.exit(1)

# drop library cells that the design does not use
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in used:
        layout.delete_cell(cell.cell_index())

# The partition's own vias take its name, since the unit's GDS holds every
# partition, and two of them had vias of one name with different enclosures.
for cell in layout.each_cell():
    if cell.name.startswith("VIA"):
        cell.name = f"{top.name}_{cell.name}"

# Fixed dates in the library and cell headers, so that a rebuild from
# the same DEF gives the same bytes.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print(f"wrote {args.out}: {len(used)} cells")
