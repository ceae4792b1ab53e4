#!/usr/bin/env python3
import argparse
import os
import re
import sys

TOP = "lcs"
CORNERS = {
    "ss": (1.60, 100.0),
    "tt": (1.80, 25.0),
    "ff": (1.95, -40.0),
}
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]

# Paths that only the flat timing holds, because the mode's constraints cut
# them and the model leaves them out: setup from the scan inputs in func, and
# hold from the asynchronous resets in both modes.
ONE_SIDED = {
    "func": [("scan_in[*", "max"), ("rst_n", "min"), ("presetn", "min")],
    "shift": [("rst_n", "min"), ("presetn", "min")],
}

# ports whose budgets the mode times, so both the layout and the model must hold their setup and
# hold checks
TIMED = {
    "func": [],
    "shift": ["scan_en", "scan_in[*", "scan_out[*"],
}

failures = []


def report(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def read(path):
    if not os.path.isfile(path):
        report(False, f"{path} is missing")
        return None
    with open(path) as file:
        return file.read()


def netlist_ports(text):
    header = re.search(r"\bmodule\s+" + TOP + r"\s*\((.*?)\);(.*?)\n\s*(wire|sky130|endmodule)", text, re.S)
    if header is None:
        return None
    ports = []
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", header.group(2), re.M):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports.append((f"{name}[{bit}]", direction, name, int(high), int(low)))
        else:
            ports.append((name, direction, name, None, None))
    return ports


def def_pins(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for layer, x0, y0, x1, y1, px, py in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N",
                entry):
            shapes.append((layer, round((int(px) + int(x0)) / units, 3), round((int(py) + int(y0)) / units, 3),
                           round((int(px) + int(x1)) / units, 3), round((int(py) + int(y1)) / units, 3)))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    return die, pins


def def_straps(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S).group(1)
    straps = {}
    for net in ("VDD", "VSS"):
        body = re.search(r"- " + net + r" (.*?);(\n|$)", section, re.S)
        found = set()
        if body:
            for width, x0, y in re.findall(r"met5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \)", body.group(1)):
                found.add((int(y) / units, int(width) / units))
        straps[net] = found
    return straps


def lef_macro(text):
    macro = re.search(r"\nMACRO " + TOP + r"\n(.*?)\nEND " + TOP, text, re.S)
    if macro is None:
        return None
    body = macro.group(1)
    size = [float(value) for value in re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", body).groups()]
    pins = {}
    for name, pin in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", body, re.S):
        use = re.search(r"USE (\w+) ;", pin)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END", pin, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer,) + tuple(round(float(value), 3) for value in words[1:5]))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    obstruction = {}
    obs = re.search(r"\n  OBS\n(.*?)\n  END", body, re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                obstruction.setdefault(layer, [])
            elif words[:1] == ["RECT"]:
                obstruction[layer].append(tuple(float(value) for value in words[1:5]))
    return size, pins, obstruction


def liberty_pins(text):
    cell = re.search(r"\bcell\s*\(\s*\"?" + TOP + r"\"?\s*\)", text)
    if cell is None:
        return None
    return set(re.findall(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)", text[cell.end():]))


def liberty_condition(text):
    voltage = re.search(r"\bnom_voltage\s*:\s*([-0-9.]+)", text)
    temperature = re.search(r"\bnom_temperature\s*:\s*([-0-9.]+)", text)
    if voltage is None or temperature is None:
        return None
    return float(voltage.group(1)), float(temperature.group(1))


def spef_capacitance(path):
    total = 0.0
    nets = 0
    design = None
    unit = None
    with open(path) as file:
        for line in file:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*C_UNIT "):
                words = line.split()
                unit = float(words[1]) * {"FF": 1e-15, "PF": 1e-12}[words[2].upper()]
            elif line.startswith("*D_NET "):
                total += float(line.split()[2])
                nets += 1
    return design, nets, total * unit if unit else None


SUPPLY_PINS = {"VPWR": "VDD", "VPB": "VDD", "vccd1": "VDD", "VGND": "VSS", "VNB": "VSS", "vssd1": "VSS"}


def def_components(text):
    section = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    components = {}
    for name, master in re.findall(r"^\s+- (\S+) (\S+)", section.group(2), re.M):
        components[name.replace("\\", "")] = master
    return int(section.group(1)), components


def power_netlist_cells(text):
    cells = {}
    misconnected = []
    current = None
    for line in text.splitlines():
        head = re.match(r"^ (\S+) (\\?\S+)\s+\(", line)
        if head and head.group(1) not in ("wire", "input", "output", "inout", "assign"):
            current = head.group(2).lstrip("\\")
            cells[current] = head.group(1)
        if current is not None:
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", line):
                if pin in SUPPLY_PINS and net.strip() != SUPPLY_PINS[pin]:
                    misconnected.append(f"{current}/{pin} on {net.strip()}")
            if line.rstrip().endswith(");"):
                current = None
    return cells, misconnected


def plant_power_fault(text):
    return text.replace(".VPWR(VDD)", ".VPWR(VSS)", 1)


def plant_faults(text):
    first = re.search(r"(\n  PIN (?!VDD|VSS)\S+\n.*?RECT +)([0-9.]+)( +)([0-9.]+)( +)([0-9.]+)( +)([0-9.]+)", text, re.S)
    moved = "".join([first.group(1), f"{float(first.group(2)):.3f}", first.group(3),
                     f"{float(first.group(4)) + 1:.3f}", first.group(5), first.group(6), first.group(7),
                     f"{float(first.group(8)) + 1:.3f}"])
    text = text[:first.start()] + moved + text[first.end():]
    return re.sub(r"(\n  OBS\n)", r"\1    LAYER met5 ;\n     RECT  0 0 10 10 ;\n", text, count=1)


def check_views(args):
    layout = read(args.layout_def)
    netlist = read(os.path.join(args.views, TOP + ".v"))
    abstract = read(os.path.join(args.views, TOP + ".lef"))
    power_netlist = read(os.path.join(args.views, TOP + "_pg.v"))
    for name in [TOP + ".gds", TOP + ".def"] + [f"{TOP}_{mode}.sdc" for mode in args.modes]:
        path = os.path.join(args.views, name)
        report(os.path.isfile(path) and os.path.getsize(path) > 0, f"{path} is written")
    if layout is None or netlist is None or abstract is None or power_netlist is None:
        return

    die, pins = def_pins(layout)
    ports = netlist_ports(netlist)
    signal_pins = {name for name, (use, _) in pins.items() if use not in ("POWER", "GROUND")}
    report(ports is not None and {port[0] for port in ports} == signal_pins,
           f"netlist ports equal the layout's {len(signal_pins)} signal pins")

    if args.plant:
        abstract = plant_faults(abstract)
    macro = lef_macro(abstract)
    if macro is None:
        report(False, f"the abstract has no macro {TOP}")
        return
    size, lef_pins, obstruction = macro
    width, height = die[2] - die[0], die[3] - die[1]
    report(abs(size[0] - width) < 0.001 and abs(size[1] - height) < 0.001,
           f"abstract size {size[0]} x {size[1]} equals the die {width:.3f} x {height:.3f}")
    report(set(lef_pins) == set(pins), f"abstract pins equal the layout's {len(pins)} pins")
    moved = [name for name in signal_pins if name in lef_pins and sorted(lef_pins[name][1]) != sorted(pins[name][1])]
    report(not moved, f"every signal pin of the abstract has the layout's layer and shape"
           + (f" ({len(moved)} differ, first {sorted(moved)[0]})" if moved else ""))

    straps = def_straps(layout)
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        shapes = lef_pins.get(net, (None, []))
        spans = {(round((shape[2] + shape[4]) / 2, 2), round(shape[4] - shape[2], 2))
                 for shape in shapes[1] if shape[0] == "met5" and shape[1] == 0 and abs(shape[3] - width) < 0.001}
        expected = {(round(y, 2), round(strap_width, 2)) for y, strap_width in straps[net]}
        report(shapes[0] == use and spans == expected and len(expected) > 0,
               f"{net} is a {use.lower()} pin with the layout's {len(expected)} met5 straps across the die")

    for layer in SIGNAL_LAYERS:
        whole = any(abs(rect[0]) < 0.001 and abs(rect[1]) < 0.001 and abs(rect[2] - width) < 0.001
                    and abs(rect[3] - height) < 0.001 for rect in obstruction.get(layer, []))
        report(whole, f"{layer} is obstructed over the whole die")
    report("met5" not in obstruction, "met5 has no obstruction beside the supply pins")

    if args.plant:
        power_netlist = plant_power_fault(power_netlist)
    count, components = def_components(layout)
    cells, misconnected = power_netlist_cells(power_netlist)
    report(len(components) == count and cells == components,
           f"netlist with supplies holds the layout's {count} cells, each of its master"
           + (f" ({len(set(cells.items()) ^ set(components.items()))} differ)" if cells != components else ""))
    report(not misconnected, "every supply pin of the netlist with supplies is on its own net"
           + (f" ({len(misconnected)} are not, first {misconnected[0]})" if misconnected else ""))
    report(re.search(r"\bmodule\s+" + TOP + r"\s*\(", power_netlist) is not None
           and re.search(r"\binout\s+VDD\s*;", power_netlist) is not None
           and re.search(r"\binout\s+VSS\s*;", power_netlist) is not None,
           "netlist with supplies has VDD and VSS ports")

    port_names = {port[0] for port in ports}
    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(args.views, f"{TOP}_{mode}_{corner}.lib")
            text = read(path)
            if text is None:
                continue
            names = liberty_pins(text)
            report(names == port_names, f"{path}: pins equal the netlist's {len(port_names)} ports")
            condition = liberty_condition(text)
            report(condition == CORNERS[corner],
                   f"{path}: nominal {condition} is the {corner} corner's {CORNERS[corner]}")

    capacitance = {}
    for corner in args.corners:
        path = os.path.join(args.views, f"{TOP}_{corner}.spef")
        if not os.path.isfile(path):
            report(False, f"{path} is missing")
            continue
        design, nets, total = spef_capacitance(path)
        report(design == TOP and nets > 0 and total, f"{path}: design {design}, {nets} nets, {total} F in all")
        capacitance[corner] = total
    if all(corner in capacitance for corner in ("ss", "tt", "ff")):
        report(capacitance["ss"] > capacitance["tt"] > capacitance["ff"],
               "wire capacitance falls from the maximum to the minimum RC rules")


def read_slacks(path):
    text = read(path)
    if text is None:
        return None
    slacks = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) != 3 or words[1] not in ("max", "min"):
            report(False, f"{path}: unread line {line!r}")
            continue
        slacks[(words[0], words[1])] = None if words[2] == "none" else float(words[2])
    return slacks


def check_slacks(args):
    flat = read_slacks(args.flat)
    model = read_slacks(args.model)
    if flat is None or model is None:
        return
    report(set(flat) == set(model) and len(flat) > 0,
           f"{args.model}: the model and the layout have the same {len(flat)} port checks")
    required = [key for key in sorted(flat) if any(
        key[0] == pattern or pattern.endswith("*") and key[0].startswith(pattern[:-1]) for pattern in TIMED[args.mode])]
    untimed = [f"{key[0]} {key[1]}" for key in required if flat[key] is None or model.get(key) is None]
    if TIMED[args.mode]:
        report(required and not untimed,
               f"{args.model}: the mode's {len(required)} scan port checks are timed in the model and the layout"
               + (f" ({len(untimed)} are not: {', '.join(untimed[:4])})" if untimed else ""))
    allowed = ONE_SIDED[args.mode]
    # A model that reads a port's slack lower than the layout makes the top
    # over-protect it, which costs margin but hides nothing, so pessimism is
    # allowed twice the optimism.
    compared = 0
    worst = (0.0, None)
    worst_pessimism = (0.0, None)
    for key in sorted(set(flat) & set(model)):
        if flat[key] is None and model[key] is None:
            continue
        if flat[key] is None or model[key] is None:
            expected = model[key] is None and any(
                key[1] == delay and (key[0] == pattern or pattern.endswith("*") and key[0].startswith(pattern[:-1]))
                for pattern, delay in allowed)
            report(expected, f"{key[0]} {key[1]}: a path in the " + ("layout" if model[key] is None else "model")
                   + " only" + (", cut by the mode's constraints" if expected else ""))
            continue
        compared += 1
        optimism = model[key] - flat[key]
        if optimism > worst[0]:
            worst = (optimism, key)
        if -optimism > worst_pessimism[0]:
            worst_pessimism = (-optimism, key)
        if optimism > args.tolerance or -optimism > 2 * args.tolerance:
            report(False, f"{key[0]} {key[1]}: slack {model[key]:.4f} ns in the model, "
                   f"{flat[key]:.4f} ns in the layout")
    report(compared > 0 and worst[0] <= args.tolerance and worst_pessimism[0] <= 2 * args.tolerance,
           f"{args.model}: {compared} port slacks at most {args.tolerance} ns above the layout's and "
           f"{2 * args.tolerance:g} ns below, worst above "
           + (f"{worst[0]:.4f} ns at {worst[1][0]} {worst[1][1]}" if worst[1] else "0")
           + ", worst below "
           + (f"{worst_pessimism[0]:.4f} ns at {worst_pessimism[1][0]} {worst_pessimism[1][1]}"
              if worst_pessimism[1] else "0"))


def read_group_slacks(path):
    text = read(path)
    if text is None:
        return None, None
    groups = {}
    unconstrained = None
    for line in text.splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "unconstrained":
            unconstrained = int(words[1])
        elif len(words) == 3 and words[1] in ("max", "min"):
            groups.setdefault((words[0], words[1]), []).append(float(words[2]))
        else:
            report(False, f"{path}: unread line {line!r}")
    return groups, unconstrained


def check_sdc(args):
    original, original_free = read_group_slacks(args.original)
    resolved, resolved_free = read_group_slacks(args.resolved)
    if original is None or resolved is None:
        return
    report(original_free == 0 and resolved_free == 0,
           f"no unconstrained endpoint with either constraints ({original_free}, {resolved_free})")
    report(set(original) == set(resolved) and len(original) > 0,
           f"{args.resolved}: the same {sum(len(slacks) for slacks in original.values())} path groups and port checks")
    worst = 0.0
    for key in sorted(set(original) & set(resolved)):
        first, second = sorted(original[key]), sorted(resolved[key])
        if len(first) != len(second):
            report(False, f"{key[0]} {key[1]}: {len(first)} paths with the original, {len(second)} resolved")
            continue
        worst = max([worst] + [abs(a - b) for a, b in zip(first, second)])
    report(worst <= args.tolerance,
           f"{args.resolved}: worst slack of every path group and port within {args.tolerance} ns of the original's, "
           f"worst difference {worst:.4f} ns")


def write_wrapper(args):
    text = read(args.netlist)
    if text is None:
        return
    ports = netlist_ports(text)
    if not ports:
        report(False, f"{args.netlist}: no ports of module {TOP}")
        return
    buses = []
    for _, direction, name, high, low in ports:
        if (direction, name, high, low) not in buses:
            buses.append((direction, name, high, low))
    with open(args.out, "w") as file:
        file.write(f"module {TOP}_wrapper ({', '.join(bus[1] for bus in buses)});\n")
        for direction, name, high, low in buses:
            width = f" [{high}:{low}]" if high is not None else ""
            file.write(f"  {direction}{width} {name};\n")
        connections = ", ".join(f".{bus[1]}({bus[1]})" for bus in buses)
        file.write(f"  {TOP} u_block ({connections});\nendmodule\n")
    print(f"check_views: {args.out} wraps {len(buses)} ports")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
views = commands.add_parser("views")
views.add_argument("--views", required=True)
views.add_argument("--layout-def", required=True)
views.add_argument("--modes", nargs="+", required=True)
views.add_argument("--corners", nargs="+", required=True)
views.add_argument("--plant", action="store_true",
                   help="move a pin, obstruct met5 and put a supply pin on the other net before checking")
views.set_defaults(run=check_views)
slacks = commands.add_parser("slacks")
slacks.add_argument("--flat", required=True)
slacks.add_argument("--model", required=True)
slacks.add_argument("--mode", required=True, choices=sorted(ONE_SIDED))
slacks.add_argument("--tolerance", type=float, default=0.025)
slacks.set_defaults(run=check_slacks)
sdc = commands.add_parser("sdc")
sdc.add_argument("--original", required=True)
sdc.add_argument("--resolved", required=True)
sdc.add_argument("--tolerance", type=float, default=0.002)
sdc.set_defaults(run=check_sdc)
wrapper = commands.add_parser("wrapper")
wrapper.add_argument("--netlist", required=True)
wrapper.add_argument("--out", required=True)
wrapper.set_defaults(run=write_wrapper)

arguments = parser.parse_args()
arguments.run(arguments)
if failures:
    print(f"check_views: FAIL, {len(failures)} of the checks above failed")
    sys.exit(1)
print("check_views: PASS")
