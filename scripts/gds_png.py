#!/usr/bin/env python3
"""Draw a routed GDS with every layer shown: gds_png.py IN.gds OUT.png WIDTH_PX"""
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 4:
    sys.exit("usage: gds_png.py IN.gds OUT.png WIDTH_PX")
gds, out, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

layout = db.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds_png: {gds} has {len(tops)} top cells, expected 1")
box = tops[0].dbbox()
if box.empty() or box.width() <= 0:
    sys.exit(f"gds_png: {gds} is empty")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.max_hier()
view.add_missing_layers()

# Drawn metals M1 to M9 only (ASAP7 layers 19, 20, 30 to 90), so that the
# routing shows and the cells do not
metals = {19, 20, 30, 40, 50, 60, 70, 80, 90}
shown = 0
for properties in view.each_layer():
    source = properties.source
    number, _, datatype = source.split("@")[0].partition("/")
    keep = number.isdigit() and int(number) in metals and datatype in ("", "0")
    properties.visible = keep
    shown += keep
if not shown:
    sys.exit(f"gds_png: {gds} has no metal layer")

height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(out, width, height)
print(f"gds_png: {out} {width} x {height} px, {shown} layers shown")
