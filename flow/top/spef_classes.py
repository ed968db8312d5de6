#!/usr/bin/env python3
# Joins the global route estimates of several wire RC classes into one SPEF
# usage: spef_classes.py OUT BASE CLASSES [SPEF CLASS]...
# BASE is the estimate of every net with the signal RC. CLASSES lists a net and its class on
# each line, and each SPEF CLASS pair gives the nets of that class their estimate from SPEF.
import sys


def nets_of(path, names):
    blocks = {}
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                name = line.split()[1].replace("\\", "")
                current = name if name in names else None
                if current:
                    blocks[current] = []
            if current:
                blocks[current].append(line)
            if line.startswith("*END"):
                current = None
    return blocks


def main():
    if len(sys.argv) < 4 or len(sys.argv) % 2:
        sys.exit("spef_classes: usage: spef_classes.py OUT BASE CLASSES [SPEF CLASS]...")
    out, base, classes = sys.argv[1:4]
    members = {}
    with open(classes) as stream:
        for line in stream:
            name, kind = line.split()
            members.setdefault(kind, set()).add(name)
    blocks = {}
    for path, kind in zip(sys.argv[4::2], sys.argv[5::2]):
        blocks.update(nets_of(path, members.get(kind, set())))
    # A net without global route (its pins in one routing cell) is in no estimate, but every
    # class net that the base holds must come from its class.
    classed = set().union(*members.values()) if members else set()
    missing = []
    replaced = 0
    skip = False
    with open(base) as stream, open(out, "w") as output:
        for line in stream:
            if line.startswith("*D_NET"):
                name = line.split()[1].replace("\\", "")
                skip = name in blocks
                if skip:
                    output.writelines(blocks[name])
                    replaced += 1
                elif name in classed:
                    missing.append(name)
            if not skip:
                output.write(line)
            if line.startswith("*END"):
                skip = False
    if missing or replaced != len(blocks):
        sys.exit(f"spef_classes: {base} and the class estimates disagree on {len(missing)} nets "
                 f"({' '.join(missing[:5])}), {replaced} of {len(blocks)} replaced")


main()
