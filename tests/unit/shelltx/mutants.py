#!/usr/bin/env python3
# ============================================================================
# mutants.py - broken copies of the transmitter must fail its tests
# ============================================================================
"""Usage: mutants.py WORK_DIR

A mutant counts as caught on a run that prints FAIL, a run without a PASS
line, or a failing idle check. A mutation whose text is not found exactly
once is an error, so a renamed line cannot make the check pass silently.
"""
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

SOURCES = [
    "rtl/shell/tx_direction.v",
    "rtl/shell/tx_timebase.v",
    "rtl/shell/tx_word_fifo.v",
    "rtl/shell/lane_tx.v",
    "rtl/shell/idle_gen.v",
    "tests/sim/ecp5/oddrx2f.v",
    "tests/sim/ecp5/DELAYG.v",
]
BENCH = "tests/unit/shelltx/tb_tx_direction.sv"
CHECKER = "tests/unit/shelltx/check_idle.py"
RUNS = [[], ["+alt"], ["+restart"], ["+alt", "+restart"], ["+sweep"], ["+fallback"]]

# name, file, [(old, new), ...]
MUTATIONS = [
    ("gearbox-order", "rtl/shell/lane_tx.v",
     [(".D0   (group[0]),", ".D0   (group[1]),"), (".D1   (group[1]),", ".D1   (group[0]),")]),
    ("trim", "rtl/shell/tx_direction.v",
     [("TB_TRIM          = -60", "TB_TRIM          = -58")]),
    ("capture-edge", "rtl/shell/tx_timebase.v",
     [("strobe_seen <= phase_alt ? capture_rise_strobe : capture_fall_strobe;",
       "strobe_seen <= phase_alt ? capture_fall_strobe : capture_rise_strobe;")]),
    ("other-phase-load", "rtl/shell/tx_timebase.v",
     [("LOAD_FALL = TB_TRIM + 22", "LOAD_FALL = TB_TRIM + 24")]),
    ("phase-sense", "rtl/shell/tx_timebase.v",
     [("phase_alt   <= !phase_sync;", "phase_alt   <= phase_sync;")]),
    ("load-unsettled", "rtl/shell/tx_timebase.v",
     [("strobe_seen && !strobe_last && load_settled && !fallback",
       "strobe_seen && !strobe_last && phase_ready && !fallback")]),
    ("fetch-late", "rtl/shell/tx_timebase.v",
     [("(offset_new == 7'd56) || (offset_new == 7'd58)", "(offset_new == 7'd60) || (offset_new == 7'd62)")]),
    ("late-kept", "rtl/shell/lane_tx.v",
     [("late <= head_valid && distance[15] && !pop;", "late <= 1'b0;")]),
    ("no-overflow-flag", "rtl/shell/tx_word_fifo.v",
     [("overflow       <= write && !core_rst && full;", "overflow       <= 1'b0;")]),
    ("no-epoch", "rtl/shell/tx_word_fifo.v",
     [("if (core_rst && !reset_last)", "if (1'b0)")]),
    ("scrambler-tap", "rtl/shell/idle_gen.v",
     [("line[k + 19]", "line[k + 20]")]),
    ("bip-restart", "rtl/shell/idle_gen.v",
     [("marker ? bip_of(block) : bip ^ bip_of(block)", "bip ^ bip_of(block)")]),
]


def run(command, cwd, log):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        log.write("time-out: %s\n" % " ".join(command))
        return 124, ""
    log.write(result.stdout)
    return result.returncode, result.stdout


def caught(work, name, log):
    """Return True when the copy in work fails at least one test."""
    code, _ = run(["iverilog", "-g2012", "-Irtl/common", "-o", "tb.vvp", BENCH] + SOURCES, work, log)
    if code != 0:
        log.write("%s: does not compile\n" % name)
        return None
    for arguments in RUNS:
        extra = ["+dump=idle.txt"] if "+fallback" in arguments else []
        code, output = run(["vvp", "-n", "tb.vvp"] + arguments + extra, work, log)
        if code != 0 or "FAIL" in output or "PASS" not in output:
            return True
        if "+fallback" in arguments:
            code, _ = run([sys.executable, os.path.join(ROOT, CHECKER), "idle.txt", "128"], work, log)
            if code != 0:
                return True
    return False


def main(argv):
    if len(argv) != 2:
        print("usage: mutants.py WORK_DIR")
        return 2
    base = os.path.abspath(argv[1])
    survivors = []
    for name, path, edits in MUTATIONS:
        work = os.path.join(base, name)
        shutil.rmtree(work, ignore_errors=True)
        for source in SOURCES + [BENCH, "rtl/common/lane_defs.vh"]:
            os.makedirs(os.path.dirname(os.path.join(work, source)), exist_ok=True)
            shutil.copy(os.path.join(ROOT, source), os.path.join(work, source))

        target = os.path.join(work, path)
        with open(target) as handle:
            text = handle.read()
        for old, new in edits:
            if text.count(old) != 1:
                print("FAIL mutant %s: '%s' found %d times in %s" % (name, old, text.count(old), path))
                return 1
            text = text.replace(old, new)
        with open(target, "w") as handle:
            handle.write(text)

        with open(os.path.join(work, "mutant.log"), "w") as log:
            result = caught(work, name, log)
        if result is None:
            print("FAIL mutant %s does not build" % name)
            return 1
        print("%-18s %s" % (name, "caught" if result else "SURVIVED"))
        if not result:
            survivors.append(name)

    if survivors:
        print("FAIL mutants survived: %s" % " ".join(survivors))
        return 1
    print("PASS mutants: %d of %d caught" % (len(MUTATIONS), len(MUTATIONS)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
