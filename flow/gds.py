# Stream-out: the routed DEF merged with the cells' and partitions' GDS
import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
# revision B keeps the design name of revision A
level = os.environ.get("DESIGN", os.environ["LEVEL"])
level_dir = os.environ["LEVEL_DIR"].rstrip("/")
definition = os.path.abspath(os.environ["INPUT"])
output = os.environ["OUTPUT"]
partitions = os.environ.get("PARTITION_GDS", "").split()
partition_lefs = os.environ.get("PARTITION_LEF", "").split()

macro_masters = ["fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256", "fakeregfile_128x64"]
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [f"{platform}/lef/{macro}.lef" for macro in macro_masters]
lefs += [os.path.abspath(lef) for lef in partition_lefs]
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]

# The kit's SRAMs are abstracts with no layout of their own.
allowed_empty = re.compile(r"^(fakeram|fakeregfile)")

technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
# A route whose first or last segment is shorter than half its width is
# kept as one path: split into two-point paths, three such M2 wires of the
# slice lost a piece in its first GDS (the sign-off trace found them).
options.lefdef_config.joined_paths = True

layout = pya.Layout()
layout.read(definition, options)
top = layout.cell(level)
if top is None:
    sys.exit(f"no cell {level} in {definition}")

# LEF abstracts out, vias kept
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Partitions first, each with the cells that it places, then the kit's
# cells into whatever is still empty, so that no cell gets its shapes twice.
for gds in partitions:
    layout.read(gds)
sources = []
for gds in cell_gds:
    source = pya.Layout()
    source.read(gds)
    sources.append(source)
for cell in layout.each_cell():
    if not cell.is_empty() or cell.cell_index() == top.cell_index():
        continue
    for source in sources:
        if source.has_cell(cell.name):
            cell.copy_shapes(source.cell(cell.name))
            break

errors = 0
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(level).copy_tree(top)
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"{errors} errors, no GDS written")
# The flow writes to a temporary name, from which KLayout cannot tell the format.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
result.write(output, save_options)
print(f"wrote {output} with {result.cells()} cells")
