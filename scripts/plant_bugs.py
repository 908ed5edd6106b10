#!/usr/bin/env python3
# ============================================================================
# plant_bugs.py - draw, plant and check planted bugs
# ============================================================================
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "planted_bugs.csv")
FIELDS = ["id", "file", "operator", "anchor", "planted", "check", "status", "note"]
COPY_SKIP = {".git", "build", "runs", "__pycache__"}
CHECK_TIMEOUT = 1500
WORKERS = 2

# ----------------------------------------------------------------------------
# Operators
# ----------------------------------------------------------------------------
def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


def invert_condition(line, _choice):
    match = re.search(r"\bif\s*\(", line)
    if not match:
        return None
    open_at = match.end() - 1
    close_at = matching_paren(line, open_at)
    if close_at is None:
        return None
    condition = line[open_at + 1:close_at]
    return line[:open_at + 1] + "!(" + condition + ")" + line[close_at:]


def change_constant(line, choice):
    code = line.split("//", 1)[0]
    found = [m for m in re.finditer(r"\b(\d+)'([dh])([0-9a-fA-F_]+)\b", code)]
    if not found:
        return None
    match = found[choice % len(found)]
    width, base, digits = match.group(1), match.group(2), match.group(3).replace("_", "")
    value = int(digits, 16 if base == "h" else 10)
    new_value = value ^ 1
    if new_value >= 1 << int(width):
        return None
    new_digits = ("%x" if base == "h" else "%d") % new_value
    return line[:match.start()] + "%s'%s%s" % (width, base, new_digits) + line[match.end():]


def swap_bits(line, choice):
    code = line.split("//", 1)[0]
    found = [m for m in re.finditer(r"\[(\d+)\]", code)]
    if len(found) < 2:
        return None
    first = found[choice % (len(found) - 1)]
    second = found[choice % (len(found) - 1) + 1]
    if first.group(1) == second.group(1):
        return None
    return (line[:first.start()] + "[%s]" % second.group(1) + line[first.end():second.start()]
            + "[%s]" % first.group(1) + line[second.end():])


def move_pin(line, choice):
    match = re.match(r'(\s*LOCATE COMP\s+"[^"]+"\s+SITE\s+")(\w+)(";.*)', line)
    if not match:
        return None
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import pinplan
    sites = pinplan.load_sites(pinplan.DEFAULT_IODB)
    with open(os.path.join(ROOT, "constraints", "passthrough.lpf")) as handle:
        used = set(re.findall(r'SITE "(\w+)"', handle.read()))
    here = sites.get(match.group(2))
    if here is None:
        return None
    spare = sorted(s.pin for s in sites.values()
                   if s.bank == here.bank and s.pin not in used and not s.function and s.pio == here.pio)
    if not spare:
        return None
    return match.group(1) + spare[choice % len(spare)] + match.group(3)


def change_frequency(line, _choice):
    match = re.match(r'(\s*FREQUENCY\s+(?:NET|PORT)\s+"[^"]+"\s+)([\d.]+)(\s+MHz;.*)', line)
    if not match:
        return None
    return match.group(1) + "%.1f" % (float(match.group(2)) * 1.1) + match.group(3)


def drop_flow_option(line, choice):
    words = line.split()
    if not words or not any(word in ("nextpnr-ecp5", "synth_ecp5") for word in words) and \
            not (line.strip().startswith("--") and line.rstrip().endswith("\\")):
        return None
    options = [m for m in re.finditer(r"\s(--?[a-z][\w-]*)(\s+(?!-)[^\s\\]+)?", line)]
    if not options:
        return None
    match = options[choice % len(options)]
    return line[:match.start()] + line[match.end():]


OPERATORS = {
    "invert_condition": invert_condition,
    "change_constant": change_constant,
    "swap_bits": swap_bits,
    "move_pin": move_pin,
    "change_frequency": change_frequency,
    "drop_flow_option": drop_flow_option,
}

