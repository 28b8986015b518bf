#!/usr/bin/env python3
# ============================================================================
# check_register_hold.py
# Register port held inputs against their clk capture
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MIN_ACCESSES  = 2000
HOLD_PERIODS  = 6

# Seed and clk period in ps of each simulation
RUNS = [(1, 1111), (2, 1111), (3, 1111), (4, 1000), (5, 1050), (6, 1200), (7, 1300)]

ACCESS_LINE   = re.compile(r"^accesses (\d+) of (\d+) completed, (\d+) reads, (\d+) captures$")
FIGURE_LINE   = re.compile(r"^FIGURE register_hold_min_ns (\S+)$")
COUNT_LINE    = re.compile(r"^(check \d|handshake) ")


def fail(message):
    print(f"FAIL register hold: {message}")
    return 1


def simulate(simulation, work, seed, period_ps, accesses, fault, timeout):
    name = f"seed{seed}_clk{period_ps}"
    log_path = os.path.join(work, name + ".log")
    command = ["vvp", "-n", simulation, f"+seed={seed}", f"+clk_period_ps={period_ps}",
               f"+accesses={accesses}"] + (["+fault"] if fault else [])
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=timeout)
        output, code = run.stdout, run.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        code = None
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + output)
    return judge(output.splitlines(), code, seed, period_ps, log_path, timeout)


def judge(lines, code, seed, period_ps, log_path, timeout):
    label = f"seed {seed}, clk {period_ps / 1000:.3f} ns"
    counts = ACCESS_LINE.match(next((line for line in lines if line.startswith("accesses ")), ""))
    figures = [match for match in map(FIGURE_LINE.match, lines) if match]
    passed = "REGISTER HOLD PASS" in lines
    failed = "REGISTER HOLD FAIL" in lines
    result = {"label": label, "ok": False, "accesses": 0, "min_ns": None}

    if code is None:
        result["message"] = f"FAIL register hold: {label}, no verdict within {timeout} s, see {log_path}"
        return result
    if not passed and not failed:
        result["message"] = f"FAIL register hold: {label}, ended without a verdict (code {code}), see {log_path}"
        return result
    if counts is None or not figures:
        result["message"] = f"FAIL register hold: {label}, no access count or figure in {log_path}"
        return result

    completed, _, reads, captures = (int(value) for value in counts.groups())
    try:
        min_ns = float(figures[-1].group(1))
    except ValueError:
        result["message"] = f"FAIL register hold: {label}, unreadable figure {figures[-1].group(0)}"
        return result
    periods = min_ns * 1000.0 / period_ps
    result.update(accesses=completed, min_ns=min_ns, periods=periods)
    summary = f"{completed} accesses, {reads} reads, {captures} captures, " \
              f"min interval {periods:.2f} clk periods ({min_ns:.3f} ns)"

    problems = []
    if code != 0 or failed or not passed:
        problems.append(f"bench verdict FAIL (code {code})")
    if completed < MIN_ACCESSES:
        problems.append(f"{completed} accesses completed, {MIN_ACCESSES} needed")
    if periods < HOLD_PERIODS - 1e-6:
        problems.append(f"interval below {HOLD_PERIODS} clk periods")
    if problems:
        details = [line for line in lines if COUNT_LINE.match(line)]
        errors = [line for line in lines if "ERROR:" in line][:3]
        text = "\n".join("  " + line for line in details + errors)
        result["message"] = f"FAIL register hold: {label}, {summary}, {', '.join(problems)}, see {log_path}\n{text}"
        return result
    result["ok"] = True
    result["message"] = f"PASS register hold: {label}, {summary}"
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--rtl", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--accesses", type=int, default=MIN_ACCESSES)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each simulation")
    parser.add_argument("--fault", action="store_true", help="change address and data while the request is held")
    args = parser.parse_args()

    for path in [args.bench] + args.rtl:
        if not os.path.isfile(path):
            return fail(f"{path} is missing")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return fail(f"{tool} is not on PATH")

    # Build
    os.makedirs(args.work, exist_ok=True)
    simulation = os.path.join(args.work, "register_port_tb.vvp")
    compile_log = os.path.join(args.work, "compile.log")
    command = ["iverilog", "-g2012", "-o", simulation, "-s", "register_port_tb", args.bench] + args.rtl
    if os.path.exists(simulation):
        os.remove(simulation)
    with open(compile_log, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if code != 0 or not os.path.isfile(simulation):
        return fail(f"iverilog stopped (code {code}), see {compile_log}")

    # Simulations, one a processor
    jobs = max(1, min(len(os.sched_getaffinity(0)), len(RUNS)))
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda run: simulate(simulation, args.work, run[0], run[1], args.accesses,
                                                     args.fault, args.timeout), RUNS))

    for result in results:
        print(result["message"])
    if args.fault:
        print("fault: address and data change one reg_clk period after reg_req, so check 1 must fail")

    measured = [result for result in results if result["min_ns"] is not None]
    if measured:
        print(f"FIGURE register_hold_min_ns {min(result['min_ns'] for result in measured):.3f}")
    failures = [result for result in results if not result["ok"]]
    if failures:
        return fail(f"{len(failures)} of {len(results)} simulations failed")
    least = min(results, key=lambda result: result["periods"])
    print(f"PASS register hold: {len(results)} simulations, {sum(result['accesses'] for result in results)} "
          f"accesses, least margin {least['periods']:.2f} clk periods against {HOLD_PERIODS} ({least['label']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
