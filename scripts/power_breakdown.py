#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

# units split one level further down
CONTAINERS = ("u_front", "u_search")

# cells that the layout steps added at the top level, by name
ADDED = [
    (r"(rebuffer)\d", "repair buffers"),
    (r"(remap)\d", "logic rebuilt by setup repair"),
    (r"(split|clone)\d", "loads split by setup repair"),
    (r"(load_slew|max_cap|max_length|wire)\d", "slew and capacitance repair"),
    (r"(hold)\d", "hold buffers"),
    (r"(input|output)\d", "port buffers"),
    (r"(antbuf|antload)\d", "antenna repair buffers"),
    (r"scan_enable_", "scan enable buffers"),
    (r"_\d+_$", "logic at the top level"),
]

# the report gives its figures unrounded
TOLERANCE_MW = 0.001


def fail(message):
    sys.exit(f"power_breakdown: FAIL {message}")


def note(message):
    print(f"power_breakdown: {message}", file=sys.stderr)


def unquote(value):
    value = value.strip()
    if len(value) >= 2 and value[0] == '"' and value[-1] == '"':
        return value[1:-1]
    return value


# liberty

LIBERTY_GROUP = re.compile(r"^(\w+)\s*\((.*?)\)\s*\{$")
LIBERTY_SIMPLE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?$")
LIBERTY_COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;?$")
BUS_RANGE = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.energies = defaultdict(list)
        self.sequential = False
        self.gate = False
        self.memory = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def kind(self):
        if self.memory:
            return "macro"
        if self.gate:
            return "gate"
        if self.sequential:
            return "register"
        inputs = self.inputs()
        outputs = self.outputs()
        if not inputs and not outputs:
            return "physical"
        if not outputs:
            return "diode"
        if not inputs and all(self.functions.get(pin) in ("0", "1") for pin in outputs):
            return "tie"
        if len(inputs) == 1 and len(outputs) == 1:
            function = self.functions.get(outputs[0], "").replace(" ", "").strip("()")
            if function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'"):
                return "buffer"
        return "logic"


