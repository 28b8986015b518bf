#!/usr/bin/env python3
# ============================================================================
# check_fourstate.py
# Four-state reset check of the top in Icarus
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys


def fail(message):
    print(f"FAIL four-state: {message}")
    return 1


# Scan port count of the top netlist, which the bench takes as a parameter
def scan_width(netlist):
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(r"^module\s+polar_decoder\b", text, re.M)
    match = re.compile(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", re.M).search(text, start.end() if start else 0)
    if not start or not match:
        raise ValueError(f"no polar_decoder with a scan_in bus in {netlist}")
    return int(match.group(1)) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="top first, then the partitions")
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--fault", action="store_true", help="leave both resets high")
    args = parser.parse_args()

    for path in [args.bench] + args.netlist + args.models:
        if not os.path.isfile(path):
            return fail(f"{path} is missing")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return fail(f"{tool} is not on PATH")

    try:
        chains = scan_width(args.netlist[0])
    except ValueError as error:
        return fail(str(error))

    os.makedirs(args.work, exist_ok=True)
    simulation = os.path.join(args.work, "fourstate.vvp")
    log_path = os.path.join(args.work, "fourstate.log")
    compile_command = ["iverilog", "-g2012", "-o", simulation, "-s", "fourstate_tb",
                       f"-Pfourstate_tb.CHAINS={chains}", args.bench] + \
        args.netlist + args.models
    run_command = ["vvp", "-n", simulation] + (["+fault=no_reset"] if args.fault else [])

    with open(log_path, "w") as log:
        log.write(" ".join(compile_command) + "\n")
        log.flush()
        if subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return fail(f"iverilog stopped, see {log_path}")
        log.write(" ".join(run_command) + "\n")
        try:
            run = subprocess.run(run_command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return fail(f"simulation timed out after {args.timeout} s")
        log.write(run.stdout)

    lines = run.stdout.splitlines()
    for line in lines:
        if ": never X or Z" in line or ": X or Z in" in line:
            print(line)
    verdict = [line for line in lines if line.startswith(("FOURSTATE PASS", "FOURSTATE FAIL"))]
    if run.returncode != 0 or not verdict:
        return fail(f"simulation ended without a verdict (code {run.returncode}), see {log_path}")
    if verdict[-1].startswith("FOURSTATE PASS"):
        print("PASS four-state: " + verdict[-1][len("FOURSTATE PASS "):])
        return 0
    return fail(verdict[-1][len("FOURSTATE FAIL "):] + f", see {log_path}")


if __name__ == "__main__":
    sys.exit(main())
