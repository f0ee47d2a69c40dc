#!/usr/bin/env python3
"""Generated tables of the hand-off documents."""

import argparse
import collections
import csv
import json
import math
import os
import re
import sys
import tomllib


def fail(message):
    raise SystemExit(f"doc-tables: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def thousands(value):
    return f"{value:,}"


def buses(names):
    """Ports in bus notation, each bus once, in the order first seen."""
    bits = collections.OrderedDict()
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            bits.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            bits.setdefault(name, [])
    words = []
    for base, indices in bits.items():
        if not indices:
            words.append(base)
        elif len(indices) == 1:
            words.append(f"{base}[{indices[0]}]")
        elif sorted(indices) == list(range(min(indices), max(indices) + 1)):
            words.append(f"{base}[{max(indices)}:{min(indices)}]")
        else:
            words.append(f"{base}[{','.join(str(index) for index in sorted(indices, reverse=True))}]")
    return words


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


# LEF pins

def read_lef(path):
    text = read_text(path)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        fail(f"{path} gives no SIZE")
    pins = collections.OrderedDict()
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *[float(word) for word in words[1:5]]))
        if not shapes:
            fail(f"pin {match.group(1)} of {path} has no shape")
        pins[match.group(1)] = {"direction": direction.group(1).lower() if direction else "",
                                "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if not pins:
        fail(f"{path} has no pins")
    return float(size.group(1)), float(size.group(2)), pins


def edge_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    edges = [edge for edge, touch in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0),
                                      ("north", y1 >= height)) if touch]
    if len(edges) != 1:
        fail(f"a pin shape at ({x0}, {y0}) touches {len(edges)} die edges")
    return edges[0]


def pin_table(lef):
    width, height, pins = read_lef(lef)
    groups = collections.OrderedDict()
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        groups.setdefault(base, []).append(name)

    rows = []
    counts = collections.Counter()
    for base, names in groups.items():
        edges, layers, positions = set(), set(), []
        for name in names:
            for shape in pins[name]["shapes"]:
                edge = edge_of(shape, width, height)
                edges.add(edge)
                layers.add(shape[0])
                along = (shape[1] + shape[3]) / 2 if edge in ("north", "south") else (shape[2] + shape[4]) / 2
                positions.append(along)
        if len(edges) != 1:
            fail(f"{base} lies on the {', '.join(sorted(edges))} edges")
        edge = edges.pop()
        counts[edge] += len(names)
        axis = "x" if edge in ("north", "south") else "y"
        low, high = min(positions), max(positions)
        place = f"{axis} = {low:,.2f}" if len(positions) == 1 else f"{axis} = {low:,.2f} to {high:,.2f}"
        rows.append([f"``{buses(names)[0]}``", pins[names[0]]["direction"], edge,
                     ", ".join(sorted(layers, key=lambda layer: (len(layer), layer))), place, low])
    rows.sort(key=lambda row: (["west", "east", "north", "south"].index(row[2]), row[5]))
    rows = [row[:5] for row in rows]
    summary = ", ".join(f"{counts[edge]} on the {edge}" for edge in ("west", "east", "north", "south"))
    lines = [f"The block is {width:,.2f} um wide and {height:,.2f} um high. It has "
             f"{sum(counts.values())} signal pins: {summary} edge. Positions are pin centres in um from the block's"
             " origin."]
    lines += [""] + list_table(["Port", "Dir", "Edge", "Layers", "Position (um)"], rows, [28, 8, 8, 16, 30])
    return lines


# Supply taps and their currents

