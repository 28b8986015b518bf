#!/usr/bin/env python3
# ============================================================================
# sdc_messages.py
# Messages of one stand-alone SDC read
# ============================================================================

import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: sdc_messages.py LOG")
    log = Path(sys.argv[1])
    lines = log.read_text(errors="replace").splitlines()

    # Every line between the markers is a message of the read
    begin = [index for index, line in enumerate(lines) if line.startswith("SDC read begins: ")]
    end = [index for index, line in enumerate(lines) if line == "SDC read ends"]
    if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
        sys.exit(f"FAIL sdc: {log.name}: the read did not run to its end")
    sdc = lines[begin[0]].split(": ", 1)[1]
    messages = [line for line in lines[begin[0] + 1:end[0]] if line.strip()]
    references = [line for line in lines[end[0]:] if line.startswith("Reference pin of ")]
    clocks = [line for line in lines[end[0]:] if line.startswith("Clocks: ")]
    if not clocks:
        sys.exit(f"FAIL sdc: {log.name}: no clock list after the read")

    for message in messages:
        print(f"  {message}")
    verdict = "FAIL" if messages else "PASS"
    detail = "; ".join([clocks[0]] + references)
    print(f"{verdict} sdc {Path(sdc).name}: {len(messages)} messages. {detail}")
    sys.exit(1 if messages else 0)


if __name__ == "__main__":
    main()
