# Stream the routed top DEF to GDS, with the platform's cell layouts and the slice's own GDS merged in.
# Run as: klayout -zz -rd in_def=DEF -rd out=GDS -rd platform=DIR -rd slice_lef=LEF -rd slice_gds=GDS -r flow/top/gds.py
import os
import sys

import pya

design = "saury_top"
block = "saury_slice"
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def listed(name):
    with open(os.path.join(platform, "lists", name)) as handle:
        return [os.path.abspath(os.path.join(platform, line.strip())) for line in handle if line.strip()]


# Layer map from the kit, LEF paths absolute so that the vias survive a DEF read from any folder
tech = pya.Technology()
tech.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = listed("lef.txt") + [os.path.abspath(slice_lef)]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design)

# Standard cells from the platform's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in listed("gds.txt"):
    layout.read(gds)

# Slice layout
# The slice's GDS is merged under its own cell names, so that its cells stay the library's. The
# top's via cells are renamed first, because the slice's DEF made vias under the same names, and
# the slice's standard cells then overwrite the top's identical copies from the platform.
if layout.cell(block) is None:
    print(f"gds: the top holds no {block}")
    sys.exit(1)
for cell in list(layout.each_cell()):
    if cell.name.startswith("VIA_"):
        cell.name = f"{design}_{cell.name}"
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
layout.read(slice_gds, merge)
if layout.cell(block).is_empty():
    print(f"gds: {slice_gds} has no layout for {block}")
    sys.exit(1)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

# The SRAMs inside the slice have no layout in the kit and stay black boxes, as in the slice's GDS.
black_boxes = {"fakeram_256x64", "fakeregfile_128x64"}
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and cell.name not in black_boxes:
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

final.write(out)
print(f"gds: {out} written, {sum(1 for _ in final.each_cell())} cells")
