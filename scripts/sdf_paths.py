#!/usr/bin/env python3
# ============================================================================
# sdf_paths.py - every failing endpoint of one clock, from a routed SDF
# ============================================================================
# nextpnr reports one critical path per clock pair. This reads the SDF that
# nextpnr writes for a routed design (cell arcs, routed net delays and the
# setup checks) and times every register-to-register path of one clock with
# the slow (maximum) delays and no clock skew, which is how nextpnr times a
# global clock on this device. It lists each endpoint below the wanted slack,
# the endpoints per unit, and the worst path of each of the worst units in full.
#
# In the SDF that nextpnr 0.11.1 writes during the routing run, the upper half
# of a CCU2C (cell name ending in $CCU2_COMB1) has 0 ns from FCI to FCO and
# 0.293 ns from FCI to F, as nextpnr's own timer takes them. An SDF written
# from a routed JSON loaded again gives many upper halves the lower half's
# carry arcs instead, so the lister always takes the former. With --report
# the worst path must match the frequency nextpnr reports for the clock within
# 10 ps, or the run fails.
#
# Paths that leave or enter another clock, an I/O or a block without a clock
# in the SDF are not timed here. A line of the SDF that is not understood, a
# combinational loop or a clock that drives no
# register stops the run with an error.
import argparse
import collections
import json
import re
import sys

NUM = r"\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)"
RE_IOPATH = re.compile(r"^\(IOPATH (\S+) (\S+) " + NUM + r" " + NUM + r"\)$")
RE_INTER = re.compile(r"^\(INTERCONNECT (\S+) (\S+) " + NUM + r" " + NUM + r"\)$")
RE_CHECK = re.compile(r"^\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) " + NUM + r" " + NUM + r"\)$")
RE_CELLTYPE = re.compile(r'^\(CELLTYPE "(\S+)"\)$')
RE_INSTANCE = re.compile(r"^\(INSTANCE ?(\S*)\)$")
HEADER = ("(DELAYFILE", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK", "(CELL", ")", "))")
HEADER_RE = re.compile(r'^\((SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER|TIMESCALE) .*\)$')

# carry arcs of the upper half of a CCU2C as nextpnr times them, ns
UPPER_CARRY = {"FCO": 0.0, "F": 0.293}

# Output pins that a clock edge drives, per cell type
CLOCK_PINS = {"TRELLIS_FF": ("CLK",), "DP16KD": ("CLKA", "CLKB"), "TRELLIS_COMB": ("WCK",)}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(ref):
    # the last '/' that is not escaped divides instance and pin
    m = re.match(r"^(.*[^\\])/([^/]+)$", ref)
    if not m:
        raise ValueError("pin reference without an instance: " + ref)
    return unescape(m.group(1)), m.group(2)


