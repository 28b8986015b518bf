#!/usr/bin/env python3
# ============================================================================
# compare_slacks.py
# Port group slacks of the decoder's views against flat timing
# ============================================================================

import argparse
import fnmatch
import sys
from pathlib import Path

# Setup is compared at SS and hold at FF.
CHECKS = (("setup", "slow"), ("hold", "fast"))


def fail(message):
    sys.exit(f"FAIL handoff-check: {message}")


def read_slacks(path):
    if not path.is_file():
        fail(f"{path} is missing")
    clocks = {}
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["clock"] and len(words) == 5:
            clocks[words[1]] = {"late": float(words[2]), "early": float(words[3]), "pin": words[4]}
        elif words[:1] == ["port"] and len(words) == 5:
            values = [None if word == "INF" else float(word) for word in words[3:5]]
            ports[words[1]] = {"direction": words[2], "setup": values[0], "hold": values[1]}
        else:
            fail(f"{path.name}:{number}: unparsed line '{line}'")
    if not ports:
        fail(f"{path.name} lists no port")
    return clocks, ports


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def text(value):
    return "INF" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--clock-ports", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[])
    parser.add_argument("--bounded", nargs="*", default=[])
    # CLOCK=PATTERN,PATTERN: ports whose delays count from CLOCK, not clk
    parser.add_argument("--reference", action="append", default=[])
    parser.add_argument("--spread", type=float, required=True)
    parser.add_argument("--margin-ps", type=float, required=True)
    args = parser.parse_args()

    references = []
    for entry in args.reference:
        clock, patterns = entry.split("=", 1)
        references.append((clock, patterns.split(",")))

    def reference_clock(name):
        for clock, patterns in references:
            if matches(name, patterns):
                return clock
        return "clk"

    sessions = {}
    for check, corner in CHECKS:
        sessions[check] = {side: read_slacks(args.work / f"{side}_{corner}.txt") for side in ("view", "flat")}
        if set(sessions[check]["view"][1]) != set(sessions[check]["flat"][1]):
            fail(f"the view and the flat netlist have different ports at {corner}")

    failures = []
    lines = []
    rows = []
    excluded = []
    ports = sessions["setup"]["view"][1]

    # Ports that are not compared, each for a stated reason
    for name in sorted(ports):
        if name in args.clock_ports:
            excluded.append((name, "clock source"))
        elif matches(name, args.constant):
            for check, _ in CHECKS:
                for side in ("view", "flat"):
                    value = sessions[check][side][1][name][check]
                    if value != 0.0:
                        failures.append(f"{name} is held constant yet reads {text(value)} ps of {check} in the {side} session")
            excluded.append((name, "held by case analysis"))
        elif matches(name, args.bounded):
            excluded.append((name, "maximum delay without clock latency"))

    # The view counts every port delay from the decoder's clk pin, while the
    # SDC counts it from the reference register that it names. Each view
    # slack is moved by that register's clock arrival in the flat session,
    # late for setup and early for hold: later launch for inputs, later
    # capture for outputs.
    compared = [name for name in sorted(ports) if name not in {entry[0] for entry in excluded}]
    groups = {}
    for name in compared:
        groups.setdefault(name.split("_")[0], []).append(name)

    for check, corner in CHECKS:
        view_ports = sessions[check]["view"][1]
        flat_clocks, flat_ports = sessions[check]["flat"]
        for group, names in sorted(groups.items()):
            shifted = []
            flat_values = []
            clocks = set()
            largest = (0.0, "")
            for name in names:
                clock = reference_clock(name)
                clocks.add(clock)
                if clock not in flat_clocks:
                    fail(f"the flat session at {corner} names no reference register for {clock}")
                arrival = flat_clocks[clock]
                direction = view_ports[name]["direction"]
                offset = arrival["late" if check == "setup" else "early"]
                if (direction, check) in (("input", "setup"), ("output", "hold")):
                    offset = -offset
                view = view_ports[name][check]
                flat = flat_ports[name][check]
                if (view is None) != (flat is None):
                    failures.append(f"{name}: {check} is {text(view)} in the view and {text(flat)} flat")
                    continue
                if view is None:
                    continue
                shifted.append(view + offset)
                flat_values.append(flat)
                if abs(view + offset - flat) >= abs(largest[0]):
                    largest = (view + offset - flat, name)

            # Flat timing derates the decoder's own clock and data paths,
            # which the view's check values hold at nominal delay.
            latest = max(flat_clocks[clock]["late"] for clock in clocks)
            tolerance = args.spread * latest + args.margin_ps
            if not shifted:
                rows.append((group, check, len(names), "INF", "INF", "INF", "", f"{tolerance:.1f}", "no path"))
                continue
            view_worst = min(shifted)
            flat_worst = min(flat_values)
            difference = view_worst - flat_worst
            verdict = "PASS" if abs(difference) <= tolerance else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{group} {check}: view {view_worst:+.1f} ps, flat {flat_worst:+.1f} ps, "
                                f"difference {difference:+.1f} ps over {tolerance:.1f} ps")
            rows.append((group, check, len(names), f"{min(view_ports[n][check] for n in names if view_ports[n][check] is not None):+.1f}",
                         f"{view_worst:+.1f}", f"{flat_worst:+.1f}", f"{difference:+.1f}", f"{tolerance:.1f}",
                         f"{verdict} (largest port difference {largest[0]:+.1f} at {largest[1]})"))

    # Report
    for check, corner in CHECKS:
        for side in ("view", "flat"):
            for clock, arrival in sorted(sessions[check][side][0].items()):
                lines.append(f"{side:4} {corner:4} {clock:7} arrival late {arrival['late']:7.2f} ps, "
                             f"early {arrival['early']:7.2f} ps at {arrival['pin']}")
    lines.append("")
    header = ("group", "check", "ports", "view ps", "view moved", "flat ps", "difference", "tolerance", "verdict")
    widths = [6, 5, 5, 9, 10, 9, 10, 9, 0]
    lines.append("  ".join(f"{word:{width}}" for word, width in zip(header, widths)).rstrip())
    for row in rows:
        lines.append("  ".join(f"{str(word):{width}}" for word, width in zip(row, widths)).rstrip())
    lines.append("")

    # Ports left out, by group and reason
    lines.append("Not compared:")
    left_out = {}
    for name, reason in excluded:
        left_out.setdefault((name.split("_")[0], reason), []).append(name)
    for (group, reason), names in sorted(left_out.items()):
        detail = ""
        if reason.startswith("maximum delay"):
            view = min(sessions["setup"]["view"][1][name]["setup"] for name in names)
            flat = min(sessions["setup"]["flat"][1][name]["setup"] for name in names)
            detail = f", worst setup view {view:+.1f} ps, flat {flat:+.1f} ps"
        shown = ", ".join(names[:3]) + (" ..." if len(names) > 3 else "")
        lines.append(f"  {group:5} {len(names):3} ports ({shown}): {reason}{detail}")
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL handoff-check: {failure}")
    verdict = "FAIL" if failures else "PASS"
    compared_groups = len({row[0] for row in rows})
    lines.append(f"{verdict} handoff-check: {compared_groups} port groups at SS setup and FF hold, "
                 f"{len(failures)} failures, {len(excluded)} ports not compared")
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
