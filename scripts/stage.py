#!/usr/bin/env python3
# ============================================================================
# stage.py - run a flow stage when the content of its inputs changed
# ============================================================================
import argparse
import fcntl
import hashlib
import os
import subprocess
import sys
import time


def tool_version(tool):
    try:
        result = subprocess.run([tool, "--version"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                universal_newlines=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired):
        return None
    return result.stdout


def digest(inputs, command, environment, tools):
    hasher = hashlib.sha256()
    for path in sorted(set(inputs)):
        hasher.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
        hasher.update(b"\0")
    hasher.update("\0".join(command).encode())
    # an unset variable and an empty one select different flows (SHELL_LOCK=)
    for name in sorted(environment):
        value = os.environ.get(name)
        hasher.update(("%s%s\0" % (name, "" if value is None else "=" + value)).encode())
    for version in tools:
        hasher.update(version.encode() + b"\0")
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="run a command unless its inputs are unchanged")
    parser.add_argument("name")
    parser.add_argument("--stamp-dir", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[], help="environment variables that matter")
    parser.add_argument("--tools", nargs="*", default=[], help="tools whose version matters")
    argv = sys.argv[1:]
    split = argv.index("--") if "--" in argv else len(argv)
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        print("stage %s: no command" % args.name)
        return 2
    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        print("stage %s: missing inputs: %s" % (args.name, " ".join(missing)))
        return 2

    os.makedirs(args.stamp_dir, exist_ok=True)
    stamp = os.path.join(args.stamp_dir, args.name + ".sha256")

    # checks run in parallel and share stages, so the second caller waits
    lock = open(os.path.join(args.stamp_dir, args.name + ".lock"), "w")
    fcntl.flock(lock, fcntl.LOCK_EX)
    versions = []
    for tool in args.tools:
        version = tool_version(tool)
        if version is None:
            print("stage %s: %s is not installed" % (args.name, tool))
            return 2
        versions.append(version)
    key = digest(args.inputs, command, args.env, versions)
    if os.path.exists(stamp) and all(os.path.exists(path) for path in args.outputs):
        with open(stamp) as handle:
            if handle.readline().strip() == key:
                print("stage %s: inputs unchanged, kept" % args.name)
                return 0

    # a failed or interrupted run leaves no stamp, so it runs again
    if os.path.exists(stamp):
        os.remove(stamp)
    start = time.time()
    result = subprocess.run(command)
    if result.returncode != 0:
        print("stage %s: failed with exit code %d" % (args.name, result.returncode))
        return result.returncode
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print("stage %s: outputs not written: %s" % (args.name, " ".join(missing)))
        return 1
    seconds = time.time() - start
    with open(stamp, "w") as handle:
        handle.write("%s\n%.1f\n" % (key, seconds))
    print("stage %s: done in %.1f s" % (args.name, seconds))
    return 0


if __name__ == "__main__":
    sys.exit(main())
