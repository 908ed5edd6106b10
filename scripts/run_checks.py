#!/usr/bin/env python3
# ============================================================================
# run_checks.py - run make check targets in parallel and summarize
# ============================================================================
import argparse
import concurrent.futures
import os
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOG_DIR = os.path.join(ROOT, "build", "logs")
MISSES = os.path.join(ROOT, "tests", "known_misses.txt")

# A listed target must fail with exactly its stated lines, so every log line
# that reads as a failure must be one of them. The closing line that make
# prints for the failed recipe is the only exception.
FAILURE_LINE = re.compile(r"FAIL|ERROR|Error|error:|%Fatal|Assertion|assertion|Traceback|"
                          r"Segmentation fault|Aborted|core dumped|Killed|timed out")
MAKE_CLOSING = re.compile(r"^make(\[\d+\])?: \*\*\* \[[^\]]*\] Error \d+$")


class MissesError(Exception):
    pass


def load_known_misses(path):
    misses = {}
    if not os.path.exists(path):
        return misses
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) != 3 or fields[1] not in ("reason", "log"):
                raise MissesError("%s line %d: expected TARGET reason|log TEXT" % (path, number))
            name, kind, text = fields
            entry = misses.setdefault(name, {"reason": None, "log": []})
            if kind == "reason":
                if entry["reason"] is not None:
                    raise MissesError("%s line %d: second reason for %s" % (path, number, name))
                entry["reason"] = text
            else:
                try:
                    entry["log"].append(re.compile(text))
                except re.error as error:
                    raise MissesError("%s line %d: %s" % (path, number, error))
    for name, entry in misses.items():
        if entry["reason"] is None or not entry["log"]:
            raise MissesError("%s: %s needs one reason line and at least one log line" % (path, name))
    return misses


def stated_failure(log, patterns):
    """Problems that keep a failed log from being its stated miss, none when it is."""
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    problems = []
    for pattern in patterns:
        if not any(pattern.search(line) for line in lines):
            problems.append("no line matches %s" % pattern.pattern)
    for line in lines:
        if FAILURE_LINE.search(line) and not MAKE_CLOSING.match(line) \
                and not any(pattern.search(line) for pattern in patterns):
            problems.append("failure not stated: %s" % line.strip())
    return problems


def run_one(target, makefile, log_dir, time_limit):
    log = os.path.join(log_dir, target.replace("/", "_") + ".log")
    command = ["make", "--no-print-directory"] + (["-f", makefile] if makefile else []) + [target]
    start = time.time()
    with open(log, "w") as handle:
        # own process group, so that a time-out stops every child of the target
        process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=time_limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    return target, code, time.time() - start, log


def tail(path, lines=40):
    with open(path, errors="replace") as handle:
        return "".join(handle.readlines()[-lines:])


def main():
    parser = argparse.ArgumentParser(description="run make check targets in parallel and summarize")
    parser.add_argument("targets", nargs="*")
    parser.add_argument("--misses", default=MISSES, help="list of known misses")
    parser.add_argument("--logs", default=LOG_DIR, help="folder of the target logs")
    parser.add_argument("--makefile", help="makefile of the targets, the repository's when not given")
    args = parser.parse_args()

    if not args.targets:
        print("run_checks: no check targets given")
        return 2
    try:
        misses = load_known_misses(args.misses)
    except MissesError as error:
        print("run_checks: %s" % error)
        return 2
    os.makedirs(args.logs, exist_ok=True)
    jobs = int(os.environ.get("CHECK_JOBS", "6"))
    time_limit = float(os.environ.get("CHECK_TIMEOUT", "3600"))
    passed, failed, known = [], [], []

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        runs = pool.map(lambda target: run_one(target, args.makefile, args.logs, time_limit), args.targets)
        for target, code, seconds, log in runs:
            if code is None:
                failed.append(target)
                status = "FAIL (timed out after %.0f s)" % time_limit
            elif code == 0 and target in misses:
                # a listed miss that now passes must be taken off the list
                failed.append(target)
                status = "FAIL (passes, but is listed as a known miss: update the list)"
            elif code == 0:
                passed.append(target)
                status = "PASS"
            elif target in misses:
                problems = stated_failure(log, misses[target]["log"])
                if problems:
                    failed.append(target)
                    status = "FAIL (listed as a known miss, but failed another way)\n" + \
                        "\n".join("    %s" % problem for problem in problems[:10])
                else:
                    known.append(target)
                    status = "KNOWN MISS (%s)" % misses[target]["reason"]
            else:
                failed.append(target)
                status = "FAIL"
            label = "KNOWN" if status.startswith("KNOWN") else status.split()[0]
            print("%-32s %-8s %6.1f s" % (target, label, seconds))
            if status not in ("PASS", "FAIL"):
                print("    " + status)
            if code != 0:
                print(tail(log))

    print()
    for target in known:
        print("known miss: %s: %s" % (target, misses[target]["reason"]))
    print("%d passed, %d failed" % (len(passed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
