#!/usr/bin/env python3
# ============================================================================
# test_flow_reports.py - flow report checks on made-up runs
# ============================================================================
import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import flow_report  # noqa: E402

LPF = os.path.join(ROOT, "constraints", "passthrough.lpf")
PNR_SCRIPT = os.path.join(ROOT, "flow", "pnr.sh")
RUN_RECORD = os.path.join(ROOT, "scripts", "run_record.py")
FLOW_REPORT = os.path.join(ROOT, "scripts", "flow_report.py")
CASES = os.path.join(ROOT, "tests", "cases")
TIMEBASE_FIXTURE = os.path.join(CASES, "flow_timebase_delays.json")
UNITS_NETLIST = os.path.join(CASES, "flow_units_netlist.json")
UNITS_UNMAPPED = os.path.join(CASES, "flow_units_unmapped.json")
UNITS_MAP_TWICE = os.path.join(CASES, "flow_units_map_twice.csv")

# own cells of the made-up netlist per unit (LUT4 positions, EBR)
UNITS_EXPECTED = {
    "Lane receiver, block lock, gearbox": (10, 0),
    "Skew ring, bit shifter, ramp": (8, 8),
    "Marker lock, rewrite, BIP": (12, 0),
    "Lane crossbar": (4, 0),
    "Host bridge and registers": (3, 2),
    "Clock and loss supervisor": (7, 0),
    "Other, image tops and core glue": (1, 0),
}

# customer's table: 46,000 LUTs and 124 block RAMs in nine units
CUSTOMER_UNITS, CUSTOMER_LUT, CUSTOMER_EBR = 9, 46000, 124

GOOD_FMAX = {
    "$glbnet$core_clk": {"achieved": 104.2, "constraint": 100},
    "$glbnet$shell.rxa_sclk": {"achieved": 131.0, "constraint": 125},
    "$glbnet$usb_clk$TRELLIS_IO_IN": {"achieved": 90.0, "constraint": 60.0024},
}

GOOD_LOG = """Info: constraining clock net 'core_clk' to 100.00 MHz
Info: Device utilisation:
Info: \t          TRELLIS_IO:      52/    365    14%
Info: \t        TRELLIS_COMB:   40000/  83640    47%

Info: Program finished normally.
"""


def timing_case(work, name, fmax):
    path = os.path.join(work, name + ".json")
    with open(path, "w") as handle:
        json.dump({"fmax": fmax} if fmax is not None else {"utilization": {}}, handle)
    try:
        _rows, problems = flow_report.timing(path, LPF)
        return not problems
    except flow_report.ReportError:
        return False


def log_case(work, name, text):
    path = os.path.join(work, name + ".log")
    with open(path, "w") as handle:
        handle.write(text)
    problems = flow_report.log_problems(path)
    resources = flow_report.device_utilisation(path)
    if not resources:
        problems.append("no utilisation table")
    problems += [r for r, (used, available) in resources.items() if used > available]
    return not problems


# ----------------------------------------------------------------------------
# Customer units and fit
# ----------------------------------------------------------------------------
def units_report(netlist_path=UNITS_NETLIST, top="passthrough_top", unit_map=flow_report.UNIT_MAP,
                 supervisor_luts=0):
    netlist = flow_report.load_json(netlist_path, "netlist")
    cells = netlist["modules"]["supervisor"]["cells"]
    for index in range(supervisor_luts):
        cells["$added$%d" % index] = {"type": "LUT4"}
    return flow_report.utilisation(netlist, top, flow_report.read_unit_map(unit_map))


def units_figures(report):
    return {row["unit"]: (row["lut"], row["ebr"]) for row in report["budget"] if row["lut"] or row["ebr"]}


def units_refused(run, names):
    # False when the report is refused for the expected reason, True when it passes
    try:
        run()
    except flow_report.ReportError as error:
        if all(name in str(error) for name in names):
            return False
        raise
    return True


