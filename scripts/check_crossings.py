#!/usr/bin/env python3
# ============================================================================
# check_crossings.py - routed delays of every clock-domain crossing
# ============================================================================
# The crossing list is read from the tables of the Clock and Reset Plan,
# section 6.2, and from crossings.csv beside this script, which repeats those
# rows with the netlist cells that each row covers. The two must agree row by
# row, so the document stays the list that is checked.
#
# Distributed RAM has no write-clock-to-output arc in the SDF of nextpnr
# 0.11.1. A path from such a RAM is started at its output with 0 ns, so the
# figure of a Gray data row leaves out the clock to output of the RAM itself.
import argparse
import collections
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sdf_paths  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLAN = os.path.join(ROOT, "doc", "clock_reset_plan.rst")
LIST = os.path.join(ROOT, "scripts", "crossings.csv")

# clock of the plan by driver of the clock pin
CLOCKS = {
    ("$gbuf$core_clk", "CLKO"):              "core_clk",
    ("$gbuf$usb_clk$TRELLIS_IO_IN", "CLKO"): "host_clk",
    ("shell.clocks.rxa_global", "CLKO"):     "rxa_sclk",
    ("shell.clocks.rxb_global", "CLKO"):     "rxb_sclk",
    ("shell.clocks.txa_global", "CLKO"):     "txa_sclk",
    ("shell.clocks.txb_global", "CLKO"):     "txb_sclk",
    ("shell.clocks.txa_pll", "CLKOS"):       "txa_clkos",
    ("shell.clocks.txb_pll", "CLKOS"):       "txb_clkos",
}

# nextpnr report names of the same clocks
REPORT_CLOCKS = {
    "$glbnet$core_clk":              "core_clk",
    "$glbnet$usb_clk$TRELLIS_IO_IN": "host_clk",
    "shell.rxa_sclk":                "rxa_sclk",
    "shell.rxb_sclk":                "rxb_sclk",
    "shell.txa_sclk":                "txa_sclk",
    "shell.txb_sclk":                "txb_sclk",
    "shell.txa_clkos":               "txa_clkos",
    "shell.txb_clkos":               "txb_clkos",
}
REPORT_TOLERANCE_NS = 0.01

# direction BA from direction AB
MIRROR = (("rxa", "rxb"), ("ab_link", "ba_link"), ("txb", "txa"))

TYPES = ("Gray", "Gray data", "level", "bus", "reset", "related", "control")
HEADERS = (("Source register", "Source"), ("Destination register", "Destination"), ("Type",), ("Bound",))
DOC_FIELDS = ("group", "source", "destination", "type", "bound")
LIST_FIELDS = DOC_FIELDS + ("launch", "capture", "source_cells", "destination_cells", "no_path")

CELL_SUFFIX = r"(_TRELLIS_FF_Q(_\d+)?|\.\d+\.\d+(\$[A-Za-z0-9_]+)?)?"


class CheckError(Exception):
    pass


# ============================================================================
# Crossing list
# ============================================================================
def split_row(line, spans, number):
    for position, char in enumerate(line):
        inside = any(start <= position < end for start, end in spans[:-1]) or position >= spans[-1][0]
        if char != " " and not inside:
            raise CheckError("plan line %d: text outside the table columns: %s" % (number, line))
    cells = [line[start:end].strip() for start, end in spans[:-1]]
    cells.append(line[spans[-1][0]:].strip())
    return cells


