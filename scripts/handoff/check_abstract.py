#!/usr/bin/env python3
# ============================================================================
# check_abstract.py
# Pin edges, supply straps and obstructions of a block abstract
# ============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# Pins stand on routing tracks, so a pin may lie up to this far outside its
# group's span.
SPAN_SLACK_UM = 0.5


def read_pin_groups(settings):
    text = Path(settings).read_text()
    match = re.search(r"^set pin_groups \{\n(.*?)^\}", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL abstract: no pin_groups in {settings}")
    groups = []
    for line in match.group(1).splitlines():
        if not line.strip():
            continue
        entry = re.match(r"^\s*(north|south|east|west)\s+([0-9.]+)\s+([0-9.]+)\s+\{(.*)\}\s*$", line)
        if not entry:
            sys.exit(f"FAIL abstract: pin_groups line not read: '{line}'")
        side, start, end, patterns = entry.groups()
        groups.append((side, float(start), float(end), patterns.split()))
    return groups


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    section = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "rects": []}
            pins[words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pin["rects"].append((layer, box))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
    if size is None:
        sys.exit(f"FAIL abstract: no SIZE in {path}")
    return size, pins, obstructions


def edge_of(box, width, height):
    x_low, y_low, x_high, y_high = box
    if y_high == height:
        return "north", (x_low + x_high) / 2
    if y_low == 0:
        return "south", (x_low + x_high) / 2
    if x_high == width:
        return "east", (y_low + y_high) / 2
    if x_low == 0:
        return "west", (y_low + y_high) / 2
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--supply-layers", nargs="+", required=True)
    args = parser.parse_args()

    groups = read_pin_groups(args.settings)
    (width, height), pins, obstructions = read_lef(args.lef)
    failures = []

    # Signal pins on their planned edges
    signals = 0
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signals += 1
        planned = [group for group in groups if any(fnmatch.fnmatchcase(name, pattern) for pattern in group[3])]
        if not planned:
            failures.append(f"{name} matches no pin group")
            continue
        if len(pin["rects"]) != 1:
            failures.append(f"{name} has {len(pin['rects'])} shapes, not one")
            continue
        side, position = edge_of(pin["rects"][0][1], width, height)
        length = width if side in ("north", "south") else height
        placed = [group for group in planned if group[0] == side
                  and group[1] * length - SPAN_SLACK_UM <= position <= group[2] * length + SPAN_SLACK_UM]
        if not placed:
            where = f"{side} at {position:.3f} um" if side else "off every edge"
            failures.append(f"{name} stands {where}, planned {', '.join(f'{g[0]} {g[1]}-{g[2]}' for g in planned)}")

    # Supply pins on every supply layer and nothing else
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    if {pin["use"] for pin in supplies.values()} != {"POWER", "GROUND"}:
        failures.append(f"supply pins are {sorted(supplies)}, without both a power and a ground pin")
    for name, pin in sorted(supplies.items()):
        layers = {layer for layer, _ in pin["rects"]}
        if layers != set(args.supply_layers):
            failures.append(f"{name} has shapes on {sorted(layers)}, not on {args.supply_layers}")
        print(f"{name}: {pin['use']}, " + ", ".join(
            f"{sum(1 for shape_layer, _ in pin['rects'] if shape_layer == layer)} straps on {layer}"
            for layer in args.supply_layers))

    print("Obstructions: " + ", ".join(f"{layer} {len(boxes)}" for layer, boxes in obstructions.items()))
    if not obstructions:
        failures.append("no obstruction")

    for failure in failures:
        print(f"FAIL abstract: {failure}")
    name = Path(args.lef).name
    if failures:
        print(f"FAIL abstract {name}: {len(failures)} failures")
    else:
        print(f"PASS abstract {name}: {signals} signal pins on their planned edges, "
              f"{len(supplies)} supply pins on {' and '.join(args.supply_layers)}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
