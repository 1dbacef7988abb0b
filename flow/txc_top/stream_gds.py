# GDS of the routed top from its DEF, the kit's cell layouts and the GDS of
# each hardened block, in KLayout's batch mode:
#   klayout -zz -r flow/txc_top/stream_gds.py -rd platform_dir=P -rd def_file=D
#       -rd top=T -rd gds_file=G -rd lef_files='LEF ...' -rd block_files='GDS ...'
#       -rd empty_cells='MASTER ...'

import os
import sys

import pya

platform = platform_dir  # noqa: F821, from -rd
empty = set(empty_cells.split())  # noqa: F821
blocks = block_files.split()  # noqa: F821

# The DEF reader needs every master's LEF: without its size, a flipped or
# mirrored instance lands one cell height or width off its place
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    sys.exit(f"stream_gds: no cell {top} in {def_file}")  # noqa: F821

for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

gds_dir = os.path.join(platform, "gds")
kit_files = [os.path.join(gds_dir, name) for name in sorted(os.listdir(gds_dir)) if name.endswith(".gds")]
kit_cells = set()
for path in kit_files:
    kit = pya.Layout()
    kit.read(path)
    kit_cells.update(cell.name for cell in kit.each_cell())

# Blocks
# A block's GDS holds its own copies of the kit's cells and vias of its own
# that may share a name with the top's. The kit's cells are emptied, so that
# the kit's own layouts below fill them once, and the other cells take the
# block's name in front, before the block is read into the top.
for path in blocks:
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    if layout.cell(block_top.name) is None:
        sys.exit(f"stream_gds: the top has no instance of {block_top.name} from {path}")
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index():
            continue
        if cell.name in kit_cells:
            cell.clear()
        elif cell.name not in empty:
            cell.name = f"{block_top.name}_{cell.name}"
    prepared = os.path.join(os.path.dirname(gds_file), f"{block_top.name}.prepared.gds")  # noqa: F821
    block.write(prepared)
    layout.read(prepared)
    print(f"stream_gds: {block_top.name} from {path}")

for path in kit_files:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_cell.name).copy_tree(top_cell)

errors = 0
for cell in result.each_cell():
    if cell.name == top_cell.name or not cell.is_empty():
        continue
    if cell.name in empty:
        print(f"stream_gds: {cell.name} has no layout and stays an empty cell")
    else:
        print(f"stream_gds: error: {cell.name} has no layout")
        errors += 1

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
result.write(gds_file, save)  # noqa: F821
print(f"stream_gds: wrote {gds_file} with {result.cells()} cells")  # noqa: F821
sys.exit(1 if errors else 0)
