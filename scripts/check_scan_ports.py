#!/usr/bin/env python3
# ============================================================================
# check_scan_ports.py
# Scan ports meet scan data pins and scan flops alone
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

TOP_PORTS = 60

DATA_CELL   = re.compile(r"^(BUF|INV|HB)")
ENABLE_CELL = re.compile(r"^(BUF|INV)")
INVERTER    = re.compile(r"^INV")
SCAN_FLOP   = re.compile(r"^SDF[HL]")
FLOP_OUTPUT = ("QN", "Q")
SCAN_IN     = re.compile(r"^scan_in\[\d+\]$")
SCAN_OUT    = re.compile(r"^scan_out\[\d+\]$")
FIELDS      = {"port": 3, "load": 5, "enable": 3, "driver": 5, "source": 5, "end": 1}

HELD_MODES  = ("func", "capture", "mbist")
HOLD        = "set_case_analysis 0 [get_ports scan_en]"
FALSE_PATHS = ("set_false_path -setup -from [get_ports scan_in*]",
               "set_false_path -setup -to [get_ports scan_out*]")
SCAN_PORT   = re.compile(r"scan_(in|out)")


# ============================================================================
# Dumps
# ============================================================================

def run_dump(odb, openroad, threads, log):
    result = subprocess.run([openroad, "-no_init", "-no_splash", "-threads", str(threads), "-exit", SCAN_DUMP],
                            env=dict(os.environ, SCAN_ODB=odb), stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=900)
    log.write(result.stdout)
    if result.returncode != 0:
        raise ValueError(f"openroad stopped with code {result.returncode} on {odb}, see {log.name}")
    return [line for line in result.stdout.splitlines() if line.startswith("SCAN ")]


def parse_dump(records, odb):
    data = {"block": None, "inputs": {}, "outputs": {}, "strays": [], "loads": {}, "enables": {},
            "drivers": {}, "sources": {}}
    for record in records:
        fields = record.split()[1:]
        if not fields or FIELDS.get(fields[0]) != len(fields) - 1:
            raise ValueError(f"unparsed dump line of {odb}: {record}")
        kind = fields[0]
        if kind == "port":
            name, direction, net = fields[1:]
            if SCAN_IN.match(name) and direction == "INPUT":
                data["inputs"][name] = net
            elif SCAN_OUT.match(name) and direction == "OUTPUT":
                data["outputs"][name] = net
            else:
                data["strays"].append(f"{name} ({direction.lower()})")
        elif kind in ("load", "driver", "source"):
            data[kind + "s"].setdefault(fields[1], []).append(tuple(fields[2:]))
        elif kind == "enable":
            data["enables"][fields[1]] = fields[3]
        else:
            data["block"] = fields[1]
    if data["block"] is None:
        raise ValueError(f"the dump of {odb} stops before its end")
    if not data["inputs"] or not data["outputs"]:
        raise ValueError(f"no scan_in or no scan_out port in {odb}")
    return data


# A top scan flop's SI load moved to its D pin, a top buffer driving a
# scan_out port made an AND gate, a slice buffer on a scan input made an AND
# gate and a list manager buffer on SE made an inverter. Each entry changes
# the first record of its kind that passes the test.
FAULTS = {
    "polar_decoder": {"load":   (lambda fields: SCAN_FLOP.match(fields[4]) and fields[5] == "SI", 5, "D"),
                      "source": (lambda fields: SCAN_OUT.match(fields[2]) and fields[4].startswith("BUF"), 4,
                                 "AND2x2_ASAP7_75t_R")},
    "path_slice":    {"load":   (lambda fields: fields[4].startswith("BUF"), 4, "AND2x2_ASAP7_75t_R")},
    "list_manager":  {"driver": (lambda fields: fields[4].startswith("BUF"), 4, "INVx2_ASAP7_75t_R")},
}


def plant_fault(records, level):
    pending = dict(FAULTS.get(level, {}))
    changes = []
    for index, record in enumerate(records):
        fields = record.split()
        if len(fields) < 6 or fields[1] not in pending:
            continue
        test, column, value = pending[fields[1]]
        if test(fields):
            changes.append(f"{fields[3]} {fields[column]} made {value}")
            fields[column] = value
            records[index] = " ".join(fields)
            del pending[fields[1]]
    return changes


# ============================================================================
# Cones
# ============================================================================

def trace_port(data, port, partitions):
    flops, pins, stray = [], [], []
    pending, seen = [data["inputs"][port]], set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, master, pin, output in data["loads"].get(net, []):
            if DATA_CELL.match(master):
                if output != "-":
                    pending.append(output)
            elif SCAN_FLOP.match(master) and pin == "SI":
                flops.append(inst)
            elif master in partitions and SCAN_IN.match(pin):
                pins.append((inst, master, pin))
            elif inst == "port":
                stray.append(f"port {pin}")
            else:
                stray.append(f"{inst}/{pin} ({master})")
    return flops, pins, stray


