# Dump the routed top as boxes in um for picture_png.py, run by openroad -python
import collections
import os
import sys

import odb

odb_in = os.environ.get("ODB_IN", "")
boxes_dir = os.environ.get("BOXES_DIR", "")
if not odb_in or not boxes_dir:
    sys.exit("picture_boxes: set ODB_IN and BOXES_DIR")
if not os.path.isfile(odb_in) or os.path.getsize(odb_in) == 0:
    sys.exit(f"picture_boxes: {odb_in} is missing or empty")

db = odb.dbDatabase.create()
odb.read_db(db, odb_in)
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    sys.exit(f"picture_boxes: {odb_in} holds no block")
units = float(block.getDefUnits())


def line(kind, tag, box):
    return (f"{kind} {tag} {box.xMin() / units:.3f} {box.yMin() / units:.3f} "
            f"{box.xMax() / units:.3f} {box.yMax() / units:.3f}\n")


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                yield shape.shape


frame = [line("die", block.getName(), block.getDieArea())]
slices = []
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        slices.append(inst)
        frame.append(line("slice", inst.getName(), inst.getBBox()))
    elif master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW") and "DECAP" not in master.getName():
        cells.append(line("cell", master.getName(), inst.getBBox()))
if not slices or not cells:
    sys.exit(f"picture_boxes: {odb_in} has {len(slices)} slices and {len(cells)} cells")

# Signal routing
counts = collections.Counter()
with open(os.path.join(boxes_dir, "top_signals.boxes"), "w") as stream:
    stream.writelines(frame)
    stream.writelines(cells)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for shape in wire_shapes(net):
            layer = shape.getTechLayer().getName()
            stream.write(line("wire", layer, shape.getBox()))
            counts[layer] += 1
if not counts:
    sys.exit(f"picture_boxes: {odb_in} has no signal routing")
print("picture_boxes: signals, " + ", ".join(f"{counts[layer]} {layer}" for layer in sorted(counts)))


# Clock tree, traced from each clock port through buffers, inverters and
# clock gates down to the register and slice clock pins
def cell_kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "slice"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith(("BUF", "INV", "HB", "CKINV", "CKBUF")):
        return "buffer"
    if name.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "sink"
    return "logic"


clock_of = {}
marks = []
for clock in ("clk", "hclk"):
    root = block.findNet(clock)
    if root is None:
        sys.exit(f"picture_boxes: {odb_in} has no net {clock}")
    queue = [root]
    while queue:
        net = queue.pop()
        if net.getId() in clock_of:
            continue
        clock_of[net.getId()] = clock
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            kind = cell_kind(inst)
            pin = iterm.getMTerm().getName()
            if kind == "slice":
                marks.append(line("port", clock, iterm.getBBox()))
                continue
            if kind == "sink" or (kind == "gate" and pin != "CLK"):
                marks.append(line("sink", clock, inst.getBBox()))
                continue
            # Delay buffers of the slice balance, known by the names that the tree and ECO stages give them
            if kind == "buffer" and inst.getName().startswith(("clock_delay_", "eco_slice_delay_")):
                kind = "delay"
            marks.append(line(kind, clock, inst.getBBox()))
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    queue.append(output.getNet())

stray = [net.getName() for net in block.getNets() if net.getSigType() == "CLOCK" and net.getId() not in clock_of]
if stray:
    print(f"picture_boxes: {len(stray)} clock nets not reached from clk or hclk, such as {stray[0]}")

counts = collections.Counter()
with open(os.path.join(boxes_dir, "top_clock.boxes"), "w") as stream:
    stream.writelines(frame)
    for net in block.getNets():
        clock = clock_of.get(net.getId())
        if clock is None:
            continue
        for shape in wire_shapes(net):
            stream.write(line("wire", clock, shape.getBox()))
            counts["wire " + clock] += 1
    stream.writelines(marks)
for mark in marks:
    kind, clock = mark.split()[:2]
    counts[kind + " " + clock] += 1
print("picture_boxes: clock, " + ", ".join(f"{counts[key]} {key}" for key in sorted(counts)))