def committed_map():
    estimates = [unit["estimate"] for unit in flow_report.read_unit_map() if unit["estimate"]]
    lut = sum(item["count"] * item["lut_each"] for item in estimates)
    ebr = sum(item["count"] * item["ebr_each"] for item in estimates)
    return (len(estimates), lut, ebr) == (CUSTOMER_UNITS, CUSTOMER_LUT, CUSTOMER_EBR)


def utilisation_command(work, netlist_path, top):
    # a refused report must leave no earlier report behind
    output = write(os.path.join(work, "units", top + "_utilisation.txt"), "earlier report")
    write(os.path.splitext(output)[0] + ".json", "{}")
    result = subprocess.run([sys.executable, FLOW_REPORT, "utilisation", netlist_path, top, output],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, universal_newlines=True, timeout=120)
    left = os.path.exists(output) or os.path.exists(os.path.splitext(output)[0] + ".json")
    if result.returncode == 0 and "Customer units" in result.stdout:
        return True
    if left:
        raise RuntimeError("a refused report left %s behind" % output)
    return False


def fit_case(*reports):
    result = subprocess.run([sys.executable, FLOW_REPORT, "fit"] + [os.path.join(CASES, name) for name in reports],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, universal_newlines=True, timeout=60)
    return result.returncode == 0


# ----------------------------------------------------------------------------
# Place and route logs
# ----------------------------------------------------------------------------
# Shaped on nextpnr-ecp5 0.11.1 logs: errors of the final timing analysis are
# non-fatal, counted in the footer, and followed by the normal end.
def pnr_log(fail_clock=False, holds=0, other_error=None, finished=True, routed=True):
    lines = ["Info: Placed 5 cells based on constraints.", "Info: Max frequency for clock 'core_clk': "
             "88.00 MHz (FAIL at 100.00 MHz)", ""]
    errors = []
    if routed:
        lines += ["Info: Routing complete.", "Info: Checksum: 0x5ab1e", "",
                  "Info: Critical path report for clock 'core_clk' (posedge -> posedge):"]
        if holds:
            lines += ["", "Info: %d Hold/min time violations (showing 10 worst paths):" % holds]
            for _ in range(min(holds, 10)):
                errors.append("Hold/min time violation for clock 'posedge core_clk':")
                lines += ["", "ERROR: " + errors[-1], "Info:       type curr  total name"]
        if fail_clock:
            errors.append("Max frequency for clock '$glbnet$core_clk': 96.00 MHz (FAIL at 100.00 MHz)")
            lines.append("ERROR: " + errors[-1])
        else:
            lines.append("Info: Max frequency for clock '$glbnet$core_clk': 104.20 MHz (PASS at 100.00 MHz)")
        lines += ["", "Info: Slack histogram:"]
    if other_error:
        errors.append(other_error)
        lines.append("ERROR: " + other_error)
    if errors:
        lines.append("0 warnings, %d errors" % len(errors))
    if finished:
        lines += ["", "Info: Program finished normally."]
    return "\n".join(lines) + "\n"


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def outcome_case(work, name, status, log, config=True):
    directory = os.path.join(work, "outcome", name)
    log_path = os.path.join(directory, "pnr.log")
    config_path = os.path.join(directory, "image.config")
    shutil.rmtree(directory, ignore_errors=True)
    if log is not None:
        write(log_path, log)
    if config:
        write(config_path, ".device LFE5U-85F\n")
    packable, _reason = flow_report.pnr_outcome(log_path, status, config_path)
    return packable


def hold_case(work, name, log):
    path = os.path.join(work, "hold", name + ".log")
    if os.path.exists(path):
        os.remove(path)
    if log is not None:
        write(path, log)
    try:
        return flow_report.hold_result(path) == 0
    except flow_report.ReportError:
        return False


