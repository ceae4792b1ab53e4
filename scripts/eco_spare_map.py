#!/usr/bin/env python3
"""Carries an ECO's new cells over to the spare cells of the base.

'substitute' gives each new cell the spare type of the same function where
every new cell has one.
'logic' writes the cells that the netlist update adds as a module of plain
assignments, taken from each cell's Liberty function, with a port for every
net that joins them to the start layout. Synthesis maps that module onto the
spare types alone. 'gates' reads the mapped module back and writes each of
its gates with the layout's nets, for the ECO stage to bind to spares.
"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"eco_spare_map: {message}")


def liberty_functions(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as text:
        for line in text:
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                functions[cell] = {}
                pin = None
                continue
            found = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found and cell:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell and pin:
                functions[cell][pin] = found.group(1)
    return functions


def read_patch(path):
    cells = {}
    pins = []
    nets = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell" and len(fields) == 3:
                cells[fields[1]] = fields[2]
            elif fields[0] == "pin" and len(fields) == 5:
                pins.append(fields[1:])
            elif fields[0] == "net" and len(fields) == 4:
                nets[fields[1]] = (fields[2], int(fields[3]))
            else:
                fail(f"{path}:{number}: unread line '{line.strip()}'")
    return cells, pins, nets


def verilog_expression(function, pins):
    if re.search(r"\bIQ", function):
        return None
    expression = function.replace("!", "~")
    for name in sorted(set(re.findall(r"[A-Za-z_]\w*", expression)), key=len, reverse=True):
        if name not in pins:
            fail(f"function '{function}' names {name}, which is not a connected pin")
    return re.sub(r"[A-Za-z_]\w*", lambda found: pins[found.group(0)], expression)


def write_logic(arguments):
    functions = liberty_functions(arguments.lib)
    cells, pins, nets = read_patch(arguments.patch)
    if not cells:
        fail(f"{arguments.patch} holds no cells")
    names = {}
    inputs = []
    outputs = []
    wires = []
    for net, (driver, loads) in sorted(nets.items()):
        if driver in ("outside", "none"):
            names[net] = f"in{len(inputs)}"
            inputs.append(net)
        elif loads:
            names[net] = f"out{len(outputs)}"
            outputs.append(net)
        else:
            names[net] = f"wire{len(wires)}"
            wires.append(net)
    by_cell = {}
    for cell, pin, direction, net in pins:
        by_cell.setdefault(cell, {})[pin] = (direction, net)
    statements = []
    for cell, master in sorted(cells.items()):
        connected = {pin: names[net] for pin, (direction, net) in by_cell.get(cell, {}).items()}
        if master not in functions:
            fail(f"{cell}: {master} is not in {arguments.lib}")
        for pin, (direction, net) in sorted(by_cell.get(cell, {}).items()):
            if direction != "out":
                continue
            function = functions[master].get(pin)
            if function is None:
                fail(f"{cell}: {master}/{pin} has no function")
            expression = verilog_expression(function, connected)
            if expression is None:
                fail(f"{cell}: {master} is sequential")
            statements.append(f"  assign {names[net]} = {expression};")
    with open(arguments.out, "w") as out:
        out.write(f"// written by scripts/eco_spare_map.py from {arguments.patch}\n")
        ports = [f"  input  logic {name}" for name in (names[net] for net in inputs)]
        ports += [f"  output logic {name}" for name in (names[net] for net in outputs)]
        out.write(f"module {arguments.top} (\n" + ",\n".join(ports) + "\n);\n\n")
        for net in wires:
            out.write(f"  logic {names[net]};\n")
        out.write("\n" + "\n".join(statements) + "\n\nendmodule\n")
    with open(arguments.names, "w") as out:
        out.write(f"# port of the patch module and the layout's net; written by scripts/eco_spare_map.py\n")
        for net in inputs + outputs:
            out.write(f"{names[net]}\t{net}\n")
    print(f"eco_spare_map: {len(cells)} cells, {len(inputs)} inputs, {len(outputs)} outputs, {len(wires)} inner nets")


NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"


def write_gates(arguments):
    ports = {}
    with open(arguments.names) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            port, net = line.rstrip("\n").split("\t")
            ports[port] = net
    with open(arguments.mapped) as text:
        source = re.sub(r"//[^\n]*", "", text.read())
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", source, re.S)
    if not body:
        fail(f"{arguments.mapped}: no module")
    allowed = set(arguments.types)
    gates = []
    aliases = []
    inner = set()
    for statement in body.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement or re.match(r"^(input|output|wire|logic)\b", statement):
            continue
        found = re.match(r"^assign (" + NAME + r") = (" + NAME + r"|1'b[01])$", statement)
        if found:
            aliases.append((found.group(1), found.group(2)))
            continue
        found = re.match(r"^(\w+) (" + NAME + r") \((.*)\)$", statement)
        if not found:
            fail(f"{arguments.mapped}: unread statement '{statement}'")
        master, name, connections = found.groups()
        if master not in allowed:
            fail(f"{arguments.mapped}: {name} is a {master}, which is not a spare type")
        pins = re.findall(r"\.(\w+)\s*\(\s*(" + NAME + r")?\s*\)", connections)
        gates.append((master, name, pins))
        for _, net in pins:
            if net and net not in ports:
                inner.add(net)

    def reference(net):
        if net in ports:
            return "net:" + ports[net]
        return "new:" + net.lstrip("\\")

    with open(arguments.out, "w") as out:
        out.write(f"# gates of the mapped patch with the layout's nets; written by scripts/eco_spare_map.py\n")
        for index, (master, name, pins) in enumerate(gates):
            out.write(f"gate\t{index}\t{master}\n")
            for pin, net in pins:
                if not net:
                    fail(f"{arguments.mapped}: {name}/{pin} is open")
                out.write(f"pin\t{index}\t{pin}\t{reference(net)}\n")
        for target, source in aliases:
            if target not in ports:
                fail(f"{arguments.mapped}: assignment to {target}, which is no port")
            value = source if source.startswith("1'b") else reference(source)
            out.write(f"alias\tnet:{ports[target]}\t{value}\n")
    counts = {}
    for master, _, _ in gates:
        counts[master] = counts.get(master, 0) + 1
    print(f"eco_spare_map: {len(gates)} gates, {len(aliases)} assignments")
    for master in sorted(counts):
        print(f"eco_spare_map: {counts[master]:5d} {master}")


def pin_directions(path):
    directions = {}
    cell = None
    pin = None
    with open(path) as text:
        for line in text:
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                directions[cell] = {}
                continue
            found = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found and cell:
                pin = found.group(1)
                continue
            found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if found and cell and pin:
                directions[cell][pin] = found.group(1)
    return directions


def write_substitutes(arguments):
    """Each new cell takes the spare type of the same function, so the patch keeps its own
    structure; a cell with no such type leaves the patch to be mapped by synthesis instead."""
    functions = liberty_functions(arguments.lib)
    directions = pin_directions(arguments.lib)
    cells, pins, nets = read_patch(arguments.patch)

    def signature(master):
        return tuple(sorted((pin, directions[master].get(pin), functions[master].get(pin)) for pin in directions[master]))

    spare = {}
    for master in arguments.types:
        spare.setdefault(signature(master), master)
    by_cell = {}
    for cell, pin, direction, net in pins:
        by_cell.setdefault(cell, []).append((pin, net))
    missing = sorted({master for master in cells.values() if signature(master) not in spare})
    if missing:
        print(f"eco_spare_map: no spare type has the function of {', '.join(missing)}")
        sys.exit(1)
    counts = {}
    with open(arguments.out, "w") as out:
        out.write("# new cells on the spare types of the same function, with the layout's nets; written by scripts/eco_spare_map.py\n")
        for index, (cell, master) in enumerate(sorted(cells.items())):
            target = spare[signature(master)]
            counts[target] = counts.get(target, 0) + 1
            out.write(f"gate\t{index}\t{target}\n")
            for pin, net in by_cell.get(cell, []):
                out.write(f"pin\t{index}\t{pin}\tnet:{net}\n")
    print(f"eco_spare_map: {len(cells)} cells take spare types of the same function")
    for master in sorted(counts):
        print(f"eco_spare_map: {counts[master]:5d} {master}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    logic = commands.add_parser("logic")
    logic.add_argument("--patch", required=True)
    logic.add_argument("--lib", required=True)
    logic.add_argument("--top", default="eco_patch")
    logic.add_argument("--out", required=True)
    logic.add_argument("--names", required=True)
    gates = commands.add_parser("gates")
    gates.add_argument("--mapped", required=True)
    gates.add_argument("--names", required=True)
    gates.add_argument("--types", nargs="+", required=True)
    gates.add_argument("--out", required=True)
    substitute = commands.add_parser("substitute")
    substitute.add_argument("--patch", required=True)
    substitute.add_argument("--lib", required=True)
    substitute.add_argument("--types", nargs="+", required=True)
    substitute.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"logic": write_logic, "gates": write_gates, "substitute": write_substitutes}[arguments.command](arguments)


if __name__ == "__main__":
    main()
