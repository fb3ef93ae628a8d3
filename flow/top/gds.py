import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
partition_lefs = os.environ["PARTITION_LEFS"].split()
partition_gds = os.environ["PARTITION_GDS"].split()

# layer map and reader settings of the kit
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The technology's LEF path counts from the DEF's folder, so every LEF is
# given with its full path. Macros come in as empty cells, to be filled from
# the GDS files below.
lef_dir = os.path.join(platform, "lef")
config = options.lefdef_config
config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
] + [os.path.abspath(lef) for lef in partition_lefs]
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}, {top.child_instances()} instances")

# kit cells, then each partition's layout
# A partition's GDS carries its own copies of the kit's cells. Those are
# skipped, so that no cell gets its shapes twice.
cell_gds = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
]
partition_options = db.LoadLayoutOptions()
partition_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
kit_cells = set()
for path in cell_gds:
    kit = db.Layout()
    kit.read(path)
    kit_cells |= {cell.name for cell in kit.each_cell()}
for path in cell_gds + partition_gds:
    before = layout.cells()
    if path in partition_gds:
        # a cell of the partition's own that the unit already draws would be
        # skipped, and the partition drawn with the other's copy
        partition = db.Layout()
        partition.read(path)
        clashes = []
        for cell in partition.each_cell():
            held = layout.cell(cell.name)
            if cell.name not in kit_cells and held is not None and not held.is_empty():
                clashes.append(cell.name)
        if clashes:
            print(f"{path}: cells already in the unit: " + " ".join(sorted(clashes)))
            sys.exit(1)
        layout.read(path, partition_options)
    else:
        layout.read(path)
    print(f"read {path}: {layout.cells() - before} new cells")

# every placed cell must have a layout
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        empty.append(cell.name)
if empty:
    print("cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)

partitions = [inst for inst in top.each_inst() if inst.cell.name in ("mcr_block", "mcr_ingress")]
print(f"partition instances: {len(partitions)}")
if len(partitions) != 5:
    print("expected five partition instances")
    sys.exit(1)

# unused cells of the libraries
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Fixed dates in the library and cell headers, so that a rebuild from
# the same DEF gives the same bytes.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"wrote {gds_file}")