# ----------------------------------------------------------------------------
# pnr.sh with stand-in tools
# ----------------------------------------------------------------------------
STUB_NEXTPNR = """#!/bin/sh
while [ $# -gt 0 ]; do
    case "$1" in
        --log) log=$2; shift ;;
        --textcfg) config=$2; shift ;;
    esac
    shift
done
[ -n "$STUB_LOG" ] && cp "$STUB_LOG" "$log"
[ "$STUB_CONFIG" = 1 ] && echo ".device LFE5U-85F" > "$config"
exit "$STUB_STATUS"
"""

STUB_ECPPACK = """#!/bin/sh
while [ $# -gt 0 ]; do
    case "$1" in
        --input) input=$2; shift ;;
        --bit) bit=$2; shift ;;
    esac
    shift
done
[ -s "$input" ] || exit 1
cp "$input" "$bit"
"""

# name, nextpnr status, its log, config written, stale bitstream, expected status and bitstream
SCRIPT_CASES = [
    ("timing met", 0, dict(), True, False, 0, True),
    ("setup failed", 1, dict(fail_clock=True), True, False, 1, True),
    ("hold failed", 1, dict(holds=3), True, False, 1, True),
    ("post-route script error", 125, dict(other_error="Error occurred while executing Python script x.py",
                                          finished=False), False, True, 125, False),
    ("crash after config", 139, dict(finished=False), True, False, 139, False),
    ("timing failed, no config", 1, dict(fail_clock=True), False, False, 1, False),
    ("other error, status 1", 1, dict(fail_clock=True, other_error="Failed to route net 'x'"), True, False,
     1, False),
    ("no log", 1, None, True, False, 1, False),
]


def script_cases(work, script):
    bin_dir = os.path.join(work, "bin")
    for name, text in (("nextpnr-ecp5", STUB_NEXTPNR), ("ecppack", STUB_ECPPACK)):
        os.chmod(write(os.path.join(bin_dir, name), text), 0o755)

    wrong = []
    for name, status, log, config, stale, want_status, want_bit in SCRIPT_CASES:
        directory = os.path.join(work, "script", name.replace(" ", "_").replace(",", ""))
        shutil.rmtree(directory, ignore_errors=True)
        os.makedirs(directory)
        log_path = write(os.path.join(directory, "stub.log"), pnr_log(**log)) if log is not None else ""
        if stale:
            write(os.path.join(directory, "image.bit"), "stale")
        environment = dict(os.environ, PATH=bin_dir + os.pathsep + os.environ["PATH"], STUB_LOG=log_path,
                           STUB_STATUS=str(status), STUB_CONFIG="1" if config else "0")
        result = subprocess.run(["sh", script, "netlist.json", directory, "1"], cwd=ROOT, env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, universal_newlines=True,
                                timeout=120)
        has_bit = os.path.exists(os.path.join(directory, "image.bit"))
        if result.returncode != want_status or has_bit != want_bit:
            wrong.append("%s: status %d, bitstream %s" % (name, result.returncode, "yes" if has_bit else "no"))
    return wrong


def planted_scripts(work):
    # broken copies of pnr.sh, each of which some case must catch
    with open(PNR_SCRIPT) as handle:
        text = handle.read()
    faults = [
        ("stops on any failure", "--quiet || status=$?", "--quiet"),
        ("packs without the outcome check", "|| exit $((status ? status : 1))", "|| true"),
        ("passes a failed run", 'exit "$status"', "exit 0"),
        ("keeps old outputs", 'rm -f "$out/pnr.log"', 'true "$out/pnr.log"'),
    ]
    missed = []
    for index, (name, old, new) in enumerate(faults):
        if old not in text:
            missed.append("%s: text not found in pnr.sh" % name)
            continue
        script = write(os.path.join(work, "planted%d" % index, "pnr.sh"), text.replace(old, new))
        wrong = script_cases(os.path.join(work, "planted%d" % index), script)
        print("  planted pnr.sh fault, %s: %s" % (name, "; ".join(wrong) if wrong else "NOT caught"))
        if not wrong:
            missed.append("%s: not caught" % name)
    return missed