# file pattern, operators and the check that must catch them
DRAW_PLAN = [
    (r"constraints/passthrough\.lpf", ["move_pin", "change_frequency"], "constraints-check"),
    (r"flow/.*\.(sh|tcl)", ["drop_flow_option"], "constraints-check"),
    (r"rtl/shell/host_.*\.v", ["invert_condition", "change_constant", "swap_bits"], "host-unit HOST_SEEDS=1"),
    (r"rtl/shell/(lane_tx|tx_.*|idle_gen)\.v", ["invert_condition", "change_constant", "swap_bits"],
     "shelltx-unit"),
    (r"rtl/core/capture_unit\.v", ["invert_condition", "change_constant", "swap_bits"], "capture-unit"),
    (r"rtl/core/gen_.*\.v", ["invert_condition", "change_constant", "swap_bits"], "gen-unit"),
    (r"rtl/core/marker_engine_out\.v", ["invert_condition", "change_constant", "swap_bits"], "mout-unit"),
    (r"rtl/core/ring_(engine|control|switch|shifter)\.v", ["invert_condition", "change_constant", "swap_bits"],
     "ring-engine-unit"),
    (r"rtl/core/stats_.*\.v", ["invert_condition", "change_constant", "swap_bits"], "stats-unit"),
]


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def find_anchor(lines, anchor):
    """Indexes of the lines that match the anchor's last line. An anchor of
    several lines (a line that occurs more than once, with the lines before
    it) matches only where all of them follow each other."""
    # column alignment may change around a line, so runs of blanks compare equal
    wanted = [" ".join(part.split()) for part in anchor.split("\n")]
    flat = [" ".join(line.split()) for line in lines]
    span = len(wanted)
    return [index + span - 1 for index in range(len(flat) - span + 1) if flat[index:index + span] == wanted]


def candidate_files(pattern):
    files = []
    for folder, _dirs, names in os.walk(ROOT):
        relative_folder = os.path.relpath(folder, ROOT)
        if relative_folder.split(os.sep)[0] in COPY_SKIP:
            continue
        for name in names:
            relative = os.path.normpath(os.path.join(relative_folder, name))
            if re.fullmatch(pattern, relative):
                files.append(relative)
    return sorted(files)


def draw(count, seed, kinds, file_pattern):
    rows = read_table(TABLE)
    taken = {(row["file"], row["anchor"]) for row in rows}
    generator = random.Random(seed)
    plans = [plan for plan in DRAW_PLAN if (not kinds or plan[2] in kinds)
             and (not file_pattern or re.search(file_pattern, plan[0]))]
    if not plans:
        print("plant_bugs: no draw plan matches")
        return 1
    added = []
    attempts = 0
    while len(added) < count and attempts < 10000:
        attempts += 1
        pattern, operators, check = plans[len(added) % len(plans)]
        files = candidate_files(pattern)
        if not files:
            continue
        relative = generator.choice(files)
        with open(os.path.join(ROOT, relative)) as handle:
            lines = handle.read().splitlines()
        index = generator.randrange(len(lines))
        anchor = lines[index].strip()
        if not anchor or (relative, anchor) in taken or len(find_anchor(lines, anchor)) != 1:
            continue
        operator = generator.choice(operators)
        planted = OPERATORS[operator](lines[index], generator.randrange(1000))
        if planted is None or planted.strip() == anchor:
            continue
        number = max([int(row["id"]) for row in rows + added] + [0]) + 1
        added.append({"id": str(number), "file": relative, "operator": operator, "anchor": anchor,
                      "planted": planted.strip(), "check": check, "status": "active", "note": ""})
        taken.add((relative, anchor))
    write_table(TABLE, rows + added)
    for row in added:
        print("added %s: %s %s: %s" % (row["id"], row["operator"], row["file"], row["planted"]))
    return 0 if len(added) == count else 1


# ----------------------------------------------------------------------------
# Planting and checking
# ----------------------------------------------------------------------------
def copy_design(target):
    if os.path.exists(target):
        shutil.rmtree(target)

    def ignore(folder, names):
        if os.path.abspath(folder) == ROOT:
            return [name for name in names if name in COPY_SKIP]
        return [name for name in names if name == "__pycache__"]

    shutil.copytree(ROOT, target, ignore=ignore, symlinks=False)


