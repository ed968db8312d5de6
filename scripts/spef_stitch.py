#!/usr/bin/env python3
# One SPEF for saury_top flat, from the top's SPEF and the slice's SPEF under each slice instance
import argparse
import re
import sys
import time

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
INDEX = re.compile(r"\*(\d+)")
BARE_NODE = re.compile(r"^\d+ (?:[^*\s]|\S+ [^*\s]\S* )", re.M)


def fail(message):
    print(f"spef_stitch: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


class Spef:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")

        # header, name map, ports, nets
        start = text.find("\n*D_NET ")
        map_start = text.find("\n*NAME_MAP")
        if start < 0 or map_start < 0 or map_start > start:
            fail(f"{path} has no name map ahead of its nets")
        self.header = text[:map_start + 1]
        self.settings = {}
        for line in self.header.splitlines():
            fields = line.split(None, 1)
            if fields and fields[0] in HEADER_KEYS:
                self.settings[fields[0]] = fields[1].strip()
        ports_start = text.find("\n*PORTS", map_start, start)
        map_end = ports_start if ports_start >= 0 else start
        self.name_map_text = text[map_start + len("\n*NAME_MAP") + 1:map_end + 1]
        self.names = {}
        for line in self.name_map_text.splitlines():
            if line.strip():
                index, name = line.split(None, 1)
                self.names[int(index[1:])] = name.strip()
        self.ports_text = text[ports_start + 1:start + 1] if ports_start >= 0 else ""
        self.ports = {line.split()[0] for line in self.ports_text.splitlines()[1:] if line.strip()}

        body = text[start + 1:]
        self.nets = body.split("\n*D_NET ")
        self.nets[0] = self.nets[0][len("*D_NET "):]
        if not self.nets[-1].rstrip().endswith("*END"):
            fail(f"{path} ends inside a net")
        self.nets = ["*D_NET " + net.rstrip("\n") + "\n" for net in self.nets]


class Net:
    def __init__(self, text, path):
        lines = text.splitlines()
        head = lines[0].split()
        if len(head) != 3 or lines[-1] != "*END":
            fail(f"{path}: cannot parse net {lines[0]}")
        self.name = head[1]
        self.total = float(head[2])
        self.head = lines[0]
        self.sections = {"*CONN": [], "*CAP": [], "*RES": []}
        section = None
        for line in lines[1:-1]:
            if line in self.sections:
                section = self.sections[line]
            elif section is None:
                fail(f"{path}: unexpected line in net {self.name}: {line}")
            elif line.strip():
                section.append(line.split())
        self.conn = self.sections["*CONN"]
        self.caps = self.sections["*CAP"]
        self.resistors = self.sections["*RES"]

    def rename(self, node):
        for line in self.caps + self.resistors:
            line[1:-1] = [node(token) for token in line[1:-1]]

    def text(self):
        return net_text(self.head, self.conn, self.caps, self.resistors)


def net_text(head, conn, caps, resistors):
    lines = [head, "*CONN"] + [" ".join(line) for line in conn]
    lines += ["*CAP"] + [" ".join(line) for line in caps]
    lines += ["*RES"] + [" ".join(line) for line in resistors]
    return "\n".join(lines + ["*END", ""])


def main():
    parser = argparse.ArgumentParser(description="Stitch the slice SPEF into the top SPEF at each slice instance.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--instances", required=True, help="slice instance paths, separated by spaces")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    top = Spef(args.top)
    block = Spef(args.slice)
    for key in HEADER_KEYS:
        if top.settings.get(key) != block.settings.get(key):
            fail(f"{key} differs: {top.settings.get(key)} in {args.top}, {block.settings.get(key)} in {args.slice}")
    if top.settings["*DIVIDER"] != "/" or top.settings["*DELIMITER"] != ":":
        fail("only the divider / and the delimiter : are handled")

    # Slice instances by their index in the top's name map
    instances = args.instances.split()
    unescaped = {name: index for index, name in top.names.items() if name.replace("\\", "") in instances}
    instance_index = {}
    for instance in instances:
        matches = [index for name, index in unescaped.items() if name.replace("\\", "") == instance]
        if len(matches) != 1:
            fail(f"{args.top} names {instance} {len(matches)} times")
        instance_index[instance] = matches[0]
    copies = {index: copy for copy, index in enumerate(instance_index[name] for name in instances)}
    top_last = max(top.names)
    slice_last = max(block.names)

    # Ports are the only nodes that a SPEF names without an index. Index 0
    # stands for the slice instance until each copy is written.
    def port_node(token):
        if token.startswith("*"):
            return token
        if token not in block.ports:
            fail(f"{args.slice}: node {token} is neither indexed nor a port")
        return "*0:" + token

    port_nets = {}
    internal = []
    for text in block.nets:
        if "\n*P " in text:
            net = Net(text, args.slice)
            ports = [line[1] for line in net.conn if line[0] == "*P"]
            if len(ports) != 1:
                fail(f"{args.slice}: net {net.name} connects {len(ports)} ports, which is not handled")
            net.conn = [line for line in net.conn if line[0] != "*P"]
            net.rename(port_node)
            port_nets[ports[0]] = net
        elif BARE_NODE.search(text):
            net = Net(text, args.slice)
            net.rename(port_node)
            internal.append(net.text())
        else:
            internal.append(text)

    internal_pieces = INDEX.split("\n".join(internal))
    internal_numbers = [int(number) for number in internal_pieces[1::2]]

    def renamed(token, copy, instance):
        if not token.startswith("*"):
            return token
        number, colon, rest = token[1:].partition(":")
        number = int(number)
        number = instance if number == 0 else number + top_last + copy * slice_last
        return f"*{number}{colon}{rest}"

    def placed(net, copy, instance):
        conn = [[line[0], renamed(line[1], copy, instance)] + line[2:] for line in net.conn]
        caps, resistors = ([[line[0]] + [renamed(token, copy, instance) for token in line[1:-1]] + [line[-1]]
                            for line in lines] for lines in (net.caps, net.resistors))
        return conn, caps, resistors

    # Top nets that reach a slice pin
    pin_pattern = re.compile(r"^\*I \*(\d+):(\S+) ", re.M)
    boundary = {}
    for position, text in enumerate(top.nets):
        conn = text[:text.find("\n*CAP")]
        for number, port in pin_pattern.findall(conn):
            if int(number) in copies:
                if port not in block.ports:
                    fail(f"{args.top}: slice pin {top.names[int(number)]}:{port} is no port of {args.slice}")
                boundary.setdefault(position, []).append((int(number), port))

    joined = 0
    unjoined = 0
    used = set()
    with open(args.out, "w") as out:
        header = re.sub(r'^\*PROGRAM .*$', '*PROGRAM "spef_stitch.py"', top.header, flags=re.M)
        out.write(header)

        # names
        out.write("*NAME_MAP\n")
        out.write(top.name_map_text)
        for instance in instances:
            prefix = top.names[instance_index[instance]] + "/"
            offset = top_last + copies[instance_index[instance]] * slice_last
            out.write("".join(f"*{index + offset} {prefix}{name}\n" for index, name in block.names.items()))
        out.write("\n")
        out.write(top.ports_text)

        # The top's nets, each that reaches a slice pin joined there with the
        # slice's net of that port. The pin becomes an inner node of the net.
        for position, text in enumerate(top.nets):
            if position not in boundary:
                out.write(text)
                continue
            net = Net(text, args.top)
            total = net.total
            conn = [line for line in net.conn
                    if not (line[0] == "*I" and int(line[1][1:].partition(":")[0]) in copies)]
            caps = list(net.caps)
            resistors = list(net.resistors)
            for instance, port in boundary[position]:
                if port not in port_nets:
                    unjoined += 1
                    continue
                joined += 1
                used.add((instance, port))
                total += port_nets[port].total
                inner = placed(port_nets[port], copies[instance], instance)
                conn += inner[0]
                caps += inner[1]
                resistors += inner[2]
            for count, line in enumerate(caps, 1):
                line[0] = str(count)
            for count, line in enumerate(resistors, 1):
                line[0] = str(count)
            out.write(net_text(f"*D_NET {net.name} {total:.6g}", conn, caps, resistors))

        # Each slice copy's own nets, and its port nets that reach no top net
        for instance_name in instances:
            instance = instance_index[instance_name]
            copy = copies[instance]
            offset = top_last + copy * slice_last
            pieces = list(internal_pieces)
            pieces[1::2] = [f"*{instance if number == 0 else number + offset}" for number in internal_numbers]
            out.write("\n")
            out.write("".join(pieces))
            for port, net in sorted(port_nets.items()):
                if (instance, port) not in used:
                    head = f"*D_NET {renamed(net.name, copy, instance)} {net.total:.6g}"
                    out.write("\n" + net_text(head, *placed(net, copy, instance)))

    alone = len(instances) * len(port_nets) - len(used)
    print(f"spef_stitch: {len(boundary)} top nets reach slice pins, {joined} pins joined to the slice's port nets, "
          f"{unjoined} pins with no slice net, {alone} slice port nets with no top net, "
          f"{time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
