#!/usr/bin/env python3
# Cell abstracts with each supply pin cut to its rail, for the electromigration check's own solve
#
# The drop run's solver gives every shape of a cell's supply pin a node of its own and joins those nodes through
# one terminal of the cell. The fingers that hang from a cell's rail are thereby joined to each other across the
# cell, though in the cell they meet only through the rail. This writes a copy of the abstracts in which each
# supply pin keeps only the shapes that run the whole width of the cell, so that the solver's network holds the
# rail alone. The copy is written for one run into the build folder and is not kept.

import argparse
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def cut(lines, source):
    out = []
    macro = width = pin = None
    supply = False
    kept = dropped = 0
    rails = {}
    for number, line in enumerate(lines, start=1):
        words = line.split()
        head = words[0] if words else ""
        if head == "MACRO":
            macro, width, pin = words[1], None, None
        elif head == "SIZE" and macro:
            width = float(words[1])
        elif head == "PIN" and macro:
            pin, supply = words[1], False
        elif head == "USE" and pin and words[1] in ("POWER", "GROUND"):
            supply = True
            rails[(macro, pin)] = 0
        elif head == "END" and len(words) > 1 and words[1] == pin:
            pin, supply = None, False
        elif head == "RECT" and pin and supply:
            if width is None:
                raise CheckError(f"{source} line {number}: {macro} has a pin shape before its SIZE")
            try:
                x0, _, x1, _ = (float(word) for word in words[1:5])
            except ValueError:
                raise CheckError(f"{source} line {number}: cannot read '{line.strip()}'")
            if x0 > 0.0 or x1 < width - 1e-6:
                dropped += 1
                continue
            kept += 1
            rails[(macro, pin)] += 1
        elif head in ("POLYGON", "VIA") and pin and supply:
            raise CheckError(f"{source} line {number}: {macro} {pin} has a {head.lower()}, which the cut does not handle")
        out.append(line)
    if not rails:
        raise CheckError(f"{source}: no supply pin")
    bare = sorted(f"{macro} {pin}" for (macro, pin), count in rails.items() if count == 0)
    if bare:
        raise CheckError(f"{source}: {len(bare)} supply pins have no shape across the cell, first {bare[0]}")
    return out, kept, dropped, len(rails)


def main():
    parser = argparse.ArgumentParser(description="Write cell abstracts whose supply pins keep only their rails.")
    parser.add_argument("--lef", required=True, help="the kit's cell abstracts")
    parser.add_argument("--out", required=True, help="copy to write, in the build folder")
    options = parser.parse_args()
    try:
        try:
            lines = Path(options.lef).read_text().splitlines(keepends=True)
        except OSError as error:
            raise CheckError(f"cannot read {options.lef}: {error.strerror}")
        out, kept, dropped, pins = cut(lines, options.lef)
    except CheckError as error:
        print(f"rail pins: FAIL, {error}", flush=True)
        sys.exit(1)
    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text("".join(out))
    print(f"rail pins: {pins} supply pins keep {kept} shapes across their cells and lose {dropped} fingers", flush=True)


if __name__ == "__main__":
    main()
