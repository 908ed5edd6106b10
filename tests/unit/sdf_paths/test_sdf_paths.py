#!/usr/bin/env python3
# ============================================================================
# test_sdf_paths.py - self-test of scripts/sdf_paths.py
# ============================================================================
# A small SDF written for this test must give its hand-worked worst path, and
# each broken copy of it must stop the lister. A small design routed by
# nextpnr-ecp5 on the device must give nextpnr's own worst path.
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
ROOT = os.path.dirname(ROOT)
LISTER = os.path.join(ROOT, "scripts", "sdf_paths.py")
GOOD = os.path.join(ROOT, "tests", "cases", "sdf_paths_good.sdf")
PROBE = os.path.join(ROOT, "tests", "unit", "sdf_paths", "sdf_probe.v")

failures = []


def lister(*args):
    run = subprocess.run([sys.executable, LISTER] + list(args), capture_output=True, text=True)
    return run.returncode, run.stdout + run.stderr


def expect(name, ok, text):
    print("%s %s" % ("PASS" if ok else "FAIL", name))
    if not ok:
        failures.append(name)
        print(text)


def good_case(work):
    rc, out = lister("--sdf", GOOD, "--clock", "clk", "--period", "1.8")
    # 0.395 clk-to-q + 1.000 net + 0.355 A to FCO + 0 + 0.293 upper FCI to F
    # (nextpnr's figure, not the SDF's 0.328) + 0.120 net, setup 0
    expect("good: worst path 2.163 ns", rc == 0 and "worst slack -0.363 ns" in out, out)
    expect("good: one endpoint below zero slack", "1 endpoints below slack 0.000 ns" in out, out)
    expect("good: the other clock's register is not an endpoint", "2 endpoints," in out, out)
    rc, out = lister("--sdf", GOOD, "--clock", "clk", "--period", "1.8", "--slack", "0.5")
    expect("good: c_reg/CE listed at slack 0.425", re.search(r"0\.425\s+u\.c_reg/CE", out) is not None, out)


def broken(work, name, old, new, message, clock="clk"):
    text = open(GOOD).read()
    if old not in text:
        expect(name + ": case edit applies", False, old)
        return
    path = os.path.join(work, name + ".sdf")
    with open(path, "w") as f:
        f.write(text.replace(old, new, 1))
    rc, out = lister("--sdf", path, "--clock", clock, "--period", "1.8")
    expect(name, rc != 0 and message in out, out)


def report_case(work):
    path = os.path.join(work, "report_wrong.json")
    with open(path, "w") as f:
        f.write('{"fmax": {"$glbnet$clk": {"achieved": 500.0, "constraint": 100}}}')
    rc, out = lister("--sdf", GOOD, "--clock", "clk", "--period", "1.8", "--report", path)
    expect("report with another frequency fails", rc != 0 and "differs from nextpnr" in out, out)
    with open(path, "w") as f:
        f.write('{"fmax": {}}')
    rc, out = lister("--sdf", GOOD, "--clock", "clk", "--period", "1.8", "--report", path)
    expect("report without the clock fails", rc != 0 and "names 0 clocks" in out, out)
    rc, out = lister("--sdf", os.path.join(work, "missing.sdf"), "--clock", "clk", "--period", "1.8")
    expect("missing SDF fails", rc != 0 and "FAIL" in out, out)


def device_case(work):
    json_path = os.path.join(work, "probe.json")
    run = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "yosys.log"), "-p",
                          "read_verilog %s; synth_ecp5 -nowidelut -top sdf_probe -json %s" % (PROBE, json_path)],
                         capture_output=True, text=True)
    if run.returncode != 0:
        expect("device: synthesis", False, run.stdout + run.stderr)
        return
    sdf = os.path.join(work, "probe.sdf")
    report = os.path.join(work, "probe_report.json")
    run = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--json", json_path,
                          "--lpf-allow-unconstrained", "--freq", "400", "--timing-allow-fail", "--seed", "1",
                          "--threads", "1", "--sdf", sdf, "--report", report,
                          "--log", os.path.join(work, "nextpnr.log"), "--quiet"],
                         capture_output=True, text=True)
    if run.returncode != 0:
        expect("device: place and route", False, run.stdout + run.stderr)
        return
    rc, out = lister("--sdf", sdf, "--clock", "clk", "--period", "2.5", "--report", report)
    expect("device: worst path matches nextpnr's", rc == 0 and "here" in out, out)
    print("\n".join(line for line in out.splitlines() if line.startswith(("nextpnr:", "worst"))))


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--work", required=True)
    args = ap.parse_args()
    os.makedirs(args.work, exist_ok=True)
    good_case(args.work)
    broken(args.work, "unparsed line", "(DIVIDER /)", "(DIVIDER /)\n  (COND x)", "is not understood")
    broken(args.work, "other time scale", "(TIMESCALE 1ps)", "(TIMESCALE 1ns)", "time scale")
    broken(args.work, "falling-edge register",
           "(SETUPHOLD (posedge CE) (posedge CLK)", "(SETUPHOLD (posedge CE) (negedge CLK)", "falling edge")
    broken(args.work, "combinational loop",
           "(INTERCONNECT u.lut/F u.c_reg/CE (200:250:300) (200:250:300))",
           "(INTERCONNECT u.lut/F u.c_reg/CE (200:250:300) (200:250:300))\n"
           "        (INTERCONNECT u.lut/F u.lut/A (1:1:1) (1:1:1))", "combinational loop")
    broken(args.work, "clock that drives nothing", "(DIVIDER /)", "(DIVIDER /)", "no register is clocked",
           clock="nosuchclock")
    report_case(args.work)
    device_case(args.work)
    if failures:
        print("sdf-paths-selftest: FAIL %d: %s" % (len(failures), ", ".join(failures)))
        return 1
    print("sdf-paths-selftest: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
