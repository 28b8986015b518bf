#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py
# Scan chain flush of one level in Icarus
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

CLOCK_PORTS = {"clk", "reg_clk"}
HIGH_PORTS  = {"test_mode", "scan_en", "rst_n", "reg_rst_n"}


def fail(level, message):
    print(f"FAIL scan shift {level}: {message}")
    return 1


# ============================================================================
# Chain lists
# ============================================================================

def read_chains(path):
    chains = []
    header = re.compile(r"^chain\s+(\d+)\s+clock\s+(\S+)\s+in\s+\S+\[(\d+)\]\s+out\s+\S+\[(\d+)\]"
                        r"\s+flops\s+(\d+)\s+inversions\s+(\d+)")
    with open(path) as handle:
        for line in handle:
            match = header.match(line)
            if match:
                index, clock, port_in, port_out, flops, inversions = match.groups()
                chains.append({
                    "index":     int(index),
                    "in":        int(port_in),
                    "out":       int(port_out),
                    "clock":     clock,
                    "length":    int(flops),
                    "inversion": int(inversions) % 2,
                    "flops":     [],
                })
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(line.strip())
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise ValueError(f"{path}: chain {chain['index']} lists {len(chain['flops'])} "
                             f"flops, its header says {chain['length']}")
    return chains


# ============================================================================
# Netlist ports and faults
# ============================================================================

def module_ports(netlist, module):
    ports = []
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;")
    with open(netlist) as handle:
        for line in handle:
            if not inside:
                if re.match(rf"^module\s+\\?{re.escape(module)}\b", line):
                    inside = True
                continue
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports.append((direction, name, width))
            elif re.match(r"^\s*(wire|assign|endmodule|\w+\s+\\?\S+\s*\()", line):
                break
    return ports


# Scan ports of each partition instance in the top netlist, traced through
# buffers to the top's own scan ports
def block_scan_ports(netlist, module):
    with open(netlist) as handle:
        text = handle.read()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    driver = {}
    loads = {}
    blocks = {}
    for cell, name, body in instance.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = dict(pin.findall(body))
        if re.match(r"(BUF|HB)", cell) and "A" in pins and "Y" in pins:
            driver[pins["Y"].strip()] = pins["A"].strip()
            loads.setdefault(pins["A"].strip(), []).append(pins["Y"].strip())
        elif cell == module:
            blocks[name.lstrip("\\").strip()] = pins

    def bits(expression):
        items = [item.strip() for item in expression.strip().strip("{}").split(",")]
        return list(reversed(items))

    def to_port(net, port):
        for _ in range(32):
            match = re.fullmatch(rf"{port}\[(\d+)\]", net)
            if match:
                return int(match.group(1))
            if net not in driver:
                return None
            net = driver[net]
        return None

    def from_port(net, port):
        for _ in range(32):
            match = re.fullmatch(rf"{port}\[(\d+)\]", net)
            if match:
                return int(match.group(1))
            if len(loads.get(net, [])) != 1:
                return None
            net = loads[net][0]
        return None

    ports = {}
    for name, pins in sorted(blocks.items()):
        if "scan_in" not in pins or "scan_out" not in pins:
            raise ValueError(f"{name} has no scan ports in {netlist}")
        ports[name] = ([to_port(net, "scan_in") for net in bits(pins["scan_in"])],
                       [from_port(net, "scan_out") for net in bits(pins["scan_out"])])
    if not ports:
        raise ValueError(f"no instance of {module} in {netlist}")
    return ports


def verilog_name(odb_name):
    name = odb_name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def plant_fault(netlist, copy, chain):
    # The middle flop's scan input takes the net of the flop before it, so
    # that one flop drops out of the chain.
    position = len(chain["flops"]) // 2
    with open(netlist) as handle:
        text = handle.read()

    def instance_body(odb_name):
        pattern = re.compile(r"\s" + re.escape(verilog_name(odb_name)) + r"\s*\((.*?)\);", re.S)
        match = pattern.search(text)
        if not match:
            raise ValueError(f"flop {odb_name} is not in {netlist}")
        return match

    before = instance_body(chain["flops"][position - 1])
    scan_input = re.search(r"\.SI\(([^()]*)\)", before.group(1)).group(1)
    target = instance_body(chain["flops"][position])
    body = re.sub(r"\.SI\([^()]*\)", lambda match: f".SI({scan_input})", target.group(1))
    text = text[:target.start(1)] + body + text[target.end(1):]
    with open(copy, "w") as handle:
        handle.write(text)
    return chain["flops"][position - 1]


# ============================================================================
# Bench includes
# ============================================================================

