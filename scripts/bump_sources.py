#!/usr/bin/env python3
# ============================================================================
# bump_sources.py
# Bump feed points for the top's IR analysis
# ============================================================================

"""Write the [power] sources of signoff/polar_decoder.toml.

Each bump is a round pad of PAD_DIAMETER on the M9 straps of its rail. The
pad feeds the strap under its centre along its length and the two
neighbouring straps of the rail where they pass under its rim.
"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "signoff" / "polar_decoder.toml"

# Bump grid and M9 straps (flow/polar_decoder/settings.tcl and pdn.tcl)
BUMP_PITCH = 40.0
VDD_FIRST = 39.2
VSS_FIRST = 19.2
VDD_COUNT = (6, 8)
VSS_COUNT = (7, 8)
STRAP_PITCH = 8.0
STRAP_WIDTH = 2.0

# Pad
PAD_DIAMETER = 16.0
ALONG_STRAP = (-6.0, -3.0, 0.0, 3.0, 6.0)


def pad_points(x, y):
    radius = PAD_DIAMETER / 2
    points = [(x, y + offset) for offset in ALONG_STRAP]
    rim = STRAP_PITCH - STRAP_WIDTH / 4
    if rim < radius:
        points += [(x - rim, y), (x + rim, y)]
    return points


def rail_block(net, first, counts):
    lines = [f"sources.{net} = ["]
    for row in range(counts[1]):
        y = first + row * BUMP_PITCH
        for column in range(counts[0]):
            x = first + column * BUMP_PITCH
            entries = ", ".join(f'["M9", {px:6.2f}, {py:6.2f}]' for px, py in pad_points(x, y))
            lines.append(f"  {entries},")
    lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--write", action="store_true", help="replace the sources in the configuration")
    args = parser.parse_args()

    block = rail_block("VDD", VDD_FIRST, VDD_COUNT) + "\n" + rail_block("VSS", VSS_FIRST, VSS_COUNT)
    if not args.write:
        print(block)
        return 0

    text = CONFIG.read_text()
    pattern = re.compile(r"^sources\.VDD = \[\n.*?^\]\nsources\.VSS = \[\n.*?^\]", re.S | re.M)
    if len(pattern.findall(text)) != 1:
        print(f"bump_sources: no single sources block in {CONFIG}", file=sys.stderr)
        return 1
    CONFIG.write_text(pattern.sub(lambda match: block, text))
    print(f"bump_sources: {CONFIG.relative_to(ROOT)} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
