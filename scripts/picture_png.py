#!/usr/bin/env python3
"""Draw what picture_boxes.py dumped: picture_png.py signals|clock BOXES OUT.png WIDTH_PX TITLE"""
import struct
import sys
import zlib

import klayout.db as db
import numpy as np

# key: legend label, colour, shape, size, gamma, opacity
# The size of a marker is in um, of an outline in pixels, and a box is grown
# by its size in pixels on each side. Each list is in drawing order, bottom
# first. A gamma below 1 lifts the thin wires that cover only part of a pixel,
# so that a lone route stays visible.
METALS = {"M1": "#8c8c8c", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#d62728", "M5": "#9467bd",
          "M6": "#ff7f0e", "M7": "#17becf", "M8": "#8c564b", "M9": "#e377c2"}
STYLES = {
    "signals": [("cell", "standard cells", "#6e6e6e", "box", 0, 1.0, 1.0)]
    + [(f"wire {metal}", metal, colour, "box", 0, 0.5, 0.75) for metal, colour in METALS.items()]
    + [("slice", "saury_slice outline", "#000000", "outline", 1.5, 1.0, 1.0),
       ("die", None, "#000000", "outline", 1.0, 1.0, 1.0)],
    "clock": [("slice", "saury_slice outline", "#707070", "outline", 1.5, 1.0, 1.0),
              ("die", None, "#000000", "outline", 1.0, 1.0, 1.0),
              ("sink clk", "clk register", "#9dc3e6", "dot", 0.7, 1.0, 1.0),
              ("sink hclk", "hclk register", "#f4b183", "dot", 0.7, 1.0, 1.0),
              ("wire clk", "clk route", "#2e75b6", "box", 0.3, 1.0, 0.9),
              ("wire hclk", "hclk route", "#e46c0a", "box", 0.3, 1.0, 0.9),
              ("delay clk", "clk delay buffer", "#8064a2", "square", 1.0, 1.0, 1.0),
              ("buffer clk", "clk buffer", "#0b2f6b", "square", 1.5, 1.0, 1.0),
              ("buffer hclk", "hclk buffer", "#a0280a", "square", 1.5, 1.0, 1.0),
              ("logic clk", "clk other cell", "#5a5a5a", "square", 1.5, 1.0, 1.0),
              ("logic hclk", "hclk other cell", "#5a5a5a", "square", 1.5, 1.0, 1.0),
              ("gate clk", "clk ICG", "#17a34a", "diamond", 3.2, 1.0, 1.0),
              ("gate hclk", "hclk ICG", "#c026d3", "diamond", 3.2, 1.0, 1.0),
              ("port clk", "slice clk pin", "#000000", "triangle", 5.0, 1.0, 1.0),
              ("port hclk", "slice hclk pin", "#7f1d1d", "triangle", 5.0, 1.0, 1.0)],
}
DBU = 0.001

if len(sys.argv) != 6 or sys.argv[1] not in STYLES:
    sys.exit("usage: picture_png.py signals|clock BOXES OUT.png WIDTH_PX TITLE")
mode, boxes_file, out, width, title = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5]
styles = {style[0]: style for style in STYLES[mode]}


def marker(shape, centre, size):
    x, y, half = centre.x, centre.y, size / 2
    if shape == "square":
        return db.DPolygon(db.DBox(x - half, y - half, x + half, y + half))
    if shape == "diamond":
        return db.DPolygon([db.DPoint(x, y - half), db.DPoint(x + half, y), db.DPoint(x, y + half), db.DPoint(x - half, y)])
    if shape == "triangle":
        return db.DPolygon([db.DPoint(x - half, y - half), db.DPoint(x + half, y - half), db.DPoint(x, y + half)])
    return db.DPolygon.ellipse(db.DBox(x - half, y - half, x + half, y + half), 12)


# Boxes and markers, one region per key
boxes = {key: [] for key in styles}
with open(boxes_file) as stream:
    for number, line in enumerate(stream, 1):
        words = line.split()
        key = words[0] if words and words[0] in ("die", "slice", "cell") else " ".join(words[:2])
        if len(words) != 6 or key not in styles:
            sys.exit(f"picture_png: {boxes_file}:{number}: cannot read '{line.strip()}'")
        boxes[key].append(db.DBox(*(float(word) for word in words[2:])))