def parse(path, scale):
    """Return cell types, arcs, launch arcs, checks and net arcs."""
    cell_type = {}
    comb = collections.defaultdict(list)      # (inst, in) -> [(out, delay)]
    launch = collections.defaultdict(list)    # (inst, clkpin) -> [(out, delay)]
    checks = {}                               # (inst, pin) -> (clkpin, setup)
    nets = collections.defaultdict(list)      # (inst, pin) -> [((inst, pin), delay)]
    falling = set()                           # cells checked on a falling edge
    inst = None
    ctype = None
    with open(path) as f:
        for number, raw in enumerate(f, 1):
            line = raw.strip()
            if not line:
                continue
            m = RE_INTER.match(line)
            if m:
                src = split_pin(m.group(1))
                dst = split_pin(m.group(2))
                delay = max(float(m.group(5)), float(m.group(8))) * scale
                nets[src].append((dst, delay))
                continue
            m = RE_IOPATH.match(line)
            if m:
                a, b = m.group(1), m.group(2)
                delay = max(float(m.group(5)), float(m.group(8))) * scale
                if ctype == "TRELLIS_COMB" and inst.endswith("$CCU2_COMB1") and a == "FCI":
                    delay = UPPER_CARRY.get(b, delay)
                if a in CLOCK_PINS.get(ctype, ()):
                    launch[(inst, a)].append((b, delay))
                else:
                    comb[(inst, a)].append((b, delay))
                continue
            m = RE_CHECK.match(line)
            if m:
                pin, edge, clk = m.group(2), m.group(3), m.group(4)
                setup = float(m.group(7)) * scale
                if edge == "negedge":
                    falling.add(inst)
                key = (inst, pin)
                if key in checks and checks[key][0] != clk:
                    raise ValueError("line %d: %s/%s is checked against two clocks" % (number, inst, pin))
                checks[key] = (clk, max(setup, checks.get(key, (clk, setup))[1]))
                continue
            m = RE_CELLTYPE.match(line)
            if m:
                ctype = m.group(1)
                continue
            m = RE_INSTANCE.match(line)
            if m:
                inst = unescape(m.group(1))
                cell_type[inst] = ctype
                continue
            if line in HEADER or HEADER_RE.match(line):
                if line == "(TIMESCALE 1ps)" or not line.startswith("(TIMESCALE"):
                    continue
                raise ValueError("line %d: only a 1 ps time scale is read: %s" % (number, line))
            raise ValueError("line %d is not understood: %s" % (number, line))
    return cell_type, comb, launch, checks, nets, falling


def clock_of(nets):
    """Driver instance of every clock pin."""
    driver = {}
    for src, sinks in nets.items():
        for dst, _ in sinks:
            driver[dst] = src[0]
    return driver


def analyse(args):
    cell_type, comb, launch, checks, nets, falling = parse(args.sdf, 1e-3)
    driver = clock_of(nets)

    def in_clock(inst, pin):
        src = driver.get((inst, pin))
        if src is None or args.clock not in src:
            return False
        # half-cycle paths are not timed here, so a falling-edge register on
        # the clock stops the run rather than being timed as a rising one
        if inst in falling:
            raise ValueError("%s is clocked on the falling edge of %s" % (inst, src))
        return True

    # start points: every launch arc whose clock pin is driven by the clock
    arrival = {}
    pred = {}
    starts = 0
    for (inst, clk), outs in launch.items():
        if not in_clock(inst, clk):
            continue
        starts += 1
        for out, delay in outs:
            key = (inst, out)
            if delay > arrival.get(key, -1.0):
                arrival[key] = delay
                pred[key] = ((inst, clk), "clk-to-q", delay)
    if starts == 0:
        raise ValueError("no register is clocked by a driver named like %r" % args.clock)

    # graph over pins: nets, then cell arcs
    succ = collections.defaultdict(list)
    for src, sinks in nets.items():
        for dst, delay in sinks:
            succ[src].append((dst, delay, "routing"))
    for (inst, pin), outs in comb.items():
        for out, delay in outs:
            succ[(inst, pin)].append(((inst, out), delay, "logic"))

    # longest arrival, in topological order from the start points
    indeg = collections.Counter()
    seen = set(arrival)
    stack = list(arrival)
    while stack:
        node = stack.pop()
        for dst, _, _ in succ.get(node, ()):
            indeg[dst] += 1
            if dst not in seen:
                seen.add(dst)
                stack.append(dst)
    ready = [n for n in arrival if indeg[n] == 0]
    done = 0
    while ready:
        node = ready.pop()
        done += 1
        t = arrival.get(node, 0.0)
        for dst, delay, kind in succ.get(node, ()):
            if t + delay > arrival.get(dst, -1.0):
                arrival[dst] = t + delay
                pred[dst] = (node, kind, delay)
            indeg[dst] -= 1
            if indeg[dst] == 0:
                ready.append(dst)
    if done != len(seen):
        raise ValueError("combinational loop: %d pins never resolved" % (len(seen) - done))

    # end points: checked pins of registers on the same clock
    ends = []
    for (inst, pin), (clk, setup) in checks.items():
        if (inst, pin) not in arrival or not in_clock(inst, clk):
            continue
        slack = args.period - arrival[(inst, pin)] - setup
        ends.append((slack, inst, pin, setup))
    ends.sort()
    return ends, pred, arrival, starts