# First driver back from a net that is not one of the given cells, and the
# cells passed on the way
def trace_back(drivers, net, through):
    passed = []
    for _ in range(64):
        found = drivers.get(net, [])
        if len(found) != 1:
            return None, passed, f"net {net} has {len(found)} drivers"
        inst, master, pin, previous = found[0]
        if inst == "port" or not through.match(master):
            return found[0], passed, None
        passed.append(master)
        net = previous
    return None, passed, f"no end within 64 cells of {net}"


def describe(driver):
    inst, master, pin, _ = driver
    return f"port {pin}" if inst == "port" else f"{inst}/{pin} ({master})"


def trace_enable(data, net):
    driver, passed, stop = trace_back(data["drivers"], net, ENABLE_CELL)
    if stop is not None:
        return None, stop
    if driver[0] != "port" or driver[2] != "scan_en":
        return None, describe(driver)
    return sum(bool(INVERTER.match(master)) for master in passed), None


def check_level(name, data, partitions, problems):
    reached = {"flops": [], "pins": [], "inversions": {}, "out flops": [], "out pins": []}
    for port in data["strays"]:
        problems.append(f"{name} port {port} is taken by a scan port glob but is no scan_in input "
                        f"or scan_out output")

    # Scan inputs
    for port in sorted(data["inputs"]):
        flops, pins, stray = trace_port(data, port, partitions)
        for load in stray:
            problems.append(f"{name} {port} reaches {load}, not a scan data pin")
        if not flops and not pins:
            problems.append(f"{name} {port} reaches no scan data pin")
        reached["flops"] += flops
        reached["pins"] += pins

    # Scan enables
    for inst in reached["flops"] + sorted({pin[0] for pin in reached["pins"]}):
        if inst not in data["enables"]:
            problems.append(f"{name} {inst} has no scan enable net in the dump")
            continue
        inversions, stop = trace_enable(data, data["enables"][inst])
        if stop is not None:
            problems.append(f"{name} scan enable of {inst} is not driven from scan_en through "
                            f"buffers and inverters: it stops at {stop}")
        else:
            reached["inversions"][inst] = inversions

    # Scan outputs
    for port in sorted(data["outputs"]):
        driver, _, stop = trace_back(data["sources"], data["outputs"][port], DATA_CELL)
        if stop is None:
            inst, master, pin, _ = driver
            if SCAN_FLOP.match(master) and pin in FLOP_OUTPUT:
                reached["out flops"].append(inst)
                continue
            if master in partitions and SCAN_OUT.match(pin):
                reached["out pins"].append((inst, master, pin))
                continue
            stop = describe(driver)
        problems.append(f"{name} {port} is driven from {stop}, not from a scan flop output")
    return reached


def check_polarity(name, inversions, extra, problems):
    for inst, count in sorted(inversions.items()):
        total = count + extra
        if total % 2:
            problems.append(f"{name} {inst} takes scan_en inverted ({total} inverter{'s' * (total > 1)})")


# ============================================================================
# Constraints
# ============================================================================

def sdc_lines(path):
    with open(path) as handle:
        return [line.rstrip() for line in handle if line.strip() and not line.lstrip().startswith("#")]