def supply_section(lef, config, signoff, ir_dir):
    width, height, pins = read_lef(lef)
    settings = tomllib.loads(read_text(config))
    sources = settings.get("power", {}).get("sources", {})
    report = json.loads(read_text(signoff))
    power_mw = report["figures"]["power_mw"]
    voltage = None
    for line in read_text(os.path.join(ir_dir, "VDD.log")).splitlines():
        match = re.match(r"Supply voltage\s*:\s*(\S+)\s*V", line)
        if match:
            voltage = float(match.group(1))
    if not voltage:
        fail(f"{ir_dir}/VDD.log gives no supply voltage")
    total_ma = power_mw / voltage

    rows = []
    for net in ("VDD", "VSS"):
        if net not in pins or net not in sources:
            fail(f"{net} is missing from {lef} or from the power sources of {config}")
        taps = pins[net]["shapes"]
        currents = tap_currents(os.path.join(ir_dir, f"{net}.current.csv"), sources[net], taps)
        if abs(sum(currents) - total_ma) > 0.02 * total_ma:
            fail(f"the {net} taps draw {sum(currents):.1f} mA in all, not the {total_ma:.1f} mA of "
                 f"{power_mw:.1f} mW at {voltage} V")
        for (layer, x0, y0, x1, y1), current in zip(taps, currents):
            rows.append([net, f"{(x0 + x1) / 2:,.3f}", f"{x1 - x0:.2f}", f"{height - y0:.2f}", layer,
                         f"{current:.1f}"])
    drops = {item["name"]: item["text"].split()[0] for item in report["checks"]["ir"]["items"]}
    lines = [f"The sign-off's static IR run took {power_mw:.1f} mW at {voltage:.2f} V, {total_ma:.1f} mA on each net, "
             f"with an ideal source at each tap. The current of a tap is the current that leaves its source nodes in"
             f" that run's current map. The drop inside the block was {float(drops['drop/VDD']):.2f}% on VDD and "
             f"{float(drops['drop/VSS']):.2f}% on VSS."]
    lines += [""] + list_table(["Net", "Centre x (um)", "Width (um)", "Depth (um)", "Layer", "Current (mA)"],
                               rows, [8, 14, 10, 10, 12, 12])
    return lines


def tap_currents(path, sources, taps):
    """Current through each tap: the resistors that join a source node to the rest of the grid."""
    incident = collections.defaultdict(list)
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            first = (row[0], float(row[1]), float(row[2]))
            second = (row[3], float(row[4]), float(row[5]))
            current = abs(float(row[6]))
            incident[first].append((second, current))
            incident[second].append((first, current))
    if not incident:
        fail(f"{path} holds no resistors")

    currents = []
    for layer, x0, y0, x1, y1 in taps:
        inside = [source for source in sources if source[0] == layer and x0 <= source[1] <= x1 and y0 <= source[2] <= y1]
        if len(inside) != 1:
            fail(f"the tap at x = {(x0 + x1) / 2} holds {len(inside)} sources")
        _, source_x, source_y = inside[0]
        # Take the grid nodes within half a tap width of the source point as its nodes
        reach = (x1 - x0) / 2
        nodes = {node for node in incident
                 if node[0] == layer and math.hypot(node[1] - source_x, node[2] - source_y) <= reach}
        if not nodes:
            fail(f"no grid node lies within {reach} um of the source at ({source_x}, {source_y})")
        leaving = sum(current for node in nodes for other, current in incident[node] if other not in nodes)
        currents.append(leaving * 1000)
    return currents


# Clock entry and insertion

def clock_section(lef, signoff, clock_report):
    width, height, pins = read_lef(lef)
    report = json.loads(read_text(signoff))
    figures = report["figures"]
    text = read_text(clock_report)
    levels = {}
    for line in text.splitlines():
        match = re.fullmatch(r"(ics_top|u_path_\d+|both levels)\s+\d+\s+\d+\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", line.strip())
        if match:
            levels[match.group(1)] = [float(value) for value in match.groups()[1:]]
    if "both levels" not in levels or "ics_top" not in levels:
        fail(f"{clock_report} has no summary of both levels")

    entries = []
    for clock in ("clk", "pclk"):
        shape = pins[clock]["shapes"][0]
        edge = edge_of(shape, width, height)
        along = (shape[1] + shape[3]) / 2 if edge in ("north", "south") else (shape[2] + shape[4]) / 2
        entries.append(f"{clock} enters on {shape[0]} on the {edge} edge at "
                       f"{'x' if edge in ('north', 'south') else 'y'} = {along:,.2f} um")
    earliest, latest, skew = levels["both levels"]
    top_earliest, top_latest, _ = levels["ics_top"]
    rows = [["clk insertion, pin to latest sink of either level", f"{latest:.3f} ns"],
            ["clk earliest sink of either level", f"{earliest:.3f} ns"],
            ["clk skew over both levels", f"{skew:.3f} ns"],
            ["clk arrival at the top's own registers", f"{top_earliest:.3f} to {top_latest:.3f} ns"]]
    for clock in ("clk", "pclk"):
        means = []
        for corner, label in (("slow_1p08V_125C", "slow"), ("typ_1p20V_25C", "typical"), ("fast_1p32V_m40C", "fast")):
            key = f"clock_arrival_{clock}_func_{corner}_ns"
            if key not in figures:
                fail(f"{signoff} has no {key}")
            means.append(f"{figures[key]:.3f} ns {label}")
        rows.append([f"{clock} mean arrival at the top's registers", ", ".join(means)])
    lines = [f"The sample clock {entries[0]}, and the bus clock {entries[1]}. The insertion and skew are from the clock check at the"
             " slow corner, the mean arrivals from the sign-off's timing runs."]
    lines += [""] + list_table(["Figure", "Result"], rows, [50, 40])
    return lines


