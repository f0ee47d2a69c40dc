#!/usr/bin/env python3
# Sign-off run freshness

import argparse
import hashlib
import json
import sys
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="output folder of a whole sign-off run")
    parser.add_argument("--skip", nargs="*", default=[], help="inputs that the reports do not read")
    options = parser.parse_args()

    # Read the inputs that the run recorded
    report = Path(options.run) / "report.json"
    try:
        run = json.loads(report.read_text())
        inputs = run["inputs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"signoff run: {report} cannot be read ({error}), so the run must be made")
        return 1
    if run.get("not_run"):
        print(f"signoff run: {report} is not a whole run, it left out {', '.join(run['not_run'])}")
        return 1

    # Compare each with the file as it stands now
    changed = []
    skipped = []
    compared = 0
    for path, recorded in sorted(inputs.items()):
        if path in options.skip:
            if Path(path).is_file() and digest(path) != recorded:
                skipped.append(path)
            continue
        compared += 1
        if not Path(path).is_file():
            changed.append(f"{path} is missing")
        elif digest(path) != recorded:
            changed.append(f"{path} has changed")
    for path in skipped:
        print(f"signoff run: note, {path} differs from the file that {options.run} read, and no report reads it")
    if changed:
        print(f"signoff run: {options.run} is out of date, {len(changed)} of {len(inputs)} inputs differ, "
              f"such as {changed[0]}")
        return 1
    print(f"signoff run: {options.run} is current, verdict {run.get('verdict')}, {compared} inputs unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
