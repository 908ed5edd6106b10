#!/usr/bin/env python3
# ============================================================================
# test_check_crossings.py - self-test of scripts/check_crossings.py
# ============================================================================
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
CHECK = os.path.join(ROOT, "scripts", "check_crossings.py")
PLAN = os.path.join(ROOT, "doc", "clock_reset_plan.rst")
GOOD = os.path.join(ROOT, "tests", "cases", "crossings_good.sdf")
REPORT = os.path.join(ROOT, "tests", "cases", "crossings_report.json")

failures = []


def check(*args):
    run = subprocess.run([sys.executable, CHECK] + list(args), capture_output=True, text=True, timeout=120)
    return run.returncode, run.stdout + run.stderr


def expect(name, ok, text):
    print("%s %s" % ("PASS" if ok else "FAIL", name))
    if not ok:
        failures.append(name)
        print(text)


def edited(work, name, source, old, new):
    """Copy of a case with one edit, which must apply."""
    with open(source) as handle:
        text = handle.read()
    if old not in text:
        expect(name + ": case edit applies", False, old)
        return None
    path = os.path.join(work, name.replace(" ", "_") + os.path.splitext(source)[1])
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))
    return path


def row_line(out, row):
    match = re.search(r"^%s\s.*$" % re.escape(row), out, re.M)
    return match.group(0) if match else ""


# ----------------------------------------------------------------------------
# Good case
# ----------------------------------------------------------------------------
def good_case():
    rc, out = check("--sdf", GOOD, "--report", REPORT)
    expect("good: passes", rc == 0 and "check-crossings: PASS" in out, out)
    # 0.395 clock to output + 0.700 route, setup 0
    expect("good: Gray row 1 AB 1.095 ns, margin 6.905 ns",
           re.search(r"1\.095\s+8\.000\s+6\.905\s+PASS", row_line(out, "1 AB")) is not None, out)
    # 0.395 + 1.000 route + 0.180 LUT + 0.500 route
    expect("good: bus row 22 BA 2.075 ns through a LUT",
           re.search(r"2\.075\s+8\.000\s+5\.925\s+PASS", row_line(out, "22 BA")) is not None, out)
    # 0.395 + 1.500 route + 0.287 recovery of LSR
    expect("good: reset row 8 AB 2.182 ns, not judged",
           re.search(r"2\.182\s+none\s+-\s+listed", row_line(out, "8 AB")) is not None, out)
    expect("good: RAM row states what it leaves out", "from the RAM output" in row_line(out, "19 AB"), out)
    expect("good: falling-edge capture found for row 11", "falling edge" in out and
           "related" in row_line(out, "11 BA"), out)
    expect("good: clock net as data found for row 11", "shell.clocks.txb_global -> shell.txb.timebase" in out, out)
    expect("good: rows without a register path give their reason", "no path: the LOCK output" in row_line(out, "30"), out)
    expect("good: same-clock path not counted", "36 crossing paths" in out, out)
    rc, out = check("--sdf", GOOD)
    expect("good: passes without a report", rc == 0, out)


# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------
def broken_sdf(work, name, old, new, message, extra=()):
    path = edited(work, name, GOOD, old, new)
    if path:
        rc, out = check("--sdf", path, *extra)
        expect(name, rc != 0 and message in out, out)
        return out
    return ""


def broken_cases(work):
    out = broken_sdf(work, "unlisted crossing", "shell.rxa.lock_sync.stage", "shell.rxa.lock_stage",
                     "Crossings that no row covers: 1 paths")
    expect("unlisted crossing: named", "shell.rxa.lock_stage" in out, out)
    out = broken_sdf(work, "over the bound",
                     r"shell.rxa.crossing.wr_gray_meta_TRELLIS_FF_Q/M (700:700:700) (700:700:700)",
                     r"shell.rxa.crossing.wr_gray_meta_TRELLIS_FF_Q/M (7700:7700:7700) (7700:7700:7700)",
                     "1 rows over the bound")
    expect("over the bound: row 1 AB 8.095 ns", "FAIL over the bound" in row_line(out, "1 AB"), out)
    out = broken_sdf(work, "row without a path",
                     r"        (INTERCONNECT shell.txb.lanes\[2\].transmitter.event_gray_TRELLIS_FF_Q/Q",
                     r"        (INTERCONNECT shell.txb.lanes\[2\].transmitter.event_gray_spare/Q",
                     "1 rows over the bound or without a path")
    expect("row without a path: row 15 AB", "FAIL no path" in row_line(out, "15 AB"), out)
    broken_sdf(work, "unknown clock", "$gbuf\\$usb_clk\\$TRELLIS_IO_IN/CLKO", "$gbuf\\$other/CLKO",
               "no clock of the plan")
    broken_sdf(work, "unparsed SDF line", "(DIVIDER /)", "(DIVIDER /)\n  (COND x)", "is not understood")
    broken_sdf(work, "report unlike the SDF", r"shell.txb.period_lut/A (1000:1000:1000)",
               r"shell.txb.period_lut/A (1100:1100:1100)", "1 clock pairs unlike nextpnr", ("--report", REPORT))
    rc, out = check("--sdf", os.path.join(work, "missing.sdf"))
    expect("missing SDF", rc != 0 and "FAIL" in out, out)


def broken_plan(work, name, old, new, message):
    path = edited(work, name, PLAN, old, new)
    if path:
        rc, out = check("--sdf", GOOD, "--plan", path)
        expect(name, rc != 0 and message in out, out)


def plan_cases(work):
    broken_plan(work, "plan bound changed",
                "txb.lanes[j].transmitter.event_gray       txb.lanes[j].transmitter.event_meta            Gray   8 ns",
                "txb.lanes[j].transmitter.event_gray       txb.lanes[j].transmitter.event_meta            Gray   9 ns",
                "differs from the plan in bound")
    broken_plan(work, "plan row added",
                "bridge.halt_usb (host_clk)               bridge.ack_meta                    level  none\n",
                "bridge.halt_usb (host_clk)               bridge.ack_meta                    level  none\n"
                "bridge.spare (host_clk)                  bridge.spare_meta                  level  none\n",
                "list has 41 rows, the plan 42")
    broken_plan(work, "plan line outside the columns",
                "rxa.crossing.rd_gray                   rxa.crossing.rd_gray_meta    Gray   8 ns",
                "rxa.crossing.rd_gray                   rxa.crossing.rd_gray_meta   Gray   8 ns",
                "text outside the table columns")
    broken_plan(work, "plan type unknown",
                "registers.marker_period                    txb.period_meta                                 bus  ",
                "registers.marker_period                    txb.period_meta                                 bux  ",
                "type 'bux'")
    broken_plan(work, "plan without section 6.2", "6.2 List", "6.2 Crossing List", "section 6.2 List not found")
    rc, out = check("--sdf", GOOD, "--plan", os.path.join(work, "missing.rst"))
    expect("missing plan", rc != 0 and "FAIL plan" in out, out)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--work", required=True)
    args = ap.parse_args()
    os.makedirs(args.work, exist_ok=True)
    good_case()
    broken_cases(args.work)
    plan_cases(args.work)
    if failures:
        print("crossings-selftest: FAIL %d: %s" % (len(failures), ", ".join(failures)))
        return 1
    print("crossings-selftest: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
