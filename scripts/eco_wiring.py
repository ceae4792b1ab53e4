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
        for found in re.finditer(r"\n(\s*- (\S+) .*?;)(?=\s*\n)", self.text[start:end + 1], re.S):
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


def read_changes(path):
    changes = defaultdict(list)
    with open(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            net, instance, pin, start_net, *box = line.rstrip("\n").split("\t")
            changes[net].append((instance, pin, start_net, tuple(int(value) for value in box)))
    return changes


def net_stubs(design, net, entries):
    """The stubs of a changed net's pins in the start layout: their statements, and one via top
    for each group of li1 and met1 that they stand on. A group may join several pins only if they
    all stay on this net, since no metal-only change can cut met1."""
    technology = design.technology
    groups = {}
    for instance, pin, start_net, box in entries:
        if start_net not in design.nets:
            fail(f"{instance}/{pin}: its start net {start_net} is not in the start layout")
        statements = design.routing(start_net)
        found = False
        for component in lower_components(statements, technology):
            contacts, vias = landing_summary(statements, component)
            if contacts:
                reached = any(inside(contact.points[-1][:2], box) for contact in contacts)
            else:
                rects = [rect for index in component for rect in statements[index].rects(technology) if rect[0] == "met1"]
                reached = any(overlaps(("met1", *box), rect) for rect in rects)
            if reached:
                found = True
                groups[(start_net, tuple(sorted(component)))] = (statements, component, contacts, vias)
        if not found:
            fail(f"{instance}/{pin} on {start_net} has no stub in the start layout")
    boxes = [box for _, _, _, box in entries]
    texts = []
    tops = []
    for (start_net, _), (statements, component, contacts, vias) in groups.items():
        for contact in contacts:
            if not any(inside(contact.points[-1][:2], box) for box in boxes):
                fail(f"net {net}: a met1 group of {start_net} also joins a pin that leaves the net")
        texts += [statements[index].text for index in sorted(component)]
        if vias:
            x, y, _ = vias[0].points[-1]
            for layer, a, b, c, d in technology.vias[vias[0].via]:
                if layer == "met2":
                    tops.append((x + a, y + b, x + c, y + d))
        elif len(groups) > 1:
            fail(f"net {net}: a met1 group of {start_net} has no via to join the net's other pins")
    return texts, tops


def section(text, name):
    found = re.search(rf"^{name} \d+ ;.*?^END {name}\n", text, re.S | re.M)
    return found.group(0) if found else ""


def command_scratch(arguments):
    technology = Technology(arguments.tlef)
    start = Design(arguments.start, technology)
    bound = Design(arguments.bound, technology)
    changes = read_changes(arguments.changes)
    pins = []
    for net, entries in sorted(changes.items()):
        _, tops = net_stubs(start, net, entries)
        pins += [(net, top) for top in tops]
    margin = round(arguments.margin * 1000)
    x1 = min(top[0] for _, top in pins) - margin
    y1 = min(top[1] for _, top in pins) - margin
    x2 = max(top[2] for _, top in pins) + margin
    y2 = max(top[3] for _, top in pins) + margin
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", start.text).groups()]
    x1, y1, x2, y2 = max(x1, die[0]), max(y1, die[1]), min(x2, die[2]), min(y2, die[3])

    # every other wire in the window, as blockages
    held = set(start.nets) & set(bound.nets) - set(changes)
    coordinate = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)")
    blockages = []
    for net in held:
        body = start.nets[net]
        if "+ ROUTED" not in body:
            continue
        if not any(x1 - 5000 <= int(x) <= x2 + 5000 and y1 - 5000 <= int(y) <= y2 + 5000 for x, y in coordinate.findall(body)):
            continue
        for statement in start.routing(net):
            for rect in statement.rects(technology):
                if rect[0] in HELD and rect[1] < x2 and rect[3] > x1 and rect[2] < y2 and rect[4] > y1:
                    blockages.append(rect)
    for layer in ("met2", "met3", "met4"):
        for box in ((die[0], die[1], die[2], y1), (die[0], y2, die[2], die[3]), (die[0], y1, x1, y2), (x2, y1, die[2], y2)):
            if box[0] < box[2] and box[1] < box[3]:
                blockages.append((layer, *box))

    head = start.text[: start.text.index("\nDIEAREA")]
    head = re.sub(r"^DESIGN \S+ ;", "DESIGN eco_scratch ;", head, flags=re.M)
    out = [head, "\n" + re.search(r"^DIEAREA.*$", start.text, re.M).group(0) + "\n\n"]
    out.append(section(start.text, "VIAS") + "\n")
    macros = [line for line in section(start.text, "COMPONENTS").splitlines()[1:-1] if arguments.macro in line]
    out.append(f"COMPONENTS {len(macros)} ;\n" + "\n".join(macros) + "\nEND COMPONENTS\n\n")
    supply = re.findall(r"^\s*- (?:VDD|VSS) \+ NET (?:VDD|VSS) .*?;\s*$", section(start.text, "PINS"), re.S | re.M)
    out.append(f"PINS {len(supply) + len(pins)} ;\n" + "\n".join(entry.rstrip() for entry in supply) + "\n")
    pin_names = defaultdict(list)
    for number, (net, top) in enumerate(pins):
        name = f"eco_pin_{number}"
        pin_names[net].append(name)
        cx, cy = (top[0] + top[2]) // 2, (top[1] + top[3]) // 2
        out.append(f"    - {name} + NET {net} + DIRECTION INOUT + USE SIGNAL\n"
                   f"      + PORT\n        + LAYER met2 ( {top[0] - cx} {top[1] - cy} ) ( {top[2] - cx} {top[3] - cy} )\n"
                   f"        + FIXED ( {cx} {cy} ) N ;\n")
    out.append("END PINS\n\n")
    out.append(f"BLOCKAGES {len(blockages)} ;\n")
    for layer, a, b, c, d in blockages:
        out.append(f"    - LAYER {layer} RECT ( {a} {b} ) ( {c} {d} ) ;\n")
    out.append("END BLOCKAGES\n\n")
    out.append(section(start.text, "SPECIALNETS") + "\n")
    routed = [net for net in sorted(pin_names) if len(pin_names[net]) > 1]
    out.append(f"NETS {len(routed)} ;\n")
    for net in routed:
        out.append(f"    - {net} " + " ".join(f"( PIN {name} )" for name in pin_names[net]) + " + USE SIGNAL ;\n")
    out.append("END NETS\n\nEND DESIGN\n")
    with open(arguments.out, "w") as text:
        text.write("".join(out))
    print(f"eco_wiring: {len(routed)} nets with {len(pins)} pins to route in a window of "
          f"{(x2 - x1) / 1000:.1f} x {(y2 - y1) / 1000:.1f} um, {len(blockages)} held shapes")