def write_includes(work, level, ports, chains):
    widths = {name: width for direction, name, width in ports}
    scan_width = widths.get("scan_in")
    if scan_width is None or widths.get("scan_out") != scan_width:
        raise ValueError(f"{level} has no scan_in and scan_out of equal width")
    for chain in chains:
        if max(chain["in"], chain["out"]) >= scan_width:
            raise ValueError(f"chain {chain['name']} is outside the {scan_width} scan ports")

    banner = ["// " + "=" * 76, "// {}", "// Generated by scripts/check_scan_shift.py for " + level, "// " + "=" * 76, ""]

    sizes = "\n".join(banner).format("scan_sizes.svh") + "\n".join([
        f"localparam int SCAN_WIDTH = {scan_width};",
        f"localparam int CHAINS     = {len(chains)};",
        f"localparam int MAX_LENGTH = {max(chain['length'] for chain in chains)};",
        "",
    ])

    connections = []
    for direction, name, width in ports:
        if name in CLOCK_PORTS:
            value = "clk"
        elif name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = "1'b1" if name in HIGH_PORTS else f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{name} ({value})")
    lines = [f"  {level} dut (", ",\n".join(connections), "  );", "", "  task automatic load_chains();"]
    for number, chain in enumerate(chains):
        lines.append(f"    chain_in[{number}] = {chain['in']}; chain_out[{number}] = {chain['out']}; "
                     f"chain_length[{number}] = {chain['length']}; chain_inversion[{number}] = {chain['inversion']};")
    lines += ["  endtask", ""]
    level_text = "\n".join(banner).format("scan_level.svh") + "\n".join(lines)

    with open(os.path.join(work, "scan_sizes.svh"), "w") as handle:
        handle.write(sizes)
    with open(os.path.join(work, "scan_level.svh"), "w") as handle:
        handle.write(level_text)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="the level's own netlist")
    parser.add_argument("--block-netlist", action="append", default=[])
    parser.add_argument("--chains", required=True, help="the level's own scan_chains.txt")
    parser.add_argument("--block-chains", action="append", default=[], metavar="MODULE:FILE",
                        help="chain list of a partition that the level instantiates")
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--fault", action="store_true", help="drop one flop of the first chain in a copy")
    args = parser.parse_args()
    level = args.level

    for path in [args.netlist, args.chains, args.bench] + args.block_netlist + args.models + \
            [entry.split(":", 1)[-1] for entry in args.block_chains]:
        if not os.path.isfile(path):
            return fail(level, f"{path} is missing")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return fail(level, f"{tool} is not on PATH")

    # Chains, with those of each partition instance on the top's ports
    try:
        own = read_chains(args.chains)
        for chain in own:
            chain["name"] = str(chain["index"])
        chains = list(own)
        for entry in args.block_chains:
            module, path = entry.split(":", 1)
            block_chains = read_chains(path)
            for instance, (ports_in, ports_out) in block_scan_ports(args.netlist, module).items():
                for chain in block_chains:
                    top_in = ports_in[chain["in"]] if chain["in"] < len(ports_in) else None
                    top_out = ports_out[chain["out"]] if chain["out"] < len(ports_out) else None
                    name = f"{instance} {chain['index']}"
                    if top_in is None or top_out is None:
                        raise ValueError(f"chain {name} reaches no scan port of {level}")
                    chains.append(dict(chain, name=name, **{"in": top_in, "out": top_out}))
    except ValueError as error:
        return fail(level, str(error))
    if not own:
        return fail(level, f"{args.chains} lists no chain")
    for direction in ("in", "out"):
        ports_used = [chain[direction] for chain in chains]
        if len(set(ports_used)) != len(ports_used):
            return fail(level, f"two chains share a scan_{direction} port")

    os.makedirs(args.work, exist_ok=True)
    netlist = args.netlist
    if args.fault:
        netlist = os.path.join(args.work, os.path.basename(args.netlist).replace(".v", "_fault.v"))
        try:
            dropped = plant_fault(args.netlist, netlist, own[0])
        except ValueError as error:
            return fail(level, str(error))
        print(f"Fault: {dropped} dropped from chain {own[0]['index']} in {netlist}")

    try:
        write_includes(args.work, level, module_ports(netlist, level), chains)
    except ValueError as error:
        return fail(level, str(error))

    # Build and run
    simulation = os.path.join(args.work, "scan_shift.vvp")
    log_path = os.path.join(args.work, "scan_shift.log")
    compile_command = ["iverilog", "-g2012", "-o", simulation, "-I", args.work, "-s", "scan_shift_tb",
                       args.bench, netlist] + args.block_netlist + args.models
    with open(log_path, "w") as log:
        log.write(" ".join(compile_command) + "\n")
        log.flush()
        result = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            return fail(level, f"iverilog stopped with code {result.returncode}, see {log_path}")
        try:
            run = subprocess.run(["vvp", "-n", simulation], stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return fail(level, f"simulation timed out after {args.timeout} s")
        log.write(run.stdout)

    lines = run.stdout.splitlines()
    for line in lines:
        if line.startswith("chain "):
            print(line)
    verdict = [line for line in lines if line.startswith(("SCAN PASS", "SCAN FAIL"))]
    if run.returncode != 0 or not verdict:
        return fail(level, f"simulation ended without a verdict (code {run.returncode}), see {log_path}")
    flops = sum(chain["length"] for chain in chains)
    if verdict[-1].startswith("SCAN PASS"):
        print(f"PASS scan shift {level}: {len(chains)} chains, {flops} flops, "
              f"length and inversion as listed")
        return 0
    return fail(level, verdict[-1][len("SCAN FAIL "):] + f", see {log_path}")


if __name__ == "__main__":
    sys.exit(main())
