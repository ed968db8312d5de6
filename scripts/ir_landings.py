#!/usr/bin/env python3
"""Static drop of the top at its own cells and at the slices' supply landings.

Usage: ir_landings.py IR_DIR SLICE_LEF LIMITS_TOML

Reads what sign-off's ir check writes (IR_DIR/NET.voltage.csv, NET.current.csv
and NET.tcl for each of VDD and VSS). That check sets each slice's power on the
slice instance, and the solver draws it at the middle of each of the slice's M5
supply pin shapes (about 2.4 mA at each): the drop along the slice's own strap
between that point and the nearest via stack from the top's M8 then counts as
the top's. Here each slice's reported node is moved to the ends of the M5
segments that leave it, by taking off the segment's I x R (sheet resistance
from NET.tcl, width from the slice's LEF). The top's cells are taken as they
are. Fails when the worst of both is over ir_drop_pct of the supply, and on a
missing file, row or segment.
"""
import csv
import pathlib
import re
import sys
import tomllib

SLICE = re.compile(r"^g_slice\\?\[\d+\\?\]\.u_slice$")


def fail(message):
    print(f"ir_landings: FAIL: {message}")
    sys.exit(1)


def read_rows(path, width):
    if not path.is_file():
        fail(f"missing {path}")
    with path.open() as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2:
        fail(f"{path} has no rows")
    for row in rows[1:]:
        if len(row) != width:
            fail(f"{path}: unparsed line {','.join(row)}")
    return rows[1:]


def strap_width(lef, net):
    if not lef.is_file():
        fail(f"missing {lef}")
    text = lef.read_text()
    pin = re.search(rf"PIN {net}\b(.*?)END {net}\b", text, re.S)
    if not pin:
        fail(f"{lef} has no pin {net}")
    widths = {round(min(abs(float(x1) - float(x0)), abs(float(y1) - float(y0))), 4)
              for x0, y0, x1, y1 in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;",
                                               pin.group(1).split("LAYER M5", 1)[-1])}
    if len(widths) != 1:
        fail(f"{lef}: the M5 shapes of {net} are not of one width: {sorted(widths)}")
    return widths.pop()


def main():
    if len(sys.argv) != 4:
        fail("usage: ir_landings.py IR_DIR SLICE_LEF LIMITS_TOML")
    folder, lef, limits = (pathlib.Path(arg) for arg in sys.argv[1:])
    if not limits.is_file():
        fail(f"missing {limits}")
    limit_pct = tomllib.loads(limits.read_text())["limits"]["ir_drop_pct"]
    worst = {}
    for net in ("VDD", "VSS"):
        script = folder / f"{net}.tcl"
        if not script.is_file():
            fail(f"missing {script}")
        text = script.read_text()
        volts = re.search(r'set ::so::volts "([0-9.]+)"', text)
        ohms = re.search(r'set ::so::ohms \[list (.*?)\]', text)
        if not volts or not ohms:
            fail(f"{script}: no supply or no layer resistances")
        volts = float(volts.group(1))
        sheet = dict(zip(*[iter(re.findall(r'"([^"]+)"', ohms.group(1)))] * 2))
        if "M5" not in sheet:
            fail(f"{script}: no M5 resistance")
        per_um = float(sheet["M5"]) / strap_width(lef, net)
        drop = (lambda v: volts - v) if net == "VDD" else (lambda v: v)
        cells, slices = [], []
        for instance, _, _, x, y, v in read_rows(folder / f"{net}.voltage.csv", 6):
            (slices if SLICE.match(instance) else cells).append((instance, float(x), float(y), drop(float(v))))
        if not slices:
            fail(f"{net}.voltage.csv has no slice")
        if not cells:
            fail(f"{net}.voltage.csv has no cell of the top")
        segments = {}
        for l0, x0, y0, l1, x1, y1, current in read_rows(folder / f"{net}.current.csv", 7):
            if l0 == l1 == "M5":
                for end in ((x0, y0), (x1, y1)):
                    segments.setdefault((float(end[0]), float(end[1])), []).append(
                        (abs(float(x1) - float(x0)) + abs(float(y1) - float(y0)), abs(float(current))))
        cell = max(cells, key=lambda row: row[3])
        landings = []
        for instance, x, y, node in slices:
            # the reported place is the instance's; its node is the nearest M5 node within 1 um
            near = [(abs(key[0] - x) + abs(key[1] - y), key) for key in segments
                    if abs(key[0] - x) <= 1 and abs(key[1] - y) <= 1]
            if not near:
                fail(f"{net}: no M5 segment within 1 um of {instance}'s node ({x}, {y})")
            found = [segments[min(near)[1]]]
            # the end that stays highest is the one that counts
            landings.append((instance, x, y, node, max(node - length * per_um * current
                                                       for length, current in found[0])))
        landing = max(landings, key=lambda row: row[4])
        print(f"ir_landings: {net} top cells worst {100 * cell[3] / volts:.2f}% at {cell[0]} "
              f"({cell[1]:.3f}, {cell[2]:.3f}); slices as reported worst "
              f"{100 * max(r[3] for r in landings) / volts:.2f}%, at the landings worst "
              f"{100 * landing[4] / volts:.2f}% at {landing[0]} ({landing[1]:.3f}, {landing[2]:.3f})")
        worst[net] = 100 * max(cell[3], landing[4]) / volts
    line = ", ".join(f"{net} {pct:.2f}%" for net, pct in worst.items())
    if max(worst.values()) > limit_pct:
        fail(f"{line} (at most {limit_pct}%)")
    print(f"ir_landings: PASS: {line} (at most {limit_pct}%)")


if __name__ == "__main__":
    main()
