#!/usr/bin/env python3
# ============================================================================
# write_wrapper.py
# Wrapper around one block, every port passed straight through
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    # Port declarations of the module, up to its first wire
    ports = []
    inside = False
    with args.netlist.open() as handle:
        for line in handle:
            if line.startswith(f"module {args.module} "):
                inside = True
                continue
            if not inside:
                continue
            match = DECLARATION.match(line)
            if match:
                direction, width, name = match.groups()
                ports.append((direction, (width or "").strip(), name))
            elif re.match(r"^\s*(wire|endmodule)\b", line):
                break
    if not ports:
        sys.exit(f"write_wrapper: no port of {args.module} in {args.netlist}")

    wrapper = f"{args.module}_wrapper"
    lines = [f"// Written by scripts/handoff/write_wrapper.py from {args.netlist.name}",
             f"module {wrapper} ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines += [f"  {args.module} {args.instance} (\n{connections}\n  );", "endmodule", ""]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines))
    print(f"{wrapper}: {len(ports)} ports")


if __name__ == "__main__":
    main()
