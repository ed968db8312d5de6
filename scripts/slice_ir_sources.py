"""Writes saury_slice's IR feed points where the top's M8 straps land on its M5 straps.

SLICE_ODB=... TOP_ODB=... PLACEMENT=g_slice[0].u_slice OUT=... \
  openroad -python -no_splash -exit -threads 1 scripts/slice_ir_sources.py
"""
import os
import sys

import odb

NETS = ("VDD", "VSS")
FLIPS = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}


def fail(message):
    print(f"slice_ir_sources: FAIL: {message}")
    sys.exit(1)


def read_block(variable):
    path = os.environ.get(variable)
    if not path:
        fail(f"{variable} is not set")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        fail(f"{path} holds no design")
    return path, database.getChip().getBlock()


def boxes(shapes, layer):
    return sorted((box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for box in shapes if box.getTechLayer() is not None and box.getTechLayer().getName() == layer)


def overlap(first, second):
    left, bottom = max(first[0], second[0]), max(first[1], second[1])
    right, top = min(first[2], second[2]), min(first[3], second[3])
    return (left, bottom, right, top) if left < right and bottom < top else None


def to_top(transform, x, y):
    (sign_x, sign_y), (offset_x, offset_y) = transform
    return offset_x + sign_x * x, offset_y + sign_y * y


def to_slice(transform, x, y):
    (sign_x, sign_y), (offset_x, offset_y) = transform
    return sign_x * (x - offset_x), sign_y * (y - offset_y)


def placed(transform, rect):
    x0, y0 = to_top(transform, rect[0], rect[1])
    x1, y1 = to_top(transform, rect[2], rect[3])
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


wanted = os.environ.get("PLACEMENT")
out = os.environ.get("OUT")
if not wanted or not out:
    fail("PLACEMENT and OUT must be set")

# slice straps
slice_path, slice_block = read_block("SLICE_ODB")
dbu = slice_block.getDefUnits()
straps = {}
for net in NETS:
    bterm = slice_block.findBTerm(net)
    if bterm is None:
        fail(f"{slice_path} has no pin {net}")
    straps[net] = boxes([box for pin in bterm.getBPins() for box in pin.getBoxes()], "M5")
    if not straps[net]:
        fail(f"{slice_path}: pin {net} has no M5 shape")

# top straps, via stacks and slice placements
top_path, top_block = read_block("TOP_ODB")
if top_block.getDefUnits() != dbu:
    fail(f"{top_path} and {slice_path} differ in database units")
rails, stacks = {}, {}
for net in NETS:
    db_net = top_block.findNet(net)
    if db_net is None:
        fail(f"{top_path} has no net {net}")
    wires = [wire for swire in db_net.getSWires() for wire in swire.getWires()]
    rails[net] = boxes([wire for wire in wires if not wire.isVia()], "M8")
    stacks[net] = []
    for wire in wires:
        if not wire.isVia():
            continue
        via = wire.getBlockVia() or wire.getTechVia()
        if via.getBottomLayer().getName() == "M5":
            stacks[net].append(tuple(wire.getViaXY()))
    if not rails[net]:
        fail(f"{top_path}: {net} has no M8 strap")

placements = []
master = None
for inst in top_block.getInsts():
    if inst.getMaster().getName() != "saury_slice":
        continue
    master = inst.getMaster()
    transform = inst.getTransform()
    orient = str(transform.getOrient())
    if orient not in FLIPS:
        fail(f"{inst.getName()} is rotated ({orient}); its M5 straps would cross the M8 straps' direction")
    placements.append((inst.getName().replace("\\", ""), orient, (FLIPS[orient], tuple(transform.getOffset()))))
if not placements:
    fail(f"{top_path} has no saury_slice instance")
for net in NETS:
    mterm = master.findMTerm(net)
    shapes = boxes([box for pin in mterm.getMPins() for box in pin.getGeometry()], "M5") if mterm else []
    if shapes != straps[net]:
        fail(f"the top's saury_slice view and {slice_path} differ in the M5 shapes of {net}")

# landings of each placement
patterns = []
for name, orient, transform in placements:
    landings = {}
    for net in NETS:
        landings[net] = []
        for strap in straps[net]:
            on_top = placed(transform, strap)
            for rail in rails[net]:
                cross = overlap(on_top, rail)
                if cross:
                    landings[net].append(((cross[0] + cross[2]) / 2, (cross[1] + cross[3]) / 2, cross))

        # Every crossing must carry one of the top's via stacks, and no stack may land elsewhere,
        # so that a change in the top's grid rules fails here rather than moving the feeds.
        found = sum(1 for x, y in stacks[net] if any(strap[0] <= x <= strap[2] and strap[1] <= y <= strap[3]
                                                       for strap in (placed(transform, s) for s in straps[net])))
        covered = sum(1 for x, y, cross in landings[net]
                      if any(cross[0] <= sx <= cross[2] and cross[1] <= sy <= cross[3] for sx, sy in stacks[net]))
        if covered != len(landings[net]) or found != len(landings[net]):
            fail(f"{name} {net}: {len(landings[net])} crossings of M8 and M5, {covered} of them with a via stack, "
                 f"{found} via stacks on the slice's M5 straps")
        landings[net] = sorted(to_slice(transform, x, y) for x, y, _ in landings[net])
    patterns.append((name, orient, transform, landings))

# pick and write
distinct = sorted({tuple(tuple(row[3][net]) for net in NETS) for row in patterns})
for name, orient, transform, landings in patterns:
    print(f"slice_ir_sources: {name} {orient} at ({transform[1][0] / dbu:.3f}, {transform[1][1] / dbu:.3f}): "
          + ", ".join(f"{len(landings[net])} {net}" for net in NETS)
          + f" landings, pattern {distinct.index(tuple(tuple(landings[net]) for net in NETS)) + 1}")
picked = [row for row in patterns if row[0] == wanted]
if not picked:
    fail(f"no placement {wanted}")
name, orient, transform, landings = picked[0]
with open(out, "w") as handle:
    handle.write("# Supply feed points of saury_slice for the IR check. Generated by scripts/slice_ir_sources.py\n"
                 "# from the slice's and the top's databases (make slice-ir-sources); do not edit by hand.\n"
                 f"# Landings of the top's M8 straps on the slice's M5 straps as {name} is placed\n"
                 f"# ({orient} at {transform[1][0] / dbu:.3f}, {transform[1][1] / dbu:.3f} um), "
                 f"one of {len(distinct)} patterns over the {len(patterns)} placements.\n")
    for net in NETS:
        counts = sorted({sum(1 for x, y in landings[net] if strap[0] <= x <= strap[2]) for strap in straps[net]})
        each = f"{counts[0]}" if len(counts) == 1 else f"{counts[0]} to {counts[-1]}"
        handle.write(f"# {net}: {len(landings[net])} landings, {each} on each of its {len(straps[net])} straps.\n")
    handle.write("[power]\n")
    for net in NETS:
        handle.write(f"sources.{net} = [\n  ")
        handle.write(",\n  ".join(f'["M5", {x / dbu:.4f}, {y / dbu:.4f}]' for x, y in landings[net]))
        handle.write("\n]\n")
print(f"slice_ir_sources: wrote {out} for {name}")
