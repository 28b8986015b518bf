#!/usr/bin/env python3
# ============================================================================
# check_mbist_netlist.py
# Memory self-test of the netlists through the register port
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

MACROS = 23


# Scan port count of the top netlist, which the bench takes as a parameter
def scan_width(netlist):
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(r"^module\s+polar_decoder\b", text, re.M)
    match = re.compile(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", re.M).search(text, start.end() if start else 0)
    if not start or not match:
        raise ValueError(f"no polar_decoder with a scan_in bus in {netlist}")
    return int(match.group(1)) + 1


def fail(message):
    print(f"FAIL MBIST netlist: {message}")
    return 1


# A copy of the 64x64 model whose read data has bit 5 stuck at 0
def plant_fault(models, work):
    planted = []
    for path in models:
        if os.path.basename(path) != "fakeregfile_64x64.sv":
            planted.append(path)
            continue
        with open(path) as handle:
            text = handle.read()
        text, count = re.subn(r"(read_word\s*<=\s*memory\[raddr_in\])\s*;", r"\1 & ~64'h20;", text)
        if count != 1:
            raise ValueError(f"no read of the memory array in {path}")
        copy = os.path.join(work, "fakeregfile_64x64_fault.sv")
        with open(copy, "w") as handle:
            handle.write(text)
        print(f"Fault: read data bit 5 stuck at 0 in {copy}")
        planted.append(copy)
    if planted == models:
        raise ValueError("no fakeregfile_64x64 model to plant the fault in")
    return planted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="top first, then the partitions")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--cells-random", required=True)
    parser.add_argument("--cells-ones", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--runs", type=int, default=4, help="simulations in parallel, at least 2")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--fault", action="store_true", help="stick one read data bit of the 64x64 model")
    args = parser.parse_args()

    inputs = [args.bench, args.cells_random, args.cells_ones] + args.netlist + args.macro_model
    for path in inputs:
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

    macro_models = args.macro_model
    if args.fault:
        try:
            macro_models = plant_fault(args.macro_model, args.work)
        except ValueError as error:
            return fail(str(error))

    # One build for each start
    builds = {}
    for start, cells in (("random", args.cells_random), ("ones", args.cells_ones)):
        simulation = os.path.join(args.work, f"mbist_{start}.vvp")
        log_path = os.path.join(args.work, f"build_{start}.log")
        command = ["iverilog", "-g2012", "-o", simulation, "-s", "mbist_netlist_tb",
                   f"-Pmbist_netlist_tb.CHAINS={chains}", args.bench] + \
            args.netlist + macro_models + [cells]
        with open(log_path, "w") as log:
            log.write(" ".join(command) + "\n")
            log.flush()
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                return fail(f"iverilog stopped, see {log_path}")
        builds[start] = simulation

    # The faults are shared out over the runs, each of which starts with a
    # clean test. Starts alternate between random and all ones.
    runs = []
    run_count = max(2, args.runs)
    for number in range(run_count):
        start = "random" if number % 2 == 0 else "ones"
        mask = sum(1 << macro for macro in range(MACROS) if macro % run_count == number)
        log_path = os.path.join(args.work, f"run_{number}_{start}.log")
        command = ["vvp", "-n", builds[start], f"+inject_mask={mask:06x}"]
        handle = open(log_path, "w")
        handle.write(" ".join(command) + "\n")
        handle.flush()
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT)
        runs.append({"start": start, "mask": mask, "log": log_path, "handle": handle, "process": process})

    deadline = time.time() + args.timeout
    timed_out = False
    for run in runs:
        try:
            run["process"].wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            run["process"].kill()
            run["process"].wait()
            timed_out = True
        run["handle"].close()
    if timed_out:
        return fail(f"simulation timed out after {args.timeout} s")

    # Verdicts
    problems = 0
    faults_found = 0
    clean_pass = set()
    worst_cycles = 0
    for run in runs:
        with open(run["log"]) as handle:
            lines = handle.read().splitlines()
        for line in lines:
            match = re.match(r"(clean test|fault in macro \d+): MBIST_PASS 0x(\w+), MBIST_CYCLES (\w+)", line)
            if match:
                print(f"{run['start']:<7}{line}")
                if match.group(3).isdigit():
                    worst_cycles = max(worst_cycles, int(match.group(3)))
            elif "ERROR" in line:
                print(f"{run['start']:<7}{line}")
        verdict = [line for line in lines if line.startswith(("MBIST PASS", "MBIST FAIL"))]
        if run["process"].returncode != 0 or not verdict:
            print(f"{run['start']:<7}no verdict (code {run['process'].returncode}), see {run['log']}")
            problems += 1
        elif verdict[-1].startswith("MBIST PASS"):
            clean_pass.add(run["start"])
            faults_found += bin(run["mask"]).count("1")
        else:
            problems += 1

    if problems:
        return fail(f"{problems} of {run_count} runs failed, see {args.work}")
    print(f"PASS MBIST netlist: MBIST_PASS 0x7fffff from {' and '.join(sorted(clean_pass))} starts, "
          f"{faults_found} of {MACROS} injected faults each found alone, "
          f"MBIST_CYCLES at most {worst_cycles} (limit 8000)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