# The held modes must carry the case analysis and both false paths, and
# shift none of them, not even through a file it sources.
def check_constraints(directory, problems, notes):
    for mode in HELD_MODES:
        path = os.path.join(directory, f"polar_decoder_{mode}.sdc")
        lines = sdc_lines(path)
        stripped = [line.strip() for line in lines]
        for wanted in (HOLD,) + FALSE_PATHS:
            if wanted not in stripped:
                problems.append(f"{os.path.basename(path)} lacks '{wanted}'")
        if HOLD not in stripped:
            continue
        index = stripped.index(HOLD)
        if lines[index] != HOLD:
            outer = next((line for line in reversed(lines[:index]) if not line[0].isspace()), "")
            if outer.startswith("if ") and "SDC_TEST_FREE" in outer:
                notes.append(f"{mode} holds scan_en at 0 only while SDC_TEST_FREE is unset or 0")
            else:
                problems.append(f"{os.path.basename(path)} holds scan_en at 0 only under '{outer}'")

    # Shift and the files it sources
    files = [os.path.join(directory, "polar_decoder_shift.sdc")]
    for path in files:
        for line in sdc_lines(path):
            words = line.split()
            if words[0] == "source":
                sourced = " ".join(words[1:]).replace("$constraints", directory)
                if len(words) != 2 or "$" in sourced:
                    problems.append(f"{os.path.basename(path)} in shift sources a file not followed: {line.strip()}")
                elif sourced not in files:
                    files.append(sourced)
            if "set_false_path" in line and SCAN_PORT.search(line):
                problems.append(f"{os.path.basename(path)} in shift cuts a scan port path: {line.strip()}")
            if line.strip() == HOLD:
                problems.append(f"{os.path.basename(path)} in shift holds scan_en at 0")
    return len(files) - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--slice-odb", required=True)
    parser.add_argument("--manager-odb", required=True)
    parser.add_argument("--constraints",
                        default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "constraints"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault", action="store_true",
                        help="move a top SI load to D, put AND gates on a top scan output and a slice "
                             "scan input and an inverter on a list manager SE, in the dumps")
    args = parser.parse_args()

    databases = {"polar_decoder": args.top_odb, "path_slice": args.slice_odb, "list_manager": args.manager_odb}
    sdcs = [os.path.join(args.constraints, f"polar_decoder_{mode}.sdc") for mode in HELD_MODES + ("shift",)]
    missing = next((f"{path} is missing" for path in list(databases.values()) + sdcs
                    if not os.path.isfile(path)), None)
    openroad = shutil.which("openroad")
    if missing or openroad is None:
        print(f"FAIL scan ports: {missing or 'openroad is not on PATH'}")
        return 1

    os.makedirs(args.work, exist_ok=True)
    levels = {}
    try:
        for name, odb in databases.items():
            with open(os.path.join(args.work, f"{name}.log"), "w") as log:
                records = run_dump(odb, openroad, args.threads, log)
            if args.fault:
                changes = plant_fault(records, name)
                if len(changes) != len(FAULTS.get(name, {})):
                    raise ValueError(f"the fault found no place in the dump of {name}")
                for change in changes:
                    print(f"Fault: {name} {change}, in the dump only")
            with open(os.path.join(args.work, f"{name}.dump"), "w") as handle:
                handle.write("\n".join(records) + "\n")
            levels[name] = parse_dump(records, odb)
            if levels[name]["block"] != name:
                raise ValueError(f"{odb} holds {levels[name]['block']}, not {name}")
    except (ValueError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL scan ports: {error}")
        return 1

    problems = []
    notes = []
    partitions = {name: levels[name] for name in ("path_slice", "list_manager")}

    # ========================================================================
    # Top and partitions
    # ========================================================================

    top = levels["polar_decoder"]
    for kind in ("inputs", "outputs"):
        if len(top[kind]) != TOP_PORTS:
            problems.append(f"the top has {len(top[kind])} scan {kind}, the design has {TOP_PORTS}")
    top_reached = check_level("polar_decoder", top, partitions, problems)
    top_flops = {inst: count for inst, count in top_reached["inversions"].items() if inst in top_reached["flops"]}
    check_polarity("polar_decoder", top_flops, 0, problems)

    summaries = []
    for name, data in partitions.items():
        reached = check_level(name, data, {}, problems)
        copies = sorted({inst for inst, master, _ in top_reached["pins"] if master == name})
        for inst, master, pin in top_reached["pins"] + top_reached["out pins"]:
            if master == name and pin not in data["inputs"] and pin not in data["outputs"]:
                problems.append(f"{inst}/{pin} is no scan port of {name}")
        for inst in copies:
            if inst in top_reached["inversions"]:
                check_polarity(f"{inst} ({name})", reached["inversions"], top_reached["inversions"][inst], problems)
        if not copies:
            problems.append(f"no top scan_in port reaches {name}")
        summaries.append(f"{name} {len(data['inputs'])} inputs to {len(reached['flops'])} SI pins and "
                         f"{len(data['outputs'])} outputs from {len(reached['out flops'])} scan flops "
                         f"in {len(copies)} {'copy' if len(copies) == 1 else 'copies'}")

    # ========================================================================
    # Constraints
    # ========================================================================

    try:
        shared_files = check_constraints(args.constraints, problems, notes)
    except OSError as error:
        problems.append(f"constraints not read: {error}")

    # ========================================================================
    # Result
    # ========================================================================

    for note in notes:
        print(f"Note: {note}")
    if problems:
        for problem in problems:
            print(f"FAIL scan ports: {problem}")
        return 1
    print(f"PASS scan ports: {len(top['inputs'])} top inputs reach {len(top_reached['flops'])} SI pins "
          f"and {len(top_reached['pins'])} partition scan inputs, {len(top['outputs'])} top outputs are "
          f"driven from {len(top_reached['out flops'])} scan flops and {len(top_reached['out pins'])} "
          f"partition scan outputs, {', '.join(summaries)}, every SE from scan_en in true polarity, "
          f"func, capture and mbist hold scan_en at 0 with both false paths, shift and the "
          f"{shared_files} files it sources have none of them")
    return 0


SCAN_DUMP = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_ports_dump.tcl")

if __name__ == "__main__":
    sys.exit(main())
