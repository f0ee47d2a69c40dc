#!/usr/bin/env python3
# ECO before and after

import argparse
import json
import re
import sys
from pathlib import Path


class ReportError(Exception):
    pass


def endpoints(path, check):
    """Return (slack, endpoint) of one check from an endpoint listing, worst first."""
    rows = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    for line in lines[1:]:
        match = re.match(r"^(setup|hold)\s+(-?\d+\.\d+)\s+(\S+)$", line)
        if not match:
            raise ReportError(f"{path}: unparsed line: {line}")
        if match.group(1) == check:
            rows.append((float(match.group(2)), match.group(3)))
    if not rows:
        raise ReportError(f"{path} lists no {check} endpoint")
    return rows


def clock(path):
    """Return the insertion and skew of a clock check report."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    match = re.search(r"^both levels\s+\d+\s+\d+\s+(\S+)\s+(\S+)\s+(\S+)$", text, re.M)
    if not match:
        raise ReportError(f"{path} has no line for both levels")
    return float(match.group(2)), float(match.group(3))


def figures(path, names):
    """Return figures of a sign-off report, or of its frozen check."""
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    found = dict(report.get("figures", {}))
    frozen = report.get("checks", {}).get("frozen", {}).get("figures", {})
    found.update({name: value["value"] for name, value in frozen.items()})
    missing = [name for name in names if name not in found]
    if missing:
        raise ReportError(f"{path} has no figure {', '.join(missing)}")
    return {name: found[name] for name in names}


def table(title, start, before, after):
    """Lay out two endpoint lists side by side."""
    lines = [title, f"  {start:<70}  {'ECO':<70}"]
    for index in range(max(len(before), len(after))):
        left = f"{before[index][0]:7.3f}  {before[index][1]}" if index < len(before) else ""
        right = f"{after[index][0]:7.3f}  {after[index][1]}" if index < len(after) else ""
        lines.append(f"  {left:<70}  {right}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare the top before and after an ECO.")
    parser.add_argument("--before", nargs=2, required=True, metavar=("SLOW", "FAST"), help="endpoint listings")
    parser.add_argument("--after", nargs=2, required=True, metavar=("SLOW", "FAST"), help="endpoint listings")
    parser.add_argument("--clock-before", required=True)
    parser.add_argument("--clock-after", required=True)
    parser.add_argument("--signoff-before", required=True, help="report.json of the start database's sign-off")
    parser.add_argument("--signoff-after", required=True, help="report.json of the ECO's sign-off")
    parser.add_argument("--start-name", required=True, help="the release that the ECO starts from, as the report names it")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        slack_names = ["setup_slack_ns", "hold_slack_ns", "placed_cells"]
        before = figures(args.signoff_before, slack_names)
        after = figures(args.signoff_after, slack_names + ["cells_added", "cells_removed", "cells_resized",
                                                           "cells_moved", "nets_rerouted"])
        insertion_before, skew_before = clock(args.clock_before)
        insertion_after, skew_after = clock(args.clock_after)
        lines = [
            f"ECO against {args.start_name}, from the sign-off runs and the clock check",
            f"  {'figure':<34} {args.start_name:>12} {'ECO':>12}",
            f"  {'worst setup slack (ns)':<34} {before['setup_slack_ns']:12.3f} {after['setup_slack_ns']:12.3f}",
            f"  {'worst hold slack (ns)':<34} {before['hold_slack_ns']:12.3f} {after['hold_slack_ns']:12.3f}",
            f"  {'clock insertion (ns)':<34} {insertion_before:12.3f} {insertion_after:12.3f}",
            f"  {'clock skew (ns)':<34} {skew_before:12.3f} {skew_after:12.3f}",
            f"  {'placed cells':<34} {before['placed_cells']:12d} {after['placed_cells']:12d}",
            f"  cells added {after['cells_added']}, removed {after['cells_removed']}, resized "
            f"{after['cells_resized']}, moved {after['cells_moved']}; nets routed again {after['nets_rerouted']}",
            "",
        ]
        lines += table("Worst ten setup endpoints, slow corner, flat (ns)", args.start_name,
                       endpoints(args.before[0], "setup")[:10], endpoints(args.after[0], "setup")[:10])
        lines.append("")
        lines += table("Worst ten hold endpoints, fast corner, flat (ns)", args.start_name,
                       endpoints(args.before[1], "hold")[:10], endpoints(args.after[1], "hold")[:10])
    except ReportError as error:
        print(f"eco report: FAIL, {error}")
        return 1

    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
