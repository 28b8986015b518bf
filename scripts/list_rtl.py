#!/usr/bin/env python3
# ============================================================================
# list_rtl.py
# RTL file lists in dependency order
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
BENCH = ["tb/polar_decoder_tb.sv"]
PARTITIONS = {"path_slice": "designs/path_slice.json", "list_manager": "designs/list_manager.json"}


def code_of(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def read_sources():
    """{file: (modules, packages, code)} of every file under rtl/."""
    found = {}
    for path in sorted(RTL.glob("*.sv")):
        code = code_of(path.read_text(errors="replace"))
        modules = re.findall(r"\bmodule\s+(?:automatic\s+)?(\w+)", code)
        packages = re.findall(r"\bpackage\s+(\w+)", code)
        found[f"rtl/{path.name}"] = (modules, packages, code)
    return found


def dependencies(sources):
    """{file: files it needs}, by instantiation and by package use."""
    owner = {}
    for file, (modules, packages, _) in sources.items():
        for name in modules + packages:
            if name in owner:
                sys.exit(f"list_rtl: {name} is defined in {owner[name]} and {file}")
            owner[name] = file
    needs = {}
    for file, (modules, packages, code) in sources.items():
        body = re.sub(r"\b(?:module|package)\s+\w+", " ", code)
        used = set()
        for name, home in owner.items():
            if home == file:
                continue
            if name in packages or name in modules:
                continue
            instance = rf"\b{name}\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\w+\s*(?:\[[^\]]*\]\s*)*\("
            if re.search(rf"\b{name}\s*::", body) or re.search(instance, body):
                used.add(home)
        needs[file] = used
    return owner, needs


def ordered(files, needs):
    """Packages and leaves first, each file after all that it needs."""
    done, result = set(), []

    def visit(file, trail):
        if file in done:
            return
        if file in trail:
            sys.exit(f"list_rtl: files depend on each other: {' -> '.join(trail + [file])}")
        for other in sorted(needs[file], key=lambda name: (not name.endswith("_pkg.sv"), name)):
            visit(other, trail + [file])
        done.add(file)
        result.append(file)

    for file in sorted(files, key=lambda name: (not name.endswith("_pkg.sv"), name)):
        visit(file, [])
    return result


def closure(top, owner, needs, stop=()):
    if top not in owner:
        sys.exit(f"list_rtl: no file under rtl/ defines {top}")
    reached, waiting = set(), [owner[top]]
    while waiting:
        file = waiting.pop()
        if file in reached:
            continue
        reached.add(file)
        waiting += [other for other in needs[file] if other not in stop]
    return reached


def lists():
    """{design file: (files, bench files or None)} for the top and each partition."""
    sources = read_sources()
    owner, needs = dependencies(sources)
    unused = sorted(set(sources) - closure("polar_decoder", owner, needs))
    every = ordered(sources, needs)
    result = {"design.json": (every, None)}
    for name, design in PARTITIONS.items():
        own = closure(name, owner, needs)
        rest = [file for file in every if file not in own]
        result[design] = (ordered(own, needs), rest + BENCH)
    return result, unused


def check():
    result, unused = lists()
    faults = [f"{file} is not reached from polar_decoder" for file in unused]
    for design, (files, bench) in result.items():
        path = ROOT / design
        if not path.is_file():
            faults.append(f"{design} is missing")
            continue
        stated = json.loads(path.read_text())
        if stated.get("files") != files:
            faults.append(f"{design}: files should be {json.dumps(files)}")
        if bench is not None and (stated.get("bench") or {}).get("files") != bench:
            faults.append(f"{design}: bench files should be {json.dumps(bench)}")
    for fault in faults:
        print(f"list_rtl: {fault}")
    print(f"list_rtl: {len(result)} designs checked, {len(faults)} faults")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="RTL file lists for design.json and designs/*.json")
    parser.add_argument("--check", action="store_true", help="compare the JSON files with the RTL and fail on a difference")
    args = parser.parse_args()
    if args.check:
        return check()
    result, unused = lists()
    print(json.dumps({design: {"files": files, "bench": bench} for design, (files, bench) in result.items()}, indent=2))
    for file in unused:
        print(f"list_rtl: {file} is not reached from polar_decoder", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
