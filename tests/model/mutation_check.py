#!/usr/bin/env python3
# ============================================================================
# mutation_check.py - model unit tests against broken model copies
# ============================================================================
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WORK = os.path.join(ROOT, "build", "model", "mutants")

# name, file, original text, broken text
MUTANTS = [
    ("bip_header", "model/lane_format.py", "((block & 1) << 3) ^ (((block >> 1) & 1) << 4)",
     "((block & 1) << 4) ^ (((block >> 1) & 1) << 3)"),
    ("bip_index", "model/lane_format.py", "        return 3\n", "        return 4\n"),
    ("fill_code", "model/constants.py", "FILL_CODE           = 0x1E", "FILL_CODE           = 0x1F"),
    ("pattern_complement", "model/lane_format.py", "    return byte_of(block, 5) == (~byte_of(block, 1) & 0xFF)",
     "    return True"),
    ("bit_order", "model/lane_format.py", "    return text[::-1].encode().translate(FROM_ASCII)",
     "    return text.encode().translate(FROM_ASCII)"),
    ("data_header", "model/lane_format.py", "SYNC_DATA = 0b10", "SYNC_DATA = 0b01"),
    ("lock_count", "model/constants.py", "LOCK_GOOD_HEADERS   = 64", "LOCK_GOOD_HEADERS   = 32"),
    ("loss_count", "model/constants.py", "LOSS_INVALID        = 16", "LOSS_INVALID        = 15"),
    ("loss_window", "model/block_lock.py", "        window_start = x_lock + 66", "        window_start = x_lock"),
    ("merge_any", "model/block_lock.py", "if count == total and covered == total", "if count >= 1"),
    ("one_scenario", "model/block_lock.py", "    return sorted(scenarios)", "    return sorted(scenarios)[:1]"),
    ("misses", "model/constants.py", "MARKER_MISSES       = 4", "MARKER_MISSES       = 3"),
    ("tag_detected", "model/marker_in.py", "                outcome.detected.append(found)\n",
     "                outcome.detected.append(found)\n                outcome.tags[found] = 0\n"),
    ("accumulate", "model/marker_in.py", "                misses = 0\n                accumulate = expect\n",
     "                misses = 0\n"),
    ("unlock_loss", "model/marker_in.py", "            if lost:\n                outcome.events.append((end, \"marker_loss\", 0))",
     "            if False:\n                outcome.events.append((end, \"marker_loss\", 0))"),
    ("candidate_stays", "model/marker_in.py", "            if state == CANDIDATE:\n                state = HUNT\n                x = expect + 66\n                continue",
     "            if state == CANDIDATE:\n                expect += 66 * period_at(expect)\n                continue"),
    ("latency", "model/constants.py", "LAT_L               = 726", "LAT_L               = 725"),
    ("next_marker", "model/control.py", "            if built[1] < low:\n                continue\n            if built[0] <= high:",
     "            if built[1] < low - 8448:\n                continue\n            if False:"),
    ("ramp_sign", "model/control.py", "sign = 1 if target > current else -1", "sign = -1 if target > current else 1"),
    ("skew_sign", "model/control.py", "offset = run.out[lane].offset - skew", "offset = run.out[lane].offset + skew"),
    ("cause_swap", "model/control.py", "                failures.append((lane, 2))", "                failures.append((lane, 3))"),
    ("abort_ignored", "model/control.py", "            if data & 4:\n                self.abort", "            if False:\n                self.abort"),
    ("position_low", "model/control.py", "position < 132 or", "position < 100 or"),
    ("old_sin", "model/output.py", "                sin = lane.sin_override[start]", "                pass"),
    ("no_damage", "model/output.py", "            sent ^= damage", "            pass"),
    ("rewrite_complement", "model/output.py", "5, ~rewrite & 0xFF)", "5, rewrite & 0xFF)"),
    ("fill_phase", "model/output.py", "            skip = (r0 - phi) % 66", "            skip = (r0 - phi + 1) % 66"),
    ("no_syndrome", "model/output.py", "            bip3 = self.accumulator ^ sin", "            bip3 = self.accumulator"),
    ("latency_register", "model/constants.py", "LAT_TOTAL           = 792", "LAT_TOTAL           = 791"),
    ("value_overlap", "model/registers.py", "                if value != current:\n                    return UNKNOWN",
     "                if False:\n                    return UNKNOWN"),
    ("no_taint", "model/registers.py", "        if inc_low <= clear_high:\n            raise Tainted(event)",
     "        if False:\n            raise Tainted(event)"),
    ("span_count", "model/registers.py", "    return (end - begin) // period + 1, unsure", "    return (end - begin) // period, unsure"),
    ("sticky_unknown", "model/registers.py", "        if certain:\n            return 1\n        if uncertain:",
     "        if uncertain:\n            return UNKNOWN\n        if certain:"),
    ("core_reset", "model/direction.py", "                    if (rx_bit or core_bit) and core is not None and core.stop is None:",
     "                    if rx_bit and core is not None and core.stop is None:"),
    ("phase_queue", "model/output.py", "        if not regimes or regimes[-1][1] != phi:", "        if not regimes:"),
    ("offset_not_accumulated", "model/control.py", "offset = run.out[lane].offset - skew", "offset = -skew"),
    ("prefix_overlap", "model/streams.py", 're.compile(b"(?=\\x01\\x00\\x01\\x01\\x01\\x00\\x00\\x00\\x01\\x00)")',
     're.compile(b"\\x01\\x00\\x01\\x01\\x01\\x00\\x00\\x00\\x01\\x00")'),
    ("marker_lane", "model/lane_format.py", "~MARKER_M0, ~lane, ~MARKER_M2", "~MARKER_M0, lane, ~MARKER_M2"),
    ("clear_ignored", "model/registers.py", "                return 0, True\n            start = clear", "                return 0, True"),
    ("clock_stop", "model/direction.py", "            elif event.op == \"clock_stop\":", "            elif event.op == \"clock_stopped\":"),
    ("tx_cut", "model/run.py", "            mask[low:high] = b\"\\x00\" * (high - low)", "            pass"),
    ("t0_sign", "model/direction.py", "run.rx.t0 = (phase - ((event.data >> 8) & 0x7F)) % 66",
     "run.rx.t0 = (((event.data >> 8) & 0x7F) - phase) % 66"),
    ("no_ambiguity", "model/run.py", "    if ambiguity.items:\n", "    if False:\n"),
    ("missing_ok", "model/run.py", "        print(\"model: %s\" % error, file=sys.stderr)\n        return 1",
     "        print(\"model: %s\" % error, file=sys.stderr)\n        return 0"),
    ("any_op", "model/events.py", "        if self.op not in (\"write\", \"read\", \"domain_reset\", \"clock_stop\", \"clock_start\"):",
     "        if False:"),
    ("switch_at_evaluation", "model/control.py", "        done = (last + k.RECORD_EARLY, last + k.RECORD_LATE)",
     "        done = window"),
    ("arm_after_abort", "model/control.py", "            elif data & 1:\n                self.arm(run, lane, event, \"step\"",
     "            if data & 1:\n                self.arm(run, lane, event, \"step\""),
    ("switch_busy_ignored", "model/control.py",
     "busy = self.busy(run, lane, event, low, high) or self.switch_busy(lane, low, high)",
     "busy = self.busy(run, lane, event, low, high)"),
    ("no_cause_4", "model/control.py", "            elif self.change_active(run.out[lane], window):",
     "            elif False:"),
    ("position_21_bits", "model/constants.py", "POSITION_MASK       = (1 << 23) - 1",
     "POSITION_MASK       = (1 << 21) - 1"),
    ("old_source_only", "model/control.py", "        for source, offset in ((p, old), (q, new)):",
     "        for source, offset in ((p, old),):"),
    ("silent_drop", "model/control.py", "            run.xbar.logs[\"refused\"].add(done[0], done[1])", "            pass"),
    ("no_hazards", "model/output.py", "        if crossed and n_low <= position < n_high:", "        if False:"),
    ("adoption_first", "model/output.py", '            return (change - (n - t0) % 66, change, "F", phi)',
     '            return (change, change + 66, "U", None)'),
    ("every_change_crossed", "model/output.py", "        crossed = [start for start in starts if low < start <= high]",
     "        crossed = list(starts)"),
    ("record_window_old", "model/constants.py", "RECORD_EARLY        = 132\nRECORD_LATE         = 360",
     "RECORD_EARLY        = 66\nRECORD_LATE         = 400"),
    ("build_window_old", "model/constants.py", "BUILD_EARLY         = 420\nBUILD_LATE          = 100",
     "BUILD_EARLY         = 450\nBUILD_LATE          = 150"),
    ("slow", "model/run.py", "    predictions = Predictor(directions, events, ambiguity).predictions()",
     "    if max(d.length for d in directions.values()) > 1000000:\n        import time\n        time.sleep(61)\n"
     "    predictions = Predictor(directions, events, ambiguity).predictions()"),
]