def read_liberty(path, cells):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\[ \t]*\n", " ", text)
    scale = 1e-12
    stack = []
    cell = None
    bus = None
    bus_bits = []
    pins = []
    energy = None
    for number, raw in enumerate(text.split("\n"), 1):
        line = raw.strip()
        if not line:
            continue

        if line in ("}", "};"):
            if not stack:
                fail(f"{path}:{number}: closing brace outside any group")
            kind, name = stack.pop()
            if kind == "cell":
                cells[cell.name] = cell
                cell = None
            elif kind == "pin":
                pins = [bus] if bus else []
            elif kind == "bus" and cell is not None:
                direction = cell.pins.pop(bus, None)
                for bit in bus_bits:
                    if bit not in cell.pins and direction:
                        cell.pins[bit] = direction
                bus = None
                bus_bits = []
                pins = []
            elif kind == "internal_power" and energy is not None:
                if cell is not None and energy["values"]:
                    edges = list(energy["values"].values())
                    for pin in pins:
                        cell.energies[pin].append((energy["when"], sum(edges) / len(edges) * scale))
                energy = None
            continue

        group = LIBERTY_GROUP.match(line)
        if group:
            kind, name = group.groups()
            name = unquote(name.split(",")[0])
            stack.append((kind, name))
            if kind == "cell":
                cell = LibertyCell(name)
            elif cell is None:
                pass
            elif kind == "bus":
                bus = name
                pins = [name]
            elif kind == "pin":
                found = BUS_RANGE.match(name)
                if found:
                    base, high, low = found.group(1), int(found.group(2)), int(found.group(3))
                    pins = [f"{base}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    pins = [name]
                if bus:
                    bus_bits.extend(pins)
            elif kind in ("ff", "latch", "ff_bank", "latch_bank"):
                cell.sequential = True
            elif kind == "memory":
                cell.memory = True
            elif kind == "internal_power":
                energy = {"when": None, "values": {}}
            continue

        simple = LIBERTY_SIMPLE.match(line)
        if simple and ":" in line and not line.startswith("values"):
            attribute, value = simple.group(1), unquote(simple.group(2))
            if stack and stack[-1][0] == "library" and attribute == "voltage_unit":
                if value.lower() not in ("1v", "1.0v"):
                    fail(f"{path}:{number}: voltage unit {value}, not 1V")
            if cell is None:
                continue
            if attribute == "clock_gating_integrated_cell":
                cell.gate = True
            if not pins or stack[-1][0] not in ("pin", "bus", "internal_power"):
                continue
            if attribute == "direction" and stack[-1][0] != "internal_power":
                for pin in pins:
                    cell.pins[pin] = value
            elif attribute == "function" and stack[-1][0] == "pin":
                for pin in pins:
                    cell.functions[pin] = value
            elif attribute == "clock" and value == "true" and stack[-1][0] == "pin":
                cell.clock_pins.update(pins)
            elif attribute == "when" and stack[-1][0] == "internal_power":
                energy["when"] = value
            continue

        complex_attribute = LIBERTY_COMPLEX.match(line)
        if complex_attribute:
            attribute, arguments = complex_attribute.groups()
            if attribute == "capacitive_load_unit" and stack and stack[-1][0] == "library":
                amount, unit = [unquote(part) for part in arguments.split(",")]
                units = {"pf": 1e-12, "ff": 1e-15}
                if unit.lower() not in units:
                    fail(f"{path}:{number}: capacitance unit {unit} unknown")
                scale = float(amount) * units[unit.lower()]
            if attribute == "values" and energy is not None and len(stack) >= 2:
                edge, template = stack[-1]
                if edge in ("rise_power", "fall_power") and template == "scalar":
                    energy["values"][edge] = float(unquote(arguments))
            continue

        fail(f"{path}:{number}: cannot read the line: {line}")
    if stack:
        fail(f"{path}: {len(stack)} groups left open at the end")


class Condition:
    """Probability that a Liberty 'when' holds, each pin taken as independent
    with its own state probability, as the power run takes it."""

    def __init__(self, text, probability):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'&|+^()*01]", text)
        self.position = 0
        self.probability = probability
        self.text = text

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def evaluate(self):
        value = self.either()
        if self.peek() is not None:
            fail(f"cannot read the condition {self.text}")
        return value

    def either(self):
        value = self.exclusive()
        while self.peek() in ("|", "+"):
            self.take()
            other = self.exclusive()
            value = value + other - value * other
        return value

    def exclusive(self):
        value = self.both()
        while self.peek() == "^":
            self.take()
            other = self.both()
            value = value * (1 - other) + other * (1 - value)
        return value

    def both(self):
        value = self.single()
        while self.peek() not in (None, "|", "+", "^", ")"):
            if self.peek() in ("&", "*"):
                self.take()
            value *= self.single()
        return value

    def single(self):
        token = self.take()
        if token == "!":
            value = 1 - self.single()
        elif token == "(":
            value = self.either()
            if self.take() != ")":
                fail(f"unbalanced condition {self.text}")
        elif token in ("0", "1"):
            value = float(token)
        elif token is None or not re.match(r"[A-Za-z_]", token):
            fail(f"cannot read the condition {self.text}")
        else:
            value = self.probability(token)
        while self.peek() == "'":
            self.take()
            value = 1 - value
        return value


# sign-off folder

def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path} has no figure {key}")
    return report


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields instead of 6")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a power figure is not a number")
            # the power run adds its parts in single precision
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
            if fields[0] in instances:
                fail(f"{path}:{number}: {fields[0]} is listed twice")
            instances[fields[0]] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3)
    if not instances:
        fail(f"{path} lists no instances")
    return instances


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    activity = {}
    setter = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if setter or line.startswith("foreach"):
                setter.append(line)
                continue
            if not line.strip():
                continue
            found = ACTIVITY.match(line)
            if not found:
                fail(f"{path}:{number}: cannot read the line: {line[:120]}")
            try:
                activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                fail(f"{path}:{number}: a toggle rate or state probability is not a number")
    # names are instance.pin only while the setter maps the slashes to dots
    if not any("string map {\\\\ {} / .}" in line for line in setter):
        fail(f"{path}: the setter at its end no longer names pins instance.pin")
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def read_libraries(folder):
    path = folder / "power" / "power.tcl"
    found = re.search(r"set ::so::libs \[list (.*?)\]\n", path.read_text())
    if not found:
        fail(f"{path} names no Liberty files")
    cells = {}
    for name in re.findall(r'"([^"]+)"', found.group(1)):
        if not Path(name).is_file():
            fail(f"the power run's Liberty file {name} is missing")
        read_liberty(name, cells)
    return cells


def read_macro_addition(path, root):
    """[power] macro_mw of a sign-off configuration and the files it includes."""
    if not path.is_file():
        fail(f"no sign-off configuration {path}")
    with open(path, "rb") as text:
        settings = tomllib.load(text)
    addition = {}
    for included in settings.get("include", []):
        addition.update(read_macro_addition(root / included, root))
    given = settings.get("power", {}).get("macro_mw", {})
    if not isinstance(given, dict):
        fail(f"{path}: [power] macro_mw is not given by cell")
    addition.update(given)
    return addition


# netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)"
                   r"|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)"
                   r"|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


