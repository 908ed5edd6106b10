#!/usr/bin/env python3
# ============================================================================
# netlist_fault.py - flip one LUT INIT bit in a netlist copy
# ============================================================================
import argparse
import re
import sys


def plant(text, module, cell, bit):
    header = re.compile(r"^module (\S+) ?\(", re.M)
    starts = [(match.start(), match.group(1).lstrip("\\")) for match in header.finditer(text)]
    bodies = [(start, name) for start, name in starts if name == module]
    if len(bodies) != 1:
        raise ValueError("module %s found %d times" % (module, len(bodies)))
    begin = bodies[0][0]
    end = text.index("\nendmodule", begin)

    instance = re.compile(r"LUT4 #\(\s*\.INIT\(16'h([0-9a-f]{4})\)\s*\) %s \(" % re.escape(cell))
    found = list(instance.finditer(text, begin, end))
    if len(found) != 1:
        raise ValueError("LUT4 %s found %d times in %s" % (cell, len(found), module))
    old = int(found[0].group(1), 16)
    new = old ^ (1 << bit)
    start, stop = found[0].span(1)
    return text[:start] + "%04x" % new + text[stop:], old, new


def main():
    parser = argparse.ArgumentParser(description="flip one INIT bit of a LUT4 in a written netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--bit", type=int, required=True)
    args = parser.parse_args()

    if not 0 <= args.bit < 16:
        print("netlist_fault: bit %d is not an INIT bit of a LUT4" % args.bit)
        return 1
    with open(args.netlist) as handle:
        text = handle.read()
    try:
        text, old, new = plant(text, args.module, args.cell, args.bit)
    except ValueError as problem:
        print("netlist_fault: %s" % problem)
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    print("netlist_fault: %s %s INIT 16'h%04x -> 16'h%04x" % (args.module, args.cell, old, new))
    return 0


if __name__ == "__main__":
    sys.exit(main())
