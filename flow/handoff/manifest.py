#!/usr/bin/env python3
"""Hand-off manifest."""

import argparse
import hashlib
import os
import subprocess
import sys


def commit_of(tree):
    def git(*words):
        return subprocess.run(["git", "-C", tree, *words], capture_output=True, text=True, check=True).stdout
    head = git("rev-parse", "--short=7", "HEAD").strip()
    if git("status", "--porcelain"):
        return f"uncommitted changes on {head}"
    return head


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tree", default=".")
    parser.add_argument("--check", action="append", default=[], help="report whose last line is the verdict")
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    commit = commit_of(args.tree)
    rows = []
    for path in args.views:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise SystemExit(f"manifest: {path} is missing or empty")
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        rows.append((digest.hexdigest(), os.path.getsize(path), os.path.basename(path)))

    checks = []
    for report in args.check:
        if not os.path.isfile(report):
            raise SystemExit(f"manifest: {report} is missing")
        with open(report) as handle:
            lines = handle.read().splitlines()
        if not lines or not lines[-1].startswith(("PASS: ", "FAIL: ")):
            raise SystemExit(f"manifest: {report} does not end in a verdict")
        checks.append(lines[-1])

    lines = [
        "Fairhope-ICS hand-off views",
        "",
        f"Written by make handoff from {commit if ' ' in commit else 'commit ' + commit}. Every view was up to",
        "date with those sources when this file was written, because make rebuilds a view whose inputs changed.",
        "",
    ]
    lines += [f"Checked: {check}" for check in checks]
    lines += ["", f"{'sha256':64}  {'bytes':>10}  {'view':20}  commit"]
    lines += [f"{digest}  {size:>10}  {name:20}  {commit}" for digest, size, name in rows]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} views from {commit} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
