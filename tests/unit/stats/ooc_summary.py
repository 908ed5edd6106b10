#!/usr/bin/env python3
# ============================================================================
# ooc_summary.py - figures of out-of-context unit runs
# ============================================================================
"""Print area and achieved frequency of out-of-context runs of one unit.

Usage: ooc_summary.py --name NAME --freq MHZ [--stat SYNTH_STAT] [--positions MAX]
                      [--ebr MAX] REPORT...

LUT4 positions count a LUT4 as 1, a CCU2C as 2 and a TRELLIS_DPR16X4 as 2.
Fails when a report or the statistics cannot be read, when a report has no
clk figure, when any seed is below the target or a limit is exceeded.
"""
import argparse
import json
import re
import sys

CELL = re.compile(r"^\s*([0-9]+)\s+(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|MULT18X18D|DP16KD)\s*$")


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                cells[match.group(2)] = int(match.group(1))
    if "LUT4" not in cells or "TRELLIS_FF" not in cells:
        raise ValueError("no LUT4 or TRELLIS_FF count in %s" % path)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--freq", type=float, required=True)
    parser.add_argument("--stat")
    parser.add_argument("--positions", type=int)
    parser.add_argument("--ebr", type=int)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    name = args.name
    status = 0

    if args.stat or args.positions is not None:
        try:
            cells = read_cells(args.stat)
        except (OSError, TypeError, ValueError) as error:
            print("%s: FAIL, unreadable statistics: %s" % (name, error))
            return 1
        positions = cells["LUT4"] + 2 * cells.get("CCU2C", 0) + 2 * cells.get("TRELLIS_DPR16X4", 0)
        print("%s: LUT4 %d  CCU2C %d  DPR16X4 %d  positions %d  FF %d  MULT18X18D %d" % (
            name, cells["LUT4"], cells.get("CCU2C", 0), cells.get("TRELLIS_DPR16X4", 0), positions,
            cells["TRELLIS_FF"], cells.get("MULT18X18D", 0)))
        if args.positions is not None and positions > args.positions:
            print("%s: FAIL, %d LUT4 positions above %d" % (name, positions, args.positions))
            status = 1

    for path in args.reports:
        try:
            with open(path) as handle:
                report = json.load(handle)
            clock = report["fmax"]["clk"]
            achieved = float(clock["achieved"])
            used = {key: value["used"] for key, value in report["utilization"].items()}
        except (OSError, KeyError, TypeError, ValueError) as error:
            print("%s: %s: FAIL, unreadable report: %s" % (name, path, error))
            status = 1
            continue
        verdict = "PASS" if achieved >= args.freq else "FAIL"
        print("%s: %s: clk %.2f MHz (target %.1f) %s  TRELLIS_COMB %d  TRELLIS_FF %d  DP16KD %d  RAMW %d" % (
            name, path, achieved, args.freq, verdict, used.get("TRELLIS_COMB", 0),
            used.get("TRELLIS_FF", 0), used.get("DP16KD", 0), used.get("TRELLIS_RAMW", 0)))
        if verdict != "PASS":
            status = 1
        if args.ebr is not None and used.get("DP16KD", 0) > args.ebr:
            print("%s: %s: FAIL, DP16KD above %d" % (name, path, args.ebr))
            status = 1

    print("%s: %s" % (name, "PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