def run_mutant(mutant):
    name, path, old, new = mutant
    folder = os.path.join(WORK, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for part in ("model", "tests"):
        shutil.copytree(os.path.join(ROOT, part), os.path.join(folder, part),
                        ignore=shutil.ignore_patterns("__pycache__"))
    os.symlink(os.path.join(ROOT, "build"), os.path.join(folder, "build"))
    target = os.path.join(folder, path)
    with open(target) as handle:
        text = handle.read()
    if text.count(old) != 1:
        return name, None, "mutation text found %d times" % text.count(old)
    with open(target, "w") as handle:
        handle.write(text.replace(old, new))
    result = subprocess.run([sys.executable, "-m", "unittest", "discover", "-s", "tests/model", "-t", ".", "-v"],
                            cwd=folder, capture_output=True, text=True, timeout=1800)
    failed = set(re.findall(r"^(?:FAIL|ERROR): \w+ \(([\w.]+)\)", result.stderr, re.M))
    return name, result.returncode, sorted(failed)


def all_tests():
    result = subprocess.run([sys.executable, "-m", "unittest", "discover", "-s", "tests/model", "-t", ".", "-v"],
                            cwd=ROOT, capture_output=True, text=True, timeout=1800)
    if result.returncode != 0:
        sys.exit("the unmodified model fails its own tests")
    return sorted(re.findall(r"^\w+ \(([\w.]+)\)\S* \.\.\. ok", result.stderr, re.M))


def main(names):
    os.makedirs(WORK, exist_ok=True)
    tests = all_tests()
    mutants = [mutant for mutant in MUTANTS if not names or mutant[0] in names]
    caught = set()
    status = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        for name, code, failed in pool.map(run_mutant, mutants):
            if code is None:
                print("%-20s NOT APPLIED (%s)" % (name, failed))
                status = 1
            elif code == 0:
                print("%-20s SURVIVED" % name)
                status = 1
            else:
                print("%-20s caught by %d test(s)" % (name, len(failed)))
                caught.update(failed)
    never = [test for test in tests if test not in caught]
    for test in never:
        print("never failed: %s" % test)
    print("%d tests, %d failed at least once" % (len(tests), len(tests) - len(never)))
    return 1 if status or never else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
