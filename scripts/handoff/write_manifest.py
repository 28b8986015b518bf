#!/usr/bin/env python3
# ============================================================================
# write_manifest.py
# Manifest of the hand-off folder with sizes and digests
# ============================================================================

import argparse
import hashlib
import sys
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--project-root", required=True, type=Path)
    parser.add_argument("--build", required=True, type=Path)
    # FILE|HOW|INPUT INPUT ..., FILE relative to the hand-off folder
    parser.add_argument("--entry", action="append", default=[])
    parser.add_argument("--note", action="append", default=[])
    # Folders below the hand-off that are written after the manifest
    parser.add_argument("--later", action="append", default=[])
    args = parser.parse_args()

    handoff = args.handoff.resolve()
    root = args.project_root.resolve()
    problems = []

    # Paths as the project names them
    bases = ((handoff, ""), (args.build.resolve(), "build/"), (root, ""))

    def shown(path):
        path = Path(path).resolve()
        for base, prefix in bases:
            if path.is_relative_to(base):
                return prefix + str(path.relative_to(base))
        return str(path)

    # Every entry must have been written in this run, which starts from an
    # empty folder, and every input must still be there.
    entries = []
    inputs = {}
    for text in args.entry:
        parts = text.split("|")
        if len(parts) != 3:
            sys.exit(f"write_manifest: entry '{text}' is not FILE|HOW|INPUTS")
        name, how, sources = parts
        path = handoff / name
        if not path.is_file():
            problems.append(f"{name} was not written")
            continue
        if path.stat().st_size == 0:
            problems.append(f"{name} is empty")
        source_paths = [Path(source) for source in sources.split()]
        for source in source_paths:
            if not source.is_file():
                problems.append(f"{name}: input {source} is missing")
                continue
            # An input rewritten during the hand-off leaves the files mixed
            if source.stat().st_mtime > path.stat().st_mtime:
                problems.append(f"{name}: input {source} is newer than the file")
            inputs[source.resolve()] = None
        entries.append((name, path, how, source_paths))

    listed = {name for name, _, _, _ in entries}
    later = [handoff / folder for folder in args.later]
    for path in sorted(handoff.rglob("*")):
        if path.is_dir() or path.name == "MANIFEST" or any(path.is_relative_to(folder) for folder in later):
            continue
        name = str(path.relative_to(handoff))
        if name not in listed:
            problems.append(f"{name} was written but is not listed")

    if problems:
        for problem in problems:
            print(f"FAIL manifest: {problem}")
        sys.exit(1)

    lines = ["Decoder hand-off", "================", "",
             "Written by scripts/handoff/write_manifest.py (make handoff).", ""]
    lines += args.note
    if args.note:
        lines.append("")
    lines += ["Files", "-----", "", f"{'size (bytes)':>14}  {'sha256':64}  file", ""]
    for name, path, how, sources in entries:
        lines.append(f"{path.stat().st_size:>14}  {digest(path)}  {name}")
        lines.append(f"{'':>14}  {how}")
        lines.append(f"{'':>14}  from {', '.join(shown(source) for source in sources) or 'nothing'}")
    lines += ["", "Inputs", "------", "", f"{'size (bytes)':>14}  {'sha256':64}  file", ""]
    for source in inputs:
        lines.append(f"{source.stat().st_size:>14}  {digest(source)}  {shown(source)}")
    (handoff / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"MANIFEST: {len(entries)} files from {len(inputs)} inputs")


if __name__ == "__main__":
    main()
