#!/usr/bin/env python3
"""Hand-off SDC against the project's SDC in plain timing sessions."""

import argparse
import os
import re
import subprocess
import sys
import time

FIGURES = ["setup", "hold", "input_setup", "input_hold", "output_setup", "output_hold"]


def run_session(args, corner, sdc, tree_built, log):
    env = dict(os.environ)
    env.update({
        "LIBS": args.libs[corner],
        "NETLIST": args.netlist,
        "DESIGN": args.design,
        "SPEF": args.spef[corner],
        "SDC": sdc,
        "TREE_BUILT": "1" if tree_built else "0",
    })
    command = args.sta.split() + [args.script]
    started = time.time()
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"compare: {sdc} at {corner} ran longer than {args.timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit(f"compare: {sdc} at {corner} failed with exit code {result.returncode}, see {log}")
    figures = {}
    for line in result.stdout.splitlines():
        match = re.match(r"slack: (\w+)\s+(-?\d+\.\d+) ns\s+(\S+)", line)
        if match:
            figures[match.group(1)] = (float(match.group(2)), match.group(3))
    missing = [name for name in FIGURES if name not in figures]
    if missing or f"read {sdc} with no warning" not in result.stdout:
        raise SystemExit(f"compare: {sdc} at {corner} gave no {', '.join(missing) or 'clean read'}, see {log}")
    print(f"compare: {args.design} {os.path.basename(sdc)} at {corner} in {time.time() - started:.0f} s")
    return figures


def pairs(values):
    table = {}
    for value in values:
        key, _, rest = value.partition("=")
        table[key] = rest
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--libs", action="append", required=True, help="CORNER=FILES")
    parser.add_argument("--mode", action="append", required=True, help="MODE=PROJECT_SDC:HANDOFF_SDC")
    parser.add_argument("--sta", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tolerance", type=float, default=0.005)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.spef = pairs(args.spef)
    args.libs = pairs(args.libs)
    os.makedirs(args.logs, exist_ok=True)

    for path in [args.netlist, args.script] + list(args.spef.values()):
        if not os.path.isfile(path):
            raise SystemExit(f"compare: {path} is missing")

    lines = [f"{'mode':6} {'corner':6} {'figure':13} {'project':>9} {'hand-off':>9} {'diff':>8}  endpoint"]
    worst = 0.0
    for mode, files in pairs(args.mode).items():
        project, handoff = files.split(":")
        for path in (project, handoff):
            if not os.path.isfile(path):
                raise SystemExit(f"compare: {path} is missing")
        for corner in args.spef:
            stem = os.path.join(args.logs, f"{args.design}.{mode}.{corner}")
            before = run_session(args, corner, project, True, stem + ".project.log")
            after = run_session(args, corner, handoff, False, stem + ".handoff.log")
            for name in FIGURES:
                difference = after[name][0] - before[name][0]
                worst = max(worst, abs(difference))
                flag = "" if abs(difference) <= args.tolerance else "  OVER"
                lines.append(f"{mode:6} {corner:6} {name:13} {before[name][0]:9.4f} {after[name][0]:9.4f} "
                             f"{difference:+8.4f}  {after[name][1]}{flag}")

    verdict = "PASS" if worst <= args.tolerance else "FAIL"
    lines.append(f"{verdict}: {args.design}, largest difference {worst * 1000:.1f} ps "
                 f"(at most {args.tolerance * 1000:.0f} ps)")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
