#!/usr/bin/env python3
"""Measures what an ECO changed in a layout against the layout it started from.

Cells are compared by name in the two DEF files, fill, decap and tap cells
left out: added, removed, resized (same name, other cell) and moved (other
place or orientation). A net is rerouted when its wiring differs or it is
new with wiring. The check fails when cells added and moved together exceed
the limit.
"""

import argparse
import hashlib
import re
import sys

SPARE = re.compile(r"__(fill|decap|tapvpwrvgnd)_\d+$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def statements(lines, section):
    """Yields the statements of one section of a DEF file, each as one string."""
    inside = False
    current = []
    for line in lines:
        stripped = line.strip()
        if not inside:
            if re.match(rf"{section}\s+\d+\s*;", stripped):
                inside = True
            continue
        if stripped.startswith(f"END {section}"):
            return
        if stripped.startswith("-") and current:
            yield " ".join(current)
            current = []
        if stripped:
            current.append(stripped)
        if stripped.endswith(";") and current:
            yield " ".join(current)
            current = []
    if inside:
        sys.exit(f"eco_disturbance: section {section} has no end")


def read_def(path):
    cells = {}
    nets = {}
    with open(path) as text:
        lines = iter(text)
        for statement in statements(lines, "COMPONENTS"):
            found = COMPONENT.match(statement)
            if not found:
                continue
            name, master, rest = found.groups()
            if SPARE.search(master):
                continue
            place = PLACEMENT.search(rest)
            cells[name] = (master, place.groups()[1:] if place else None)
        for statement in statements(lines, "NETS"):
            found = re.match(r"^-\s+(\S+)(.*)$", statement, re.S)
            if not found:
                continue
            name, rest = found.groups()
            wiring = rest.find("+ ROUTED")
            nets[name] = hashlib.sha1(rest[wiring:].encode()).hexdigest() if wiring >= 0 else None
    if not cells:
        sys.exit(f"eco_disturbance: no cells in {path}")
    return cells, nets


def measure(options):
    start_cells, start_nets = read_def(options.start)
    final_cells, final_nets = read_def(options.final)
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    resized = sorted(name for name in start_cells.keys() & final_cells.keys()
                     if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in start_cells.keys() & final_cells.keys()
                   if start_cells[name][1] != final_cells[name][1])
    rerouted = sorted(name for name, wiring in final_nets.items()
                      if wiring is not None and start_nets.get(name) != wiring)
    unrouted = sorted(name for name, wiring in final_nets.items()
                      if wiring is None and start_nets.get(name) is not None)

    figures = [
        ("cells_added", len(added)),
        ("cells_removed", len(removed)),
        ("cells_resized", len(resized)),
        ("cells_moved", len(moved)),
        ("nets_rerouted", len(rerouted)),
        ("nets_unwired", len(unrouted)),
    ]
    report = [f"start {options.start}", f"final {options.final}"]
    report += [f"{name:<16} {value}" for name, value in figures]
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        report += [f"{label:<8} {name}" for name in names]
    if options.report:
        with open(options.report, "w") as text:
            text.write("\n".join(report) + "\n")
    for line in report[:2 + len(figures)]:
        print(f"eco_disturbance: {line}")

    total = len(added) + len(moved)
    if total > options.limit:
        print(f"FAIL  cells added and moved: {total}, over the limit of {options.limit}")
        return 1
    print(f"PASS  cells added and moved: {total}, within the limit of {options.limit}")
    return 0


def plant(options):
    """Writes a copy of a DEF file with some cells moved by one site to the east."""
    moved = 0
    inside = False
    with open(options.def_file) as source, open(options.out, "w") as copy:
        for line in source:
            if re.match(r"\s*COMPONENTS\s+\d+\s*;", line):
                inside = True
            elif line.strip().startswith("END COMPONENTS"):
                inside = False
            if inside and moved < options.cells and not SPARE.search(line):
                shifted, count = re.subn(r"\+\s+PLACED\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         lambda found: f"+ PLACED ( {int(found.group(1)) + options.step} "
                                                       f"{found.group(2)} )", line, count=1)
                if count:
                    line = shifted
                    moved += 1
            copy.write(line)
    if moved < options.cells:
        sys.exit(f"eco_disturbance: only {moved} placed cells to move in {options.def_file}")
    print(f"eco_disturbance: {moved} cells of {options.def_file} moved by {options.step} units in {options.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("measure", help="compare a final layout with its start")
    check.add_argument("--start", required=True, help="DEF of the layout that the ECO started from")
    check.add_argument("--final", required=True, help="DEF of the layout after the ECO")
    check.add_argument("--limit", type=int, default=300, help="most cells added and moved together")
    check.add_argument("--report", help="file for the figures and the names behind them")
    planted = commands.add_parser("plant", help="write a copy of a DEF file with cells moved")
    planted.add_argument("def_file", metavar="DEF")
    planted.add_argument("out")
    planted.add_argument("--cells", type=int, required=True)
    planted.add_argument("--step", type=int, default=460, help="shift in database units, one site by default")
    options = parser.parse_args()
    return measure(options) if options.command == "measure" else plant(options)


if __name__ == "__main__":
    sys.exit(main())
