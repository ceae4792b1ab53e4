#!/usr/bin/env python3
"""Wiring of a metal-only ECO, read and written as DEF.

'landings' checks that every pin of the listed nets is reached by a met1 stub
and a via of its own. 'scratch' writes a layout that holds only the changed
nets, each pin as a met2 pin on top of its stub, and every other wire near
them as a blockage, for the router. 'splice' gives each changed net its
pins' stubs from the start layout and the routed met2 to met4 wiring from the
scratch layout, and leaves every other net's wiring as it was.
"""

import argparse
import re
import sys
from collections import defaultdict

LOWER = ("li1", "met1")
UPPER_ROUTING = ("met2", "met3", "met4")
HELD = ("met2", "via2", "met3", "via3", "met4")


def fail(message):
    sys.exit(f"eco_wiring: {message}")


# technology
class Technology:
    def __init__(self, lef_path):
        self.width = {}
        self.vias = {}
        text = open(lef_path).read()
        for found in re.finditer(r"^LAYER (\w+)\s*\n(.*?)^END \1", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", found.group(2), re.M)
            if width:
                self.width[found.group(1)] = round(float(width.group(1)) * 1000)
        for found in re.finditer(r"^VIA (\w+)( DEFAULT)?\s*\n(.*?)^END \1", text, re.S | re.M):
            self.vias[found.group(1)] = self.via_rects(found.group(3))

    @staticmethod
    def via_rects(body):
        rects = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\w+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
            if found and layer:
                rects.append((layer, *[round(float(value) * 1000) for value in found.groups()]))
        return rects

    def add_generated(self, def_text):
        section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
        if not section:
            return
        for found in re.finditer(r"- (\S+)(.*?);", section.group(1), re.S):
            name, body = found.groups()
            fields = dict(re.findall(r"\+ (\w+) ([^+]*)", body))
            if "VIARULE" not in fields:
                fail(f"via {name}: only generated vias are read")
            cut = [int(value) for value in fields["CUTSIZE"].split()]
            bottom, cut_layer, top = fields["LAYERS"].split()
            spacing = [int(value) for value in fields["CUTSPACING"].split()]
            enclosure = [int(value) for value in fields["ENCLOSURE"].split()]
            rows, columns = [int(value) for value in fields.get("ROWCOL", "1 1").split()]
            width = columns * cut[0] + (columns - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            rects = [
                (bottom, -width // 2 - enclosure[0], -height // 2 - enclosure[1], width // 2 + enclosure[0], height // 2 + enclosure[1]),
                (top, -width // 2 - enclosure[2], -height // 2 - enclosure[3], width // 2 + enclosure[2], height // 2 + enclosure[3]),
            ]
            for row in range(rows):
                for column in range(columns):
                    x = -width // 2 + column * (cut[0] + spacing[0])
                    y = -height // 2 + row * (cut[1] + spacing[1])
                    rects.append((cut_layer, x, y, x + cut[0], y + cut[1]))
            self.vias[name] = rects


# nets
class Statement:
    """One routed element: a wire, a via or a patch, with its text."""

    def __init__(self, text, layer, points, via, patch, width):
        self.text = text
        self.layer = layer
        self.points = points
        self.via = via
        self.patch = patch
        self.width = width

    def rects(self, technology):
        found = []
        if len(self.points) >= 2:
            half = self.width // 2
            for (x1, y1, e1), (x2, y2, e2) in zip(self.points, self.points[1:]):
                start = half if e1 is None else e1
                end = half if e2 is None else e2
                if x1 == x2:
                    low, high = (y1, y2) if y1 <= y2 else (y2, y1)
                    ext_low, ext_high = (start, end) if y1 <= y2 else (end, start)
                    found.append((self.layer, x1 - half, low - ext_low, x1 + half, high + ext_high))
                else:
                    low, high = (x1, x2) if x1 <= x2 else (x2, x1)
                    ext_low, ext_high = (start, end) if x1 <= x2 else (end, start)
                    found.append((self.layer, low - ext_low, y1 - half, high + ext_high, y1 + half))
        x, y, _ = self.points[-1]
        if self.via:
            if self.via not in technology.vias:
                fail(f"unknown via {self.via}")
            found += [(layer, x + a, y + b, x + c, y + d) for layer, a, b, c, d in technology.vias[self.via]]
        if self.patch:
            a, b, c, d = self.patch
            found.append((self.layer, x + a, y + b, x + c, y + d))
        return found


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)")


def parse_routing(name, body, technology, rule_widths):
    statements = []
    rule = None
    found = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
    if found:
        rule = found.group(1)
    routed = re.search(r"\+ ROUTED (.*)$", body, re.S)
    if not routed:
        return statements
    for piece in re.split(r"\s+NEW\s+", routed.group(1)):
        piece = " ".join(piece.split())
        piece = re.sub(r"\s*\+ (SHAPE|USE|SOURCE|WEIGHT|PROPERTY).*$", "", piece)
        found = re.match(r"^(\w+)(?: TAPER)? (.*)$", piece)
        if not found:
            fail(f"net {name}: unread routing '{piece}'")
        layer, rest = found.groups()
        tapered = " TAPER" in piece[: len(layer) + 7]
        points = []
        previous = None
        for match in POINT.finditer(rest):
            x = previous[0] if match.group(1) == "*" else int(match.group(1))
            y = previous[1] if match.group(2) == "*" else int(match.group(2))
            extension = int(match.group(3)) if match.group(3) else None
            points.append((x, y, extension))
            previous = (x, y)
        tail = POINT.sub(" ", rest).split()
        via = None
        patch = None
        if tail and tail[0] == "RECT":
            patch = tuple(int(value) for value in re.findall(r"-?\d+", rest.split("RECT", 1)[1])[:4])
        elif tail:
            via = tail[0]
            if len(tail) != 1:
                fail(f"net {name}: unread routing '{piece}'")
        if not points:
            fail(f"net {name}: routing without a point '{piece}'")
        width = technology.width.get(layer, 0)
        if rule and not tapered and layer in rule_widths.get(rule, {}):
            width = rule_widths[rule][layer]
        statements.append(Statement(piece, layer, points, via, patch, width))
    return statements


class Design:
    def __init__(self, path, technology):
        self.text = open(path).read()
        technology.add_generated(self.text)
        self.technology = technology
        self.rule_widths = defaultdict(dict)
        section = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", self.text, re.S | re.M)
        if section:
            for found in re.finditer(r"- (\S+)(.*?);", section.group(1), re.S):
                for layer, width in re.findall(r"\+ LAYER (\w+) WIDTH (\d+)", found.group(2)):
                    self.rule_widths[found.group(1)][layer] = int(width)
        start = self.text.index("\nNETS ")
        end = self.text.index("\nEND NETS", start)
        self.nets_start = start
        self.nets_end = end
        self.nets = {}
        self.order = []
        self.spans = {}
        for found in re.finditer(r"\n(\s*- (\S+) .*?;)(?=\s*\n)", self.text[start:end], re.S):
            name = found.group(2)
            self.nets[name] = found.group(1)
            self.order.append(name)
        self.parsed = {}

    def routing(self, name):
        if name not in self.parsed:
            body = self.nets[name]
            self.parsed[name] = parse_routing(name, body[:-1], self.technology, self.rule_widths)
        return self.parsed[name]

    def connections(self, name):
        head = re.split(r"\+ (ROUTED|USE|NONDEFAULTRULE)", self.nets[name], maxsplit=1)[0]
        return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def overlaps(a, b):
    return a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def lower_components(statements, technology):
    """Groups of li1 and met1 shapes joined to each other, with their statements."""
    items = []
    for index, statement in enumerate(statements):
        for rect in statement.rects(technology):
            if rect[0] in LOWER:
                items.append((index, rect))
    parent = list(range(len(statements)))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    lower = sorted({index for index, _ in items})
    for position, (index, rect) in enumerate(items):
        for other_index, other in items[position + 1:]:
            if rect[0] == other[0] and overlaps(rect, other):
                parent[root(index)] = root(other_index)
    # a via joins its own layers, so statements of one via are one node already
    groups = defaultdict(list)
    for index in lower:
        groups[root(index)].append(index)
    return list(groups.values())


def landing_summary(statements, component):
    contacts = [statements[index] for index in component if statements[index].via and statements[index].via.startswith("L1M1")]
    vias = [statements[index] for index in component if statements[index].via and statements[index].via.startswith("M1M2")]
    return contacts, vias


def read_list(path):
    with open(path) as text:
        return [line.strip() for line in text if line.strip() and not line.startswith("#")]


def read_pins(path):
    pins = defaultdict(list)
    with open(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            net, instance, pin, *box = line.rstrip("\n").split("\t")
            pins[net].append((instance, pin, tuple(int(value) for value in box)))
    return pins


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def pin_stubs(design, net, pins):
    """Each pin of the net with the lower groups that reach it, and the pins that share a group."""
    technology = design.technology
    statements = design.routing(net)
    stubs = {(instance, pin): [] for instance, pin, _ in pins}
    for component in lower_components(statements, technology):
        contacts, vias = landing_summary(statements, component)
        reached = set()
        for contact in contacts:
            point = contact.points[-1][:2]
            for instance, pin, box in pins:
                if inside(point, box):
                    reached.add((instance, pin))
        if not contacts:
            rects = [rect for index in component for rect in statements[index].rects(technology) if rect[0] == "met1"]
            for instance, pin, box in pins:
                if any(overlaps(("met1", *box), rect) for rect in rects):
                    reached.add((instance, pin))
        for key in reached:
            stubs[key].append((component, len(reached), len(vias)))
    return statements, stubs


def own_stub(entries):
    return bool(entries) and all(shared == 1 and vias >= 1 for _, shared, vias in entries)


def command_landings(arguments):
    technology = Technology(arguments.tlef)
    design = Design(arguments.def_file, technology)
    pins = read_pins(arguments.pins)
    failed = 0
    spares = defaultdict(lambda: True)
    counted = 0
    for net in read_list(arguments.nets):
        if net not in design.nets:
            print(f"FAIL  {net}: not in {arguments.def_file}")
            failed += 1
            continue
        if net not in pins:
            print(f"FAIL  {net}: no pins listed")
            failed += 1
            continue
        _, stubs = pin_stubs(design, net, pins[net])
        for (instance, pin), entries in stubs.items():
            counted += 1
            good = own_stub(entries)
            if instance.startswith(arguments.spare_prefix):
                spares[instance] &= good
            elif not good:
                failed += 1
                print(f"FAIL  {net}: {instance}/{pin} is not reached by a stub of its own")
    usable = sorted(name for name, good in spares.items() if good)
    print(f"eco_wiring: {counted} pins checked, {failed} pins of the design without a stub of their own, "
          f"{len(usable)} of {len(spares)} spare cells with a stub on every pin")
    if arguments.usable:
        with open(arguments.usable, "w") as out:
            out.write("# spare cells with a stub of its own on every pin; written by scripts/eco_wiring.py\n")
            out.write("\n".join(usable) + "\n")
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    landings = commands.add_parser("landings")
    landings.add_argument("--tlef", required=True)
    landings.add_argument("--def", dest="def_file", required=True)
    landings.add_argument("--nets", required=True)
    landings.add_argument("--pins", required=True)
    landings.add_argument("--spare-prefix", default="spare_")
    landings.add_argument("--usable")
    arguments = parser.parse_args()
    if arguments.command == "landings":
        command_landings(arguments)


if __name__ == "__main__":
    main()