def read_netlist(path, top):
    stream = []
    for found in TOKEN.finditer(Path(path).read_text()):
        escaped, plain, number, comment, mark = found.groups()
        if comment:
            continue
        if escaped is not None or plain is not None:
            stream.append(("name", escaped if escaped is not None else plain))
        elif number is not None:
            stream.append(("number", number))
        else:
            stream.append(("mark", mark))
    instances = {}
    ports = {}
    position = 0

    def at(offset=0):
        return stream[position + offset][1] if position + offset < len(stream) else None

    def expect(value):
        nonlocal position
        if at() != value:
            fail(f"{path}: expected '{value}' and found '{at()}' at token {position}")
        position += 1

    def signal():
        nonlocal position
        kind, token = stream[position]
        position += 1
        if kind == "number":
            return None
        if kind != "name":
            fail(f"{path}: expected a net and found '{token}' at token {position}")
        if at() == "[" and at(2) == "]":
            token = f"{token}[{at(1)}]"
            position += 3
        return token

    def connection():
        nonlocal position
        if at() == ")":
            return []
        if at() != "{":
            return [signal()]
        position += 1
        bits = []
        while at() != "}":
            bits.append(signal())
            if at() == ",":
                position += 1
        position += 1
        return bits

    inside = False
    while position < len(stream):
        kind, token = stream[position]
        if not inside:
            if token == "module" and at(1) == top:
                inside = True
                while at() != ";":
                    position += 1
            position += 1
            continue
        if token == "endmodule":
            break

        if token in ("input", "output", "inout", "wire"):
            position += 1
            bits = [None]
            if at() == "[":
                high, low = int(at(1)), int(at(3))
                bits = range(min(high, low), max(high, low) + 1)
                position += 5
            while True:
                name = at()
                position += 1
                if token != "wire":
                    for bit in bits:
                        ports[name if bit is None else f"{name}[{bit}]"] = token
                if at() != ",":
                    break
                position += 1
            expect(";")
            continue

        if kind != "name" or token == "assign":
            fail(f"{path}: cannot read a statement that starts with '{token}' at token {position}")
        cell, name = token, at(1)
        position += 2
        if at() == "#":
            fail(f"{path}: instance {name} has parameters")
        expect("(")
        pins = {}
        while at() != ")":
            expect(".")
            pin = at()
            position += 1
            expect("(")
            bits = connection()
            expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if at() == ",":
                position += 1
        expect(")")
        expect(";")
        if name in instances:
            fail(f"{path}: instance {name} appears twice")
        instances[name] = (cell, pins)
    if not inside:
        fail(f"{path} has no module {top}")
    if not instances:
        fail(f"{path}: module {top} has no instances")
    return instances, ports


