#!/usr/bin/env python3
# ============================================================================
# check_map.py
# Map of macros, MBIST collars and scan chains
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

MACROS          = 23
MAX_CHAIN_FLOPS = 450

# MBIST_PASS numbering of the Interface Description, section 5.2: bits 5j
# to 5j + 4 in slice j, then the list manager's three macros
SLICE_BITS = {
    "g_bank[0].u_bank/u_lo/u_collar": 0,
    "g_bank[0].u_bank/u_hi/u_collar": 1,
    "u_partial_sums/u_memory/u_collar": 2,
    "g_bank[1].u_bank/u_lo/u_collar": 3,
    "g_bank[1].u_bank/u_hi/u_collar": 4,
}
MANAGER_BITS = {
    "u_channel_buffer/u_macro0/u_collar": 20,
    "u_channel_buffer/u_macro1/u_collar": 21,
    "u_node_list/u_collar": 22,
}


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# Inputs
# ============================================================================

def dump(odb, openroad, log):
    result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", MAP_DUMP],
                            env=dict(os.environ, MAP_ODB=odb), stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=900)
    log.write(result.stdout)
    records = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("MAP ")]
    if result.returncode != 0 or not records or records[0][0] != "die":
        raise ValueError(f"no placement data from {odb} (openroad code {result.returncode})")
    data = {"die": [float(value) for value in records[0][1:5]], "blocks": {}, "collars": {},
            "failbits": {}, "topbits": {}, "scanports": {}}
    for record in records[1:]:
        kind = record[0]
        if kind == "block":
            name, master, orient, status = record[1:5]
            data["blocks"][plain(name)] = {"master": master, "orient": orient, "status": status,
                                           "box": [float(value) for value in record[5:9]]}
        elif kind == "collar":
            data["collars"][plain(record[1])] = (plain(record[2]), int(record[3]))
        elif kind == "failbit":
            data["failbits"][int(record[1])] = plain(record[2])
        elif kind == "topbit":
            data["topbits"][(plain(record[1]), int(record[2]))] = record[3]
        elif kind == "scanport":
            match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", record[4])
            port = int(match.group(2)) if match and match.group(1) == record[2] else None
            data["scanports"][(plain(record[1]), record[2], int(record[3]))] = port
    return data


