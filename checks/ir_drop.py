#!/usr/bin/env python3
# Static drop of both levels

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
FLIPPED = ("W", "E", "FW", "FE")


class CheckError(Exception):
    pass


def log(message):
    print(f"ir: {message}", flush=True)


def read_voltages(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    points = []
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != VOLTAGE_COLUMNS:
            raise CheckError(f"{path}: the columns are {header}, not {VOLTAGE_COLUMNS}")
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(VOLTAGE_COLUMNS):
                raise CheckError(f"{path} line {line}: {len(fields)} fields, not {len(VOLTAGE_COLUMNS)}")
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise CheckError(f"{path} line {line}: cannot read {','.join(fields)}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise CheckError(f"{path} line {line}: a value is not finite")
            points.append((fields[0].replace("\\", ""), x, y, volts))
    if not points:
        raise CheckError(f"{path}: no voltages")
    return points


def read_power(run):
    path = Path(run) / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read the figures of {path}: {error}")
    power = figures.get("power_mw")
    if not isinstance(power, (int, float)) or not power > 0:
        raise CheckError(f"{path} gives no workload power (power_mw is {power})")
    return power


# Count the feed points of each net in a sign-off configuration and the files it includes
def read_sources(path, seen=None):
    seen = seen or set()
    if path in seen:
        return {}
    seen.add(path)
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    sources = {net: len(points) for net, points in config.get("power", {}).get("sources", {}).items()}
    included = config.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        sources.update(read_sources(other, seen))
    return sources


def net_drops(points, supply, ground):
    drops = []
    for instance, x, y, volts in points:
        if volts < -1e-9 or volts > supply + 1e-9:
            raise CheckError(f"{instance} at ({x:.2f}, {y:.2f}) is at {volts} V, outside 0 to {supply} V")
        drops.append((volts if ground else supply - volts, instance, x, y))
    return drops


# Read the placed blocks of the top and their sizes, for the outlines of the map
def read_blocks(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size and re.search(r"\bCLASS\s+BLOCK\b", body):
                sizes[name] = (float(size[1]), float(size[2]))
    try:
        text = Path(def_path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {def_path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        raise CheckError(f"{def_path} has no units, die area or components")
    scale = float(units[1])
    blocks = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section[1]):
        if master in sizes:
            width, height = sizes[master]
            if orient in FLIPPED:
                width, height = height, width
            left, bottom = int(x) / scale, int(y) / scale
            blocks.append([name, master, left, bottom, left + width, bottom + height])
    die_box = [int(value) / scale for value in die.groups()]
    return die_box, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "RUN", "CONFIG"),
                        help="a level, its sign-off output folder and its sign-off configuration")
    parser.add_argument("--power-net", action="append", required=True)
    parser.add_argument("--ground-net", action="append", required=True)
    parser.add_argument("--supply-volts", type=float, required=True)
    parser.add_argument("--load", type=float, required=True, help="factor on the workload's current")
    parser.add_argument("--limit-pct", type=float, required=True, help="limit of the sum of both levels at that load")
    parser.add_argument("--map-level", required=True, help="level whose drop is mapped")
    parser.add_argument("--def", dest="def_path", required=True, help="layout of the mapped level")
    parser.add_argument("--lef", nargs="*", default=[], help="abstracts of the mapped level's blocks")
    parser.add_argument("--bin-um", type=float, default=10.0)
    parser.add_argument("--map", required=True, help="file for the map's data")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    nets = [(net, False) for net in options.power_net] + [(net, True) for net in options.ground_net]
    supply_mv = 1000 * options.supply_volts
    lines = []
    verdict = "FAIL"
    try:
        # Take each rail's worst drop from the voltages of every cell's supply pin
        levels = {}
        for name, run, config in options.level:
            power = read_power(run)
            sources = read_sources(config)
            drops = {}
            for net, ground in nets:
                path = Path(run) / "ir" / f"{net}.voltage.csv"
                log(f"reading {path}")
                drops[net] = net_drops(read_voltages(path), options.supply_volts, ground)
                if max(drops[net])[0] <= 0:
                    raise CheckError(f"{path} shows no drop at {power:.1f} mW")
            levels[name] = (run, power, sources, drops)

        lines.append(f"static drop at the workload, {options.supply_volts:g} V supply, from the whole sign-off runs")
        lines.append(f"  {'level':<10} {'run':<24} {'power':>10}  {'fed at':<22}" +
                     "".join(f"  {net + ' drop':>18}" for net, _ in nets))
        for name, (run, power, sources, drops) in levels.items():
            feeds = ", ".join(f"{sources[net]} {net}" for net, _ in nets if net in sources)
            feeds = f"{feeds} points" if feeds else "its block pins"
            row = f"  {name:<10} {run:<24} {power:>7.2f} mW  {feeds:<22}"
            for net, _ in nets:
                worst = max(drops[net])[0] * 1000
                row += f"  {worst:>7.3f} mV {100 * worst / supply_mv:>6.3f}%"
            lines.append(row)

        lines.append("  worst places")
        for name, (run, power, sources, drops) in levels.items():
            for net, _ in nets:
                volts, instance, x, y = max(drops[net])
                lines.append(f"    {name:<10} {net:<4} {1000 * volts:7.3f} mV at ({x:.2f}, {y:.2f}) {instance}")

        # Add the levels and scale to the load
        failures = []
        total_row = f"  {'sum of both levels':<60}"
        load_row = f"  {f'sum at {options.load:g} times the workload':<60}"
        limit_mv = options.limit_pct * supply_mv / 100
        for net, _ in nets:
            total = sum(1000 * max(drops[net])[0] for _, _, _, drops in levels.values())
            loaded = options.load * total
            total_row += f"  {total:>7.3f} mV {100 * total / supply_mv:>6.3f}%"
            load_row += f"  {loaded:>7.3f} mV {100 * loaded / supply_mv:>6.3f}%"
            if loaded > limit_mv:
                failures.append(f"{net} {100 * loaded / supply_mv:.3f}%")
        lines += [total_row, load_row, f"  {'limit':<60}  {limit_mv:>7.3f} mV {options.limit_pct:>6.3f}%"]
        worst_pct = max(options.load * sum(100 * max(drops[net])[0] / options.supply_volts
                                           for _, _, _, drops in levels.values()) for net, _ in nets)
        verdict = "FAIL" if failures else "PASS"
        lines.append(f"ir: {verdict}, " + ("over the limit: " + ", ".join(failures) + ", " if failures else "")
                     + f"worst rail {worst_pct:.3f}% of the supply at {options.load:g} times the workload against "
                     f"{options.limit_pct:g}%")

        # Bin the mapped level's drops for its picture
        if options.map_level not in levels:
            raise CheckError(f"{options.map_level} is not one of the levels")
        run, power, _, drops = levels[options.map_level]
        die, blocks = read_blocks(options.def_path, options.lef)
        panels = {}
        block_names = {block[0] for block in blocks}
        for net, _ in nets:
            bins = {}
            for volts, instance, x, y in drops[net]:
                if instance in block_names:
                    continue
                key = (int((x - die[0]) // options.bin_um), int((y - die[1]) // options.bin_um))
                bins[key] = max(bins.get(key, 0.0), 1000 * volts)
            panels[net] = [[column, row, value] for (column, row), value in sorted(bins.items())]
        Path(options.map).parent.mkdir(parents=True, exist_ok=True)
        Path(options.map).write_text(json.dumps({
            "title": f"{options.map_level} static drop at {power:.1f} mW, from the sign-off run in {run}",
            "die": die, "bin_um": options.bin_um, "nets": panels, "blocks": blocks}))
        log(f"{sum(len(panel) for panel in panels.values())} bins and {len(blocks)} blocks written to {options.map}")
    except CheckError as error:
        verdict = "FAIL"
        lines.append(f"ir: FAIL, {error}")

    text = "\n".join(lines)
    print(text, flush=True)
    Path(options.report).parent.mkdir(parents=True, exist_ok=True)
    Path(options.report).write_text(text + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
