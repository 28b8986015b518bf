#!/usr/bin/env python3
# ============================================================================
# stamp.py
# Runs a flow stage when its inputs' content changes
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time


def digest(command, inputs):
    # The processor list of taskset is left out, so that a stage run on
    # other cores is not redone. The thread count stays in.
    text = re.sub(r"taskset -c \S+ ", "", " ".join(command))
    hasher = hashlib.sha256()
    hasher.update(text.encode())
    for path in inputs:
        hasher.update(b"\0" + path.encode() + b"\0")
        if not os.path.isfile(path):
            sys.exit(f"stamp: missing input {path}")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    inputs = sorted(set(args.inputs))
    key = digest(command, inputs)
    up_to_date = (
        os.path.isfile(args.stamp)
        and open(args.stamp).read().split("\n")[0] == key
        and all(os.path.exists(path) for path in args.outputs)
    )
    name = os.path.basename(args.stamp).removesuffix(".stamp")
    if up_to_date:
        print(f"{name}: inputs unchanged, kept")
        return 0

    # A failed or interrupted run leaves no stamp, so it is redone.
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    start = time.time()
    print(f"{name}: running, log {args.log}", flush=True)
    with open(args.log, "w") as log:
        process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    if process.returncode != 0:
        with open(args.log) as log:
            tail = log.readlines()[-30:]
        sys.stdout.write("".join(tail))
        print(f"{name}: failed after {elapsed:.0f} s (exit {process.returncode})")
        return 1
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"{name}: outputs missing: {' '.join(missing)}")
        return 1

    # An output left from an earlier run does not count. The top's ECO of
    # run 45 ended with exit status 0 after its route, without saving, and
    # the earlier database passed for its result. File times lag the clock
    # by a few ms, hence the second of slack.
    stale = [path for path in args.outputs if os.path.getmtime(path) < start - 1.0]
    if stale:
        print(f"{name}: outputs not written by this run: {' '.join(stale)}")
        return 1
    with open(args.stamp, "w") as handle:
        handle.write(key + "\n")
        for path in inputs:
            handle.write(path + "\n")
    print(f"{name}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
