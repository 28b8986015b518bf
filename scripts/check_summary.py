#!/usr/bin/env python3
# ============================================================================
# check_summary.py
# Result table of the make signoff sequence
# ============================================================================

import argparse
import json
import os
import re
import sys

FIGURE_WIDTH = 110
VERDICT_LINE = re.compile(r"^(PASS|FAIL)\b\s*(.*)$")
SIGNOFF_LINE = re.compile(r"^SIGNOFF (\w+) (.*)$")


def read_step(logs, step):
    status_path = os.path.join(logs, step + ".status")
    log_path = os.path.join(logs, step + ".log")
    if not os.path.isfile(status_path):
        return None, [], log_path
    with open(status_path) as handle:
        text = handle.read().strip()
    lines = []
    if os.path.isfile(log_path):
        with open(log_path, errors="replace") as handle:
            lines = handle.read().splitlines()
    return (int(text) if text.isdigit() else None), lines, log_path


def shorten(text):
    return text if len(text) <= FIGURE_WIDTH else text[:FIGURE_WIDTH - 3] + "..."


def judge_build(code, lines, expected):
    missing = [path for path in expected if not os.path.isfile(path)]
    if code == 0 and not missing:
        return "PASS", f"{len(expected)} files present"
    parts = [] if code == 0 else [f"exit code {code}"]
    if missing:
        parts.append(f"{len(missing)} of {len(expected)} files missing, first {missing[0]}")
    errors = [line.strip() for line in lines if "Error" in line or line.startswith("FAIL")]
    if errors:
        parts.append(errors[-1])
    return "FAIL", "; ".join(parts)


def judge_signoff(code, lines, report):
    verdicts = [match for match in map(SIGNOFF_LINE.match, lines) if match]
    if not verdicts:
        return "FAIL", f"no SIGNOFF line (exit code {code})"
    word, rest = verdicts[-1].groups()
    figure = f"SIGNOFF {word} {rest}"
    recorded = None
    if os.path.isfile(report):
        try:
            with open(report) as handle:
                recorded = json.load(handle).get("verdict")
        except (OSError, ValueError):
            recorded = None
    if recorded is None:
        return "FAIL", f"{figure}; {report} unreadable"
    if word != recorded:
        return "FAIL", f"{figure}; report.json says {recorded}"
    if word == "PASS" and code == 0:
        return "PASS", figure
    return "FAIL", figure


def judge_check(code, lines):
    verdicts = [match for match in map(VERDICT_LINE.match, lines) if match]
    failures = [match for match in verdicts if match.group(1) == "FAIL"]
    if failures:
        figure = failures[0].group(2)
        if len(failures) > 1:
            figure += f" (and {len(failures) - 1} more FAIL lines)"
        return "FAIL", figure
    if not verdicts:
        return "FAIL", f"no PASS or FAIL line (exit code {code})"
    if code != 0:
        return "FAIL", f"exit code {code} after {len(verdicts)} PASS lines"
    figure = verdicts[-1].group(2)
    if len(verdicts) > 1:
        figure += f" ({len(verdicts)} PASS lines)"
    return "PASS", figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--steps", nargs="+", required=True)
    parser.add_argument("--verdict", action="append", default=[], metavar="STEP=REPORT",
                        help="report.json of a signoff run step")
    parser.add_argument("--expect", action="append", default=[], metavar="STEP=FILE,FILE",
                        help="files that a build step must leave")
    args = parser.parse_args()

    reports = dict(entry.split("=", 1) for entry in args.verdict)
    expected = {step: [path for path in files.split(",") if path]
                for step, files in (entry.split("=", 1) for entry in args.expect)}

    rows = []
    for step in args.steps:
        code, lines, log_path = read_step(args.logs, step)
        name = step.split("_", 1)[1] if "_" in step else step
        if code is None:
            rows.append((name, "FAIL", f"did not run, no exit code in {args.logs}"))
        elif step in expected:
            rows.append((name, *judge_build(code, lines, expected[step])))
        elif step in reports:
            rows.append((name, *judge_signoff(code, lines, reports[step])))
        else:
            rows.append((name, *judge_check(code, lines)))

    passed = sum(1 for row in rows if row[1] == "PASS")
    verdict = "PASS" if passed == len(rows) else "FAIL"
    header = ("Check", "Result", "Figure")
    shown = [header] + [(name, result, shorten(figure)) for name, result, figure in rows]
    widths = [max(len(row[column]) for row in shown) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in shown[1:]:
        table.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    table.append(rule)
    table.append("")
    table.append(f"{verdict} make signoff: {passed} of {len(rows)} steps pass; logs in {args.logs}")

    text = "\n".join(table) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(args.output + ".tmp", args.output)
    print(text, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
