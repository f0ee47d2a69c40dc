#!/usr/bin/env python3
# Bench runs on the routed netlists

import argparse
import json
import os
import re
import sys
from pathlib import Path

from simulation import CheckError, need_files, run, write_list

# Lines of a run that the report keeps: the BIST and STATUS accesses, the injected fault and the verdict
KEPT = re.compile(r"^(cycle \S+: (read|write) 0x0(20|28) |.*stuck at 1$|FAIL at |BENCH )")


def bench_runs(design_path, names):
    try:
        bench = json.loads(Path(design_path).read_text())["bench"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read the bench of {design_path}: {error}")
    runs = {}
    for entry in bench.get("plusargs", []):
        words = entry.split()
        if words and words[0].startswith("+test="):
            runs[words[0].removeprefix("+test=")] = words
    missing = [name for name in names if name not in runs]
    if missing:
        raise CheckError(f"{design_path} has no bench run {', '.join(missing)}")
    return [(name, runs[name]) for name in names]


# Take the bench's own file list without its RTL search path, so that only the netlists can give the design
def netlist_files(bench_list, rtl, netlists):
    try:
        lines = Path(bench_list).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {bench_list}: {error.strerror}")
    kept = []
    dropped = 0
    for line in lines:
        words = line.split()
        if words[:2] == ["-y", rtl]:
            dropped += 1
        elif words:
            kept.append(os.path.expandvars(line))
    if dropped != 1:
        raise CheckError(f"{bench_list} names the RTL folder {rtl} with -y {dropped} times, not once")

    # Leave out the monitors that name RTL registers, which the netlists do not have
    return ["-DICS_NETLIST"] + kept + netlists


def check_netlist(path, module):
    with open(path) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{module}\b", line):
                return
    raise CheckError(f"{path} holds no module {module}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description that lists the bench's runs")
    parser.add_argument("--bench-list", required=True)
    parser.add_argument("--rtl", required=True, help="RTL folder that the bench list searches")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    lines = [f"bench runs on the routed netlists {options.top_netlist} and {options.partition_netlist}"]
    failures = []
    try:
        # Build the file list and check that each netlist is the level it should be
        need_files([options.top_netlist, options.partition_netlist, options.bench_list, options.design])
        check_netlist(options.top_netlist, "ics_top")
        check_netlist(options.partition_netlist, "ics_path")
        runs = bench_runs(options.design, options.runs)
        files = netlist_files(options.bench_list, options.rtl, [options.partition_netlist, options.top_netlist])
        work = Path(options.work)
        file_list = work / "files.f"
        write_list(file_list, files)

        # Run each case and keep its BIST lines
        for name, plusargs in runs:
            print(f"bench: running {' '.join(plusargs)}", flush=True)
            log_path = work / f"{name}.log"
            try:
                text, seconds = run(options.simulator, ["-f", str(file_list)] + plusargs, log_path, options.timeout,
                                    "BENCH")
            except CheckError as error:
                failures.append(name)
                lines.append(f"{name} ({' '.join(plusargs)}), log {log_path}")
                if log_path.is_file():
                    lines += [f"  {line}" for line in log_path.read_text().splitlines() if KEPT.match(line)]
                lines.append(f"{name}: FAIL, {error}")
                continue
            passed = any(line.startswith("BENCH PASS") for line in text.splitlines())
            lines.append(f"{name} ({' '.join(plusargs)}), {seconds:.0f} s, log {log_path}")
            lines += [f"  {line}" for line in text.splitlines() if KEPT.match(line)]
            if not passed:
                failures.append(name)
                lines.append(f"{name}: FAIL, the run printed no BENCH PASS")
    except CheckError as error:
        failures.append(str(error))
        lines.append(f"bench: FAIL, {error}")

    if failures:
        lines.append(f"bench: FAIL, {len(failures)} of {len(options.runs)} runs on the netlists")
    else:
        lines.append(f"bench: PASS, {', '.join(options.runs)} on the netlists")
    text = "\n".join(lines)
    print(text, flush=True)
    Path(options.report).parent.mkdir(parents=True, exist_ok=True)
    Path(options.report).write_text(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