def read_def_nets(path, wanted):
    """Connections of the wanted nets in the NETS section of a DEF file."""
    nets = {}
    inside = False
    current = None
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not inside:
                inside = re.match(r"NETS \d+ ;", stripped) is not None
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                current = name if name in wanted else None
                if current:
                    nets[current] = set()
                connections = stripped[2 + len(stripped.split()[1]):]
            elif current:
                connections = stripped
            else:
                continue
            if current:
                head = re.split(r"(^|\s)[+;]", connections)[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    instance = None if instance == "PIN" else instance.replace("\\", "")
                    nets[current].add((instance, pin.replace("\\", "")))
                if re.search(r"(^|\s)[+;]", connections):
                    current = None
    if not inside:
        fail(f"{path} has no NETS section")
    return nets


# units

def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if parts[0] in CONTAINERS and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return re.sub(r"\d+$", "*", parts[0])


DUMMY = "(dummy loads)"


def unit_label(unit):
    if unit == DUMMY:
        return "dummy loads of the tree builder"
    return f"``{unit}``" if unit else "top level"


def unit_order(unit):
    return (unit == DUMMY, unit is None, unit or "")


def added_line(name):
    for pattern, line in ADDED:
        found = re.match(pattern, name)
        if found:
            return line, found.group(1) if found.groups() else None
    return "other cells at the top level", None


# clock trees

class ClockTree:
    def __init__(self, netlist, ports, cells):
        self.netlist = netlist
        self.cells = cells
        self.ports = ports
        self.loads = defaultdict(list)
        self.drivers = {}
        for name, (cell, pins) in netlist.items():
            library = cells.get(cell)
            if library is None:
                fail(f"cell {cell} of {name} is in none of the power run's Liberty files")
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = library.pins.get(pin)
                if direction is None:
                    fail(f"pin {pin} of {name} is not in the Liberty view of {cell}")
                if direction == "input":
                    self.loads[net].append((name, pin))
                elif direction == "output":
                    if net in self.drivers:
                        fail(f"net {net} has more than one driver")
                    self.drivers[net] = (name, pin)
        for port, direction in ports.items():
            if direction == "input":
                self.drivers[port] = (None, port)
            elif direction == "output":
                self.loads[port].append((None, port))
        self.buffers = {}
        self.gates = {}
        self.sinks = {}
        self.strays = []
        self.diodes = []
        self.nets = set()

    def trace(self, port):
        if self.ports.get(port) != "input":
            fail(f"the netlist has no input port {port}")
        self.walk(port, port, None, None, 0)

    def walk(self, net, clock, trunk, gate, depth):
        self.nets.add(net)
        below = Counter()
        for name, pin in self.loads.get(net, []):
            if name is None:
                self.strays.append((net, pin))
                continue
            cell, pins = self.netlist[name]
            library = self.cells[cell]
            kind = library.kind()
            if name in self.buffers or name in self.gates:
                fail(f"the clock reaches {name} twice")
            if kind == "buffer":
                record = {"clock": clock, "trunk": trunk, "gate": gate, "depth": depth}
                self.buffers[name] = record
                next_trunk = name if name.startswith("clk_trunk_") else trunk
                output = pins.get(library.outputs()[0])
                record["dummy"] = not output or not self.loads.get(output)
                record["sinks"] = self.walk(output, clock, next_trunk, gate, depth + 1) if output else Counter()
                below += record["sinks"]
            elif kind == "gate" and pin in library.clock_pins:
                self.gates[name] = {"clock": clock, "trunk": trunk, "gate": gate, "pin": pin}
                below[unit_of(name)] += 1
                for output in library.outputs():
                    if pins.get(output):
                        self.walk(pins[output], clock, trunk, name, depth + 1)
            elif kind in ("register", "macro") and pin in library.clock_pins:
                self.sinks[(name, pin)] = {"clock": clock, "trunk": trunk, "gate": gate}
                below[unit_of(name)] += 1
            elif cell.startswith("sky130_fd_sc_hd__diode_") and pin == "DIODE":
                # antenna repair may put a diode on a clock net
                self.diodes.append(name)
            else:
                self.strays.append((name, pin))
        return below


# tables

def figure(value, digits=3):
    return f"{value:,.{digits}f}"


def count(value):
    return f"{value:,}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lead = "*" if index == 0 else " "
            lines.append(f"   {lead} - {cell}" if cell != "" else f"   {lead} -")
    return "\n".join(lines) + "\n"


def check(label, value, reference):
    if abs(value - reference) > TOLERANCE_MW:
        fail(f"{label}: {value:.6f} mW against {reference:.6f} mW in report.json")
    note(f"ok {label}: {value:.6f} mW against {reference:.6f} mW in report.json")


def main():
    parser = argparse.ArgumentParser(description="Splits the power of one sign-off run by SRAM clock pin, "
                                                 "clock tree, clock gate, register and unit, as reStructuredText.")
    parser.add_argument("signoff", help="the sign-off command's output folder of one level")
    parser.add_argument("netlist", help="the finished netlist that the run signed off")
    parser.add_argument("--def", dest="layout", help="the finished DEF, to hold the clock nets of the netlist to")
    parser.add_argument("--config", help="the level's sign-off configuration, for [power] macro_mw "
                                         "(default signoff/NAME.toml)")
    parser.add_argument("--output", help="file for the tables (default the standard output)")
    options = parser.parse_args()

    for path in (options.signoff, options.netlist, options.layout, options.config):
        if path and not Path(path).exists():
            fail(f"{path} does not exist")
    folder = Path(options.signoff)
    report = read_report(folder)
    figures = report["figures"]
    name_of_level = report.get("name")
    top = report.get("top") or name_of_level
    root = Path(__file__).resolve().parent.parent
    config = Path(options.config) if options.config else root / "signoff" / f"{name_of_level}.toml"
    addition_by_cell = read_macro_addition(config, root)
    cells = read_libraries(folder)
    power = read_instances(folder)
    activity = read_activity(folder)
    netlist, ports = read_netlist(options.netlist, top)

    # fill and tap cells have no Liberty view, and no power
    def kind_of(cell):
        return cells[cell].kind() if cell in cells else "physical"

    for name, (cell, _) in netlist.items():
        if name not in power:
            fail(f"{name} of the netlist is not in instances.tsv")
        if power[name][0] != cell:
            fail(f"{name} is {cell} in the netlist and {power[name][0]} in instances.tsv")
    for name, (cell, *parts) in power.items():
        if name not in netlist and kind_of(cell) != "physical":
            fail(f"{name} ({cell}) is in instances.tsv but not in the netlist")
        if cell not in cells and any(parts):
            fail(f"{name} ({cell}) has power in instances.tsv but no Liberty view")
    note(f"ok {len(netlist):,} cells of the netlist and {len(power):,} of instances.tsv agree")

    def toggles(name, pin):
        key = f"{name}.{pin}"
        if key not in activity:
            fail(f"activity.tcl has no activity for {key}")
        return activity[key]

    def total(names):
        return sum(power[name][4] for name in names)

    # instance table against the report
    listed = total(power)
    macros = sorted(name for name, entry in power.items() if kind_of(entry[0]) == "macro")
    addition = {}
    for name in macros:
        cell = power[name][0]
        if cell not in addition_by_cell:
            fail(f"{config} gives no [power] macro_mw for {cell}")
        addition[name] = float(addition_by_cell[cell])
    added = sum(addition.values())
    if abs(listed + added - figures["power_mw"]) <= TOLERANCE_MW:
        included = False
        note(f"ok instances.tsv sums to {listed:.6f} mW and leaves out the {added:.3f} mW added to the SRAMs")
    elif abs(listed - figures["power_mw"]) <= TOLERANCE_MW:
        included = True
        note(f"ok instances.tsv sums to {listed:.6f} mW, the SRAMs' addition included")
    else:
        fail(f"instances.tsv sums to {listed:.6f} mW, and neither that nor it with the {added:.3f} mW "
             f"added to the SRAMs is the report's {figures['power_mw']:.6f} mW")
    for part, key in ((1, "internal_power_mw"), (2, "switching_power_mw"), (3, "leakage_power_mw")):
        check(key, sum(entry[part] for entry in power.values()), figures[key])

    # clock trees
    tree = ClockTree(netlist, ports, cells)
    clock_ports = [port for port in ("clk", "pclk") if port in ports]
    if not clock_ports:
        fail("the netlist has neither clk nor pclk")
    for port in clock_ports:
        tree.trace(port)
    main_clock = clock_ports[0]
    clock_rate = {}
    for port in clock_ports:
        if port not in activity or activity[port][0] <= 0:
            fail(f"clock {port} does not toggle in activity.tcl")
        clock_rate[port] = activity[port][0]
    if tree.strays:
        fail(f"the clock reaches {len(tree.strays)} pins that are not clock pins, the first {tree.strays[0]}")

    layout_note = "The clock nets were not compared with a DEF file."
    if options.layout:
        digest = hashlib.sha256(Path(options.layout).read_bytes()).hexdigest()
        recorded = [key for key, value in report.get("inputs", {}).items() if value == digest]
        layout = read_def_nets(options.layout, tree.nets)
        for net in tree.nets:
            expected = {(name, pin) for name, pin in tree.loads.get(net, [])}
            expected.add(tree.drivers[net])
            if layout.get(net) != expected:
                fail(f"clock net {net} connects other pins in {options.layout}")
        layout_note = (f"The {len(tree.nets):,} clock nets of the netlist connect the same pins in the DEF file"
                       + (f", which is the report's input ``{recorded[0]}``." if recorded else
                          ", which is not among the inputs that the report records."))
        note(f"ok {len(tree.nets):,} clock nets agree with {options.layout}")

    category = {}
    for name, (cell, *_) in power.items():
        kind = kind_of(cell)
        if kind == "macro":
            category[name] = "macro"
        elif name in tree.buffers:
            category[name] = "clock tree"
        elif kind == "physical":
            category[name] = "tap" if "tap" in cell else "fill"
        else:
            category[name] = kind

    sections = []

    # SRAMs
    rows = []
    sums = [0.0] * 5
    worst = 0.0
    clock_pins = []
    for name in macros:
        cell, internal, switching, leakage, whole = power[name]
        library = cells[cell]
        clock_pins = sorted(library.clock_pins)
        at_pins = []
        for pin in clock_pins:
            density = toggles(name, pin)[0]
            energy = 0.0
            for when, value in library.energies.get(pin, []):
                duty = Condition(when, lambda signal: toggles(name, signal)[1]).evaluate() if when else 1.0
                energy += value * duty
            at_pins.append(energy * density * 1e3)
        clocked = sum(at_pins)
        worst = max(worst, abs(clocked - internal))
        if abs(clocked - internal) > 1e-4 * internal + 1e-9:
            fail(f"{name}: its clock pins give {clocked:.6f} mW of internal power, instances.tsv {internal:.6f} mW")
        # an instance table that holds the addition has it in the macro's total
        extra = addition[name]
        liberty = whole - extra if included else whole
        values = at_pins + [liberty - clocked, extra, liberty + extra]
        if len(values) != 5:
            fail(f"{cell} has {len(clock_pins)} clock pins, not two")
        for index, value in enumerate(values):
            sums[index] += value
        rows.append([f"``{name}``"] + [figure(value) for value in values])
    note(f"ok the clock pins of every SRAM give its internal power, largest difference {worst:.2e} mW")
    check("SRAMs against macro_power_mw", sums[4], figures["macro_power_mw"])
    rows.append(["total"] + [figure(value) for value in sums])
    sram_pins = sums[:2]
    sram_rest = sums[2]
    sections.append(
        "SRAMs\n~~~~~\n\n"
        "The power at each clock pin is the Liberty view's internal energy of that pin, weighted by its "
        "``when`` states, times the pin's toggle rate. The two pins together give the internal power of each "
        f"macro in the instance table (largest difference {worst:.1e} mW). The rest is the view's switching "
        "power, its leakage and any internal power at other pins. The total is the report's "
        f"``macro_power_mw``.\n\n"
        + list_table("SRAM power, mW", ["instance"] + [f"``{pin}``" for pin in clock_pins]
                     + ["rest of the Liberty view", "fixed addition", "total"], rows))

    # trunk
    trunk = [name for name in tree.buffers if name.startswith("clk_trunk_")]
    above = [name for name, record in tree.buffers.items() if record["clock"] == main_clock
             and record["trunk"] is None and record["gate"] is None and name not in trunk]
    rows = []
    for name in sorted(above + trunk, key=lambda name: (tree.buffers[name]["depth"], name)):
        cell, internal, switching, leakage, whole = power[name]
        rows.append([f"``{name}``", cell.replace("sky130_fd_sc_hd__", ""), figure(internal), figure(switching),
                     figure(whole)])
    trunk_total = total(above + trunk)
    rows.append(["total", "", figure(sum(power[name][1] for name in above + trunk)),
                 figure(sum(power[name][2] for name in above + trunk)), figure(trunk_total)])
    clock_text = [
        "Clock trees\n~~~~~~~~~~~\n",
        f"The trunk of ``{main_clock}`` is listed with the buffers between the pin and the trunk's root. A "
        "buffer's switching power is that of the net it drives.\n",
        list_table(f"Trunk of ``{main_clock}``, mW", ["instance", "cell", "internal", "switching", "total"], rows),
    ]

    # branches above the gates
    free = [name for name, record in tree.buffers.items() if record["clock"] == main_clock
            and record["gate"] is None and record["trunk"] is not None and name not in trunk]
    taps = sorted({tree.buffers[name]["trunk"] for name in free})
    split = defaultdict(lambda: defaultdict(float))
    mixed = []
    for name in free:
        sinks = tree.buffers[name]["sinks"]
        pins = sum(sinks.values())
        if pins == 0:
            # a dummy load of the tree builder balances a branch and drives nothing
            if not tree.buffers[name]["dummy"]:
                fail(f"clock buffer {name} drives no clock pin")
            split[DUMMY][tree.buffers[name]["trunk"]] += power[name][4]
            continue
        if len(sinks) > 1:
            mixed.append(name)
        for unit, share in sinks.items():
            split[unit][tree.buffers[name]["trunk"]] += power[name][4] * share / pins
    free_sinks = Counter(unit_of(name) for (name, pin), record in tree.sinks.items()
                         if record["clock"] == main_clock and record["gate"] is None)
    free_sinks.update(unit_of(name) for name, record in tree.gates.items()
                      if record["clock"] == main_clock and record["gate"] is None)
    rows = []
    columns = defaultdict(float)
    for unit in sorted(split, key=unit_order):
        values = [split[unit].get(tap, 0.0) for tap in taps]
        for tap, value in zip(taps, values):
            columns[tap] += value
        rows.append([unit_label(unit), count(free_sinks[unit])] + [figure(value) for value in values]
                    + [figure(sum(values))])
    branch_total = total(free)
    if abs(sum(columns.values()) - branch_total) > 1e-6:
        fail("the branches' split over the units does not add up")
    rows.append(["total", count(sum(free_sinks.values()))] + [figure(columns[tap]) for tap in taps]
                + [figure(branch_total)])
    clock_text += [
        f"Below the taps, {count(len(free))} buffers of ``{main_clock}`` form the branches above the clock gates. "
        "Each buffer's power is split over the units in proportion to the clock pins below it, where a gate's "
        "clock pin counts once and the registers behind the gate do not count. "
        f"{count(len(mixed))} of the buffers ({total(mixed):.3f} mW) serve more than one unit. The sinks "
        "column counts the clock pins of registers, SRAMs and gates on these branches.\n",
        list_table(f"Branches of ``{main_clock}`` above the gates, by the tap they hang from, mW",
                   ["unit", "sinks"] + [f"``{tap.replace('clk_trunk_', '')}``" for tap in taps] + ["total"], rows),
    ]

    # gated branches
    gated = defaultdict(list)
    for name, record in tree.buffers.items():
        if record["gate"] is not None:
            gated[(record["clock"], unit_of(record["gate"]))].append(name)
    gate_groups = defaultdict(list)
    for name in power:
        if category[name] == "gate":
            record = tree.gates.get(name)
            gate_groups[(record["clock"] if record else None, unit_of(name))].append(name)
    behind = Counter()
    for record in tree.sinks.values():
        if record["gate"] is not None:
            behind[(record["clock"], unit_of(record["gate"]))] += 1
    rows = []
    gated_total = 0.0
    for key in sorted(set(gated) | set(gate_groups), key=lambda key: (str(key[0]), unit_order(key[1]))):
        clock, unit = key
        value = total(gated[key])
        gated_total += value
        rows.append([unit_label(unit), f"``{clock}``" if clock else "none", count(len(gate_groups[key])),
                     count(behind[key]), count(len(gated[key])), figure(value)])
    rows.append(["total", "", count(sum(len(names) for names in gate_groups.values())), count(sum(behind.values())),
                 count(sum(len(names) for names in gated.values())), figure(gated_total)])
    clock_text += [
        "Below the gates, the buffers between a gate's output and its registers count for the gate's unit:\n",
        list_table("Gated branches, mW", ["unit", "clock", "gates", "clock pins behind them", "buffers", "power"],
                   rows),
    ]

    # other clocks
    rows = []
    other_total = 0.0
    for port in clock_ports[1:]:
        names = [name for name, record in tree.buffers.items() if record["clock"] == port and record["gate"] is None]
        sinks = Counter(unit_of(name) for (name, pin), record in tree.sinks.items() if record["clock"] == port)
        value = total(names)
        other_total += value
        rows.append([f"``{port}``", count(len(names)),
                     ", ".join(f"{unit_label(unit)} {pins}" for unit, pins in sorted(sinks.items(), key=lambda item:
                                                                                    unit_order(item[0]))),
                     figure(value)])
    if rows:
        clock_text.append(list_table("Other clock trees, mW", ["clock", "buffers", "clock pins", "power"], rows))

    tree_total = total(tree.buffers)
    if abs(trunk_total + branch_total + gated_total + other_total - tree_total) > 1e-6:
        fail("the parts of the clock trees do not add up to their buffers")
    clock_text.append(f"The clock trees hold {count(len(tree.buffers))} buffers and take {tree_total:.3f} mW. "
                      + layout_note + "\n")
    sections.append("\n".join(clock_text))

    # clock gates
    rows = []
    gates_total = 0.0
    for key in sorted(gate_groups, key=lambda key: (str(key[0]), unit_order(key[1]))):
        clock, unit = key
        names = gate_groups[key]
        copies = sum(1 for name in names if re.search(r"_copy\d+$", name))
        value = total(names)
        gates_total += value
        ratios = []
        for name in names:
            record = tree.gates.get(name)
            library = cells[power[name][0]]
            if record is None or not library.outputs():
                continue
            into = toggles(name, record["pin"])[0]
            if into > 0:
                ratios.append(toggles(name, library.outputs()[0])[0] / into)
        shown = f"{100 * sum(ratios) / len(ratios):.1f}" if ratios else ""
        rows.append([unit_label(unit), f"``{clock}``" if clock else "none", count(len(names)), count(copies), shown,
                     figure(value)])
    rows.append(["total", "", count(sum(len(names) for names in gate_groups.values())),
                 count(sum(1 for names in gate_groups.values() for name in names if re.search(r"_copy\d+$", name))),
                 "", figure(gates_total)])
    sections.append(
        "Clock gates\n~~~~~~~~~~~\n\n"
        "A gate's power includes the switching power of the net that its output drives. Copies are the gates "
        "that the clock-tree script added for clusters of registers. The open column is the mean over the "
        "unit's gates of the output's toggle rate against the input's.\n\n"
        + list_table("Clock gates by unit, mW", ["unit", "clock", "gates", "of them copies", "open, %", "power"],
                     rows))

    # registers and logic
    registers = defaultdict(list)
    logic = defaultdict(list)
    own = defaultdict(list)
    prefixes = defaultdict(set)
    labels = {"diode": "antenna diodes", "tie": "tie cells", "fill": "fill and decap cells", "tap": "tap cells"}
    for name, kind in category.items():
        if kind == "register":
            registers[unit_of(name)].append(name)
        elif kind in ("logic", "buffer") and unit_of(name) is not None:
            logic[unit_of(name)].append(name)
        elif kind in ("logic", "buffer"):
            line, prefix = added_line(name)
            own[line].append(name)
            if prefix:
                prefixes[line].add(prefix)
        elif kind in labels:
            own[labels[kind]].append(name)
    rows = []
    register_count = register_total = logic_count = logic_total = 0
    for unit in sorted(set(registers) | set(logic), key=unit_order):
        register_count += len(registers[unit])
        register_total += total(registers[unit])
        logic_count += len(logic[unit])
        logic_total += total(logic[unit])
        rows.append([unit_label(unit), count(len(registers[unit])), figure(total(registers[unit])),
                     count(len(logic[unit])), figure(total(logic[unit])),
                     figure(total(registers[unit]) + total(logic[unit]))])
    rows.append(["all units", count(register_count), figure(register_total), count(logic_count), figure(logic_total),
                 figure(register_total + logic_total)])
    own_total = 0.0
    own_count = 0
    for line in sorted(own, key=lambda line: (-total(own[line]), line)):
        label = line
        if prefixes[line]:
            label += " (" + ", ".join(f"``{prefix}*``" for prefix in sorted(prefixes[line])) + ")"
        own_total += total(own[line])
        own_count += len(own[line])
        rows.append([label, "", "", count(len(own[line])), figure(total(own[line])), figure(total(own[line]))])
    rows.append(["total", count(register_count), figure(register_total), count(logic_count + own_count),
                 figure(logic_total + own_total), figure(register_total + logic_total + own_total)])
    logic_text = [
        "Registers and logic\n~~~~~~~~~~~~~~~~~~~\n",
        "Registers are flops and latches, and a register's power includes the internal power of its clock pin. "
        "The logic of a unit is every other cell of it. The cells that the layout steps added at the top level, "
        "and the physical cells, stand on lines of their own.\n",
        list_table("Registers and logic by unit, mW",
                   ["unit", "registers", "power", "other cells", "power", "total"], rows),
    ]

    # added cells by the unit they serve
    added_cells = {name for names in own.values() for name in names if category[name] in ("logic", "buffer")}
    reached = {}

    def served(net):
        if net in reached:
            return reached[net]
        reached[net] = Counter()
        found = Counter()
        for name, pin in tree.loads.get(net, []):
            if name is None:
                found[("port", source(net))] += 1
            elif name in added_cells:
                cell, pins = netlist[name]
                for output in cells[cell].outputs():
                    if pins.get(output):
                        found.update(served(pins[output]))
            elif category[name] not in ("diode",):
                found[unit_of(name)] += 1
        reached[net] = found
        return found

    def source(net):
        for _ in range(1000):
            name, pin = tree.drivers.get(net, (None, None))
            if name is None:
                return "input ports"
            if name not in added_cells:
                return unit_of(name)
            cell, pins = netlist[name]
            inputs = [pins[pin] for pin in cells[cell].inputs() if pins.get(pin)]
            if len(inputs) != 1:
                return None
            net = inputs[0]
        fail(f"the added cells before {net} form a loop")

    served_by = defaultdict(float)
    served_count = Counter()
    for name in added_cells:
        cell, pins = netlist[name]
        found = Counter()
        for output in cells[cell].outputs():
            if pins.get(output):
                found.update(served(pins[output]))
        merged = Counter()
        for key, pins_reached in found.items():
            merged[key[1] if isinstance(key, tuple) else key] += pins_reached
        if not merged:
            merged["no load"] = 1
        weight = sum(merged.values())
        for unit, pins_reached in merged.items():
            served_by[unit] += power[name][4] * pins_reached / weight
        served_count[merged.most_common(1)[0][0]] += 1
    if abs(sum(served_by.values()) - total(added_cells)) > 1e-6:
        fail("the added cells' split over the units does not add up")
    rows = []
    for unit in sorted(served_by, key=lambda unit: (-served_by[unit], unit_order(unit))):
        if served_count[unit] == 0 and served_by[unit] < 0.0005:
            continue
        label = unit if unit in ("input ports", "no load") else unit_label(unit)
        rows.append([label, count(served_count[unit]), figure(served_by[unit])])
    rows.append(["total", count(len(added_cells)), figure(total(added_cells))])
    logic_text += [
        "The logic cells added at the top level, split over the units whose pins their outputs reach through "
        "other added cells, in proportion to those pins. A path that ends at an output port counts for the "
        "unit that drives it, and diodes do not count. The cells column counts each cell once, for the unit "
        "it serves most.\n",
        list_table("Added logic by the unit it serves, mW", ["unit", "cells", "power"], rows),
    ]
    sections.append("\n".join(logic_text))

    # clock activity
    pins_by_unit = defaultdict(list)
    for (name, pin), record in tree.sinks.items():
        macro = kind_of(power[name][0]) == "macro"
        pins_by_unit[(record["clock"], unit_of(name), macro)].append((name, pin, record["gate"] is not None))
    rows = []
    for key in sorted(pins_by_unit, key=lambda key: (key[0], unit_order(key[1]), key[2])):
        clock, unit, macro = key
        entries = pins_by_unit[key]
        rates = [toggles(name, pin)[0] / clock_rate[clock] for name, pin, _ in entries]
        rows.append([unit_label(unit) + (" SRAMs" if macro else ""), f"``{clock}``", count(len(entries)),
                     f"{100 * sum(1 for entry in entries if entry[2]) / len(entries):.1f}",
                     f"{100 * sum(rates) / len(rates):.1f}",
                     f"{100 * sum(1 for value in rates if value == 0) / len(rates):.1f}"])
    sections.append(
        "Clock activity\n~~~~~~~~~~~~~~\n\n"
        "The clock pins of each unit's registers, and of the SRAMs on lines of their own: the share behind a "
        "clock gate, the mean toggle rate against the clock's own, and the share that never toggles in the "
        "workload.\n\n"
        + list_table("Clock pins by unit", ["unit", "clock", "clock pins", "behind gates, %", "mean toggle rate, %",
                                            "never toggle, %"], rows))

    # summary
    summary = [(f"SRAMs, ``{pin}``", value) for pin, value in zip(clock_pins, sram_pins)]
    summary += [
        ("SRAMs, rest of the Liberty view", sram_rest),
        ("SRAMs, fixed addition" if not included else "SRAMs, fixed addition (in the instance table)", added),
        (f"trunk of ``{main_clock}``", trunk_total),
        (f"branches of ``{main_clock}`` above the gates", branch_total),
        ("gated branches", gated_total),
    ]
    summary += [(f"tree of ``{port}``", total([name for name, record in tree.buffers.items()
                                               if record["clock"] == port and record["gate"] is None]))
                for port in clock_ports[1:]]
    summary += [
        ("clock gates", gates_total),
        ("registers", register_total),
        ("logic of the units", logic_total),
        ("added and physical cells at the top level", own_total),
    ]
    grand = sum(value for _, value in summary)
    check("the summary against power_mw", grand, figures["power_mw"])
    check("clock trees and gates against clock_power_mw", tree_total + gates_total, figures["clock_power_mw"])
    check("registers against sequential_power_mw", register_total, figures["sequential_power_mw"])
    check("other cells against combinational_power_mw", logic_total + own_total, figures["combinational_power_mw"])
    rows = [[label, figure(value), f"{100 * value / grand:.1f}"] for label, value in summary]
    rows.append(["total", figure(grand), "100.0"])

    command = "python3 scripts/power_breakdown.py " + " ".join(sys.argv[1:])
    run = next((item["text"] for item in report.get("checks", {}).get("power", {}).get("items", [])
                if item.get("name") == "total"), "")
    run = run.split(" on ", 1)[1] if " on " in run else "the sign-off's power run"
    if not macros:
        table_note = f"The instance table sums to {listed:.3f} mW, and the level has no SRAM."
    elif included:
        table_note = f"The instance table sums to {listed:.3f} mW and already holds the SRAMs' fixed power."
    else:
        table_note = (f"The instance table sums to {listed:.3f} mW. It leaves out the fixed "
                      f"{added / len(macros):.1f} mW that the sign-off adds to each of the {len(macros)} SRAMs, "
                      f"{added:.1f} mW in all, which the report's total holds.")
    rates = " and ".join(f"``{port}`` at {clock_rate[port] / 2e6:.3f} MHz" for port in clock_ports)
    lead = (f"The rest of this section is generated by ``{command}``.\n\n"
            f"``{name_of_level}`` takes {figures['power_mw']:.3f} mW on {run}. {table_note} The activity runs "
            f"{rates}.\n\n"
            "Summary\n~~~~~~~\n\n"
            "Each line but the fixed addition is summed from the instance table. The total equals the report's "
            "``power_mw``, the clock "
            "trees and gates its ``clock_power_mw``, the registers its ``sequential_power_mw``, and the other "
            f"cells its ``combinational_power_mw``, each to within {TOLERANCE_MW} mW.\n\n"
            + list_table("Power on the workload, mW", ["part", "power", "share, %"], rows))

    blocks = "\n".join([lead] + sections).rstrip("\n").split("\n\n")
    text = "\n\n".join(textwrap.fill(block, 78, break_long_words=False, break_on_hyphens=False)
                       if "\n" not in block and not block.startswith("..") else block for block in blocks) + "\n"
    if options.output:
        Path(options.output).write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
