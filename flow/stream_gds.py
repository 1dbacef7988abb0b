# GDS of a routed level from its DEF and the kit's cell layouts, run in
# KLayout's batch mode:
#   klayout -zz -r flow/stream_gds.py -rd platform_dir=P -rd def_file=D
#       -rd top=T -rd gds_file=G -rd macros='MASTER ...'

import os
import sys

import pya

platform = platform_dir  # noqa: F821, from -rd
macro_names = macros.split()  # noqa: F821

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# LEF views
# The technology's LEF path counts from the DEF's folder, and a DEF read
# from elsewhere then loses its vias with only a warning, so every path is
# given in full. Without the cells' LEF their sizes are unknown, and every
# flipped instance lands off its place.
lef_dir = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lef_files += [os.path.join(lef_dir, f"{name}.lef") for name in macro_names]
options.lefdef_config.lef_files = lef_files

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    sys.exit(f"stream_gds: no cell {top} in {def_file}")  # noqa: F821

# Cell layouts
# The DEF gives each master an empty cell. The vias that it made stay, and
# the cell layouts of the kit fill the rest by name.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

gds_dir = os.path.join(platform, "gds")
for name in sorted(os.listdir(gds_dir)):
    if name.endswith(".gds"):
        layout.read(os.path.join(gds_dir, name))

# Only the top's tree is kept, so the kit's unused cells stay out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_cell.name).copy_tree(top_cell)

errors = 0
for cell in result.each_cell():
    if cell.name == top_cell.name or not cell.is_empty():
        continue
    if cell.name in macro_names:
        print(f"stream_gds: {cell.name} has no layout in the kit and stays an empty cell")
    else:
        print(f"stream_gds: error: {cell.name} has no layout")
        errors += 1

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
result.write(gds_file, save)  # noqa: F821
print(f"stream_gds: wrote {gds_file} with {result.cells()} cells")  # noqa: F821
sys.exit(1 if errors else 0)
