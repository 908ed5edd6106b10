#!/usr/bin/env python3
# ============================================================================
# test_coverage_report.py - self-test of scripts/coverage_report.py
# ============================================================================
# A small bench over two RTL files is built with line coverage and the same
# coverage hook as the harness. Its complete run must pass, and each damaged
# input must fail the report with the message aimed at it.
import argparse
import json
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
REPORT = os.path.join(ROOT, "scripts", "coverage_report.py")
RTL = ["rtl/common/cdc_sync_bit.v", "rtl/common/cdc_reset_sync.v"]

failures = []


def expect(name, ok, text):
    print("%s %s" % ("PASS" if ok else "FAIL", name))
    if not ok:
        failures.append(name)
        print(text)


def build(work):
    obj = os.path.join(work, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--vpi", "--coverage-line", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-j", "1", "-CFLAGS", "-O0", "--top-module", "coverage_bench", "+define+COVERAGE_TOP=coverage_bench",
               "-Mdir", obj, "-o", "bench", "tests/unit/coverage/coverage_bench.sv",
               "tests/unit/coverage/coverage_dump.sv", "tests/unit/coverage/coverage_dump.cpp"] + RTL
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as problem:
        return None, str(problem)
    if result.returncode != 0:
        return None, (result.stdout + result.stderr)[-2000:]
    return os.path.join(obj, "bench"), ""


def run_bench(bench, run, *plusargs, passed=True):
    shutil.rmtree(run, ignore_errors=True)
    os.makedirs(run)
    result = subprocess.run([bench, run] + list(plusargs), cwd=run, capture_output=True, text=True, timeout=60)
    with open(os.path.join(run, "report.json"), "w") as handle:
        json.dump({"passed": passed and result.returncode == 0}, handle)
    return result.returncode


def copy_run(source, run, edit=None, passed=True):
    shutil.rmtree(run, ignore_errors=True)
    os.makedirs(run)
    with open(os.path.join(source, "coverage.dat")) as handle:
        text = handle.read()
    if edit is not None:
        text = edit(text)
    if text is not None:
        with open(os.path.join(run, "coverage.dat"), "w") as handle:
            handle.write(text)
    with open(os.path.join(run, "report.json"), "w") as handle:
        json.dump({"passed": passed}, handle)


def report(work, runs, *extra, path=None):
    command = [sys.executable, REPORT, "--work", os.path.join(work, "report"), "--target", "90"]
    for source in RTL:
        command += ["--rtl", source]
    for run in runs:
        command += ["--run", run]
    command += list(extra)
    env = dict(os.environ)
    if path is not None:
        env["PATH"] = path
    result = subprocess.run(command, capture_output=True, text=True, timeout=120, env=env)
    return result.returncode, result.stdout + result.stderr


def zero_file(name):
    # every point of one source file set to a count of zero
    def edit(text):
        lines = []
        for line in text.splitlines():
            if line.startswith("C '") and ("\x01f\x02%s\x01" % name) in line:
                line = line[:line.rindex(" ")] + " 0"
            lines.append(line)
        return "\n".join(lines) + "\n"
    return edit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Bench and its two runs
    bench, log = build(work)
    expect("bench builds with line coverage", bench is not None, log)
    if bench is None:
        return 1
    full = os.path.join(work, "runs", "full")
    partial = os.path.join(work, "runs", "partial")
    expect("complete run", run_bench(bench, full) == 0, "")
    expect("run without reset", run_bench(bench, partial, "+no_reset") == 0, "")
    expect("hook writes the coverage file into the run folder",
           os.path.exists(os.path.join(full, "coverage.dat")), os.listdir(full))
    if failures:
        return 1

    # Good input
    rc, out = report(work, [full, partial])
    expect("good: both runs pass at 100 %", rc == 0 and "(100.0 %)" in out and "coverage: PASS" in out, out)

    # Bad inputs
    runs = os.path.join(work, "runs")
    copy_run(full, os.path.join(runs, "zeroed"), zero_file("rtl/common/cdc_sync_bit.v"))
    rc, out = report(work, [os.path.join(runs, "zeroed")])
    expect("one file zeroed: below target", rc != 0 and "below the target" in out, out)

    rc, out = report(work, [partial])
    expect("reduced run set: below target", rc != 0 and "below the target" in out, out)

    copy_run(full, os.path.join(runs, "missing"), lambda text: None)
    rc, out = report(work, [full, os.path.join(runs, "missing")])
    expect("missing coverage file", rc != 0 and "missing: missing" in out, out)

    copy_run(full, os.path.join(runs, "garbled"), lambda text: text + "C 'truncated\n")
    rc, out = report(work, [full, os.path.join(runs, "garbled")])
    expect("unparsed coverage line", rc != 0 and "unparsed" in out, out)

    copy_run(full, os.path.join(runs, "empty"), lambda text: "")
    rc, out = report(work, [full, os.path.join(runs, "empty")])
    expect("empty coverage file", rc != 0 and "no coverage header" in out, out)

    copy_run(full, os.path.join(runs, "failed"), passed=False)
    rc, out = report(work, [full, os.path.join(runs, "failed")])
    expect("failed scenario", rc != 0 and "failed: failed its checks" in out, out)

    rc, out = report(work, [full], path=os.path.join(work, "no_tools"))
    expect("verilator_coverage missing", rc != 0 and "not on the PATH" in out, out)

    rc, out = report(work, [full], "--rtl", "rtl/common/cdc_sync_pulse.v")
    expect("RTL file without points", rc != 0 and "cdc_sync_pulse.v has no coverage point" in out, out)

    rc, out = report(work, [full], "--outside", "rtl/common/cdc_sync_bit.v")
    expect("file listed without points has points", rc != 0 and "cdc_sync_bit.v is listed" in out, out)

    rc, out = report(work, [])
    expect("no run given", rc != 0 and "no run folder" in out, out)

    print("tb-coverage-selftest: %s" % ("FAIL " + ", ".join(failures) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
