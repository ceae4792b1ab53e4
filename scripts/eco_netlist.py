#!/usr/bin/env python3
"""Writes a revision's synthesized netlist with the scan and clock structure of a routed layout.

Every register that the layout already holds takes the layout's cell, its
place in the scan chains and the clock gate copy that clocks it, and every
clock gate copy of the layout is added beside its original. The router's
netlist update then finds the layout's scan and clock nets equal to the
copy's and changes only the logic that the revision changed.
"""

import argparse
import re
import sys

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(\w+)\s+(" + NAME + r")\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + NAME + r"(?:\s*\[\d+\])?)?\s*\)")
CLOCK_PINS = ("CLK", "CLK_N")
PASS_CELL = re.compile(r"sky130_fd_sc_hd__(clk)?(buf|inv)_\d+$")
GATE_CELL = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
SCAN_FAMILIES = ("dfxtp", "dfrtp", "dfstp", "dfrtn", "dfxbp", "dfrbp", "dfsbp", "dfbbp", "dfbbn", "edfxtp", "edfxbp")


def fail(message):
    sys.exit(f"eco_netlist: {message}")


def plain(name):
    return name.strip().lstrip("\\").strip().replace(" ", "")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name) else "\\" + name + " "


class Netlist:
    def __init__(self, path):
        with open(path) as text:
            self.source = text.read()
        if len(re.findall(r"^module\b", self.source, re.M)) != 1:
            fail(f"{path} is not a flat netlist of one module")
        self.cells = {}
        self.spans = {}
        self.drivers = {}
        for found in INSTANCE.finditer(self.source):
            if found.group(1) in ("module", "input", "output", "wire"):
                continue
            name = plain(found.group(2))
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(found.group(3)) if net}
            self.cells[name] = (found.group(1), pins)
            self.spans[name] = found.span()
            for pin, net in pins.items():
                if pin in ("X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"):
                    self.drivers[net] = (name, pin)

    def is_register(self, name):
        master, pins = self.cells[name]
        return any(pin in pins for pin in CLOCK_PINS) and ("Q" in pins or "Q_N" in pins) \
            and not GATE_CELL.match(master)

    def clock_source(self, net):
        """The clock gate or port behind a clock net, through buffers and inverters."""
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return ("port", net)
            name, pin = driver
            master, pins = self.cells[name]
            if GATE_CELL.match(master) and pin == "GCLK":
                return ("gate", name)
            if not PASS_CELL.match(master) or "A" not in pins:
                fail(f"clock net {net} is driven by {name} ({master}), neither a buffer nor a clock gate")
            net = pins["A"]
        fail(f"clock net {net} runs through more than 64 buffers")