# ----------------------------------------------------------------------------
# Run records
# ----------------------------------------------------------------------------
GOOD_CROSSINGS = "check-crossings: stand-in\n38 rows, 120 crossing paths\ncheck-crossings: PASS\n"
GOOD_CORE_PATHS = ("sdf-paths: clock core_clk, 10 start points, 12 endpoints, period 10.000 ns\n"
                   "worst slack 0.576 ns, so 106.11 MHz\n0 endpoints below slack 0.500 ns\n"
                   "sdf-paths: done (a list of paths; the run's timing result is nextpnr's)\n")


def record_case(work, name, log, status=0, config=True, bitstream=True, utilisation=None,
                crossings=GOOD_CROSSINGS, core_paths=GOOD_CORE_PATHS):
    directory = os.path.join(work, "record", name)
    shutil.rmtree(directory, ignore_errors=True)
    pnr_dir, synth_dir = os.path.join(directory, "pnr"), os.path.join(directory, "synth")
    if log is not None:
        write(os.path.join(pnr_dir, "pnr.log"), log)
    if config:
        write(os.path.join(pnr_dir, "image.config"), ".device LFE5U-85F\n")
    if bitstream:
        write(os.path.join(pnr_dir, "image.bit"), "bitstream")
    write(os.path.join(pnr_dir, "report.json"), json.dumps({"fmax": GOOD_FMAX}))
    os.makedirs(pnr_dir, exist_ok=True)
    shutil.copy(TIMEBASE_FIXTURE, os.path.join(pnr_dir, "timebase_delays.json"))
    if utilisation is None:
        utilisation = units_report()
    write(os.path.join(synth_dir, "passthrough_top_utilisation.json"), json.dumps(utilisation))
    checks = {"crossings": crossings, "core_paths": core_paths}
    for check, text in checks.items():
        if text is not None:
            write(os.path.join(directory, check + ".txt"), text)
    output = os.path.join(directory, "record.md")
    result = subprocess.run([sys.executable, RUN_RECORD, "--image", "passthrough_top", "--seed", "1",
                             "--pnr-status", str(status), "--pnr-dir", pnr_dir, "--synth-dir", synth_dir,
                             "--lpf", LPF, "--crossings", os.path.join(directory, "crossings.txt"),
                             "--core-paths", os.path.join(directory, "core_paths.txt"), "--output", output],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, universal_newlines=True, timeout=300)
    with open(output) as handle:
        text = handle.read()
    hold = text[text.index("## Hold"):].split("\n## ")[0] if "## Hold" in text else ""
    return result.returncode, hold, text


def record_states(work, name, log, want_status, phrases, **options):
    status, hold, text = record_case(work, name, log, **options)
    if status != want_status:
        return False
    return all(phrase in (hold + text) for phrase in phrases) and bool(hold)