def read_plan(path):
    """Rows of the tables of section 6.2, in order."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as err:
        raise CheckError("plan: %s" % err)

    heading = re.compile(r"^\d+(\.\d+)* \S")
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == "6.2 List" and re.match(r"^-{10,}$", lines[index + 1]):
            start = index + 2
            break
    if start is None:
        raise CheckError("plan: section 6.2 List not found")
    end = len(lines)
    for index in range(start, len(lines) - 1):
        if heading.match(lines[index]) and re.match(r"^[=-]{10,}$", lines[index + 1]):
            end = index
            break

    rows = []
    tables = 0
    group = None
    index = start
    while index < end:
        line = lines[index]
        number = index + 1
        if not line.strip():
            index += 1
            continue
        if not line.startswith("="):
            # a clock-pair line is a paragraph of one line ending with a colon
            alone = not lines[index - 1].strip() and (index + 1 >= end or not lines[index + 1].strip())
            group = line.strip()[:-1] if alone and line.rstrip().endswith(":") else None
            index += 1
            continue
        if not re.match(r"^=+( +=+)*$", line):
            raise CheckError("plan line %d: not a table border: %s" % (number, line))
        if group is None:
            raise CheckError("plan line %d: table without a clock-pair line before it" % number)
        spans = [(m.start(), m.end()) for m in re.finditer(r"=+", line)]
        if len(spans) != 4:
            raise CheckError("plan line %d: table has %d columns, not 4" % (number, len(spans)))
        if index + 2 >= end or lines[index + 2] != line:
            raise CheckError("plan line %d: table header not closed by a border" % (number + 2))
        header = split_row(lines[index + 1], spans, number + 1)
        for cell, allowed in zip(header, HEADERS):
            if cell not in allowed:
                raise CheckError("plan line %d: column heading %r not understood" % (number + 1, cell))
        index += 3
        table_rows = []
        while True:
            if index >= end:
                raise CheckError("plan line %d: table not closed" % number)
            line = lines[index]
            if re.match(r"^=+( +=+)*$", line):
                if [(m.start(), m.end()) for m in re.finditer(r"=+", line)] != spans:
                    raise CheckError("plan line %d: closing border differs from the opening one" % (index + 1))
                break
            if not line.strip():
                raise CheckError("plan line %d: blank line inside a table" % (index + 1))
            cells = split_row(line, spans, index + 1)
            if cells[0]:
                table_rows.append(cells)
            elif table_rows:
                for column, text in enumerate(cells):
                    if text:
                        joined = table_rows[-1][column]
                        table_rows[-1][column] = (joined + " " + text).strip()
            else:
                raise CheckError("plan line %d: continuation without a row" % (index + 1))
            index += 1
        if not table_rows:
            raise CheckError("plan line %d: table without rows" % number)
        for cells in table_rows:
            if cells[2] not in TYPES:
                raise CheckError("plan: type %r of %s not understood" % (cells[2], cells[0]))
            rows.append(dict(zip(DOC_FIELDS, [group] + cells)))
        tables += 1
        group = None
        index += 1
    if not tables:
        raise CheckError("plan: no table in section 6.2")
    return rows


def bound_of(row):
    """Bound in ns, None for none, 'related' for a phase-locked pair."""
    if row["type"] == "related":
        return "related"
    text = row["bound"]
    if text == "none" or text.startswith("none "):
        return None
    m = re.match(r"^(\d+(\.\d+)?) ns(,|$)", text)
    if not m:
        raise CheckError("bound %r of %s is not understood" % (text, row["source"]))
    return float(m.group(1))


def read_list(path, plan_rows):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(row for row in handle if not row.startswith("#"))
            if tuple(reader.fieldnames or ()) != LIST_FIELDS:
                raise CheckError("list %s: columns are %s, not %s" % (path, reader.fieldnames, ",".join(LIST_FIELDS)))
            rows = list(reader)
    except OSError as err:
        raise CheckError("list: %s" % err)
    for number, (row, doc) in enumerate(zip(rows, plan_rows), 1):
        for field in DOC_FIELDS:
            if row[field] != doc[field]:
                raise CheckError("list row %d differs from the plan in %s: %r, plan %r"
                                 % (number, field, row[field], doc[field]))
    if len(rows) != len(plan_rows):
        raise CheckError("list has %d rows, the plan %d" % (len(rows), len(plan_rows)))
    return rows


def pattern(token):
    name = token if token.startswith(("core.", "$")) else "shell." + token
    text = re.escape(name).replace(r"\[i\]", r"\[\d+\]").replace(r"\[j\]", r"\[\d+\]").replace(r"\*", r"[^.]*")
    return re.compile("^" + text + CELL_SUFFIX + "$")


def mirrored(text):
    for ab, ba in MIRROR:
        text = text.replace(ab, "\0" + ba)
    return text.replace("\0", "")


def expand(list_rows):
    """AB and BA rows with their compiled cell patterns."""
    rows = []
    for number, row in enumerate(list_rows, 1):
        keys = ("launch", "capture", "source_cells", "destination_cells")
        for _, ba in MIRROR:
            if any(ba in row[key] for key in keys):
                raise CheckError("list row %d names %s, which the mirror of AB would produce" % (number, ba))
        variants = [("AB", row)]
        other = dict(row)
        for key in keys:
            other[key] = mirrored(row[key])
        if any(other[key] != row[key] for key in keys):
            variants.append(("BA", other))
        else:
            variants = [("", row)]
        for direction, variant in variants:
            for key in ("launch", "capture"):
                if variant[key] not in CLOCKS.values() and variant[key] != "-":
                    raise CheckError("list row %d: %s is not a clock of the plan" % (number, variant[key]))
            entry = dict(variant)
            entry["id"] = ("%d %s" % (number, direction)).strip()
            entry["bound_ns"] = bound_of(variant)
            entry["source_re"] = [pattern(t) for t in variant["source_cells"].split() if t != "-"]
            entry["destination_re"] = [pattern(t) for t in variant["destination_cells"].split() if t != "-"]
            entry["paths"] = []
            rows.append(entry)
    return rows


# ============================================================================
# Crossing paths of the routed SDF
# ============================================================================
def crossing_paths(sdf):
    """Worst delay of every launch cell to capture cell on different clocks."""
    try:
        cell_type, comb, launch, checks, nets, falling = sdf_paths.parse(sdf, 1e-3)
    except (OSError, ValueError) as err:
        raise CheckError("sdf: %s" % err)
    driver = {}
    for source, sinks in nets.items():
        for sink, _ in sinks:
            driver[sink] = source

    launch = {key: list(arcs) for key, arcs in launch.items()}
    comb = {key: list(arcs) for key, arcs in comb.items()}
    check_clock = {(inst, clock) for (inst, _), (clock, _) in checks.items()}

    # IOLOGIC and other cells whose clock-to-output arcs the parser took as logic
    for key in list(comb):
        if key in check_clock and key not in launch:
            launch[key] = comb.pop(key)

    # distributed RAM launches from its write clock with 0 ns to its output
    ram = set()
    for inst, clock in check_clock:
        if cell_type.get(inst) == "TRELLIS_COMB" and clock == "WCK":
            launch[(inst, clock)] = [("F", 0.0)]
            ram.add(inst)

    def clock_name(pin):
        source = driver.get(pin)
        if source is None:
            raise CheckError("clock pin %s/%s has no driver in the SDF" % pin)
        if source not in CLOCKS:
            raise CheckError("clock pin %s/%s is driven by %s/%s, which is no clock of the plan" % (pin + source))
        return CLOCKS[source]

    # start points per clock: pin -> (arrival, launch cell)
    seeds = collections.defaultdict(dict)
    for (inst, clock), arcs in launch.items():
        name = clock_name((inst, clock))
        for out, delay in arcs:
            if delay > seeds[name].get((inst, out), (-1.0, None))[0]:
                seeds[name][(inst, out)] = (delay, inst)
    clock_pins = set(launch) | check_clock
    for source, name in CLOCKS.items():
        for sink, delay in nets.get(source, ()):
            if sink not in clock_pins:
                seeds[name][sink] = (delay, source[0])

    succ = collections.defaultdict(list)
    pred = collections.defaultdict(list)
    for source, sinks in nets.items():
        for sink, delay in sinks:
            succ[source].append((sink, delay))
            pred[sink].append((source, delay))
    for (inst, pin), arcs in comb.items():
        for out, delay in arcs:
            succ[(inst, pin)].append(((inst, out), delay))
            pred[(inst, out)].append(((inst, pin), delay))

    paths = {}
    for name, starts in seeds.items():
        reach = set(starts)
        stack = list(starts)
        while stack:
            node = stack.pop()
            for nxt, _ in succ.get(node, ()):
                if nxt not in reach:
                    reach.add(nxt)
                    stack.append(nxt)
        ends = [pin for pin in reach if pin in checks and clock_name((pin[0], checks[pin][0])) != name]
        for end in ends:
            capture = clock_name((end[0], checks[end][0]))
            setup = checks[end][1]
            # longest delay to the end point over its fan-in within this clock's reach
            seen = {end}
            order = []
            stack = [(end, iter(pred.get(end, ())))]
            while stack:
                node, edges = stack[-1]
                for prev, _ in edges:
                    if prev in reach and prev not in seen:
                        seen.add(prev)
                        stack.append((prev, iter(pred.get(prev, ()))))
                        break
                else:
                    stack.pop()
                    order.append(node)
            remaining = {end: 0.0}
            for node in reversed(order):
                if node != end:
                    remaining[node] = max(d + remaining[n] for n, d in succ[node] if n in remaining)
            for pin, (arrival, inst) in starts.items():
                if pin not in remaining:
                    continue
                total = arrival + remaining[pin] + setup
                key = (name, inst, capture, end[0])
                if key not in paths or total > paths[key]["delay"]:
                    paths[key] = {"launch": name, "source": inst, "capture": capture, "destination": end[0],
                                  "pin": end[1], "delay": total, "ram": inst in ram,
                                  "falling": end[0] in falling}
    return sorted(paths.values(), key=lambda p: (p["launch"], p["source"], p["capture"], p["destination"]))


# ============================================================================
# Matching and report
# ============================================================================
def base_name(cell):
    return re.sub(r"\[\d+\]", "[*]", re.sub(CELL_SUFFIX + "$", "", cell))


def compare_report(path, paths, out):
    """Worst register path of each clock pair against nextpnr's cross-domain path."""
    try:
        with open(path) as handle:
            critical = json.load(handle)["critical_paths"]
        theirs = {}
        for entry in critical:
            launch, capture = entry["from"].split(" ", 1), entry["to"].split(" ", 1)
            if "<async>" in (entry["from"], entry["to"]) or launch[1] == capture[1]:
                continue
            key = (REPORT_CLOCKS[launch[1]], REPORT_CLOCKS[capture[1]], capture[0] == "negedge")
            theirs[key] = sum(step["delay"] for step in entry["path"])
    except (OSError, ValueError, KeyError, TypeError, IndexError) as err:
        raise CheckError("report %s: %s" % (path, err))
    ours = {}
    for p in paths:
        # nextpnr times neither a clock net as data nor the output of distributed RAM
        if p["ram"] or p["source"] in {inst for inst, _ in CLOCKS}:
            continue
        key = (p["launch"], p["capture"], p["falling"])
        ours[key] = max(ours.get(key, 0.0), p["delay"])
    out.append("")
    out.append("Worst register path of each clock pair against nextpnr's cross-domain report")
    bad = 0
    for key in sorted(set(theirs) | set(ours)):
        here, there = ours.get(key), theirs.get(key)
        ok = here is not None and there is not None and abs(here - there) <= REPORT_TOLERANCE_NS
        bad += not ok
        out.append("  %-9s -> %-9s %-7s here %7s  nextpnr %7s  %s" %
                   (key[0], key[1], "falling" if key[2] else "rising",
                    "-" if here is None else "%.3f" % here, "-" if there is None else "%.3f" % there,
                    "match" if ok else "MISMATCH"))
    return bad


