#!/usr/bin/env python3
"""Copy a DEF with the met1-to-met2 via of one pin stub taken out of a net's routing.

usage: scripts/break_stub.py IN.def NET OUT.def

The broken copy is the bad input of the landing check: the pin that the via
served is then reached by no stub of its own, which the check must report.
"""
import sys


def main():
    source, net, target = sys.argv[1:]
    text = open(source).read()
    start = text.index("\nNETS ")
    begin = text.find(f" - {net} ", start)
    begin = text.rfind("\n", 0, begin) if begin >= 0 else -1
    if begin < 0:
        sys.exit(f"break_stub: net {net} is not in {source}")
    end = text.index(";", begin)
    lines = text[begin:end].split("\n")
    for index, line in enumerate(lines):
        if line.strip().startswith("NEW met1") and line.rstrip().endswith("M1M2_PR"):
            print(f"break_stub: {net}: taken out '{line.strip()}'")
            del lines[index]
            break
    else:
        sys.exit(f"break_stub: net {net} has no met1-to-met2 via of its own")
    with open(target, "w") as out:
        out.write(text[:begin] + "\n".join(lines) + text[end:])


if __name__ == "__main__":
    main()