def read_chains(path):
    chains = []
    header = re.compile(r"^chain\s+(\d+)\s+clock\s+(\S+)\s+in\s+\S+\s+out\s+\S+\s+flops\s+(\d+)")
    with open(path) as handle:
        for line in handle:
            match = header.match(line)
            if match:
                chains.append({"index": int(match.group(1)), "clock": match.group(2),
                               "length": int(match.group(3)), "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(plain(line.strip()))
    return chains


# ============================================================================
# Geometry
# ============================================================================

# A point of the partition, moved by the instance's orientation into the
# instance's box
def place_point(x, y, width, height, orient):
    moves = {
        "R0":    (x, y),
        "MX":    (x, height - y),
        "MY":    (width - x, y),
        "R180":  (width - x, height - y),
        "R90":   (height - y, x),
        "R270":  (y, width - x),
        "MXR90": (y, x),
        "MYR90": (height - y, width - x),
    }
    return moves[orient]


def die_box(local_box, partition_die, block):
    width = partition_die[2] - partition_die[0]
    height = partition_die[3] - partition_die[1]
    corners = [place_point(x - partition_die[0], y - partition_die[1], width, height, block["orient"])
               for x in (local_box[0], local_box[2]) for y in (local_box[1], local_box[3])]
    x_low = min(x for x, _ in corners) + block["box"][0]
    y_low = min(y for _, y in corners) + block["box"][1]
    return x_low, y_low


# ============================================================================
# Tables
# ============================================================================

def rst_table(columns, rows):
    widths = [max(len(str(cell)) for cell in [title] + [row[index] for row in rows])
              for index, title in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-odb", required=True)
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--manager-odb", required=True)
    parser.add_argument("--manager-chains", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--fault", action="store_true",
                        help="join two slice chains and remove one collar in a copy of the inputs")
    args = parser.parse_args()

    inputs = [args.slice_odb, args.slice_chains, args.manager_odb, args.manager_chains,
              args.top_odb, args.top_chains]
    for path in inputs:
        if not os.path.isfile(path):
            print(f"FAIL map: {path} is missing")
            return 1
    openroad = shutil.which("openroad")
    if openroad is None:
        print("FAIL map: openroad is not on PATH")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    log_path = os.path.splitext(args.output)[0] + ".log"
    try:
        with open(log_path, "w") as log:
            slice_data = dump(args.slice_odb, openroad, log)
            manager_data = dump(args.manager_odb, openroad, log)
            top_data = dump(args.top_odb, openroad, log)
    except (ValueError, subprocess.TimeoutExpired) as error:
        print(f"FAIL map: {error}")
        return 1
    levels = {
        "path_slice":    {"data": slice_data, "chains": read_chains(args.slice_chains), "bits": SLICE_BITS},
        "list_manager":  {"data": manager_data, "chains": read_chains(args.manager_chains), "bits": MANAGER_BITS},
        "polar_decoder": {"data": top_data, "chains": read_chains(args.top_chains), "bits": {}},
    }

    if args.fault:
        chains = levels["path_slice"]["chains"]
        chains[0]["flops"] += chains[1]["flops"]
        chains[0]["length"] += chains[1]["length"]
        del chains[1]
        macro = sorted(slice_data["collars"])[0]
        slice_data["collars"][macro] = (slice_data["collars"][macro][0], 0)
        print(f"Fault: path_slice chains 0 and 1 joined, collar of {macro} removed, in a copy of the inputs")

    problems = []

    # ========================================================================
    # Macros
    # ========================================================================

    macro_rows = []
    seen_bits = {}
    for instance, block in sorted(top_data["blocks"].items()):
        level = levels.get(block["master"])
        if level is None:
            problems.append(f"{instance} is a {block['master']}, not a partition")
            continue
        data = level["data"]
        for local_bit, collar in sorted(data["failbits"].items()):
            if collar == "unresolved":
                problems.append(f"{block['master']} mbist_fail[{local_bit}] reaches no collar")
        collar_bits = {collar: bit for bit, collar in data["failbits"].items()}
        for macro, (collar, collar_cells) in sorted(data["collars"].items()):
            info = data["blocks"][macro]
            local_bit = collar_bits.get(collar)
            top_bit = top_data["topbits"].get((instance, local_bit), "unresolved")
            if collar_cells == 0:
                problems.append(f"{instance}/{macro} has no collar cells at {collar}")
            if top_bit == "unresolved":
                problems.append(f"{instance}/{macro} reaches no MBIST_PASS bit")
                bit = "none"
            else:
                bit = int(top_bit)
                expected = level["bits"].get(collar)
                if block["master"] == "path_slice" and expected is not None:
                    expected += 5 * int(instance[-1])
                if expected != bit:
                    problems.append(f"{instance}/{macro} is MBIST_PASS bit {bit}, "
                                    f"the register map gives {expected}")
                if bit in seen_bits:
                    problems.append(f"MBIST_PASS bit {bit} serves {seen_bits[bit]} and {instance}/{macro}")
                seen_bits[bit] = f"{instance}/{macro}"
            local = info["box"]
            x_die, y_die = die_box(local, data["die"], block)
            macro_rows.append((bit if bit != "none" else 99, [
                bit, f"``{instance}/{macro}``", info["master"],
                f"``{instance}/{collar}``" if collar_cells else "none", collar_cells,
                f"{instance} ({block['master']})", f"{local[0]:.2f}, {local[1]:.2f}",
                f"{x_die:.2f}, {y_die:.2f}", f"{info['orient']} in {block['orient']}",
            ]))
    macro_rows = [row for _, row in sorted(macro_rows, key=lambda entry: entry[0])]
    if len(macro_rows) != MACROS:
        problems.append(f"{len(macro_rows)} macros in the chip, the design has {MACROS}")

    # ========================================================================
    # Scan chains
    # ========================================================================

    chain_rows = []
    longest = 0
    chain_count = 0
    copies = {}
    for instance, block in top_data["blocks"].items():
        copies.setdefault(block["master"], []).append(instance)
    for name, level in levels.items():
        instances = sorted(copies.get(name, [])) if name != "polar_decoder" else [None]
        for chain in level["chains"]:
            if instances == [None]:
                ports = str(chain["index"])
            else:
                traced = []
                for instance in instances:
                    port_in = top_data["scanports"].get((instance, "in", chain["index"]))
                    port_out = top_data["scanports"].get((instance, "out", chain["index"]))
                    if port_in is None or port_out is None:
                        problems.append(f"{instance} chain {chain['index']} reaches no scan port of the top")
                        traced.append("none")
                    elif port_in != port_out:
                        traced.append(f"{port_in} to {port_out}")
                    else:
                        traced.append(str(port_in))
                ports = ", ".join(traced)
            chain_count += max(1, len(instances))
            longest = max(longest, chain["length"])
            if chain["length"] > MAX_CHAIN_FLOPS:
                problems.append(f"{name} chain {chain['index']} has {chain['length']} flops, "
                                f"limit {MAX_CHAIN_FLOPS}")
            chain_rows.append([name, chain["index"], ports, chain["length"], chain["clock"],
                               f"``{chain['flops'][0]}``", f"``{chain['flops'][-1]}``"])

    # ========================================================================
    # Output
    # ========================================================================

    sources = ", ".join(os.path.relpath(path) for path in inputs)
    lines = [
        ".. " + "=" * 76,
        ".. " + os.path.basename(args.output),
        ".. Generated by scripts/check_map.py from the placed databases and chain lists",
        ".. " + "=" * 76,
        "",
        "Macros, collars and scan chains",
        "===============================",
        "",
        f"The tables are read from {sources}.",
        "",
        "Every macro is listed below with its collar, its bit of MBIST_PASS and its place. "
        "Places are the lower left corners of the macros in um, in the partition and in the die.",
        "",
    ]
    lines += rst_table(["Bit", "Macro", "Master", "Collar", "Collar cells", "Partition",
                        "In partition", "In die", "Orientation"], macro_rows)
    lines += [
        "",
        "Every scan chain is listed below once for each level, with the top-level scan ports "
        "that it takes in every copy of its partition.",
        "",
    ]
    lines += rst_table(["Level", "Chain", "Scan ports", "Flops", "Clock", "First flop", "Last flop"],
                       chain_rows)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Map written to {args.output}")

    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"FAIL map: {len(problems)} problems, {len(macro_rows)} macros, {chain_count} chains, "
              f"longest {longest} flops (limit {MAX_CHAIN_FLOPS})")
        return 1
    print(f"PASS map: {len(macro_rows)} macros each with a collar and its own MBIST_PASS bit, "
          f"{chain_count} chains, longest {longest} flops (limit {MAX_CHAIN_FLOPS})")
    return 0


MAP_DUMP = os.path.join(os.path.dirname(os.path.abspath(__file__)), "map_dump.tcl")

if __name__ == "__main__":
    sys.exit(main())
