# Cells and cell area of each stage's database, by where the cells came from
# usage: openroad -python -no_splash -exit scripts/stage_cells.py OUT DATABASE...
import collections
import os
import re
import sys

import odb

# Instance names as the tools give them
KINDS = [
    ("fill", re.compile(r"FILLER")),
    ("taps and end caps", re.compile(r"(TAP|PHY)_")),
    ("hold buffers", re.compile(r"hold\d")),
    ("clock tree", re.compile(r"(clock_|clkbuf_|clkload|clknet_)")),
    ("slew and setup buffers", re.compile(r"(place|wire|input|output|load_slew|max_length|max_cap|rebuffer|split|clone|fanout)\d")),
]


def kind_of(inst):
    name = inst.getName()
    master = inst.getMaster()
    if master.isBlock():
        return "slices"
    for kind, pattern in KINDS:
        if pattern.match(name):
            return kind
    if master.getName().startswith("ICG"):
        return "clock tree"
    return "synthesis and scan"


def main():
    if len(sys.argv) < 3:
        sys.exit("stage_cells: usage: stage_cells.py OUT DATABASE...")
    order = ["synthesis and scan", "slew and setup buffers", "hold buffers", "clock tree",
             "taps and end caps", "fill", "slices"]
    rows = []
    for path in sys.argv[2:]:
        if not os.path.isfile(path):
            sys.exit(f"stage_cells: missing {path}")
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        chip = db.getChip()
        if chip is None:
            sys.exit(f"stage_cells: {path} has no design")
        block = chip.getBlock()
        dbu = block.getDbUnitsPerMicron()
        count = collections.Counter()
        area = collections.Counter()
        for inst in block.getInsts():
            kind = kind_of(inst)
            master = inst.getMaster()
            count[kind] += 1
            area[kind] += master.getWidth() * master.getHeight() / dbu / dbu
        stage = path.rsplit("/", 1)[-1].removesuffix(".odb")
        logic = sum(count[kind] for kind in order[:4])
        logic_area = sum(area[kind] for kind in order[:4])
        rows.append((stage, logic, logic_area, [count[kind] for kind in order[:4]]))
        odb.dbDatabase.destroy(db)
    header = f"{'stage':12} {'cells':>7} {'area um2':>9} " + " ".join(f"{kind:>22}" for kind in order[:4])
    lines = [header]
    for stage, logic, logic_area, counts in rows:
        lines.append(f"{stage:12} {logic:7d} {logic_area:9.1f} " + " ".join(f"{value:22d}" for value in counts))
    lines.append("cells and area: every standard cell but taps, end caps and fill; the slices are left out")
    text = "\n".join(lines) + "\n"
    with open(sys.argv[1], "w") as stream:
        stream.write(text)
    print(text, end="")


main()
