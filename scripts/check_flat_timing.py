#!/usr/bin/env python3
# ============================================================================
# check_flat_timing.py
# Flat timing sessions of the decoder and their summary
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

LEVELS   = ["polar_decoder", "path_slice", "list_manager"]
FIGURES  = ["setup_slack", "setup_tns", "hold_slack", "hold_tns", "unconstrained", "unannotated", "partial", "loops"]
VERDICT  = re.compile(r"^(PASS|FAIL) flat_timing (\S+)/(\S+)( .*)?$")


def session(args, mode, corner):
    label = f"{mode}/{corner}"
    out = os.path.join(args.work, f"{mode}_{corner}")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    log_path = os.path.join(out, "session.log")

    env = dict(os.environ)
    env.update(PROJECT_ROOT=args.project_root, FLOW_HOME=args.flow_home, FLAT_MODE=mode,
               FLAT_CORNER=corner, FLAT_OUT=out, FLAT_FILES=args.files, FLAT_FAULT="1" if args.fault else "0",
               FLAT_SDC_DIR=args.sdc_dir)
    # The mode's SDC must be read as committed
    for name in ("SDC_TEST_FREE", "SDC_FOR_VIEWS"):
        env.pop(name, None)

    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", args.script]
    if args.cpus:
        command = ["taskset", "-c", args.cpus] + command
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
    except FileNotFoundError as error:
        return {"label": label, "verdict": "FAIL", "line": f"FAIL flat_timing {label}: {error.filename} not found"}
    except subprocess.TimeoutExpired:
        return {"label": label, "verdict": "FAIL",
                "line": f"FAIL flat_timing {label}: no result after {args.timeout} s, see {log_path}"}

    # One verdict line, then one figure a line
    result_path = os.path.join(out, "result.txt")
    lines = []
    if os.path.isfile(result_path):
        with open(result_path) as handle:
            lines = handle.read().splitlines()
    match = VERDICT.match(lines[0]) if lines else None
    if not match or (match.group(2), match.group(3)) != (mode, corner):
        with open(log_path) as handle:
            errors = [line for line in handle.read().splitlines() if line.startswith("Error")]
        last = errors[-1] if errors else f"exit code {code}"
        return {"label": label, "verdict": "FAIL",
                "line": f"FAIL flat_timing {label}: no result ({last}), see {log_path}"}
    verdict = match.group(1)
    if (verdict == "PASS") != (code == 0):
        return {"label": label, "verdict": "FAIL",
                "line": f"FAIL flat_timing {label}: {verdict} with exit code {code}, see {log_path}"}

    figures = {}
    for line in lines[1:]:
        parts = line.split()
        if len(parts) != 2 or parts[0] not in FIGURES:
            return {"label": label, "verdict": "FAIL",
                    "line": f"FAIL flat_timing {label}: unparsed result line '{line}' in {result_path}"}
        figures[parts[0]] = float(parts[1])
    if verdict == "PASS" and set(figures) != set(FIGURES):
        missing = ", ".join(name for name in FIGURES if name not in figures)
        return {"label": label, "verdict": "FAIL", "line": f"FAIL flat_timing {label}: no {missing} in {result_path}"}
    return {"label": label, "verdict": verdict, "line": lines[0], "figures": figures}


def cell(figures, name, text):
    return text.format(figures[name]) if name in figures else "-"


def write_summary(path, results, files, fault):
    rows = [("Mode/corner", "Result", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS",
             "Unconstrained", "Unannotated", "Loops")]
    for result in results:
        figures = result.get("figures", {})
        rows.append((result["label"], result["verdict"],
                     cell(figures, "setup_slack", "{:+.2f}"), cell(figures, "setup_tns", "{:.2f}"),
                     cell(figures, "hold_slack", "{:+.2f}"), cell(figures, "hold_tns", "{:.2f}"),
                     cell(figures, "unconstrained", "{:.0f}"),
                     "-" if "unannotated" not in figures else f"{figures['unannotated'] + figures.get('partial', 0):.0f}",
                     cell(figures, "loops", "{:.0f}")))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Flat timing of polar_decoder" + (" with the planted fault" if fault else ""),
             f"Netlists and parasitics {files}.v and .spef, LEVEL for each level",
             "Slack and TNS in ps, unannotated counts every driven net that lacks parasitics", "", rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines += [rule, ""]
    lines += [result["line"] for result in results]

    passed = [result for result in results if result["verdict"] == "PASS"]
    setups = [result["figures"]["setup_slack"] for result in results if "setup_slack" in result.get("figures", {})]
    holds = [result["figures"]["hold_slack"] for result in results if "hold_slack" in result.get("figures", {})]
    worst = ""
    if setups and holds:
        worst = f", worst setup {min(setups):+.2f} ps, worst hold {min(holds):+.2f} ps"
    verdict = "PASS" if len(passed) == len(results) and results else "FAIL"
    overall = f"{verdict} flat timing: {len(passed)} of {len(results)} mode and corner sessions pass{worst}"
    lines += ["", overall]

    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".tmp", path)
    return verdict, overall


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--script", required=True)
    parser.add_argument("--files", required=True, help="netlist and SPEF path without suffix, LEVEL for the level")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sdc-dir", required=True, help="folder of the resolved top SDCs")
    parser.add_argument("--project-root", default=os.getcwd())
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--cpus", default="", help="processor list for taskset")
    parser.add_argument("--threads", type=int, default=1, help="threads of each session")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at a time")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--fault", action="store_true", help="leave u_list_manager without parasitics")
    args = parser.parse_args()
    args.project_root = os.path.abspath(args.project_root)
    args.script = os.path.abspath(args.script)
    args.work = os.path.abspath(args.work)
    args.sdc_dir = os.path.abspath(args.sdc_dir)

    summary = os.path.join(args.work, "summary.txt")
    if os.path.exists(summary):
        os.remove(summary)
    if args.fault:
        print("Fault: u_list_manager is timed without its parasitics")

    # Missing inputs fail every session before any is started
    missing = [path for level in LEVELS for suffix in (".v", ".spef")
               for path in [args.files.replace("LEVEL", level) + suffix] if not os.path.isfile(path)]
    if missing:
        results = [{"label": f"{mode}/{corner}", "verdict": "FAIL",
                    "line": f"FAIL flat_timing {mode}/{corner}: {len(missing)} input files missing"}
                   for mode in args.modes for corner in args.corners]
    else:
        pairs = [(mode, corner) for mode in args.modes for corner in args.corners]
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = [pool.submit(session, args, mode, corner) for mode, corner in pairs]
            results = []
            for future in futures:
                results.append(future.result())
                print(results[-1]["line"], flush=True)

    verdict, overall = write_summary(summary, results, args.files, args.fault)
    if missing:
        for path in missing:
            print(f"FAIL flat timing: {path} is missing")
    print(f"Summary in {summary}")
    print(overall)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