def plant(tree, row):
    path = os.path.join(tree, row["file"])
    if not os.path.exists(path):
        return "file %s no longer exists" % row["file"]
    with open(path) as handle:
        text = handle.read()
    lines = text.split("\n")
    hits = find_anchor(lines, row["anchor"])
    if len(hits) != 1:
        return ("anchor found %d times in %s: move the row's anchor with its line, or retire the row "
                "if the logic is gone" % (len(hits), row["file"]))
    indent = re.match(r"\s*", lines[hits[0]]).group(0)
    lines[hits[0]] = indent + row["planted"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None


def run(work, only):
    rows = [row for row in read_table(TABLE) if row["status"] == "active"]
    if only:
        rows = [row for row in rows if row["id"] in only]
    if len(rows) < 3:
        print("plant_bugs: the table holds %d active bugs, at least 3 are needed" % len(rows))
        return 1
    if not any(row["check"] == "constraints-check" for row in rows):
        print("plant_bugs: no bug in the constraints or flow settings")
        return 1

    # a check that fails without a bug would seem to catch every bug
    def baseline_of(check):
        tree = os.path.join(work, "baseline_" + re.sub(r"\W+", "_", check))
        copy_design(tree)
        code, seconds = run_check(tree, check, tree + ".log")
        if code == 0:
            shutil.rmtree(tree)
        return check, code, seconds

    def attempt(row):
        tree = os.path.join(work, "bug%s" % row["id"])
        copy_design(tree)
        problem = plant(tree, row)
        if problem:
            return row, "NOT PLANTED", 0.0, problem
        code, seconds = run_check(tree, row["check"], os.path.join(work, "bug%s.log" % row["id"]))
        verdict = "TIMED OUT" if code is None else "caught" if code != 0 else "MISSED"
        if verdict == "caught":
            shutil.rmtree(tree)
        return row, verdict, seconds, ""

    with concurrent.futures.ThreadPoolExecutor(max_workers=WORKERS) as pool:
        baseline = {}
        for check, code, seconds in pool.map(baseline_of, sorted({row["check"] for row in rows})):
            baseline[check] = code == 0
            print("baseline %-28s %-10s %6.0f s" % (check, "passes" if code == 0 else "FAILS", seconds))
        runnable = [row for row in rows if baseline[row["check"]]]
        for row in rows:
            if row not in runnable:
                print("bug %-3s NOT RUN      its check fails on the unchanged design" % row["id"])
        results = list(pool.map(attempt, runnable))

    caught = 0
    for row, verdict, seconds, problem in results:
        caught += verdict == "caught"
        print("bug %-3s %-12s %-18s %-24s %6.0f s  %s %s" % (row["id"], verdict, row["operator"], row["check"],
                                                            seconds, row["file"], problem))
    print("%d passed, %d failed" % (caught, len(rows) - caught))
    return 0 if caught == len(rows) else 1


def run_check(tree, check, log):
    start = time.time()
    command = ["make", "--no-print-directory", "-C", tree, "BUILD=build"] + check.split()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=CHECK_TIMEOUT)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    return code, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="planted bugs")
    commands = parser.add_subparsers(dest="command", required=True)
    sub = commands.add_parser("draw", help="draw new bugs and add them to the table")
    sub.add_argument("--count", type=int, default=1)
    sub.add_argument("--seed", type=int, required=True)
    sub.add_argument("--check", action="append", default=[], help="draw only for these checks")
    sub.add_argument("--file", default="", help="draw only from plans whose file pattern matches")
    sub = commands.add_parser("run", help="plant every active bug in a copy and run its check")
    sub.add_argument("--work", required=True)
    sub.add_argument("--only", action="append", default=[])
    args = parser.parse_args()

    if args.command == "draw":
        return draw(args.count, args.seed, args.check, args.file)
    return run(os.path.abspath(args.work), args.only)


if __name__ == "__main__":
    sys.exit(main())
