#!/usr/bin/env python3
"""Run one of the kit's layout decks that sign-off leaves out on a merged GDS, and judge its markers.

Decks:
  density         the kit's density deck as it stands
  antenna-strict  the kit's antenna deck, changed at run time so that a gate counts as protected on a layer
                  only by a diode that the layers up to that one already reach

The kit's antenna deck joins the whole net, up to TopMetal2, before it looks for a diode, so a driver that only a
higher metal reaches still protects the gate on every lower layer. During manufacture the lower layers are etched
before that metal exists, so the stricter reading counts each layer's area for a gate whose net, as far as it is
built at that layer, reaches no diode. The changed deck is written into the run's folder, never into the project.

The density deck reads the layout as a whole chip. A block before the chip's fill stays under the minimum
densities, which the fill of the chip has to bring up, so markers of a minimum density are listed as left to the
fill and do not fail the check. Any other density marker, a maximum density or a window over its limit, fails it,
since fill cannot mend it.

The check fails when the deck leaves a marker that it judges, when klayout fails or runs out of time, when the
report is missing or unreadable or has a density marker whose kind it cannot tell, or when the kit's deck no longer
has the lines that the stricter reading changes.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

DECK_DIR = os.path.join("libs.tech", "klayout", "tech", "drc", "rule_decks")

# Each change: a name, the pattern in the kit's antenna deck, and its replacement. Every pattern must match exactly
# once, so a new version of the deck stops the check instead of passing it unchanged.
STRICT_CHANGES = [
    # Judge every gate by the limits without a protection diode
    ("no net-wide diode flag",
     r"put\('has_diode', area\(d\) > 0\.16 \? 1 : 0\)",
     "put('has_diode', 0)"),
    # Hand the diode layer to each layer's ratio
    ("diode beside each layer",
     r"\{ var => eval\(layer\.to_s\) \}",
     "{ 'd' => diode, var => eval(layer.to_s) }"),
    # Count a layer's area only while the net built so far reaches no diode
    ("layer counted without a diode",
     r"put\('#\{ratio_name\}', area\(#\{var\}\) / area\)",
     "put('#{ratio_name}', (area(d) > 0.16 ? 0 : area(#{var})) / area)"),
    # Read the kit's rule values from the kit's folder, not from the run's folder
    ("rule values from the kit",
     r"script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)",
     None),
]


def fail(message):
    print(f"kit deck: FAIL, {message}")
    sys.exit(1)


def strict_antenna_deck(kit_dir, out_dir):
    """Write the stricter antenna deck into out_dir and return its path"""
    source = os.path.join(kit_dir, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no antenna deck at {source}")
    with open(source) as handle:
        text = handle.read()
    for name, pattern, replacement in STRICT_CHANGES:
        if replacement is None:
            replacement = f"script_dir = '{kit_dir}'"
        text, count = re.subn(pattern, lambda _match: replacement, text)
        if count != 1:
            fail(f"the kit's antenna deck has {count} places for the change '{name}', not one")
    deck = os.path.join(out_dir, "antenna_strict.drc")
    with open(deck, "w") as handle:
        handle.write(text)
    return deck


def read_markers(report):
    """Count the markers of each rule in a klayout report database"""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    if root.tag != "report-database":
        fail(f"{report} is not a klayout report database")
    descriptions = {}
    categories = root.find("categories")
    if categories is None:
        fail(f"{report} lists no rules")
    for category in categories.iter("category"):
        name = category.findtext("name")
        descriptions[name] = category.findtext("description") or ""
    counts = Counter()
    places = defaultdict(list)
    items = root.find("items")
    if items is None:
        fail(f"{report} has no item list")
    for item in items.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] += 1
        values = [value.text.strip() for value in item.iter("value") if value.text]
        if not values:
            continue
        # The first value is the marker's shape; the density deck adds its measured and allowed density as text
        figures = [re.sub(r"\s+", " ", value[6:].strip("'")) for value in values[1:]
                   if re.match(r"text: '(ratio_percent|limit_percent)", value)]
        ratio = re.search(r"ratio_percent : ([\d.]+)", " ".join(figures))
        places[rule].append((float(ratio.group(1)) if ratio else 0.0, "; ".join([values[0][:120]] + figures)))
    # Keep five of each rule, the lowest densities first, so that the report does not follow the deck's thread order
    return descriptions, counts, {rule: [text for _ratio, text in sorted(found)[:5]] for rule, found in places.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--deck", required=True, choices=["density", "antenna-strict"])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell of the GDS")
    parser.add_argument("--out", required=True, help="folder for the deck's report and log")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds before klayout is stopped")
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit_dir = os.path.join(pdk_root, "ihp-sg13g2", DECK_DIR)
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    os.makedirs(args.out, exist_ok=True)

    if args.deck == "density":
        deck = os.path.join(kit_dir, "density.drc")
        if not os.path.isfile(deck):
            fail(f"no density deck at {deck}")
    else:
        deck = strict_antenna_deck(kit_dir, args.out)

    report = os.path.join(args.out, f"{args.deck}.lyrdb")
    log = os.path.join(args.out, f"{args.deck}.log")
    if os.path.exists(report):
        os.remove(report)
    command = [args.klayout, "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"log={os.path.abspath(log)}.deck",
               "-rd", f"threads={args.threads}"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        fail(f"cannot run {args.klayout}")
    except subprocess.TimeoutExpired:
        fail(f"klayout ran longer than {args.timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode}, see {log}")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report, see {log}")

    descriptions, counts, places = read_markers(report)
    left_to_fill = set()
    if args.deck == "density":
        for rule in counts:
            description = descriptions.get(rule, "")
            if re.search(r"\bMin\.", description):
                left_to_fill.add(rule)
            elif not re.search(r"\bMax\.", description):
                fail(f"cannot tell whether density rule {rule} is a minimum or a maximum: '{description}'")
    lines = [f"deck      {args.deck} ({deck})", f"layout    {args.gds}, cell {args.top}",
             f"rules     {len(descriptions)} in the report", ""]
    for title, rules in (("judged", sorted(set(counts) - left_to_fill)), ("left to the chip's fill", sorted(left_to_fill))):
        if not rules:
            continue
        lines.append(f"{title}:")
        for rule in rules:
            lines.append(f"{counts[rule]:8d}  {rule}  {descriptions.get(rule, '')}")
            for place in places[rule]:
                lines.append(f"          at {place}")
    judged = sum(counts[rule] for rule in counts if rule not in left_to_fill)
    verdict = "PASS" if judged == 0 else "FAIL"
    summary = f"kit deck: {verdict}, {args.deck} on {args.top}, {judged} markers judged"
    if left_to_fill:
        summary += f", {sum(counts[rule] for rule in left_to_fill)} minimum-density markers left to the chip's fill"
    lines += ["", summary]
    with open(os.path.join(args.out, f"{args.deck}.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if judged == 0 else 1)


if __name__ == "__main__":
    main()
