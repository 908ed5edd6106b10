#!/usr/bin/env python3
# ============================================================================
# run_verif.py - scripted core direction cases, with planted faults
# ============================================================================
"""Usage: run_verif.py [--source TREE] WORK_DIR CASE...
       run_verif.py [--source TREE] --selftest WORK_DIR
       run_verif.py [--source TREE] --faults WORK_DIR [FAULT...]

A case passes only when its bench is built, runs to its end within the time
limit and its check prints PASS. With --selftest each case is run once and
must then fail against each broken reference named for it. With --faults each
planted RTL fault is applied to a copy of the sources and every case named for
it must then fail. A fault whose text is not found exactly once is an error.
"""
import fcntl
import glob
import hashlib
import importlib.util
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))

TIME_LIMIT = 900

# Broken references, each of which must make the named cases fail on the
# same simulation (core_cases.py reads VERIF_FAULT)
REFERENCE_FAULTS = [
    ("latency", ["stall1", "relock60k", "queue17", "queue_cross"]),
    ("deadline", ["stall1"]),
    ("queue", ["queue17"]),
    ("reader", ["queue_cross"]),
    ("idle", ["idle_period"]),
    ("switch", ["give_up"]),
    ("syndrome", ["switch_bip7"]),
]

# RTL faults planted in a copy: name, file, old text, new text, cases that
# must fail. They name lines of the RTL as it stands, so a fault whose text
# has gone is reported and must be redrawn.
FAULTS = [
    ("read-lead", "rtl/core/core_direction.v",
     "parameter READ_LEAD  = 9,", "parameter READ_LEAD  = 8,",
     ["stall1"]),
    ("queue-depth", "rtl/core/ring_lane.v",
     "wire           queue_full = queue_used[4];", "wire           queue_full = queue_used == 5'd15;",
     ["queue17"]),
    ("adopt-late", "rtl/core/ring_lane.v",
     "(lead[EW-2:2] != 0 || lead[1:0] >= lead_carry)", "(lead[EW-2:2] != 0 || lead[1:0] > lead_carry)",
     ["relock60k"]),
    ("give-up-early", "rtl/core/ring_lane.v",
     "                        sw_wait  <= 17'd0;", "                        sw_wait  <= 17'd4096;",
     ["give_up"]),
    ("give-up-source", "rtl/core/xbar_ctrl.v",
     "&& lane_src[3*m +: 3] != armed_src[3*m +: 3]) begin",
     "&& lane_src[3*m +: 3] != switch_src[3*m +: 3]) begin",
     ["map_pending"]),
    ("idle-wrap", "rtl/shell/idle_gen.v",
     "wraps <= count + 16'd1 >= marker_period;", "wraps <= count + 16'd2 >= marker_period;",
     ["idle_period"]),
    ("first-request", "rtl/core/core_passthrough.v",
     "req_q           <= reg_req;", "req_q           <= reg_req && !rst_q;",
     ["first_access"]),
    ("delta-forward", "rtl/core/ring_engine.v",
     "delta_old7 <= delta_ahead6 ? delta_new7 : index_delta[lane6];",
     "delta_old7 <= index_delta[lane6];",
     ["switch_bip7"]),
    ("adopt-first", "rtl/core/ring_engine.v",
     "(lead3 != 0 || cand_sum < 8'd66)", "(lead3 != 0 || cand_sum == 8'd0)",
     ["relock60k_split"]),
]