def judge(rows, paths, out):
    unlisted = []
    ambiguous = []
    for path in paths:
        hits = [row for row in rows
                if row["launch"] == path["launch"] and row["capture"] == path["capture"]
                and any(r.match(path["source"]) for r in row["source_re"])
                and any(r.match(path["destination"]) for r in row["destination_re"])]
        if len(hits) == 1:
            hits[0]["paths"].append(path)
        elif hits:
            ambiguous.append((path, hits))
        else:
            unlisted.append(path)

    failures = 0
    out.append("%-6s %-9s %-9s %-10s %5s %7s %7s %7s  %s" %
               ("Row", "Launch", "Capture", "Type", "Paths", "Worst", "Bound", "Margin", "Result"))
    for row in rows:
        worst = max(row["paths"], key=lambda p: p["delay"]) if row["paths"] else None
        bound = row["bound_ns"]
        figure = "%7.3f" % worst["delay"] if worst else "%7s" % "-"
        bound_text = "%7.3f" % bound if isinstance(bound, float) else "%7s" % ("none" if bound is None else "-")
        margin = "%7s" % "-"
        if worst is None and row["no_path"]:
            result = "no path: " + row["no_path"]
        elif worst is None and isinstance(bound, float):
            result = "FAIL no path in the SDF"
            failures += 1
        elif worst is None:
            result = "no path in the SDF, not judged"
        elif isinstance(bound, float):
            margin = "%7.3f" % (bound - worst["delay"])
            result = "PASS" if worst["delay"] <= bound else "FAIL over the bound"
            failures += worst["delay"] > bound
            if any(p["ram"] for p in row["paths"]):
                result += " (from the RAM output, its own clock to output not included)"
        elif bound == "related":
            result = "related, checked by check_timebase.py"
        else:
            result = "listed, no bound"
        out.append("%-6s %-9s %-9s %-10s %5d %s %s %s  %s" %
                   (row["id"], row["launch"], row["capture"], row["type"], len(row["paths"]),
                    figure, bound_text, margin, result))
        out.append("       %s -> %s" % (row["source"], row["destination"]))
        if worst:
            out.append("       worst %s -> %s/%s%s" % (worst["source"], worst["destination"], worst["pin"],
                                                      ", falling edge" if worst["falling"] else ""))

    if unlisted:
        groups = collections.OrderedDict()
        for path in unlisted:
            key = (path["launch"], base_name(path["source"]), path["capture"], base_name(path["destination"]))
            groups.setdefault(key, []).append(path)
        out.append("")
        out.append("Crossings that no row covers: %d paths in %d groups" % (len(unlisted), len(groups)))
        for (launch, source, capture, destination), group in groups.items():
            worst = max(group, key=lambda p: p["delay"])
            out.append("  %s %s -> %s %s: %d paths, worst %.3f ns (%s -> %s/%s)" %
                       (launch, source, capture, destination, len(group), worst["delay"],
                        worst["source"], worst["destination"], worst["pin"]))
    for path, hits in ambiguous:
        out.append("ambiguous: %s -> %s/%s matches rows %s" %
                   (path["source"], path["destination"], path["pin"], ", ".join(r["id"] for r in hits)))
    return failures, len(unlisted), len(ambiguous)


