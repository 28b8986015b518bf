#!/usr/bin/env python3
# ============================================================================
# inline_sdc.py
# Stand-alone mode SDC with fixed reference registers
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
CALL = re.compile(r"\[at_mean_arrival\s+(\w+)\]")
HELPER = Path("/opt/signoff/sdc.tcl")

# Nothing of the sign-off command may reach the hand-off, comments included.
FORBIDDEN = re.compile(r"at_mean_arrival|mean_clock_arrival|/opt/signoff")

# Rows of reference_pins.tcl: kind, clock, corner, mean, register arrival,
# spread, pin
ROW = re.compile(r"^(nearest|resolved) +(\S+) +(\w+) +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) +(\S+)$")

# The mode SDCs find their shared files through this block, which has no
# use once they are written in.
LOCATOR = re.compile(
    r"# Shared files lie beside this one\..*?\n"
    r"set constraints \[file dirname \[file normalize \[info script\]\]\]\n"
    r"if \{\[info exists ::env\(PROJECT_ROOT\)\]\} \{\n"
    r"  set constraints \[file join \$::env\(PROJECT_ROOT\) constraints\]\n"
    r"\}\n",
    re.S,
)


def fail(message):
    sys.exit(f"inline_sdc: {message}")


def resolve(token, constraints, origin):
    if token.startswith("$constraints/"):
        return constraints / token[len("$constraints/"):]
    if token.startswith("/"):
        return Path(token)
    fail(f"{origin}: cannot resolve 'source {token}'")


def expand(path, constraints, chain):
    if path in chain:
        fail(f"{path} sources itself through {' > '.join(map(str, chain))}")
    if not path.is_file():
        fail(f"{path} is missing")
    text = LOCATOR.sub("", path.read_text()) if not chain else path.read_text()
    lines = []
    for number, line in enumerate(text.splitlines(), 1):
        match = SOURCE.match(line)
        if not match:
            lines.append(line)
            continue
        target = resolve(match.group(1), constraints, f"{path}:{number}")

        # The helper's calls are replaced by their results below.
        if target == HELPER:
            continue
        rule = "# " + "-" * 76
        lines += [rule, f"# {line.strip()}", rule]
        lines += expand(target, constraints, chain + [path])
        lines += [f"# end of {target.name}", ""]
    return lines


def read_references(paths, corner):
    """Rows by clock and corner, and the resolved corner's register of each clock."""
    rows = {}
    for path in paths:
        if not path.is_file():
            fail(f"{path} is missing")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            match = ROW.match(line)
            if not match:
                fail(f"{path.name}:{number}: unparsed line '{line}'")
            kind, clock, row_corner, mean, arrival, _, pin = match.groups()
            rows.setdefault((clock, row_corner), {})[kind] = (float(mean), float(arrival), pin)
    pins = {clock: entry["nearest"][2] for (clock, row_corner), entry in rows.items()
            if row_corner == corner and "nearest" in entry}
    if not pins:
        fail(f"no register was resolved at the {corner} corner")

    # Every other corner must time the resolved register too.
    for (clock, row_corner), entry in rows.items():
        if "nearest" not in entry:
            fail(f"{clock} has no nearest register at the {row_corner} corner")
        if clock not in pins:
            fail(f"{clock} was resolved at {row_corner} but not at the {corner} corner")
        if row_corner != corner and entry.get("resolved", (0, 0, ""))[2] != pins[clock]:
            fail(f"{clock} at the {row_corner} corner does not time {pins[clock]}")
    for character in "{}\\":
        for clock, pin in pins.items():
            if character in pin:
                fail(f"the register of {clock} has '{character}' in its name: {pin}")
    return rows, pins


def header(sdc, level, corner, rows, pins):
    order = {"slow": 0, "typical": 1, "fast": 2}
    corners = sorted({row_corner for _, row_corner in rows}, key=lambda name: (order.get(name, len(order)), name))
    lines = [f"# Written by scripts/handoff/inline_sdc.py from {sdc.name}, with every",
             "# file that it sources written in at the line that sources it.", "#",
             "# Port delays count from the register at the mean clock arrival of each",
             f"# clock, resolved in the routed layout of {level} (final.odb with",
             f"# final.spef) at the {corner} corner and read at {', '.join(corners)}."]
    if all(entry["nearest"][2] == pins[clock] for (clock, _), entry in rows.items()):
        lines.append("# The same register is nearest the mean at every corner.")
    else:
        lines.append(f"# The nearest register differs by corner. The {corner} corner's is kept,")
        if corner == "slow":
            lines.append("# because that corner sets the setup budgets,")
        lines.append("# and its arrival at each corner is listed beside the mean.")
    lines.append("#")
    for clock in sorted(pins):
        lines.append(f"#   {clock:<9}{pins[clock]}")
    lines += ["#", f"#   {'Clock':<9}{'Corner':<9}{'Mean (ps)':>9}{'Kept (ps)':>11}   Nearest register"]
    for clock in sorted(pins):
        for row_corner in corners:
            entry = rows.get((clock, row_corner))
            if entry is None:
                fail(f"{clock} was not read at the {row_corner} corner")
            mean, arrival, nearest = entry["nearest"]
            if row_corner != corner:
                arrival = entry["resolved"][1]
            lines.append(f"#   {clock:<9}{row_corner:<9}{mean:>9.2f}{arrival:>11.2f}   {nearest}")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--constraints", required=True, type=Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--references", required=True, nargs="+", type=Path)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    rows, pins = read_references(args.references, args.corner)
    expanded = expand(args.sdc.resolve(), args.constraints.resolve(), [])

    # Each call becomes its option list, under a line that names its source.
    # The pin is named through get_pins, because OpenROAD does not find a
    # bare -reference_pin name whose instance name holds a flattened '/'
    # (STA-0130).
    lines = []
    for line in expanded:
        code = line.split("#", 1)[0]
        clocks = CALL.findall(code)
        if not clocks:
            lines.append(line)
            continue
        for clock in clocks:
            if clock not in pins:
                fail(f"{args.sdc.name}: no register was resolved for {clock}")
        indent = line[:len(line) - len(line.lstrip())]
        lines.append(f"{indent}# Reference: the register at the mean clock arrival of the routed layout, "
                     f"read at the {args.corner} corner")
        lines.append(CALL.sub(lambda match: f"[list -clock {match.group(1)} -reference_pin "
                                            f"[get_pins {{{pins[match.group(1)]}}}]]", line))

    # Whatever still reads another file or the folder is an error
    for line in lines:
        code = line.split("#", 1)[0]
        if re.search(r"(^|[\[;{])\s*source\s|\$constraints\b|\binfo script\b", code):
            fail(f"{args.sdc.name}: left unresolved: {line.strip()}")

    text = "\n".join(header(args.sdc, args.level, args.corner, rows, pins) + lines).rstrip("\n") + "\n"
    for number, line in enumerate(text.splitlines(), 1):
        if FORBIDDEN.search(line):
            fail(f"{args.sdc.name}: sign-off helper text left at output line {number}: {line.strip()}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"{args.output.name}: {len(lines)} lines, "
          + ", ".join(f"{clock} at {pin}" for clock, pin in sorted(pins.items())))


if __name__ == "__main__":
    main()