def core_sources(source_root, test):
    """Sources of a core test as the unit test runner of that tree lists them."""
    spec = importlib.util.spec_from_file_location("run_unit", os.path.join(source_root, "tests/unit/core/run_unit.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.SOURCES[test]


# Benches are built once per set of sources into a cache beside the work
# folders, under a lock, because several make targets run at the same time.
def build(source_root, work, bench="tb_core_player", sources_of="tb_core_direction"):
    sources = [os.path.join(source_root, path) for path in core_sources(source_root, sources_of)]
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-I" + os.path.join(source_root, "rtl/common"),
               "--top-module", bench, "-o", bench, os.path.join(HERE, bench + ".sv")] + sources
    digest = hashlib.sha1(" ".join(command).encode())
    headers = sorted(glob.glob(os.path.join(source_root, "rtl/common/*.vh")))
    for path in command[-len(sources) - 1:] + headers:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    cache = os.path.join(os.path.dirname(os.path.abspath(work)), "cache")
    os.makedirs(cache, exist_ok=True)
    folder = os.path.join(cache, "%s-%s" % (bench, digest.hexdigest()[:12]))
    binary = os.path.join(folder, bench)
    with open(os.path.join(cache, "lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if os.access(binary, os.X_OK):
            return binary, None
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        with open(os.path.join(folder, "build.log"), "w") as log:
            try:
                result = subprocess.run(command[:-len(sources) - 1] + ["-Mdir", folder] + command[-len(sources) - 1:],
                                        stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
            except subprocess.TimeoutExpired:
                return None, "build timed out"
        if result.returncode != 0:
            return None, "build failed, see " + os.path.join(folder, "build.log")
    return binary, None


def run_first_access(source_root, work, name):
    binary, problem = build(source_root, work, "tb_first_access", "tb_core_tops")
    if problem:
        return False, "FAIL %s: %s" % (name, problem)
    arguments = ["+held"] if name == "held_write" else []
    try:
        result = subprocess.run([binary] + arguments, cwd=os.path.dirname(binary), stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return False, "FAIL %s: run timed out" % name
    lines = result.stdout.decode(errors="replace").splitlines()
    failures = [line for line in lines if line.startswith("FAIL")]
    passed = result.returncode == 0 and not failures and "PASS tb_first_access" in lines
    shown = [line for line in lines if "served" in line] + failures[:10]
    return passed, "\n".join(["%s: %s" % (name, line) for line in shown] + [("PASS " if passed else "FAIL ") + name])


def run_case(binary, work, name):
    folder = os.path.abspath(os.path.join(work, name))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    cases = [sys.executable, os.path.join(HERE, "core_cases.py")]
    if subprocess.run(cases + ["write", name, folder]).returncode != 0:
        return False, "FAIL %s: case could not be written" % name
    try:
        result = subprocess.run([binary, "+case=" + os.path.join(folder, name)], cwd=folder,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return False, "FAIL %s: run timed out" % name
    output = result.stdout.decode(errors="replace")
    with open(os.path.join(folder, "run.log"), "w") as handle:
        handle.write(output)
    if result.returncode != 0 or any(line.startswith("FAIL") for line in output.splitlines()):
        return False, "FAIL %s: player failed, see %s" % (name, os.path.join(folder, "run.log"))
    check = subprocess.run(cases + ["check", name, folder], stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    text = check.stdout.decode(errors="replace").rstrip()
    return check.returncode == 0 and ("PASS " + name) in text.splitlines(), text


# ----------------------------------------------------------------------------
# Idle generator across period writes
# ----------------------------------------------------------------------------
# (block before which the period changes, new period)
IDLE_PERIODS = [(300, 256), (700, 200), (1000, 150), (1100, 128), (1400, 1000), (2200, 300), (2500, 130)]


def run_idle(source_root, work):
    sys.path.insert(0, source_root)
    from model.lane_format import bip8, byte_of
    from model.streams import idle_markers

    folder = os.path.abspath(os.path.join(work, "idle_period"))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-I" + os.path.join(source_root, "rtl/common"),
               "--top-module", "tb_idle_period", "-Mdir", folder, "-o", "tb_idle_period",
               os.path.join(HERE, "tb_idle_period.sv"), os.path.join(source_root, "rtl/shell/idle_gen.v")]
    with open(os.path.join(folder, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIME_LIMIT).returncode != 0:
            return False, "FAIL idle_period: build failed, see %s/build.log" % folder
    with open(os.path.join(folder, "idle.periods"), "w") as handle:
        handle.writelines("%d %d\n" % item for item in IDLE_PERIODS)
    result = subprocess.run([os.path.join(folder, "tb_idle_period"), "+case=" + os.path.join(folder, "idle")],
                            cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    if result.returncode != 0 or b"DONE tb_idle_period" not in result.stdout:
        return False, "FAIL idle_period: the run did not finish"
    blocks = {}
    with open(os.path.join(folder, "idle.log")) as handle:
        for line in handle:
            index, marker, block = line.split()
            blocks[int(index)] = (marker == "1", int(block, 16))

    def period_of(block):
        value = 128 + (1 if os.environ.get("VERIF_FAULT") == "idle" else 0)
        for first, period in IDLE_PERIODS:
            if block >= first:
                value = period
        return value

    count = max(blocks) + 1
    expected = idle_markers(count, period_of)
    seen = [0] + [index for index, (marker, _) in sorted(blocks.items()) if marker]
    problems = []
    if seen != expected:
        wrong = [index for index in sorted(set(seen) ^ set(expected))]
        problems.append("markers differ from the model at blocks %s" % wrong[:6])
    for previous, index in zip(seen[1:], seen[2:]):
        parity = 0
        for block in range(previous, index):
            parity ^= bip8(blocks[block][1])
        if byte_of(blocks[index][1], 3) != parity:
            problems.append("marker at block %d carries BIP3 0x%02x, computed 0x%02x"
                            % (index, byte_of(blocks[index][1], 3), parity))
            break
    text = "idle_period: %d blocks, %d markers, %d period writes" % (count, len(seen), len(IDLE_PERIODS))
    if problems:
        return False, text + "\nFAIL idle_period: " + "; ".join(problems)
    return True, text + "\nPASS idle_period"


class Runner:
    """Runs named cases of one source tree, building each bench once."""

    def __init__(self, source_root, work):
        self.source_root = source_root
        self.work = work
        self.player = None

    def run(self, name):
        if name == "idle_period":
            return run_idle(self.source_root, self.work)
        if name in ("first_access", "held_write"):
            return run_first_access(self.source_root, self.work, name)
        if self.player is None:
            self.player, problem = build(self.source_root, self.work)
            if problem:
                self.player = None
                return False, "FAIL %s: player %s" % (name, problem)
        return run_case(self.player, self.work, name)


def run_cases(work, names, source_root=ROOT):
    runner = Runner(source_root, work)
    status = 0
    for name in names:
        passed, text = runner.run(name)
        print(text)
        status |= 0 if passed else 1
    return status


def run_faults(work, source_root=ROOT, only=()):
    status = 0
    for name, path, old, new, cases in FAULTS:
        if only and name not in only:
            continue
        folder = os.path.join(work, name)
        shutil.rmtree(folder, ignore_errors=True)
        for directory in ("rtl", "tests/sim/ecp5", "tests/unit/core", "model"):
            shutil.copytree(os.path.join(source_root, directory), os.path.join(folder, "src", directory))
        target = os.path.join(folder, "src", path)
        with open(target) as handle:
            text = handle.read()
        if text.count(old) != 1:
            print("FAIL fault %s: text found %d times in %s" % (name, text.count(old), path))
            status = 1
            continue
        with open(target, "w") as handle:
            handle.write(text.replace(old, new))
        runner = Runner(os.path.join(folder, "src"), folder)
        for case in cases:
            passed, text = runner.run(case)
            if "build failed" in text or "build timed out" in text:
                print("FAIL fault %s: %s" % (name, text))
                status = 1
            elif passed:
                print("FAIL fault %s: not caught by %s" % (name, case))
                status = 1
            else:
                print("caught %s by %s" % (name, case))
    return status


def run_selftest(work, source_root=ROOT):
    """Every case is run once, then checked against each broken reference."""
    status = 0
    names = sorted({name for _, cases in REFERENCE_FAULTS for name in cases})
    runner = Runner(source_root, work)
    for name in names:
        passed, text = runner.run(name)
        if not passed:
            print("FAIL selftest: %s fails without a fault:\n%s" % (name, text))
            status = 1
    for fault, cases in REFERENCE_FAULTS:
        os.environ["VERIF_FAULT"] = fault
        for name in cases:
            if name == "idle_period":
                passed, _ = run_idle(source_root, work)
            else:
                folder = os.path.abspath(os.path.join(work, name))
                check = subprocess.run([sys.executable, os.path.join(HERE, "core_cases.py"), "check", name, folder],
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
                passed = check.returncode == 0
            print("%s fault %s by %s" % ("FAIL: not caught" if passed else "caught", fault, name))
            status |= 1 if passed else 0
        del os.environ["VERIF_FAULT"]
    return status


def main(argv):
    source_root = ROOT
    if len(argv) > 2 and argv[0] == "--source":
        source_root = os.path.abspath(argv[1])
        argv = argv[2:]
    if len(argv) >= 2 and argv[0] == "--faults":
        return run_faults(argv[1], source_root, argv[2:])
    if len(argv) == 2 and argv[0] == "--selftest":
        return run_selftest(argv[1], source_root)
    if len(argv) < 2 or argv[0].startswith("-"):
        print(__doc__)
        return 2
    return run_cases(argv[0], argv[1:], source_root)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
