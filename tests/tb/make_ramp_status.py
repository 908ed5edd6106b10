#!/usr/bin/env python3
# ============================================================================
# make_ramp_status.py - writes the tb_ramp_status scenario
# ============================================================================
import argparse
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASE = os.path.join(os.path.dirname(HERE), "cases", "tb_ramp_status.json")

# lane groups of each direction
GROUPS = {"ab": {"G1": [0, 3, 6], "G2": [1, 4, 7], "G3": [2, 5]},
          "ba": {"G1": [1, 5, 7], "G2": [0, 3, 6], "G3": [2, 4]}}

# CHANGE_CTRL bits 0 to 4
MASK = 0x1F


def at(direction, marker, frac):
    return {"dir": direction, "marker": marker, "frac": frac}


def reads(commands, marker, frac, values):
    for direction in ("ab", "ba"):
        first = True
        for group in ("G1", "G2", "G3"):
            for lane in GROUPS[direction][group]:
                item = {"op": "read"}
                if first:
                    item["at"] = at(direction, marker, frac)
                    first = False
                item["addr"] = "%s.CHANGE_CTRL[%d]" % (direction, lane)
                item["expect"] = [MASK, values[group]]
                commands.append(item)


def changes(commands, marker, frac, part, items):
    for direction in ("ab", "ba"):
        first = True
        for group, op, params in items:
            lanes = GROUPS[direction][group]
            item = {"op": op, "part": part, "dir": direction, "lanes": lanes}
            if part == "setup" or first:
                item["at"] = at(direction, marker, frac)
                first = False
            if part == "setup":
                for key, value in params.items():
                    item[key] = value[:len(lanes)] if isinstance(value, list) else value
            commands.append(item)


def aborts(commands, marker, frac, group):
    for direction in ("ab", "ba"):
        first = True
        for lane in GROUPS[direction][group]:
            item = {"op": "write"}
            if first:
                item["at"] = at(direction, marker, frac)
                first = False
            item["addr"] = "%s.CHANGE_CTRL[%d]" % (direction, lane)
            item["data"] = 4
            commands.append(item)


def scenario():
    commands = []

    # first change of every lane
    first = [("G1", "step", {"delay": 24, "pos": [400, 433, 470]}),
             ("G2", "ramp", {"target": 4, "interval": 4000, "pos": [300, 320, 340]}),
             ("G3", "ramp", {"target": 8, "interval": 700, "pos": [200, 210]})]
    changes(commands, 1, 0.05, "setup", first)
    changes(commands, 1, 0.33, "arm", first)
    reads(commands, 1, 0.55, {"G1": 0x01, "G2": 0x02, "G3": 0x02})

    # G2 aborted while its ramp runs
    reads(commands, 2, 0.14, {"G1": 0x10, "G2": 0x04, "G3": 0x04})
    aborts(commands, 2, 0.385, "G2")
    reads(commands, 2, 0.50, {"G1": 0x10, "G2": 0x00, "G3": 0x10})

    # ramp after a step and after an abort, step after a ramp
    second = [("G1", "ramp", {"target": 0, "interval": 300, "pos": [250, 260, 270]}),
              ("G2", "ramp", {"target": 20, "interval": 500, "pos": [150, 160, 170]}),
              ("G3", "step", {"delay": 40, "pos": [500, 520]})]
    changes(commands, 2, 0.60, "setup", second)
    changes(commands, 3, 0.15, "arm", second)
    reads(commands, 3, 0.40, {"G1": 0x12, "G2": 0x02, "G3": 0x11})
    reads(commands, 4, 0.20, {"G1": 0x14, "G2": 0x04, "G3": 0x10})
    reads(commands, 4, 0.65, {"G1": 0x10, "G2": 0x10, "G3": 0x10})

    # ramp after a completed ramp, and after a step
    third = [("G1", "ramp", {"target": 10, "interval": 600, "pos": [132, 150, 170]}),
             ("G2", "ramp", {"target": 12, "interval": 700, "pos": [140, 160, 180]}),
             ("G3", "ramp", {"target": 30, "interval": 550, "pos": [135, 175]})]
    changes(commands, 4, 0.75, "setup", third)
    changes(commands, 5, 0.15, "arm", third)
    reads(commands, 5, 0.40, {"G1": 0x12, "G2": 0x12, "G3": 0x12})
    reads(commands, 6, 0.13, {"G1": 0x14, "G2": 0x14, "G3": 0x14})

    # step after a completed ramp
    fourth = [("G1", "step", {"delay": 5, "pos": [300, 310, 320]}),
              ("G2", "step", {"delay": 60, "pos": [600, 650, 700]})]
    changes(commands, 6, 0.35, "setup", fourth)
    changes(commands, 6, 0.55, "arm", fourth)
    reads(commands, 6, 0.75, {"G1": 0x11, "G2": 0x11, "G3": 0x10})
    reads(commands, 7, 0.30, {"G1": 0x10, "G2": 0x10, "G3": 0x10})

    # latency at the final delays
    final = {"G1": 5, "G2": 60, "G3": 30}
    latency = []
    for direction in ("ab", "ba"):
        for group in ("G1", "G2", "G3"):
            latency.append({"dir": direction, "from": 8, "to": 10, "delay": final[group],
                            "lanes": GROUPS[direction][group]})

    return {"generated_by": "tests/tb/make_ramp_status.py", "seed": 23, "marker_period": 256,
            "intervals": 12, "commands": commands, "checks": {"latency": latency}}


def dump(item):
    # one command per line, so that a diff shows the command that changed
    lines = ["{"]
    keys = list(item)
    for key in keys:
        tail = "," if key != keys[-1] else ""
        if key == "commands":
            lines.append('  "commands": [')
            for index, command in enumerate(item[key]):
                lines.append("    " + json.dumps(command) + ("," if index < len(item[key]) - 1 else ""))
            lines.append("  ]" + tail)
        elif key == "checks":
            windows = item[key]["latency"]
            lines.append('  "checks": {')
            lines.append('    "latency": [')
            for index, window in enumerate(windows):
                lines.append("      " + json.dumps(window) + ("," if index < len(windows) - 1 else ""))
            lines.append("    ]")
            lines.append("  }" + tail)
        else:
            lines.append("  %s: %s%s" % (json.dumps(key), json.dumps(item[key]), tail))
    lines.append("}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="write or check the tb_ramp_status scenario")
    parser.add_argument("--check", action="store_true", help="fail when the committed file differs")
    parser.add_argument("--out", default=CASE)
    args = parser.parse_args()

    text = dump(scenario())
    if args.check:
        try:
            with open(args.out) as handle:
                committed = handle.read()
        except OSError as error:
            print("make_ramp_status: FAIL %s" % error)
            return 1
        if committed != text:
            print("make_ramp_status: FAIL %s differs from its generator" % args.out)
            return 1
        print("make_ramp_status: PASS %s matches its generator" % args.out)
        return 0
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
