#!/usr/bin/env python3
"""Hold the space beside wide TopMetal2 lines of a merged GDS to the kit's rule TM2.bR.

The rule: where at least one of two TopMetal2 lines is wider than TM2_bR_w and they run side by side for more than
TM2_bR_cr, they stand at least TM2_bR apart. The three values are read from the kit's rule values
(sg13g2_tech_default.json), so the check follows the kit.

The kit's deck, as installed, logs this rule and writes no marker even for two lines 16 um wide, 4 um apart over
300 um (the case that --case writes), so this check measures it on its own. It flattens the layer, merges it, and
lists every pair of facing edges closer than the space whose projection on each other is longer than the run; a
pair counts when an edge of it bounds a part of a line wider than the width, that is, a part that an opening by half
the width keeps.

The check fails when it finds a pair, and also when the GDS, its top cell, the layer or the kit's values are
missing, or when an edge of a pair has no metal on either side or on both.

    python3 checks/wide_space.py --gds build/ics_top/final.gds --top ics_top --out build/checks/wide_space/ics_top
    python3 checks/wide_space.py --case bad --out DIR     # writes the failing case and checks it
    python3 checks/wide_space.py --case good --out DIR    # the same lines 6 um apart
"""

import argparse
import json
import os
import sys

RULE = "TM2.bR"
LAYER = ("TopMetal2", 134, 0)
VALUES = os.path.join("libs.tech", "klayout", "tech", "drc", "rule_decks", "sg13g2_tech_default.json")


def fail(message):
    print(f"wide space: FAIL, {message}")
    sys.exit(1)


def kit_values():
    """The rule's space, width and run, in um, from the kit's rule values"""
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    path = os.path.join(pdk_root, "ihp-sg13g2", VALUES)
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read the kit's rule values {path}: {error}")
    rules = data.get("drc_rules", data)
    try:
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"]), path
    except (KeyError, TypeError, ValueError):
        fail(f"{path} has no TM2_bR, TM2_bR_w and TM2_bR_cr")


def write_case(db, path, gap_um):
    """Two lines 16 um wide and 300 um long, gap_um apart"""
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("wide_space_case")
    layer = layout.layer(LAYER[1], LAYER[2])
    gap = round(gap_um * 1000)
    cell.shapes(layer).insert(db.Box(0, 0, 300000, 16000))
    cell.shapes(layer).insert(db.Box(0, 16000 + gap, 300000, 32000 + gap))
    layout.write(path)
    return "wide_space_case"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds")
    parser.add_argument("--top", help="top cell of the GDS")
    parser.add_argument("--case", choices=["bad", "good"], help="check a small case of two lines instead")
    parser.add_argument("--out", required=True, help="folder for the report")
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout Python module is missing")

    space, width, run, values_path = kit_values()
    os.makedirs(args.out, exist_ok=True)
    if args.case:
        gds = os.path.join(args.out, f"case_{args.case}.gds")
        top_name = write_case(db, gds, 4.0 if args.case == "bad" else 6.0)
    else:
        if not args.gds or not args.top:
            fail("--gds and --top are needed")
        gds, top_name = args.gds, args.top
    if not os.path.isfile(gds):
        fail(f"no GDS at {gds}")

    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{gds} has no cell {top_name}")
    layer = layout.find_layer(LAYER[1], LAYER[2])
    if layer is None:
        fail(f"{gds} has no {LAYER[0]} ({LAYER[1]}/{LAYER[2]})")
    dbu = layout.dbu

    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        fail(f"{gds} has no {LAYER[0]} under {top_name}")
    half = round(width / 2 / dbu)
    wide = metal.sized(-half).sized(half)

    # Facing edges closer than the space, projecting on each other over more than the run
    pairs = metal.space_check(round(space / dbu), False, db.Metrics.Euclidian, None,
                              round(run / dbu) + 1, None)

    def inside(region, point):
        probe = db.Region(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))
        return not probe.inside(region).is_empty()

    def bounds_wide(edge):
        """Whether the metal on the edge's inner side is part of a wide line"""
        dx, dy = edge.dx(), edge.dy()
        length = (dx * dx + dy * dy) ** 0.5
        middle = db.Point((edge.p1.x + edge.p2.x) // 2, (edge.p1.y + edge.p2.y) // 2)
        sides = []
        for sign in (1, -1):
            shift = 3 * sign / length
            sides.append(db.Point(round(middle.x - dy * shift), round(middle.y + dx * shift)))
        metal_sides = [point for point in sides if inside(metal, point)]
        if len(metal_sides) != 1:
            fail(f"edge {edge} at {middle.x * dbu:.3f}, {middle.y * dbu:.3f} has metal on "
                 f"{len(metal_sides)} sides, not one")
        return inside(wide, metal_sides[0])

    found = []
    for pair in pairs.each():
        if bounds_wide(pair.first) or bounds_wide(pair.second):
            box = pair.bbox()
            distance = pair.distance() * dbu
            run_length = min(pair.first.length(), pair.second.length()) * dbu
            found.append((box.center().x * dbu, box.center().y * dbu, distance, run_length))
    found.sort()

    lines = [f"rule      {RULE}: {LAYER[0]} lines, one wider than {width:g} um, side by side over more than "
             f"{run:g} um, at least {space:g} um apart ({values_path})",
             f"layout    {gds}, cell {top_name}",
             f"layer     {LAYER[0]} ({LAYER[1]}/{LAYER[2]}), {metal.count()} merged polygons, "
             f"{wide.count()} wide parts, {pairs.count()} close pairs", ""]
    for x, y, distance, run_length in found:
        lines.append(f"  at ({x:.2f}, {y:.2f}): {distance:.3f} um apart over {run_length:.2f} um")
    verdict = "PASS" if not found else "FAIL"
    lines += ["", f"wide space: {verdict}, {RULE} on {top_name}, {len(found)} markers"]
    with open(os.path.join(args.out, f"{top_name}.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if not found else 1)


if __name__ == "__main__":
    main()
