#!/usr/bin/env python3
# ============================================================================
# inline_sdc.py
# Mode SDC with every sourced file written in
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")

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
        rule = "# " + "-" * 76
        lines += [rule, f"# {line.strip()}", rule]
        lines += expand(target, constraints, chain + [path])
        lines += [f"# end of {target.name}", ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--constraints", required=True, type=Path)
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    lines = expand(args.sdc.resolve(), args.constraints.resolve(), [])

    # Whatever still reads another file or the folder is an error
    for line in lines:
        code = line.split("#", 1)[0]
        if re.search(r"(^|[\[;{])\s*source\s|\$constraints\b|\binfo script\b", code):
            fail(f"{args.sdc.name}: left unresolved: {line.strip()}")

    header = [f"# Written by scripts/handoff/inline_sdc.py from {args.sdc.name}, with every",
              "# file that it sources written in at the line that sources it.", ""]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(header + lines).rstrip("\n") + "\n")
    print(f"{args.output.name}: {len(lines)} lines")


if __name__ == "__main__":
    main()