counts = {key: len(found) for key, found in boxes.items() if found}
wires = sum(count for key, count in counts.items() if key.startswith("wire "))
needed = ["die", "slice"] + (["cell"] if mode == "signals" else ["buffer clk", "sink clk"])
missing = [key for key in needed if key not in counts] + ([] if wires else ["routing"])
if missing or len(boxes["die"]) != 1:
    sys.exit(f"picture_png: {boxes_file} holds no {', '.join(missing) or 'single die'}")

die = boxes["die"][0]
pixel = die.width() * 1.02 / width
text_height = die.width() * 0.011
legend_rows = 1 if mode == "signals" else 2
frame = db.DBox(die.left - die.width() * 0.01, die.bottom - die.width() * 0.01,
                die.right + die.width() * 0.01, die.top + text_height * (2.2 + 1.8 * legend_rows))
height = int(np.ceil(frame.height() / pixel))

regions = {key: db.Region() for key in styles}
regions["text"] = db.Region()
for key, found in boxes.items():
    _, _, _, shape, size, _, _ = styles[key]
    for box in found:
        if shape == "box":
            regions[key].insert(box.enlarged(size * pixel, size * pixel).to_itype(DBU))
        elif shape == "outline":
            ring = db.Region(box.to_itype(DBU)) - db.Region(box.enlarged(-size * pixel, -size * pixel).to_itype(DBU))
            regions[key] += ring
        else:
            regions[key].insert(marker(shape, box.center(), size).to_itype(DBU))

# Title and legend above the die, one legend row per clock
generator = db.TextGenerator.default_generator()


def write(text, x, y):
    region = generator.text(text, DBU, text_height / generator.dheight())
    region.move(round(x / DBU), round(y / DBU))
    regions["text"].insert(region)
    return region.bbox().to_dtype(DBU).right


legend = [style for style in STYLES[mode] if style[1] is not None and style[0] in counts]
rows = [legend]
if mode == "clock":
    order = ["wire", "buffer", "delay", "logic", "gate", "sink", "port", "slice"]
    legend.sort(key=lambda style: order.index(style[0].split()[0]))
    second = [style for style in legend if "hclk" in style[0] or style[0] == "slice"]
    rows = [[style for style in legend if style not in second], second]
write(title, die.left, die.top + text_height * (1.0 + 1.8 * len(rows)))
for number, row in enumerate(rows):
    x = die.left
    y = die.top + text_height * (1.0 + 1.8 * (len(rows) - 1 - number))
    for key, label, _, shape, size, _, _ in row:
        swatch = db.DBox(x, y, x + text_height, y + text_height)
        if shape == "box":
            regions[key].insert(swatch.to_itype(DBU))
        elif shape == "outline":
            regions[key] += db.Region(swatch.to_itype(DBU)) - db.Region(swatch.enlarged(-size * pixel, -size * pixel).to_itype(DBU))
        else:
            regions[key].insert(marker(shape, swatch.center(), text_height).to_itype(DBU))
        x = write(label, x + text_height * 1.5, y) + text_height * 2.5

# Paint each region by the share of every pixel that it covers
canvas = np.ones((height, width, 3))
step = round(pixel / DBU)
origin = db.Point(round(frame.left / DBU), round(frame.bottom / DBU))
layers = list(STYLES[mode]) + [("text", None, "#000000", "box", 0, 1.0, 1.0)]
for key, _, colour, _, _, gamma, opacity in layers:
    if regions[key].is_empty():
        continue
    area = np.array(regions[key].rasterize(origin, db.Vector(step, step), width, height)) / step ** 2
    alpha = np.clip(area[::-1], 0, 1)[:, :, None] ** gamma * opacity
    rgb = np.array([int(colour[index:index + 2], 16) / 255 for index in (1, 3, 5)])
    canvas = canvas * (1 - alpha) + rgb * alpha

# PNG, 8-bit RGB with no row filter
pixels = np.round(canvas * 255).astype(np.uint8)
raw = np.hstack([np.zeros((height, 1), np.uint8), pixels.reshape(height, width * 3)]).tobytes()


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))


with open(out, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"picture_png: {out} {width} x {height} px, " + ", ".join(f"{counts[key]} {key}" for key in counts))
