#!/usr/bin/env python3
# ============================================================================
# test_run_checks.py - check runner on stand-in targets
# ============================================================================
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNNER = os.path.join(ROOT, "scripts", "run_checks.py")
TARGETS = os.path.join(ROOT, "tests", "cases", "run_checks_targets.mk")
MISSES = os.path.join(ROOT, "tests", "cases", "run_checks_misses.txt")
PROJECT_MISSES = os.path.join(ROOT, "tests", "known_misses.txt")

# target, exit status of the runner, label of its line, text of the output
CASES = [
    ("stated", 0, "KNOWN", "known miss: stated: stand-in deadline miss"),
    ("other-way", 1, "FAIL", "failure not stated: FAIL case_a lane 2: 3 words differ"),
    ("part-stated", 1, "FAIL", "no line matches ^FAIL case_a: words 209"),
    ("assertion", 1, "FAIL", "failure not stated: %Error: tb_core_player.sv:88: Assertion failed"),
    ("crash", 1, "FAIL", "Segmentation fault"),
    ("silent", 1, "FAIL", "no line matches ^FAIL case_a$"),
    ("hang", 1, "FAIL", "timed out after 5 s"),
    ("passes", 1, "FAIL", "passes, but is listed as a known miss"),
    ("plain-pass", 0, "PASS", "1 passed, 0 failed"),
    ("plain-fail", 1, "FAIL", "0 passed, 1 failed"),
]

failures = []


def runner(work, targets, misses=MISSES):
    # the stand-in targets run in a make of their own, not in the caller's
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MAKELEVEL", "MFLAGS")}
    environment.update(CHECK_TIMEOUT="5", CHECK_JOBS="2")
    run = subprocess.run([sys.executable, RUNNER, "--misses", misses, "--logs", os.path.join(work, "logs"),
                          "--makefile", TARGETS] + targets,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, universal_newlines=True,
                         env=environment, timeout=120)
    return run.returncode, run.stdout


def expect(name, ok, text):
    print("%s %s" % ("PASS" if ok else "FAIL", name))
    if not ok:
        failures.append(name)
        print(text)


def target_cases(work):
    for target, status, label, text in CASES:
        code, out = runner(work, [target])
        line = re.search(r"^%s\s+(\S+)" % re.escape(target), out, re.M)
        ok = code == status and line is not None and line.group(1) == label and text in out
        expect("%s: %s, exit %d" % (target, label, status), ok, out)


def mixed_case(work):
    code, out = runner(work, ["plain-pass", "stated", "other-way"])
    expect("three targets: one known miss, one failure", code == 1 and "1 passed, 1 failed" in out
           and "known miss: stated:" in out and "known miss: other-way" not in out, out)


def broken_lists(work):
    with open(MISSES) as handle:
        text = handle.read()
    broken = [
        ("reason without log lines", "\n".join(line for line in text.splitlines()
                                               if not line.startswith("stated       log"))),
        ("unknown field", text.replace("stated       log ", "stated       pattern ", 1)),
        ("bad expression", text.replace(r"^FAIL case_a: words 209 to \d+", r"^FAIL case_a: words (209", 1)),
        ("second reason", text + "stated       reason  again\n"),
    ]
    for name, edited in broken:
        path = os.path.join(work, name.replace(" ", "_") + ".txt")
        with open(path, "w") as handle:
            handle.write(edited + "\n")
        code, out = runner(work, ["plain-pass"], misses=path)
        expect("list refused: %s" % name, code == 2 and "run_checks: " in out, out)


def project_list():
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import run_checks
    try:
        misses = run_checks.load_known_misses(PROJECT_MISSES)
    except run_checks.MissesError as error:
        expect("project list is read", False, str(error))
        return
    expect("project list is read, %d targets" % len(misses), bool(misses), "")


def main():
    parser = argparse.ArgumentParser(description="check runner on stand-in targets")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    target_cases(args.work)
    mixed_case(args.work)
    broken_lists(args.work)
    project_list()
    if failures:
        print("run-checks-selftest: FAIL %d: %s" % (len(failures), ", ".join(failures)))
        return 1
    print("run-checks-selftest: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