def main():
    parser = argparse.ArgumentParser(description="check the report parsers on made-up reports")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    slow = dict(GOOD_FMAX, **{"$glbnet$core_clk": {"achieved": 96.0, "constraint": 100}})
    stray = dict(GOOD_FMAX, **{"$glbnet$shell.mystery_clk": {"achieved": 300.0, "constraint": 12}})
    default = dict(GOOD_FMAX, **{"$glbnet$shell.rxa_sclk": {"achieved": 131.0, "constraint": 12}})
    garbled = dict(GOOD_FMAX, **{"$glbnet$core_clk": {"achieved": "fast"}})
    cases = [
        ("timing met", lambda: timing_case(args.work, "met", GOOD_FMAX), True),
        ("clock too slow", lambda: timing_case(args.work, "slow", slow), False),
        ("unconstrained clock", lambda: timing_case(args.work, "stray", stray), False),
        ("default target", lambda: timing_case(args.work, "default", default), False),
        ("unparsed entry", lambda: timing_case(args.work, "garbled", garbled), False),
        ("no fmax section", lambda: timing_case(args.work, "empty", None), False),
        ("clean pack log", lambda: log_case(args.work, "clean", GOOD_LOG), True),
        ("missing net", lambda: log_case(args.work, "missing", GOOD_LOG + "Warning: net 'x' does not exist "
                                         "in design, ignoring clock constraint\n"), False),
        ("overridden constraint", lambda: log_case(args.work, "override", GOOD_LOG + "Warning:     Overriding "
                                                   "derived constraint of 120.0 MHz on net a\n"), False),
        ("design too large", lambda: log_case(args.work, "large", GOOD_LOG.replace("40000/", "90000/")), False),
        ("no utilisation", lambda: log_case(args.work, "nothing", "Info: Program finished normally.\n"), False),

        ("units, made-up netlist", lambda: units_figures(units_report()) == UNITS_EXPECTED, True),
        ("units, over an estimate", lambda: units_figures(units_report(supervisor_luts=700))[
            "Clock and loss supervisor"] == (707, 0), True),
        ("units, unmapped module", lambda: units_refused(lambda: units_report(
            UNITS_UNMAPPED, "generator_top"), ["ring_probe", "lane_wrapper"]), False),
        ("units, module twice", lambda: units_refused(lambda: units_report(
            unit_map=UNITS_MAP_TWICE), ["lane_rx"]), False),
        ("units, no map", lambda: units_refused(lambda: units_report(
            unit_map=os.path.join(CASES, "flow_units_none.csv")), ["is missing"]), False),
        ("units, committed map", committed_map, True),
        ("units, report written", lambda: utilisation_command(args.work, UNITS_NETLIST, "passthrough_top"), True),
        ("units, report refused", lambda: utilisation_command(args.work, UNITS_UNMAPPED, "generator_top"), False),

        ("fit, at the limits", lambda: fit_case("flow_fit_limits.json"), True),
        ("fit, EBR over", lambda: fit_case("flow_fit_limits.json", "flow_fit_ebr.json"), False),
        ("fit, LUT4 over", lambda: fit_case("flow_fit_lut.json"), False),
        ("fit, FF over", lambda: fit_case("flow_fit_ff.json"), False),
        ("fit, unparsed total", lambda: fit_case("flow_fit_garbled.json"), False),
        ("fit, no report", lambda: fit_case("flow_fit_none.json"), False),

        ("outcome, timing met", lambda: outcome_case(args.work, "met", 0, pnr_log()), True),
        ("outcome, setup failed", lambda: outcome_case(args.work, "setup", 1, pnr_log(fail_clock=True)), True),
        ("outcome, hold failed", lambda: outcome_case(args.work, "hold", 1, pnr_log(holds=2)), True),
        ("outcome, other error", lambda: outcome_case(args.work, "other", 1, pnr_log(
            fail_clock=True, other_error="Failed to route net 'x'")), False),
        ("outcome, fatal status", lambda: outcome_case(args.work, "fatal", 125, pnr_log(
            other_error="Error occurred while executing Python script x.py", finished=False)), False),
        ("outcome, stopped early", lambda: outcome_case(args.work, "early", 1, pnr_log(
            fail_clock=True, finished=False)), False),
        ("outcome, no config", lambda: outcome_case(args.work, "noconfig", 1, pnr_log(fail_clock=True),
                                                    config=False), False),
        ("outcome, status 2", lambda: outcome_case(args.work, "two", 2, pnr_log(fail_clock=True)), False),
        ("outcome, no log", lambda: outcome_case(args.work, "nolog", 1, None), False),
        ("outcome, status 1 alone", lambda: outcome_case(args.work, "bare", 1, pnr_log()), False),

        ("hold, none reported", lambda: hold_case(args.work, "none", pnr_log()), True),
        ("hold, violations", lambda: hold_case(args.work, "some", pnr_log(holds=3)), False),
        ("hold, log truncated", lambda: hold_case(args.work, "cut", pnr_log(finished=False)), False),
        ("hold, not routed", lambda: hold_case(args.work, "unrouted", pnr_log(routed=False)), False),
        ("hold, no log", lambda: hold_case(args.work, "missing", None), False),

        ("pnr.sh on stand-in runs", lambda: not script_cases(os.path.join(args.work, "pnr"), PNR_SCRIPT), True),
        ("pnr.sh planted faults", lambda: not planted_scripts(os.path.join(args.work, "planted")), True),

        ("record, hold clean", lambda: record_states(args.work, "clean", pnr_log(), 0, [
            "no hold/min time violation", "Hold Check of nextpnr-ecp5 0.11.1"]), True),
        ("record, hold violated", lambda: record_states(args.work, "violated", pnr_log(holds=3), 1, [
            "reported 3 hold/min time violations"], status=1), True),
        ("record, log truncated", lambda: record_states(args.work, "truncated", pnr_log(finished=False), 1, [
            "hold result is unknown"], status=1, bitstream=False), True),
        ("record, no log", lambda: record_states(args.work, "nolog", None, 1, [
            "hold result is unknown"], status=1, bitstream=False), True),
        ("record, unit table", lambda: record_states(args.work, "units", pnr_log(), 0, [
            "| Lane receiver, block lock, gearbox | 16 | 7200 | 10 | 0 | 0 | `lane_rx` x2 |",
            "| total |  | 46000 | 45 | 124 | 10 |  |"]), True),
        ("record, no unit table", lambda: record_states(args.work, "nounits", pnr_log(), 1, [
            "has no customer unit table"], utilisation={key: value for key, value in units_report().items()
                                                        if key != "budget"}), True),
        ("record, EBR over", lambda: record_states(args.work, "ebr", pnr_log(), 1, [
            "takes 125 EBR, over the customer's limit of 124"], utilisation=dict(units_report(), total={
                "lut": 45, "ff": 7, "ebr": 125})), True),
        ("record, packed on failure", lambda: record_states(args.work, "packed", pnr_log(fail_clock=True), 1, [
            "packed from the configuration of this failed run"], status=1), True),
        ("record, checks passed", lambda: record_states(args.work, "checks", pnr_log(), 0, [
            "| Clock-domain crossings | PASS |",
            "| core_clk endpoints | 0 endpoints below slack 0.500 ns, worst slack 0.576 ns, so 106.11 MHz |"]),
         True),
        ("record, crossing over", lambda: record_states(args.work, "crossing", pnr_log(), 1, [
            "crossing check: FAIL 1 rows over the bound"], crossings=GOOD_CROSSINGS.replace(
                "PASS", "FAIL 1 rows over the bound or without a path, 0 unlisted paths, 0 ambiguous, "
                "0 clock pairs unlike nextpnr's report")), True),
        ("record, no crossings", lambda: record_states(args.work, "nocrossing", pnr_log(), 1, [
            "crossings.txt holds no result line"], crossings=None), True),
        ("record, path list failed", lambda: record_states(args.work, "paths", pnr_log(), 1, [
            "core_clk path list: FAIL the worst path differs"], core_paths=GOOD_CORE_PATHS.replace(
                "done (a list of paths; the run's timing result is nextpnr's)",
                "FAIL the worst path differs from nextpnr's by 0.100 ns")), True),
        ("record, path list cut", lambda: record_states(args.work, "pathscut", pnr_log(), 1, [
            "core_clk path list: no result line"], core_paths=GOOD_CORE_PATHS.split("sdf-paths: done")[0]
            .replace("sdf-paths: clock", "clock")), True),
    ]

    failed = 0
    for name, run, should_pass in cases:
        try:
            passed = run()
        except Exception as error:  # a crash counts as a wrong answer
            print("%-24s crashed: %s" % (name, error))
            passed = None
        good = passed is should_pass
        print("%-24s %-6s %s" % (name, "pass" if should_pass else "fail", "ok" if good else "WRONG"))
        failed += not good
    print("%d passed, %d failed" % (len(cases) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