# Port budgets

def budget_section(budget_files, limits, config, slack_reports):
    locked = tomllib.loads(read_text(limits)).get("timing", {}).get("port", [])
    project = tomllib.loads(read_text(config)).get("timing", {}).get("port", [])
    rows = []
    for mode, path in budget_files:
        statements = collections.OrderedDict()
        for line in read_text(path).splitlines():
            command, clock, sides, delay, reference, ports = line.split("\t")
            key = (command, clock, ports)
            for side in sides.split(","):
                statements.setdefault(key, {})[side] = float(delay)
        if not statements:
            fail(f"{path} holds no budgets")
        for (command, clock, ports), delays in statements.items():
            names = ports.split()
            direction = "in" if command == "set_input_delay" else "out"
            key = "input_ns" if direction == "in" else "output_ns"
            limit = ""
            for entries, source in ((locked, "locked"), (project, "configuration")):
                for entry in entries:
                    if key in entry and mode in entry.get("modes", [mode]) and \
                            any(glob(entry["name"], name) for name in names):
                        limit = f"at least {entry[key][1]:g} ({source})"
                        break
                if limit:
                    break
            if set(delays) != {"min", "max"}:
                fail(f"{path} gives {ports} no {' and no '.join({'min', 'max'} - set(delays))} delay")
            rows.append([mode, ", ".join(f"``{word}``" for word in buses(names)), direction, clock,
                         f"{delays['max']:g}", f"{delays['min']:g}", limit])
    references = collections.OrderedDict()
    for mode, path in budget_files:
        for line in read_text(path).splitlines():
            command, clock, sides, delay, reference, ports = line.split("\t")
            references.setdefault(clock, reference)
    verdicts = []
    for path in slack_reports:
        last = read_text(path).splitlines()[-1]
        match = re.fullmatch(r"(PASS|FAIL): (\w+), largest difference ([\d.]+) ps \(at most ([\d.]+) ps\)", last)
        if not match:
            fail(f"{path} does not end in a verdict line")
        verdicts.append(f"{match.group(3)} ps at {match.group(2)}" + (" (over the limit)" if match.group(1) == "FAIL" else ""))
        limit = match.group(4)
    lines = ["The top's hand-off SDC counts every budget from "
             + " and ".join(f"``{pin}`` for {clock}" for clock, pin in references.items())
             + ". Timed from the hand-off files alone, each hand-off SDC gave the worst slacks of the project's own"
             + f" within {' and '.join(verdicts)} (``make handoff-check``, limit {limit} ps).", ""]
    return lines + list_table(["Mode", "Ports", "Dir", "Clock", "Max (ns)", "Min (ns)", "Max limit (ns)"], rows,
                              [8, 40, 6, 8, 8, 8, 22])


