#!/usr/bin/env python3
# ============================================================================
# run_unit.py - build and run the core unit testbenches
# ============================================================================
"""Build each core testbench with Verilator and run it.

Usage: run_unit.py WORK_DIR TEST...
       run_unit.py --mutants WORK_DIR

A test passes only when the build succeeds, the run ends within its time
limit and prints exactly "PASS <test>" with no line starting with FAIL.
With --mutants every mutation is applied to a copy of the sources and the
tests named for it must then fail. A mutation whose text is not found
exactly once is an error, so an edited line cannot make the check pass.
When a test already fails on the unmutated sources, a mutant counts as
caught only when its failure lines differ from those of that run.
"""
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

RING = ["rtl/core/ring_engine.v", "rtl/core/ring_control.v", "rtl/core/ring_switch.v",
        "rtl/core/ring_mem.v", "rtl/core/ring_shifter.v", "rtl/core/ring_div66.v",
        "tests/sim/ecp5/dp16kd.v"]
CORE = ["rtl/core/marker_in.v", "rtl/core/marker_engine_out.v", "rtl/core/xbar_ctrl.v",
        "rtl/core/core_regs.v", "rtl/core/core_direction.v"]
TOPS = ["rtl/core/reset_copy.v", "rtl/core/capture_unit.v", "rtl/core/stats_sched.v", "rtl/core/stats_engine.v",
        "rtl/core/stats_counters.v", "rtl/core/core_passthrough.v", "rtl/core/core_fallback.v"]

SOURCES = {
    "tb_marker_in":      ["rtl/core/marker_in.v"],
    "tb_marker_out":     ["rtl/core/marker_out.v"],
    "tb_xbar_ctrl":      ["rtl/core/xbar_ctrl.v"],
    "tb_core_regs":      ["rtl/core/core_regs.v"],
    "tb_core_direction": CORE + RING,
    "tb_core_tops":      CORE + TOPS + RING,
}

TIME_LIMIT = 600