def command_splice(arguments):
    technology = Technology(arguments.tlef)
    start = Design(arguments.start, technology)
    bound = Design(arguments.bound, technology)
    routed = Design(arguments.routed, technology)
    changes = read_changes(arguments.changes)
    for name in ("COMPONENTS", "SPECIALNETS", "PINS", "BLOCKAGES"):
        if section(start.text, name) != section(bound.text, name):
            fail(f"the {name} of {arguments.bound} differ from the start layout's")
    for net in bound.order:
        if net not in changes and net in start.nets and bound.nets[net] != start.nets[net]:
            fail(f"net {net} keeps its pins but its wiring differs from the start layout")
    replaced = {}
    lower_layers = set()
    for net, entries in changes.items():
        if net not in bound.nets:
            fail(f"changed net {net} is not in {arguments.bound}")
        texts, tops = net_stubs(start, net, entries)
        if len(tops) > 1 and net in routed.nets:
            statements = list(routed.routing(net))
            for statement in statements:
                if statement.layer not in UPPER_ROUTING:
                    lower_layers.add(statement.layer)
                texts.append(statement.text)
            # the route meets each pin somewhere on its met2 shape. A route that passes over the
            # via's centre is split there, and one that ends beside it gets a met2 jog to it, so
            # that the join is a shared point, as the checks read it
            for top in tops:
                centre = ((top[0] + top[2]) // 2, (top[1] + top[3]) // 2)
                met2 = [statement for statement in statements if statement.layer == "met2" and len(statement.points) == 2]
                if any(centre in [point[:2] for point in statement.points] for statement in met2):
                    continue
                # the point of a met2 wire or via nearest the centre, if it lies on the pin
                best = None
                for statement in statements:
                    if statement.via and statement.via.startswith("M2M3"):
                        point = statement.points[-1][:2]
                        candidate = (abs(point[0] - centre[0]) + abs(point[1] - centre[1]), point, None)
                    elif statement in met2:
                        (x1, y1, _), (x2, y2, _) = statement.points
                        point = (min(max(centre[0], min(x1, x2)), max(x1, x2)), min(max(centre[1], min(y1, y2)), max(y1, y2)))
                        candidate = (abs(point[0] - centre[0]) + abs(point[1] - centre[1]), point, statement)
                    else:
                        continue
                    if inside(candidate[1], top) and (best is None or candidate[0] < best[0]):
                        best = candidate
                if best is None:
                    fail(f"changed net {net}: its route does not reach the pin at {centre}")
                _, (x, y), wire = best
                if wire is not None and (x, y) not in [point[:2] for point in wire.points]:
                    if any(point[2] is not None for point in wire.points):
                        fail(f"changed net {net}: a wire with extensions passes over the pin at {centre}")
                    (x1, y1, _), (x2, y2, _) = wire.points
                    texts.remove(wire.text)
                    statements.remove(wire)
                    for a, b in (((x1, y1), (x, y)), ((x, y), (x2, y2))):
                        piece = Statement(f"met2 ( {a[0]} {a[1]} ) ( {b[0]} {b[1]} )", "met2",
                                          [(*a, None), (*b, None)], None, None, wire.width)
                        statements.append(piece)
                        texts.append(piece.text)
                if x != centre[0]:
                    texts.append(f"met2 ( {x} {y} ) ( {centre[0]} * )")
                if y != centre[1]:
                    texts.append(f"met2 ( {centre[0]} {y} ) ( * {centre[1]} )")
        elif len(tops) > 1:
            fail(f"changed net {net} was not routed")
        head = re.split(r"\s\+ (?:ROUTED|USE)", bound.nets[net], maxsplit=1)[0]
        use = re.search(r"\+ USE \w+", bound.nets[net])
        body = head + (" " + use.group(0) if use else "")
        if texts:
            body += "\n      + ROUTED " + "\n      NEW ".join(texts)
        replaced[net] = body + " ;"
    if lower_layers:
        fail(f"the scratch route used {sorted(lower_layers)}, below met2")
    nets = bound.text[bound.nets_start:bound.nets_end]
    for net, body in replaced.items():
        if nets.count(bound.nets[net]) != 1:
            fail(f"net {net} is not found once in {arguments.bound}")
        nets = nets.replace(bound.nets[net], body)
    with open(arguments.out, "w") as text:
        text.write(bound.text[: bound.nets_start] + nets + bound.text[bound.nets_end:])
    print(f"eco_wiring: {len(replaced)} changed nets take their start stubs and new wiring on met2 to met4")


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
    scratch = commands.add_parser("scratch")
    splice = commands.add_parser("splice")
    for command in (scratch, splice):
        command.add_argument("--tlef", required=True)
        command.add_argument("--start", required=True)
        command.add_argument("--bound", required=True)
        command.add_argument("--changes", required=True)
        command.add_argument("--out", required=True)
    scratch.add_argument("--margin", type=float, default=60.0)
    scratch.add_argument("--macro", default="sky130_sram_2kbyte_1rw1r_32x512_8")
    splice.add_argument("--routed", required=True)
    arguments = parser.parse_args()
    {"landings": command_landings, "scratch": command_scratch, "splice": command_splice}[arguments.command](arguments)


if __name__ == "__main__":
    main()