def glob(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."), name) is not None


# Scan chains

def scan_section(top_chains, path_chains, netlist):
    def chains(path):
        found = []
        for line in read_text(path).splitlines():
            words = line.split()
            if words[:1] == ["chain"]:
                found.append({"in": words[2], "out": words[3], "clock": words[4], "length": int(words[5])})
        if not found:
            fail(f"{path} lists no chains")
        return found

    top = chains(top_chains)
    partition = {chain["in"]: chain for chain in chains(path_chains)}
    owners = partition_scan_inputs(netlist)
    rows = []
    for port, (instance, pin) in sorted(owners.items(), key=lambda item: int(re.search(r"\d+", item[0]).group())):
        chain = partition.get(pin)
        if not chain:
            fail(f"{instance}/{pin} is not the head of a partition chain")
        rows.append([f"``{port}``", chain["clock"], instance, f"{pin} of the partition", thousands(chain["length"])])
    for chain in top:
        rows.append([f"``{chain['in']}``", chain["clock"], "ics_top", "the top's own", thousands(chain["length"])])
    rows.sort(key=lambda row: int(re.search(r"\[(\d+)\]", row[0]).group(1)))
    if len(rows) != len(set(row[0] for row in rows)):
        fail("a scan input heads two chains")
    heads = {row[0] for row in rows}
    width = max(int(re.search(r"\[(\d+)\]", head).group(1)) for head in heads) + 1
    if len(heads) != width:
        fail(f"{width - len(heads)} scan inputs head no chain that the netlist or the chain lists show")
    return list_table(["Scan in", "Clock", "Owner", "Chain", "Flip-flops"], rows, [14, 8, 12, 24, 12])


def partition_scan_inputs(netlist):
    """Follow each scan_in port through buffers and inverter pairs to a partition's scan_in pin."""
    text = read_text(netlist)
    loads = collections.defaultdict(list)
    outputs = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, instance, body = match.groups()
        instance = instance.lstrip("\\")
        for pin, nets in re.findall(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", body, re.S):
            nets = [net.strip().lstrip("\\").strip() for net in nets.strip().strip("{}").split(",")]
            nets.reverse()
            for index, net in enumerate(nets):
                pin_name = f"{pin}[{index}]" if len(nets) > 1 else pin
                if pin in ("X", "Y"):
                    outputs[instance] = net
                else:
                    loads[net].append((cell, instance, pin_name))
    owners = {}
    for port in [net for net in loads if re.fullmatch(r"scan_in\[\d+\]", net)]:
        frontier = [(port, 0)]
        seen = set()
        while frontier:
            net, inverted = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, instance, pin in loads[net]:
                if re.match(r"sg13g2_(buf|dlygate)", cell) and instance in outputs:
                    frontier.append((outputs[instance], inverted))
                elif re.match(r"sg13g2_inv_", cell) and instance in outputs:
                    frontier.append((outputs[instance], inverted ^ 1))
                elif cell == "ics_path" and pin.startswith("scan_in"):
                    if inverted:
                        fail(f"{port} reaches {instance}/{pin} inverted")
                    owners[port] = (instance, pin)
    return owners


# Exceptions

KIND_WORDS = {"port": "ports", "data": "register data pins", "reset": "register reset pins",
              "memory": "SRAM pins", "block": "partition pins"}
VERDICT_WORDS = {"crossing": "crossings", "reset": "from a reset input", "test": "scan outputs",
                 "shifted": "into data inputs of scan flops that shift"}


def exception_section(reports, signoff_reports):
    lines = []
    for level in ("ics_top", "ics_path"):
        rows = []
        summary = []
        added = 0
        for mode in ("func", "shift"):
            path = reports[(level, mode)]
            entries = [line.split("\t") for line in read_text(path).splitlines()]
            totals = {}
            for kind, where, count, kinds, verdicts, text in entries:
                counts = dict(item.split("=") for item in kinds.split(",") if item)
                described = ", ".join(f"{int(number):,} {KIND_WORDS[name]}" for name, number in counts.items())
                verdict = ", ".join(VERDICT_WORDS[item.split("=")[0]] for item in verdicts.split(",") if item)
                if kind in ("case", "exception"):
                    where_text = where.replace(".sdc:", ".sdc, line ")
                    rows.append([mode, f"``{text}`` ({where_text})", f"{int(count):,}",
                                 (described or "none") + (f"; {verdict}" if verdict else "")])
                if kind == "exception":
                    added += int(count)
                if kind == "reset_input":
                    rows.append([mode, f"no exception: all that ``{where}`` reaches", f"{int(count):,}", described])
                totals[kind] = int(count)
            for kind in ("timed", "excepted", "untimed"):
                if kind not in totals:
                    fail(f"{path} has no {kind} count")
            summary.append(f"In {mode}, {totals['excepted']:,} of {totals['timed']:,} timed endpoints are excepted, "
                           f"and exceptions leave {totals['untimed']:,} untimed.")
        figures = json.loads(read_text(signoff_reports[level]))["figures"]
        for key in ("timed_endpoints", "excepted_endpoints"):
            if key not in figures:
                fail(f"{signoff_reports[level]} has no {key}")
        lines += [f"**{level}.** {' '.join(summary)} The exception rows add up to {added:,} over both modes. "
                  f"The sign-off of the same layout recorded {figures['timed_endpoints']:,} timed and "
                  f"{figures['excepted_endpoints']:,} excepted endpoints over both modes.", ""]
        lines += list_table(["Mode", "Exception or case setting", "Endpoints", "Endpoints are"], rows,
                            [8, 52, 10, 30]) + [""]
    return lines[:-1]


# Open items

def open_section(signoff_reports, em_reports):
    lines = []
    for level, path in signoff_reports.items():
        report = json.loads(read_text(path))
        items = [(name, item) for name, check in report["checks"].items() for item in check["items"]
                 if item["status"] != "pass"]
        lines.append(f"- {level}: the sign-off's verdict is SIGNOFF {report.get('verdict', '')}, "
                     + ("with no item open." if not items else f"with {len(items)} item{'s' if len(items) > 1 else ''} open:"))
        if items:
            lines.append("")
            for name, item in items:
                lines.append(f"  - {name} ({item['name']}): {item['text'].split(';')[0].strip()}")
            lines.append("")
    for level, path in em_reports.items():
        last = [line for line in read_text(path).splitlines() if line.startswith("em:")]
        if not last:
            fail(f"{path} has no verdict line")
        lines.append(f"- {level}: the project's electromigration check reports ``{last[-1]}``.")
    return lines


# Splice a block into a document between its markers

def splice(document, name, body, note):
    text = read_text(document)
    start = f".. generated-start: {name}"
    end = f".. generated-end: {name}"
    pattern = re.compile(rf"^{re.escape(start)}.*?^{re.escape(end)}$", re.M | re.S)
    if not pattern.search(text):
        return False
    block = "\n".join([start, "", note, ""] + body + ["", end])
    with open(document, "w") as handle:
        handle.write(pattern.sub(lambda _: block, text))
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--doc", action="append", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--ir", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--budgets", action="append", required=True, help="MODE=FILE")
    parser.add_argument("--exceptions", action="append", required=True, help="LEVEL.MODE=FILE")
    parser.add_argument("--chains", nargs=2, required=True, metavar=("TOP", "PARTITION"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--signoff-path", required=True, help="the partition's sign-off report")
    parser.add_argument("--em", action="append", required=True, help="LEVEL=REPORT")
    parser.add_argument("--slack", action="append", required=True, help="report of make handoff-check")
    args = parser.parse_args()

    reports = {}
    for item in args.exceptions:
        key, _, path = item.partition("=")
        reports[tuple(key.split("."))] = path
    budgets = [tuple(item.split("=", 1)) for item in args.budgets]

    source = f"run {args.run} (commit {args.commit})"
    blocks = {
        "exceptions": (exception_section(reports, {"ics_top": args.signoff, "ics_path": args.signoff_path}),
                       f"Generated by ``make doc-tables`` (``flow/handoff/doc_tables.py``) from the counts of ``make "
                       f"exceptions`` on the final databases of {source}."),
        "pins": (pin_table(args.lef),
                 f"Generated by ``make doc-tables`` (``flow/handoff/doc_tables.py``) from the hand-off LEF of {source}."),
        "supply": (supply_section(args.lef, args.config, args.signoff, args.ir),
                   f"Generated by ``make doc-tables`` (``flow/handoff/doc_tables.py``) from the hand-off LEF and "
                   f"the sign-off's static IR results, both of {source}."),
        "clock": (clock_section(args.lef, args.signoff, args.clock),
                  f"Generated by ``make doc-tables`` (``flow/handoff/doc_tables.py``) from the hand-off LEF, the "
                  f"clock check and the sign-off of {source}."),
        "budgets": (budget_section(budgets, args.limits, args.config, args.slack),
                    f"Generated by ``make doc-tables`` (``flow/handoff/doc_tables.py``) from the hand-off SDC of "
                    f"{source}, the locked limits and the sign-off configuration."),
        "open": (open_section({"ics_top": args.signoff, "ics_path": args.signoff_path},
                              dict(item.split("=", 1) for item in args.em)),
                 f"Generated by ``make doc-tables`` (``flow/handoff/doc_tables.py``) from the sign-off reports and "
                 f"the electromigration check of {source}."),
        "scan": (scan_section(*args.chains, args.netlist),
                 f"Generated by ``make doc-tables`` (``flow/handoff/doc_tables.py``) from the chain lists and the "
                 f"routed netlist of {source}."),
    }
    placed = collections.Counter()
    for document in args.doc:
        for name, (body, note) in blocks.items():
            if splice(document, name, body, note):
                placed[name] += 1
                print(f"doc-tables: {name} written into {document}")
    missing = [name for name in blocks if placed[name] != 1]
    if missing:
        fail(f"no single place for {', '.join(missing)} in {', '.join(args.doc)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
