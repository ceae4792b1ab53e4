#!/usr/bin/env python3
"""Writes a copy of a flat gate-level netlist with outputs left out or one gate inverted."""

import argparse
import re
import sys

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*(\w+)\s+(" + NAME + r")\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + NAME + r"(?:\s*\[\d+\])?)\s*\)")

# inverting and plain forms of the same function, as the kit names them
TWINS = [
    ("clkinv", "clkbuf"),
    ("inv", "buf"),
    ("nand", "and"),
    ("xnor", "xor"),
    ("nor", "or"),
]


def fail(message):
    sys.exit(f"edit_netlist: {message}")


def plain(name):
    return name.strip().lstrip("\\").strip()


def drop_output(source, port):
    module = re.search(r"^module\b", source, re.M)
    header_end = source.find(");", module.start()) if module else -1
    if header_end < 0:
        fail("no module header")
    header, body = source[:header_end], source[header_end:]
    header, count = re.subn(r",\s*" + re.escape(port) + r"\b(?!\s*\[)", "", header, count=1)
    if count != 1:
        fail(f"{port} is not in the port list")
    declaration = re.compile(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    body, count = declaration.subn(r"\1wire\2", body, count=1)
    if count != 1:
        fail(f"{port} is not declared as an output")
    return header + body


def twin_of(cell):
    match = re.fullmatch(r"(sky130_fd_sc_\w+?__)(\w+?)_(\d+)", cell)
    if not match:
        fail(f"{cell} is not a kit cell")
    prefix, function, drive = match.groups()
    for inverting, plain_form in TWINS:
        if function.startswith(inverting):
            return prefix + plain_form + function[len(inverting):], drive, "Y", "X"
        if function.startswith(plain_form):
            return prefix + inverting + function[len(plain_form):], drive, "X", "Y"
    # and-or and or-and gates, such as a21oi and a21o
    if re.fullmatch(r"[ao][0-9a-z]*(oi|ai)", function):
        return prefix + function[:-1], drive, "Y", "X"
    if re.fullmatch(r"[ao][0-9a-z]*[0-9b][oa]", function):
        return prefix + function + "i", drive, "X", "Y"
    fail(f"{cell} has no inverting twin")


def library_cells(path):
    with open(path) as text:
        return set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text.read(), re.M))


def invert_driver(source, register, cells):
    instances = list(INSTANCE.finditer(source))
    flops = [found for found in instances if plain(found.group(2)).startswith(register + "$")
             or plain(found.group(2)) == register]
    if len(flops) != 1:
        fail(f"{len(flops)} registers named {register}")
    pins = dict(CONNECTION.findall(flops[0].group(3)))
    if "D" not in pins:
        fail(f"{register} has no data pin")
    net = plain(pins["D"])

    drivers = []
    for found in instances:
        for pin, connected in CONNECTION.findall(found.group(3)):
            if pin in ("X", "Y") and plain(connected) == net:
                drivers.append(found)
    if len(drivers) != 1:
        fail(f"{len(drivers)} drivers of {net}")
    driver = drivers[0]

    function, drive, old_pin, new_pin = twin_of(driver.group(1))
    available = sorted((int(cell.rsplit("_", 1)[1]) for cell in cells
                        if cell.rsplit("_", 1)[0] == function), key=lambda size: (size < int(drive), size))
    if not available:
        fail(f"{function} is not in the library")
    cell = f"{function}_{available[0]}"
    connections = re.sub(r"\." + old_pin + r"(\s*\()", "." + new_pin + r"\1", driver.group(3), count=1)
    text = driver.group(0)
    text = text.replace(driver.group(1), cell, 1)
    text = text.replace(driver.group(3), connections, 1)
    print(f"edit_netlist: {plain(driver.group(2))} ({driver.group(1)}) now {cell}, at the data pin of {register}")
    return source[:driver.start()] + text + source[driver.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT",
                        help="turn this output of the top into a plain wire")
    parser.add_argument("--invert-driver", metavar="REGISTER",
                        help="swap the gate at the data pin of this register for its inverting or plain twin")
    parser.add_argument("--lib", help="Liberty file that the swapped cell must be taken from")
    options = parser.parse_args()
    if options.invert_driver and not options.lib:
        parser.error("--invert-driver needs --lib")

    with open(options.netlist) as text:
        source = text.read()
    if len(re.findall(r"^module\b", source, re.M)) != 1:
        fail(f"{options.netlist} is not a flat netlist of one module")
    for port in options.drop_output:
        source = drop_output(source, port)
    if options.invert_driver:
        source = invert_driver(source, options.invert_driver, library_cells(options.lib))
    with open(options.copy, "w") as text:
        text.write(source)
    return 0


if __name__ == "__main__":
    sys.exit(main())