# name, file, old text, new text, tests that must fail
MUTATIONS = [
    ("lock-misses", "rtl/core/marker_in.v",
     "end else if (misses_now == 2'd3) begin", "end else if (misses_now == 2'd2) begin",
     ["tb_marker_in"]),
    ("syndrome", "rtl/core/marker_in.v",
     "wire [7:0]  syndrome   = s1_block[33:26] ^ bip_now;",
     "wire [7:0]  syndrome   = s1_block[33:26] ^ bip_now ^ {7'd0, s1_slot[5]};",
     ["tb_marker_in"]),
    ("bip3-value", "rtl/core/marker_out.v",
     "value = bip3 ^ mask[23:16]; end",
     "value = bip3 ^ mask[23:16] ^ 8'h01; end",
     ["tb_marker_out"]),
    ("sync-fold", "rtl/core/marker_out.v",
     "wire [7:0]  chunk_bip = fold_bip ^ {sync1, sync0, 6'd0} ^ {3'd0, sync1, sync0, 3'd0};",
     "wire [7:0]  chunk_bip = fold_bip;",
     ["tb_marker_out"]),
    ("one-shot", "rtl/core/marker_out.v",
     "damage_pending <= damage_arm;", "damage_pending <= 1'b1;",
     ["tb_marker_out"]),
    ("window-low", "rtl/core/xbar_ctrl.v",
     "wire [47:0] low_saved  = save(skew_saved[47:24], skew_saved[23:0], -`LAT_S);",
     "wire [47:0] low_saved  = save(skew_saved[47:24], skew_saved[23:0], -`LAT_S - 1);",
     ["tb_xbar_ctrl"]),
    ("stepping-lane", "rtl/core/xbar_ctrl.v",
     "check_stepping <= lane_changing[lane];", "check_stepping <= 1'b0;",
     ["tb_xbar_ctrl"]),
    ("accumulated-offset", "rtl/core/xbar_ctrl.v",
     "lane_offset_now = lane_offset_now | (lane_offset[20*k +: 20] & {20{lane_select[k]}});",
     "lane_offset_now = 20'd0;",
     ["tb_xbar_ctrl"]),
    ("give-up", "rtl/core/xbar_ctrl.v",
     "&& lane_src[3*m +: 3] != armed_src[3*m +: 3]) begin",
     "&& 1'b0) begin",
     ["tb_xbar_ctrl"]),
    ("give-up-source", "rtl/core/xbar_ctrl.v",
     "&& lane_src[3*m +: 3] != armed_src[3*m +: 3]) begin",
     "&& lane_src[3*m +: 3] != switch_src[3*m +: 3]) begin",
     ["tb_xbar_ctrl"]),
    ("step-pos-reset", "rtl/core/core_regs.v",
     "word_reset = 32'd132;", "word_reset = 32'd133;",
     ["tb_core_regs"]),
    ("counter-tally", "rtl/core/core_regs.v",
     "wire [31:0] scan_sum  = scan_value + {27'd0, scan_added};",
     "wire [31:0] scan_sum  = scan_value;",
     ["tb_core_regs"]),
    ("scan-read-ahead", "rtl/core/core_regs.v",
     "wire [6:0]  scan_read = scan_go ? scan_ahead : scan;",
     "wire [6:0]  scan_read = scan;",
     ["tb_core_regs"]),
    ("tally-read-select", "rtl/core/core_regs.v",
     ": reading_next ? lane_select",
     ": 1'b0 ? lane_select",
     ["tb_core_regs"]),
    ("access-write-slot", "rtl/core/core_regs.v",
     "file_write <= state == S_WAIT && writable",
     "file_write <= state == S_DATA && writable",
     ["tb_core_regs"]),
    ("sweep-release", "rtl/core/core_regs.v",
     "scan_fresh <= sweeping[scan[6]] || held_q[scan[6]];",
     "scan_fresh <= sweeping[scan[6]];",
     ["tb_core_regs"]),
    ("tally-collision", "rtl/core/core_regs.v",
     "&& event_kind_q[3*(j / 8) + n])",
     "&& event_kind_q[3*(j / 8) + n] && !(scan_go && scan_lane_hot[j] && scan_kind_hot[n]))",
     ["tb_core_regs"]),
    ("lane-status-gate", "rtl/core/core_regs.v",
     "if (held[d / 8] || !lane_select[d]) begin",
     "if (held[d / 8]) begin",
     ["tb_core_regs"]),
    ("written-valid", "rtl/core/core_regs.v",
     "|(written_valid & lane_select) ? written_ram[written_lane] : 8'd0;",
     "written_ram[written_lane];",
     ["tb_core_regs"]),
    ("syndrome-valid", "rtl/core/core_regs.v",
     "|(syndrome_valid & lane_select) ? syndrome_word : 8'd0;",
     "syndrome_word;",
     ["tb_core_regs"]),
    ("sched-arrival", "rtl/core/core_regs.v",
     "wire        sched_now = sched_req || sched_pending;",
     "wire        sched_now = sched_pending;",
     ["tb_core_regs"]),
    ("clash-xbar", "rtl/core/core_regs.v",
     "clash_block = {1'b0, address[15:12], 3'd0} | 8'h08;",
     "clash_block = 8'h80;",
     ["tb_core_regs"]),
    ("sched-first", "rtl/core/core_regs.v",
     "wire        pick_sched  = sched_now && !host_now;",
     "wire        pick_sched  = sched_now;",
     ["tb_core_regs"]),
    ("arm-holds", "rtl/core/core_regs.v",
     "wire        free        = state == S_IDLE || state == S_ANSWER || (state == S_ARM && access_sched);",
     "wire        free        = state == S_IDLE || state == S_ANSWER;",
     ["tb_core_regs"]),
    ("aux-waits", "rtl/core/core_regs.v",
     "aux_launch <= host_aux;",
     "aux_launch <= host_aux || (aux_launch && !free);",
     ["tb_core_regs"]),
    ("aux-holds", "rtl/core/core_regs.v",
     "wire        free        = state == S_IDLE || state == S_ANSWER || (state == S_ARM && access_sched);",
     "wire        free        = !aux_launch && !aux_busy"
     " && (state == S_IDLE || state == S_ANSWER || (state == S_ARM && access_sched));",
     ["tb_core_regs"]),
    ("read-lead", "rtl/core/core_direction.v",
     "parameter READ_LEAD  = 9,", "parameter READ_LEAD  = 10,",
     ["tb_core_direction"]),
]


