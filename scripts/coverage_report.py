#!/usr/bin/env python3
# ============================================================================
# coverage_report.py - merged RTL line coverage of testbench runs
# ============================================================================
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HEADER = "# SystemC::Coverage-3"
RECORD = re.compile(r"^C '(.*)' (\d+)$")


def run_status(run):
    """PASS or the reason the scenario of a run folder failed."""
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        return "no report.json"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as problem:
        return "report.json unreadable (%s)" % problem
    if "passed" in report:
        return "PASS" if report["passed"] is True else "failed its checks"
    if "problems" in report:
        return "PASS" if not report["problems"] else "failed its checks"
    return "report.json holds no result"


def check_data(path):
    """None when the coverage file is readable, otherwise the reason."""
    if not os.path.exists(path):
        return "missing"
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != HEADER:
        return "no coverage header"
    records = 0
    for number, line in enumerate(lines[1:], 2):
        if not line or line.startswith("#"):
            continue
        if not RECORD.match(line):
            return "line %d unparsed" % number
        records += 1
    if records == 0:
        return "no coverage points"
    return None


def read_info(path):
    """Per source file, line number to count (the lowest point on the line)."""
    files = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("SF:"):
                current = files.setdefault(os.path.normpath(line[3:]), {})
            elif line.startswith("DA:"):
                fields = line[3:].split(",")
                if current is None or len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                    raise ValueError("%s line %d unparsed: %s" % (path, number, line))
                lineno, count = int(fields[0]), int(fields[1])
                current[lineno] = current.get(lineno, 0) + count
            elif line == "end_of_record":
                current = None
            elif line and not line.startswith(("TN:", "BRDA:", "BRF:", "BRH:", "LF:", "LH:", "FN", "FNDA:")):
                raise ValueError("%s line %d unparsed: %s" % (path, number, line))
    return files


def relative(path):
    full = os.path.normpath(os.path.join(ROOT, path))
    return os.path.relpath(full, ROOT)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", default=[], help="run folder holding coverage.dat")
    parser.add_argument("--work", required=True)
    parser.add_argument("--target", type=float, required=True, help="percent of RTL lines")
    parser.add_argument("--out", default=None, help="Markdown table")
    parser.add_argument("--rtl", action="append", default=None, help="glob of the RTL counted, rtl/*/*.v by default")
    parser.add_argument("--outside", action="append", default=[],
                        help="RTL file in no image, which must have no coverage point")
    parser.add_argument("--structural", action="append", default=[],
                        help="RTL file of an image without procedural code, so without coverage points")
    args = parser.parse_args()

    failures = []
    if not args.run:
        failures.append("no run folder given")
    tool = shutil.which("verilator_coverage")
    if tool is None:
        failures.append("verilator_coverage is not on the PATH")

    # Scenarios and their coverage files
    data = []
    rows = []
    for run in args.run:
        name = "%s/%s" % (os.path.basename(os.path.dirname(run.rstrip("/"))), os.path.basename(run.rstrip("/")))
        status = run_status(run)
        path = os.path.join(run, "coverage.dat")
        problem = check_data(path)
        rows.append((name, status, problem or "ok"))
        if status != "PASS":
            failures.append("scenario %s: %s" % (name, status))
        if problem:
            failures.append("coverage file of %s: %s" % (name, problem))
        else:
            data.append(path)

    # Merge and convert
    files = {}
    if tool and data:
        os.makedirs(args.work, exist_ok=True)
        merged = os.path.join(args.work, "merged.dat")
        info = os.path.join(args.work, "merged.info")
        for stale in (merged, info):
            if os.path.exists(stale):
                os.remove(stale)
        for command in ([tool, "--write", merged] + data, [tool, "--write-info", info, merged]):
            result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            if result.returncode != 0:
                failures.append("%s exited %d: %s" % (os.path.basename(tool), result.returncode,
                                                      result.stdout.strip()[-400:]))
                break
        else:
            try:
                files = read_info(info)
            except (OSError, ValueError) as problem:
                failures.append(str(problem))

    # Per-file table of the RTL
    patterns = args.rtl or ["rtl/*/*.v"]
    rtl = sorted({relative(path) for pattern in patterns for path in glob.glob(os.path.join(ROOT, pattern))})
    if not rtl:
        failures.append("no RTL file matches %s" % " ".join(patterns))
    outside = sorted(relative(path) for path in args.outside)
    structural = sorted(relative(path) for path in args.structural)
    covered = {relative(path): lines for path, lines in files.items()}
    table = []
    total_lines = total_hit = 0
    for source in rtl:
        lines = covered.get(source)
        if source in outside or source in structural:
            if lines:
                failures.append("%s is listed without coverage points but has %d lines" % (source, len(lines)))
            continue
        if not lines:
            if files:
                failures.append("%s has no coverage point in any run" % source)
            continue
        hit = sum(1 for count in lines.values() if count > 0)
        table.append((source, len(lines), hit))
        total_lines += len(lines)
        total_hit += hit
    for source in outside + structural:
        if source not in rtl:
            failures.append("%s is listed without coverage points but is not counted RTL" % source)
    if files and total_lines == 0:
        failures.append("no RTL line in the coverage data")

    total = 100.0 * total_hit / total_lines if total_lines else 0.0
    if total_lines and total < args.target:
        failures.append("total line coverage %.1f %% is below the target of %.1f %%" % (total, args.target))

    # Report
    text = ["| Scenario | Result | Coverage file |", "|---|---|---|"]
    text += ["| %s | %s | %s |" % row for row in rows]
    text += ["", "| File | Lines | Covered | Coverage |", "|---|---:|---:|---:|"]
    text += ["| %s | %d | %d | %.1f %% |" % (source, lines, hit, 100.0 * hit / lines) for source, lines, hit in table]
    text += ["| Total | %d | %d | %.1f %% |" % (total_lines, total_hit, total)]
    if outside:
        text += ["", "In no image, not counted: %s" % ", ".join(outside)]
    if structural:
        text += ["", "Structural, without coverage points: %s" % ", ".join(structural)]
    text += ["", "Target %.1f %%, %s" % (args.target, "FAIL" if failures else "PASS")]
    text += ["- %s" % failure for failure in failures]
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write("\n".join(text) + "\n")

    for source, lines, hit in table:
        print("coverage: %-32s %5d of %5d lines (%5.1f %%)" % (source, hit, lines, 100.0 * hit / lines))
    print("coverage: total %d of %d lines (%.1f %%), %d runs, target %.1f %%"
          % (total_hit, total_lines, total, len(args.run), args.target))
    for failure in failures:
        print("coverage: FAIL %s" % failure)
    print("coverage: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
