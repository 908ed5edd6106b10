#!/usr/bin/env python3
# ============================================================================
# run_record.py - record of a place and route run
# ============================================================================
import argparse
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_timebase  # noqa: E402
import flow_report  # noqa: E402

NOTES = "## Notes"


def tool_version(command):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                universal_newlines=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired):
        return "not found"
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    return lines[-1] if lines else "unknown"


def nextpnr_options(script):
    with open(script) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        words = shlex.split(line, comments=True)
        if words and words[0] == "nextpnr-ecp5":
            for end, word in enumerate(words):
                if word in ("||", "&&", ";", "|"):
                    words = words[:end]
                    break
            return " ".join(words[1:])
    return "not found in %s" % script


def log_lines(path, pattern, limit=12):
    if not os.path.exists(path):
        return []
    found = []
    with open(path, errors="replace") as handle:
        for line in handle:
            if re.search(pattern, line):
                found.append(line.rstrip())
    return found[:limit]


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join("---" for _ in header) + "|"]
    for row in rows:
        lines.append("| " + " | ".join(str(cell) for cell in row) + " |")
    return lines


def old_notes(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        text = handle.read()
    if NOTES not in text:
        return None
    return text[text.index(NOTES):].rstrip() + "\n"


def crossings_result(path):
    """Result line of the crossing check, and a problem when it did not pass."""
    lines = log_lines(path, r"^check-crossings: (PASS|FAIL)")
    if not lines:
        return "no result", "crossing check: %s holds no result line" % path
    result = lines[-1][len("check-crossings: "):]
    return result, None if result == "PASS" else "crossing check: %s" % result


def core_paths_result(path):
    """Summary of the core_clk path list, and a problem when the list failed."""
    lines = log_lines(path, r"^(worst slack |\d+ endpoints below slack |sdf-paths: )", limit=100)
    ends = [line for line in lines if line.startswith("sdf-paths: ")]
    if not ends or ends[-1].startswith("sdf-paths: FAIL"):
        reason = ends[-1][len("sdf-paths: "):] if ends else "no result line in %s" % path
        return "failed", "core_clk path list: %s" % reason
    figures = [line for line in lines if not line.startswith("sdf-paths: ")]
    if len(figures) != 2:
        return "failed", "core_clk path list: %s lacks its worst slack or endpoint count" % path
    return "%s, %s" % (figures[1], figures[0]), None


def main():
    parser = argparse.ArgumentParser(description="write the record of a place and route run")
    parser.add_argument("--image", required=True)
    parser.add_argument("--seed", required=True)
    parser.add_argument("--pnr-status", type=int, required=True)
    parser.add_argument("--stamp", help="stage stamp that holds the run time")
    parser.add_argument("--pnr-dir", required=True)
    parser.add_argument("--synth-dir", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--crossings", required=True, help="output of check_crossings.py for this run")
    parser.add_argument("--core-paths", required=True, help="output of sdf_paths.py for core_clk")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    seconds = None
    if args.stamp and os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            lines = handle.read().split()
        if len(lines) > 1:
            seconds = float(lines[1])

    problems = []
    log_path = os.path.join(args.pnr_dir, "pnr.log")
    packable, outcome = flow_report.pnr_outcome(log_path, args.pnr_status,
                                                os.path.join(args.pnr_dir, "image.config"))
    if args.pnr_status:
        problems.append("place and route exited with status %d (%s)" % (args.pnr_status, outcome))

    # bitstream
    bitstream = os.path.join(args.pnr_dir, "image.bit")
    if not os.path.exists(bitstream):
        problems.append("no bitstream was packed" + ("" if packable else " (%s)" % outcome))
    elif args.pnr_status:
        problems.append("the bitstream was packed from the configuration of this failed run "
                        "and must not be released")

    # hold
    hold_count, hold_error = None, ""
    try:
        hold_count = flow_report.hold_result(log_path)
        if hold_count:
            problems.append("nextpnr reported %d hold/min time violations after routing" % hold_count)
    except flow_report.ReportError as error:
        problems.append("hold result unknown: %s" % error)
        hold_error = str(error)

    # timing
    timing_rows = []
    try:
        rows, timing_problems = flow_report.timing(os.path.join(args.pnr_dir, "report.json"), args.lpf)
        problems += timing_problems
        timing_rows = [("`%s`" % key, "%.2f" % target, "%.2f" % achieved, status)
                       for key, target, achieved, status in rows]
    except flow_report.ReportError as error:
        problems.append(str(error))

    # time-base hop
    margin_rows, summary_rows = [], []
    try:
        delays = flow_report.load_json(os.path.join(args.pnr_dir, "timebase_delays.json"), "time-base delays")
        worst, summaries, margin_problems = check_timebase.evaluate(delays)
        problems += ["time-base hop %s" % problem for problem in margin_problems]
        margin_rows = [(key[0], key[1], "%.3f" % row["route"], "%.2f" % row["setup"], "%.2f" % row["hold"])
                       for key, row in sorted(worst.items())]
        summary_rows = [(item["direction"], "%.2f" % item["advance"], "%.3f" % item["to_clki"],
                         "%.2f to %.2f" % item["residual"], "%.2f" % item["sample_margin"])
                        for item in summaries]
    except (flow_report.ReportError, check_timebase.MarginError, KeyError, TypeError, ValueError) as error:
        problems.append("time-base hop: %s" % error)

    # crossings and core_clk paths
    crossings, problem = crossings_result(args.crossings)
    problems += [problem] if problem else []
    core_paths, problem = core_paths_result(args.core_paths)
    problems += [problem] if problem else []

    # utilisation
    unit_rows, part_rows, device_rows, budget_rows = [], [], [], []
    utilisation_path = os.path.join(args.synth_dir, "%s_utilisation.json" % args.image)
    try:
        utilisation = flow_report.load_json(utilisation_path, "utilisation report")
        if "budget" not in utilisation:
            raise flow_report.ReportError("%s has no customer unit table" % utilisation_path)
        for cells in flow_report.budget_lines(utilisation["budget"]):
            modules = flow_report.module_list(cells[-1], "`") if cells[0] != "total" else ""
            budget_rows.append(tuple(cells[:-1]) + (modules,))
        problems += flow_report.fit_problems(utilisation_path)[2]
        for part in utilisation["parts"]:
            part_rows.append((part["instance"], part["lut"], part["ff"], part["ebr"]))
        total = utilisation["total"]
        part_rows.append(("total", total["lut"], total["ff"], total["ebr"]))
        merged = {}
        for row in utilisation["units"]:
            key = (flow_report.short_name(row["module"]), row["lut_each"], row["ebr_each"])
            merged[key] = merged.get(key, 0) + row["instances"]
        for (name, lut, ebr), count in sorted(merged.items(), key=lambda item: -item[0][1] * item[1]):
            unit_rows.append(("`%s`" % name, count, lut, ebr, lut * count, ebr * count))
    except (flow_report.ReportError, KeyError) as error:
        problems.append("utilisation: %s" % error)
    try:
        report = flow_report.load_json(os.path.join(args.pnr_dir, "report.json"), "timing report")
        for bel, figures in sorted(report.get("utilization", {}).items()):
            if figures.get("used"):
                device_rows.append((bel, figures["used"], figures["available"]))
    except flow_report.ReportError:
        pass

    errors = log_lines(log_path, r"^(ERROR|Warning):")
    met = not problems

    out = ["# Run record: %s, seed %s" % (args.image, args.seed), ""]
    out += ["## Result", ""]
    if met:
        out.append("Place and route finished, every clock met its constraint, nextpnr reported no hold "
                   "violation, the time-base hop kept its margins, every clock-domain crossing was within its bound "
                   "and the bitstream was packed (%d bytes)."
                   % os.path.getsize(bitstream))
    else:
        out.append("The run did not pass. The problems found are listed below.")
        out.append("")
        out += ["- %s" % problem for problem in problems]
    out.append("")

    out += ["## Tools and options", ""]
    out += table(("Item", "Value"), [
        ("yosys", tool_version(["yosys", "-V"])),
        ("nextpnr", tool_version(["nextpnr-ecp5", "--version"])),
        ("ecppack", tool_version(["ecppack", "--version"])),
        ("seed", args.seed),
        ("nextpnr options", "`%s`" % nextpnr_options(os.path.join(ROOT, "flow", "pnr.sh"))),
        ("place and route time", "%.0f s" % seconds if seconds is not None else "not measured"),
    ])
    out.append("")

    out += ["## Timing", ""]
    if timing_rows:
        out += ["Achieved frequency of every timed clock against its constraint (MHz).", ""]
        out += table(("Clock", "Constraint", "Achieved", "Status"), timing_rows)
    else:
        out.append("No timing figures were produced.")
    out.append("")

    out += ["## Hold", ""]
    if hold_count is None:
        out.append("The hold result is unknown, because %s. The run counts as failed." % hold_error)
    elif hold_count:
        out += ["nextpnr reported %d hold/min time violations after routing. The first are listed "
                "below." % hold_count, ""]
        out += ["```"] + log_lines(log_path, r"^ERROR: Hold/min time violation", limit=5) + ["```"]
    else:
        out.append("nextpnr reported no hold/min time violation after routing. " + flow_report.HOLD_SCOPE +
                   " Hold across the time-base hop is checked separately below.")
    out.append("")

    out += ["## Time-base hop", ""]
    if margin_rows:
        out += ["Worst setup and hold margin (ns) of the capture flip-flops per direction and clock edge, "
                "against %.1f ns. Delays that nextpnr does not model are taken as %s." % (
                    check_timebase.REQUIRED_NS,
                    ", ".join("%s %.2f to %.2f ns" % (kind, low, high)
                              for kind, (low, high) in check_timebase.ASSUMED.items() if high)), ""]
        out += table(("Direction", "Edge", "Route", "Setup", "Hold"), margin_rows)
        out += ["", "PLL advance, switch LUT to CLKI route, reference residual and phase sample distance "
                "to the nearest tx_sclk edge (ns).", ""]
        out += table(("Direction", "Advance", "LUT to CLKI", "Residual", "Phase sample"), summary_rows)
    else:
        out.append("No margin figures were produced.")
    out.append("")

    out += ["## Clock-domain crossings and core_clk paths", ""]
    out += ["Result of the crossing check against the Clock and Reset Plan, section 6.2, and of the list of "
            "core_clk endpoints from the routed SDF.", ""]
    out += table(("Check", "Result", "Output"), [
        ("Clock-domain crossings", crossings, args.crossings),
        ("core_clk endpoints", core_paths, args.core_paths),
    ])
    out.append("")

    out += ["## Utilisation", ""]
    if budget_rows:
        out += ["Synthesis figures of each customer unit beside the customer's estimate (LUT4 positions, "
                "EBR). The estimates are not limits. Each module's own cells count to the unit that "
                "flow/unit_budget.csv gives it.", ""]
        out += table(("Unit", "Count", "LUT4 estimate", "LUT4", "EBR estimate", "EBR", "Modules"), budget_rows)
        out.append("")
    if part_rows:
        out += ["Synthesis figures of the shell and the core (LUT4 positions, flip-flops, EBR).", ""]
        out += table(("Part", "LUT4", "FF", "EBR"), part_rows)
        out += ["", "Modules, each with its count and its figures per instance and in all, with the modules "
                "below it.", ""]
        out += table(("Module", "Count", "LUT4 each", "EBR each", "LUT4 all", "EBR all"), unit_rows)
        out.append("")
    if device_rows:
        out += ["Device resources used after placement.", ""]
        out += table(("Resource", "Used", "Available"), device_rows)
        out.append("")

    out += ["## Log excerpt", ""]
    if errors:
        out += ["```"] + errors + ["```"]
    else:
        out.append("No errors or warnings in the place and route log.")
    out.append("")

    # notes on cause and fix are written by hand and kept across runs
    notes = old_notes(args.output)
    if notes:
        out.append(notes)

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    print("run_record: wrote %s (%s)" % (args.output, "pass" if met else "fail"))
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