def unit_of(inst, depth):
    parts = inst.split(".")
    # the last part is a cell name made by synthesis
    return ".".join(parts[:min(depth, len(parts) - 1)]) or inst


def trace(pred, node):
    steps = []
    while node in pred:
        prev, kind, delay = pred[node]
        steps.append((kind, delay, node))
        if kind == "clk-to-q":
            steps.append(("start", 0.0, prev))
            break
        node = prev
    return list(reversed(steps))


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--sdf", required=True)
    ap.add_argument("--clock", required=True, help="part of the name of the clock's global buffer")
    ap.add_argument("--period", type=float, required=True, help="ns")
    ap.add_argument("--slack", type=float, default=0.0, help="list endpoints below this slack, ns")
    ap.add_argument("--depth", type=int, default=4, help="hierarchy levels of a unit")
    ap.add_argument("--paths", type=int, default=5, help="worst paths of different units shown in full")
    ap.add_argument("--report", help="nextpnr report of the same run; its frequency must match")
    args = ap.parse_args()
    try:
        ends, pred, arrival, starts = analyse(args)
    except (OSError, ValueError) as err:
        print("sdf-paths: FAIL %s" % err)
        return 1
    if not ends:
        print("sdf-paths: FAIL no endpoint of clock %r was timed" % args.clock)
        return 1

    worst = ends[0][0]
    need = args.period - worst
    print("sdf-paths: clock %s, %d start points, %d endpoints, period %.3f ns" %
          (args.clock, starts, len(ends), args.period))
    print("worst slack %.3f ns, so %.2f MHz" % (worst, 1000.0 / need))
    below = [e for e in ends if e[0] < args.slack]
    print("%d endpoints below slack %.3f ns" % (len(below), args.slack))
    units = collections.defaultdict(list)
    for slack, inst, pin, _ in below:
        units[unit_of(inst, args.depth)].append(slack)
    print("\nunit  endpoints  worst slack")
    for unit, slacks in sorted(units.items(), key=lambda kv: min(kv[1])):
        print("  %-70s %5d %7.3f" % (unit, len(slacks), min(slacks)))
    print("\nworst endpoints")
    for slack, inst, pin, setup in below[:args.paths * 8]:
        print("  %7.3f  %s/%s" % (slack, inst, pin))
    # the worst paths of different units, whether or not below the slack
    shown = set()
    count = 0
    for slack, inst, pin, setup in ends:
        unit = unit_of(inst, args.depth + 1)
        if unit in shown:
            continue
        shown.add(unit)
        count += 1
        if count > args.paths:
            break
        print("\npath to %s/%s, slack %.3f ns" % (inst, pin, slack))
        total = 0.0
        for kind, delay, (cinst, cpin) in trace(pred, (inst, pin)):
            total += delay
            print("  %-8s %5.2f %6.2f  %s/%s" % (kind, delay, total, cinst[-100:], cpin))
        print("  setup    %5.2f %6.2f" % (setup, total + setup))
    if args.report:
        try:
            with open(args.report) as f:
                fmax = json.load(f)["fmax"]
            found = [v["achieved"] for k, v in fmax.items() if args.clock in k]
        except (OSError, ValueError, KeyError, TypeError) as err:
            print("sdf-paths: FAIL report %s: %s" % (args.report, err))
            return 1
        if len(found) != 1:
            print("sdf-paths: FAIL report names %d clocks like %r" % (len(found), args.clock))
            return 1
        expected = 1000.0 / found[0]
        print("\nnextpnr: %.2f MHz, worst path %.3f ns; here %.3f ns" % (found[0], expected, need))
        if abs(need - expected) > 0.01:
            print("sdf-paths: FAIL the worst path differs from nextpnr's by %.3f ns" % (need - expected))
            return 1
    print("sdf-paths: done (a list of paths; the run's timing result is nextpnr's)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