def build_and_run(source_root, work, test):
    """Return (passed, message, failure lines)."""
    build = os.path.abspath(os.path.join(work, test))
    shutil.rmtree(build, ignore_errors=True)
    os.makedirs(build)
    bench = os.path.join(source_root, "tests/unit/core", test + ".sv")
    sources = [os.path.join(source_root, path) for path in SOURCES[test]]
    command = ["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ns/1ps",
               "-I" + os.path.join(source_root, "rtl/common"),
               "--top-module", test, "-Mdir", build, "-o", test, bench] + sources
    with open(os.path.join(build, "build.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            return False, "build timed out", []
    if result.returncode != 0:
        return False, "build failed, see " + os.path.join(build, "build.log"), []
    try:
        result = subprocess.run([os.path.join(build, test)], cwd=build, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return False, "run timed out", ["run timed out"]
    output = result.stdout.decode(errors="replace")
    with open(os.path.join(build, "run.log"), "w") as log:
        log.write(output)
    lines = output.splitlines()
    failures = [line for line in lines if line.startswith("FAIL")]
    if result.returncode != 0 or failures or ("PASS " + test) not in lines:
        if not failures:
            failures = ["no PASS line (exit %d)" % result.returncode]
        return False, "\n".join(failures), failures
    return True, "PASS " + test, []


def run_tests(work, tests):
    status = 0
    for test in tests:
        if test not in SOURCES:
            print("FAIL %s: unknown test" % test)
            status = 1
            continue
        passed, message, _ = build_and_run(ROOT, work, test)
        print(message if passed else "FAIL %s: %s" % (test, message))
        status |= 0 if passed else 1
    return status


def run_mutants(work):
    status = 0
    unmutated = {}
    for name, path, old, new, tests in MUTATIONS:
        copy = os.path.join(work, name, "src")
        shutil.rmtree(os.path.join(work, name), ignore_errors=True)
        for directory in ("rtl", "tests/unit/core", "tests/sim/ecp5"):
            shutil.copytree(os.path.join(ROOT, directory), os.path.join(copy, directory))
        target = os.path.join(copy, path)
        with open(target) as handle:
            text = handle.read()
        if text.count(old) != 1:
            print("FAIL mutant %s: text found %d times in %s" % (name, text.count(old), path))
            status = 1
            continue
        with open(target, "w") as handle:
            handle.write(text.replace(old, new))
        for test in tests:
            passed, message, failures = build_and_run(copy, os.path.join(work, name), test)
            if "build failed" in message or "build timed out" in message:
                print("FAIL mutant %s: %s" % (name, message))
                status = 1
                continue
            if passed:
                print("FAIL mutant %s: not caught by %s" % (name, test))
                status = 1
                continue
            if test not in unmutated:
                unmutated[test] = build_and_run(ROOT, os.path.join(work, "unmutated"), test)
            plain_passed, plain_message, plain_failures = unmutated[test]
            if plain_passed:
                print("caught %s by %s" % (name, test))
            elif "build failed" in plain_message or "build timed out" in plain_message:
                print("FAIL mutant %s: unmutated %s: %s" % (name, test, plain_message))
                status = 1
            elif sorted(failures) == sorted(plain_failures):
                print("FAIL mutant %s: %s fails only as on the unmutated sources" % (name, test))
                status = 1
            else:
                print("caught %s by %s, failing otherwise than the unmutated sources" % (name, test))
    return status


def main(argv):
    if len(argv) >= 2 and argv[0] == "--mutants":
        return run_mutants(argv[1])
    if len(argv) < 2:
        print(__doc__)
        return 2
    return run_tests(argv[0], argv[1:])


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
