#!/usr/bin/env python3
# ============================================================================
# run_stats.py - build and run the statistics unit testbench
# ============================================================================
"""Build tb_stats_sched with Verilator and run it on several seeds.

Usage: run_stats.py WORK_DIR [--seeds N]
       run_stats.py --mutants WORK_DIR

A run passes only when the build succeeds, the run ends within its time
limit and prints "PASS tb_stats_sched" with no line starting with FAIL.
With --mutants every planted fault is applied to a copy of the sources and
the testbench must then fail on at least one seed. A fault whose text is
not found exactly once is an error.
"""
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
SOURCES = ["rtl/core/stats_sched.v", "rtl/core/stats_engine.v", "rtl/core/stats_counters.v"]
BENCH = "tests/unit/stats/tb_stats_sched.sv"
TIME_LIMIT = 300

# name, file, old text, new text
MUTATIONS = [
    ("tally-dropped", "rtl/core/stats_counters.v",
     "wire [4:0]  sum_added = read_phase[3] ? read_tally : scan_added;",
     "wire [4:0]  sum_added = read_phase[3] ? read_tally : 5'd0;"),
    ("descrambler-tap", "rtl/core/stats_counters.v",
     "descramble[n] = line[58 + n] ^ line[19 + n] ^ line[n];",
     "descramble[n] = line[58 + n] ^ line[20 + n] ^ line[n];"),
    ("sweep-stale", "rtl/core/stats_counters.v",
     "taken_fresh <= stale(scan) || scan_clear;",
     "taken_fresh <= scan_clear;"),
    ("read-collision", "rtl/core/stats_counters.v",
     "wire        scan_go   = !read_req && read_phase[1:0] == 2'b00 && !rst;",
     "wire        scan_go   = read_phase[1:0] == 2'b00 && !rst;"),
    ("point-strict", "rtl/core/stats_engine.v",
     "wire   reached = {markers, blocks} >= point;",
     "wire   reached = {markers, blocks} > point;"),
    ("lost-retried", "rtl/core/stats_engine.v",
     "head       <= head + 9'd1;",
     "head       <= lost ? head : head + 9'd1;"),
    ("override-uncounted", "rtl/core/stats_sched.v",
     "                if (sched_done)\n                    done[owner] <= 1'b1;",
     "                if (sched_done || sched_lost)\n                    done[owner] <= 1'b1;"),
    ("running-writes", "rtl/core/stats_sched.v",
     "wire        ignored    = access_we && is_sched && busy_side && locked_reg;",
     "wire        ignored    = 1'b0;"),
    ("high-word", "rtl/core/stats_sched.v",
     "answer <= {16'd0, count_value[47:32]};",
     "answer <= {16'd0, kept_high};"),
    ("bus-not-released", "rtl/core/stats_sched.v",
     "assign aux_rdata = aux_ack ? answer : 32'd0;",
     "assign aux_rdata = answer;"),
    ("reset-keeps-table", "rtl/core/stats_engine.v",
     "        if (stop || held) begin",
     "        if (stop) begin"),
]


def build(work, root):
    os.makedirs(work, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-I" + os.path.join(root, "rtl/common"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", "2", "--top-module", "tb_stats_sched", "-Mdir", os.path.join(work, "obj"), "-o", "tb",
               os.path.join(root, BENCH)] + [os.path.join(root, path) for path in SOURCES]
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0


def run(work, seed):
    log_path = os.path.join(work, "seed%d.log" % seed)
    try:
        with open(log_path, "w") as log:
            subprocess.run([os.path.join(work, "obj", "tb"), "+verilator+seed+%d" % seed],
                           stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return False, "time-out"
    with open(log_path) as log:
        lines = log.read().splitlines()
    failures = [line for line in lines if line.startswith("FAIL")]
    passed = "PASS tb_stats_sched" in lines and not failures
    return passed, failures[0] if failures else ("PASS" if passed else "no PASS line")


def run_seeds(work, seeds):
    for seed in range(1, seeds + 1):
        passed, note = run(work, seed)
        print("tb_stats_sched seed %d: %s" % (seed, note))
        if not passed:
            return False
    return True


def mutants(work):
    status = 0
    for name, path, old, new in MUTATIONS:
        copy = os.path.join(work, name)
        shutil.rmtree(copy, ignore_errors=True)
        for source in SOURCES + [BENCH]:
            os.makedirs(os.path.dirname(os.path.join(copy, source)), exist_ok=True)
            shutil.copy(os.path.join(ROOT, source), os.path.join(copy, source))
        shutil.copytree(os.path.join(ROOT, "rtl/common"), os.path.join(copy, "rtl/common"))
        target = os.path.join(copy, path)
        with open(target) as handle:
            text = handle.read()
        if text.count(old) != 1:
            print("mutant %s: text found %d times, FAIL" % (name, text.count(old)))
            status = 1
            continue
        with open(target, "w") as handle:
            handle.write(text.replace(old, new))
        if not build(os.path.join(copy, "build"), copy):
            print("mutant %s: does not build, FAIL" % name)
            status = 1
            continue
        caught = None
        for seed in (1, 2):
            passed, note = run(os.path.join(copy, "build"), seed)
            if not passed:
                caught = note
                break
        print("mutant %s: %s" % (name, "caught (%s)" % caught if caught else "NOT caught, FAIL"))
        if not caught:
            status = 1
    return status


def main(argv):
    if len(argv) >= 2 and argv[0] == "--mutants":
        return mutants(argv[1])
    if not argv:
        print(__doc__, file=sys.stderr)
        return 1
    work = argv[0]
    seeds = int(argv[argv.index("--seeds") + 1]) if "--seeds" in argv else 4
    if not build(work, ROOT):
        print("tb_stats_sched: build failed, see %s/build.log" % work)
        return 1
    return 0 if run_seeds(work, seeds) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
