#!/usr/bin/env python3
# ============================================================================
# check_slvt.py
# Threshold-voltage mix of the standard cells
# ============================================================================

import argparse
import os
import re
import sys

LIMIT_PCT = 35.0
FLAVOURS  = [("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"), ("SRAM", "SRAM")]

# Physical-only cells carry a flavour in their names but no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL     = re.compile(r"^\s*(\w+?)_ASAP7_75t_(SL|L|R|SRAM)\s+\S", re.M)


def count_cells(text):
    counts = {flavour: 0 for flavour, _ in FLAVOURS}
    for name, flavour in CELL.findall(text):
        if not PHYSICAL.match(name):
            counts[flavour] += 1
    return counts


def instances_of(text, module):
    return len(re.findall(rf"^\s*{re.escape(module)}\s+\S+\s*\(", text, re.M))


def share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SL"] / total if total else 0.0


# A copy of the netlist in which two cells in five are SLVT
def plant_fault(text):
    order = [0]

    def to_slvt(match):
        order[0] += 1
        if PHYSICAL.match(match.group(1)) or order[0] % 5 >= 2:
            return match.group(0)
        return match.group(0).replace(f"_ASAP7_75t_{match.group(2)}", "_ASAP7_75t_SL", 1)

    return CELL.sub(to_slvt, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME=NETLIST",
                        help="the top level last")
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault", action="store_true", help="make two cells in five SLVT in a copy of the first netlist")
    args = parser.parse_args()

    levels = []
    for entry in args.level:
        name, _, path = entry.partition("=")
        if not os.path.isfile(path):
            print(f"FAIL SLVT share: {path} is missing")
            return 1
        with open(path) as handle:
            text = handle.read()
        if args.fault and not levels:
            text = plant_fault(text)
            os.makedirs(args.work, exist_ok=True)
            copy = os.path.join(args.work, os.path.basename(path).replace(".v", "_fault.v"))
            with open(copy, "w") as handle:
                handle.write(text)
            print(f"Fault: two cells in five made SLVT in {copy}")
        counts = count_cells(text)
        if sum(counts.values()) == 0:
            print(f"FAIL SLVT share: no kit cells in {path}")
            return 1
        levels.append({"name": name, "path": path, "text": text, "counts": counts, "copies": 1})

    # Copies of each partition in the top
    top = levels[-1]
    for level in levels[:-1]:
        level["copies"] = instances_of(top["text"], level["name"])
        if level["copies"] == 0:
            print(f"FAIL SLVT share: {top['name']} holds no instance of {level['name']}")
            return 1

    # Table
    header = f"{'Level':<16}{'Copies':>7}" + "".join(f"{label:>9}" for _, label in FLAVOURS) + f"{'Cells':>9}{'SLVT':>8}"
    print(header)
    total = {flavour: 0 for flavour, _ in FLAVOURS}
    worst = 0.0
    failures = []
    for level in levels:
        counts = level["counts"]
        row = f"{level['name']:<16}{level['copies']:>7}" + "".join(f"{counts[flavour]:>9}" for flavour, _ in FLAVOURS)
        print(row + f"{sum(counts.values()):>9}{share(counts):>7.1f}%")
        for flavour in total:
            total[flavour] += counts[flavour] * level["copies"]
        worst = max(worst, share(counts))
        if share(counts) > LIMIT_PCT:
            failures.append(f"{level['name']} {share(counts):.1f}%")
    print(f"{'chip':<16}{'':>7}" + "".join(f"{total[flavour]:>9}" for flavour, _ in FLAVOURS)
          + f"{sum(total.values()):>9}{share(total):>7.1f}%")
    if share(total) > LIMIT_PCT:
        failures.append(f"chip {share(total):.1f}%")

    if failures:
        print(f"FAIL SLVT share over {LIMIT_PCT:.0f}%: " + ", ".join(failures))
        return 1
    print(f"PASS SLVT share {share(total):.1f}% of {sum(total.values())} cells on the chip, "
          f"at most {worst:.1f}% in a level (limit {LIMIT_PCT:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