def read_chains(path):
    chains = {}
    with open(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, instance = line.split()
            chains.setdefault(int(chain), []).append((int(position), instance.replace("\\", "")))
    return {chain: [name for _, name in sorted(flops)] for chain, flops in sorted(chains.items())}


def connection_text(pins):
    return ",\n    ".join(f".{pin}({escaped(net)})" for pin, net in pins.items())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="the revision's synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout that the revision starts from")
    parser.add_argument("--chains", required=True, help="scan chain file of that layout")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    revision = Netlist(options.netlist)
    layout = Netlist(options.layout)
    chains = read_chains(options.chains)

    # clock gate copies of the layout, each beside its original and with the same inputs
    copy_nets = {}
    added = []
    wires = []
    for name, (master, pins) in sorted(layout.cells.items()):
        found = re.fullmatch(r"(.*)_copy\d+", name)
        if not GATE_CELL.match(master) or not found:
            continue
        original = found.group(1)
        if original not in revision.cells:
            fail(f"clock gate {original} of the layout is not in the revision")
        gate_pins = revision.cells[original][1]
        net = f"eco_gclk_{len(copy_nets)}"
        copy_nets[name] = net
        wires.append(net)
        copy_pins = {pin: gate_pins[pin] for pin in ("CLK", "GATE", "SCE") if pin in gate_pins}
        copy_pins["GCLK"] = net
        added.append((master, name, copy_pins))

    # gates behind a gate copy in the layout, such as leaf gates below a branch gate's copy,
    # take that copy's clock in the revision too
    edits = set()
    nested = 0
    gate_pins_of = {name: pins for _, name, pins in added}
    for name, (master, pins) in sorted(layout.cells.items()):
        if not GATE_CELL.match(master) or "CLK" not in pins:
            continue
        source = layout.clock_source(pins["CLK"])
        if source[1] not in copy_nets:
            continue
        original = re.sub(r"_copy\d+$", "", name)
        target = gate_pins_of[name] if name in gate_pins_of else revision.cells[original][1]
        if revision.clock_source(target["CLK"]) != ("gate", re.sub(r"_copy\d+$", "", source[1])):
            fail(f"clock gate {name} is clocked from {source[1]} in the layout and from "
                 f"{revision.clock_source(target['CLK'])[1]} in the revision")
        target["CLK"] = copy_nets[source[1]]
        if name not in gate_pins_of:
            edits.add(original)
        nested += 1

    # scan links: each flop's scan input comes from the flop before it in its chain
    scan_input = {}
    last_flop = {}
    for chain, flops in chains.items():
        previous = f"scan_in[{chain}]"
        for flop in flops:
            scan_input[flop] = previous
            previous = flop
        last_flop[chain] = previous

    def q_net(flop):
        if flop.startswith("scan_in["):
            return flop
        if flop not in revision.cells:
            fail(f"scan flop {flop} of the layout is not in the revision")
        pins = revision.cells[flop][1]
        if "Q" not in pins:
            pins["Q"] = f"eco_scan_q_{len(wires)}"
            wires.append(pins["Q"])
            edits.add(flop)
        return pins["Q"]

    # registers that the layout holds take its cell, scan link and clock gate copy
    kept = 0
    new_registers = []
    for name in list(revision.cells):
        if not revision.is_register(name):
            continue
        if name not in layout.cells:
            # the scan cell of its kind, looped on itself until the layout puts it in a chain
            master, pins = revision.cells[name]
            family = re.fullmatch(r"(sky130_fd_sc_hd__)(\w+)_(\d+)", master)
            if not family or family.group(2) not in SCAN_FAMILIES:
                fail(f"new register {name} is a {master}, which has no scan twin")
            pins["SCD"] = q_net(name)
            pins["SCE"] = "scan_en"
            revision.cells[name] = (f"{family.group(1)}s{family.group(2)}_{family.group(3)}", pins)
            edits.add(name)
            new_registers.append(name)
            continue
        pins = revision.cells[name][1]
        layout_master, layout_pins = layout.cells[name]
        clock_pin = next(pin for pin in CLOCK_PINS if pin in pins)
        source = layout.clock_source(layout_pins[clock_pin])
        original = (source[0], re.sub(r"_copy\d+$", "", source[1]))
        if revision.clock_source(pins[clock_pin]) != original:
            fail(f"{name} is clocked from {source[1]} in the layout and from "
                 f"{revision.clock_source(pins[clock_pin])[1]} in the revision")
        if source[1] in copy_nets:
            pins[clock_pin] = copy_nets[source[1]]
        if "SCD" in layout_pins:
            if name not in scan_input:
                fail(f"{name} has a scan input in the layout but stands in no chain")
            pins["SCD"] = q_net(scan_input[name])
            pins["SCE"] = "scan_en"
        revision.cells[name] = (layout_master, pins)
        edits.add(name)
        kept += 1

    # scan outputs come from the last flop of each chain
    for chain, flop in last_flop.items():
        port = f"scan_out[{chain}]"
        driver = revision.drivers.get(port)
        if driver is None:
            fail(f"{port} has no driver in the revision")
        name = driver[0]
        master, pins = revision.cells[name]
        if "A" not in pins or not PASS_CELL.match(master):
            fail(f"{port} is driven by {name} ({master}), not a buffer")
        pins["A"] = q_net(flop)
        edits.add(name)

    # write
    pieces = []
    last = 0
    for name in sorted(edits, key=lambda item: revision.spans[item][0]):
        start, end = revision.spans[name]
        master, pins = revision.cells[name]
        pieces.append(revision.source[last:start])
        pieces.append(f"  {master} {escaped(name)} (\n    {connection_text(pins)}\n  );")
        last = end
    body = revision.source[last:]
    closing = body.rfind("endmodule")
    extra = "".join(f"  wire {escaped(net)};\n" for net in wires)
    extra += "".join(f"  {master} {escaped(name)} (\n    {connection_text(pins)}\n  );\n"
                     for master, name, pins in added)
    pieces.append(body[:closing] + extra + body[closing:])
    with open(options.out, "w") as text:
        text.write("".join(pieces))

    print(f"eco_netlist: {kept} registers take the layout's cell, scan link and clock, "
          f"{len(added)} clock gate copies added, {nested} gates clocked from a gate copy, "
          f"{len(chains)} chains closed on scan_out")
    print(f"eco_netlist: {len(new_registers)} registers of the revision are new to the layout")
    for name in new_registers:
        print(f"eco_netlist: new register {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