def main():
    ap = argparse.ArgumentParser(description="routed delays of every clock-domain crossing")
    ap.add_argument("--sdf", required=True)
    ap.add_argument("--plan", default=PLAN)
    ap.add_argument("--list", default=LIST)
    ap.add_argument("--report", help="nextpnr report of the same run; its cross-domain paths must match")
    args = ap.parse_args()
    out = ["check-crossings: %s" % args.sdf]
    try:
        rows = expand(read_list(args.list, read_plan(args.plan)))
        paths = crossing_paths(args.sdf)
        if not paths:
            raise CheckError("no crossing path in %s" % args.sdf)
        out += ["%d rows, %d crossing paths (launch cell to capture cell)" % (len(rows), len(paths)),
                "Delays in ns: clock to output, routing, logic and setup, maximum corner.", ""]
        failures, unlisted, ambiguous = judge(rows, paths, out)
        mismatches = compare_report(args.report, paths, out) if args.report else 0
    except CheckError as err:
        print("\n".join(out))
        print("check-crossings: FAIL %s" % err)
        return 1
    print("\n".join(out))
    if failures or unlisted or ambiguous or mismatches:
        print("check-crossings: FAIL %d rows over the bound or without a path, %d unlisted paths, %d ambiguous, "
              "%d clock pairs unlike nextpnr's report" % (failures, unlisted, ambiguous, mismatches))
        return 1
    print("check-crossings: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
