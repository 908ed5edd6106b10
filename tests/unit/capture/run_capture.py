#!/usr/bin/env python3
# ============================================================================
# run_capture.py - capture unit test runs
# ============================================================================
import subprocess
import sys

TIME_LIMIT = 600


def run_latencies(binary, latencies):
    failed = 0
    for latency in latencies:
        try:
            result = subprocess.run([binary, "+latency=%s" % latency], stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
            lines = result.stdout.decode(errors="replace").splitlines()
        except (OSError, subprocess.TimeoutExpired) as problem:
            lines, result = ["FAIL %s" % problem], None
        failures = [line for line in lines if line.startswith("FAIL")]
        passed = result is not None and result.returncode == 0 and not failures \
            and "PASS tb_capture_unit" in lines
        for line in failures[:20]:
            print("latency %s: %s" % (latency, line))
        print("capture-unit latency %s: %s" % (latency, "PASS" if passed else "FAIL"))
        failed += not passed
    print("%d passed, %d failed" % (len(latencies) - failed, failed))
    return 1 if failed else 0


def main(argv):
    if len(argv) < 2:
        print("usage: run_capture.py BINARY LATENCY...")
        return 2
    return run_latencies(argv[0], argv[1:])


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
