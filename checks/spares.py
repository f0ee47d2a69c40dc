#!/usr/bin/env python3
# Spare cell check

import argparse
import math
import os
import re
import shutil
import sys
import time
from collections import Counter
from dataclasses import dataclass, field

# Members of a spare group: master, inputs tied low, output left open
GROUP = {
    "nand2_0": ("sg13g2_nand2_1", ("A", "B"), "Y"),
    "nand2_1": ("sg13g2_nand2_1", ("A", "B"), "Y"),
    "nor2_0": ("sg13g2_nor2_1", ("A", "B"), "Y"),
    "nor2_1": ("sg13g2_nor2_1", ("A", "B"), "Y"),
    "inv_0": ("sg13g2_inv_1", ("A",), "Y"),
    "inv_1": ("sg13g2_inv_1", ("A",), "Y"),
    "mux2": ("sg13g2_mux2_1", ("A0", "A1", "S"), "X"),
    "aoi21": ("sg13g2_a21oi_1", ("A1", "A2", "B1"), "Y"),
    "oai21": ("sg13g2_o21ai_1", ("A1", "A2", "B1"), "Y"),
    "buf4": ("sg13g2_buf_4", ("A",), "X"),
    "flop": ("sg13g2_sdfrbpq_1", ("D",), "Q"),
    "tie_0": ("sg13g2_tielo", (), "L_LO"),
    "tie_1": ("sg13g2_tielo", (), "L_LO"),
    "tie_2": ("sg13g2_tielo", (), "L_LO"),
}
# The flow leaves spare flops free for the tree and its repair, which may size one up
FLOP_MASTERS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
TIE_ROLES = ("tie_0", "tie_1", "tie_2")
TIE_PIN = "L_LO"
TIE_FANOUT = 8
SPARE_NAME = re.compile(r"^spare_(\d{3})_(\w+)$")

# Revision cells of the top
REVISION_NAME = re.compile(r"^revision_(\d+)\.u_tie_(hi|lo)$")
REVISION_MASTERS = {"hi": "sg13g2_tiehi", "lo": "sg13g2_tielo"}
REVISION_COUNT = 8

# Bars
DISTANCE_LIMIT_UM = 150.0
GROUP_SPREAD_LIMIT_UM = 40.0
SHARE_LIMIT = 0.05

# Clock and scan
CLOCK_PORTS = ("clk", "pclk")
CLOCK_GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
CLOCK_GATE_INPUT = "CLK"
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
SCAN_ENABLE_PORT = "scan_en"
SCAN_OUT_PORT = re.compile(r"^scan_out(\[\d+\])?$")
SCAN_PATH_CELL = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
FILLER = re.compile(r"^sg13g2_(fill|decap)_")

ITEM_NAMES = ("spare distance", "group completeness and wiring", "spare flop clock and reset", "spare count",
              "GDS references", "revision cells")


class Unjudged(Exception):
    pass


class FormatError(Exception):
    pass


def fits(role, master):
    return master in FLOP_MASTERS if role == "flop" else master == GROUP[role][0]


def plain(name):
    return name.replace("\\", "")


def number(value):
    return f"{value:,}"


# LEF

@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    def is_block(self):
        return self.kind.startswith("BLOCK")

    def is_standard(self):
        return self.kind.startswith("CORE")

    def is_flop(self):
        return self.pins.get("CLK") == "INPUT" and self.pins.get("Q") == "OUTPUT"


LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;"]+')


def read_lef(path, masters):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    tokens = LEF_TOKEN.findall(text)
    position = 0
    found = 0
    try:
        while position < len(tokens):
            if tokens[position] == "PROPERTYDEFINITIONS":
                while tokens[position:position + 2] != ["END", "PROPERTYDEFINITIONS"]:
                    position += 1
                position += 2
                continue
            if tokens[position] != "MACRO":
                position += 1
                continue
            master = Master(tokens[position + 1])
            position += 2
            pin = None
            while not (tokens[position] == "END" and tokens[position + 1] == master.name):
                word = tokens[position]
                if word == "PIN":
                    pin = tokens[position + 1]
                    master.pins[pin] = ""
                    position += 2
                elif word == "END" and pin is not None and tokens[position + 1] == pin:
                    pin = None
                    position += 2
                elif word in ("PORT", "OBS"):
                    position = skip_shapes(tokens, position + 1)
                elif word == "END":
                    position += 2
                else:
                    end = tokens.index(";", position)
                    words = tokens[position:end]
                    position = end + 1
                    if word == "CLASS" and pin is None:
                        master.kind = " ".join(words[1:]).upper()
                    elif word == "SIZE" and pin is None:
                        master.width, master.height = float(words[1]), float(words[3])
                    elif word == "DIRECTION" and pin is not None:
                        master.pins[pin] = words[1].upper()
            position += 2
            masters[master.name] = master
            found += 1
    except (IndexError, ValueError):
        raise FormatError(f"{path}: cannot parse near '{' '.join(tokens[position:position + 4])}'")
    return found


def read_technology(path):
    """Routing layers named by the technology LEF, which the DEF's units must fit."""
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*$\s*TYPE\s+ROUTING\s*;", text, flags=re.M)
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)\s*;", text)
    if not layers or not units:
        raise FormatError(f"{path}: no routing layers or database units, not a technology LEF")
    return layers, int(units.group(1))


def skip_shapes(tokens, position):
    while tokens[position] != "END":
        position = tokens.index(";", position) + 1
    return position + 1


# DEF

@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"
    line: int = 0


ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
DEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;"]+')
DEF_SKIPPED = ("VIAS", "SPECIALNETS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "SCANCHAINS",
               "FILLS", "STYLES", "PINPROPERTIES", "SLOTS", "COMPONENTMASKSHIFT", "BLOCKAGES")
DEF_IGNORED = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY", "DIEAREA")


class Design:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.name = None
        self.dbu = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.pin_net = {}
        self.read()
        self.link()

    def fail(self, line, message):
        raise FormatError(f"{self.path} line {line}: {message}")

    def read(self):
        section = None
        skipping = None
        counts = {}
        words = []
        start = 0
        options = False
        ended = False
        with open(self.path) as handle:
            for line_number, text in enumerate(handle, 1):
                if skipping:
                    if text.split() == ["END", skipping]:
                        skipping = None
                    continue
                stripped = text.strip()
                if not stripped or stripped.startswith("#"):
                    continue

                # Skip a net's routing, which follows its first option and runs to the statement's end
                if options and '"' not in stripped and ";" not in stripped[:-1]:
                    if stripped.endswith(";"):
                        self.read_member(section, words, start)
                        words = []
                        options = False
                    continue
                tokens = DEF_TOKEN.findall(stripped)
                if not words and tokens[0] in DEF_SKIPPED:
                    skipping = tokens[0]
                    continue
                if not words and tokens[0] == "END":
                    if len(tokens) != 2:
                        self.fail(line_number, f"cannot parse '{stripped}'")
                    if tokens[1] == "DESIGN":
                        ended = True
                    elif tokens[1] == section:
                        section = None
                    else:
                        self.fail(line_number, f"unexpected '{stripped}'")
                    continue
                for token in tokens:
                    if not words:
                        start = line_number
                    if token == ";":
                        if section:
                            self.read_member(section, words, start)
                        elif words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                            section = words[0]
                            counts[section] = int(words[1])
                        else:
                            self.read_header(words, start)
                        words = []
                        options = False
                        continue
                    words.append(token)
                    if section == "NETS" and token == "+" and self.outside_parentheses(words):
                        options = True
        if words:
            self.fail(start, f"statement '{' '.join(words[:4])}' has no end")
        if not ended:
            raise FormatError(f"{self.path}: no END DESIGN, the file is cut short")
        if self.dbu is None or self.name is None:
            raise FormatError(f"{self.path}: no DESIGN or UNITS")
        found = {"COMPONENTS": len(self.components), "PINS": len(self.pins), "NETS": len(self.nets)}
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in counts:
                raise FormatError(f"{self.path}: no {name} section")
            if found[name] != counts[name]:
                raise FormatError(f"{self.path}: {name} declares {counts[name]} and holds {found[name]}")

    @staticmethod
    def outside_parentheses(words):
        return words.count("(") == words.count(")")

    def read_header(self, words, line):
        keyword = words[0]
        try:
            if keyword == "DESIGN":
                self.name = words[1]
            elif keyword == "UNITS":
                self.dbu = int(words[3])
            elif keyword == "ROW":
                count_x, step_x = 1, 0
                if len(words) > 10 and words[6] == "DO" and words[10] == "STEP":
                    count_x, step_x = int(words[7]), int(words[11])
                self.rows.append((words[1], words[2], int(words[3]), int(words[4]), words[5], count_x, step_x))
            elif keyword not in DEF_IGNORED:
                self.fail(line, f"unknown statement {keyword}")
        except (IndexError, ValueError):
            self.fail(line, f"cannot parse '{' '.join(words[:8])}'")

    def read_member(self, section, words, line):
        if not words or words[0] != "-":
            self.fail(line, f"cannot parse '{' '.join(words[:6])}' in {section}")
        try:
            if section == "COMPONENTS":
                self.read_component(words, line)
            elif section == "PINS":
                self.read_pin(words, line)
            else:
                self.read_net(words, line)
        except (IndexError, ValueError) as error:
            self.fail(line, f"cannot parse '{' '.join(words[:8])}' ({error})")

    def read_component(self, words, line):
        component = Component(words[1], words[2], line=line)
        index = 3
        while index < len(words):
            if words[index] != "+":
                raise ValueError(words[index])
            keyword = words[index + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTS:
                    raise ValueError(keyword)
                component.status = keyword
                component.x, component.y = int(words[index + 3]), int(words[index + 4])
                component.orient = words[index + 6]
                index += 7
            else:
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
        if component.name in self.components:
            self.fail(line, f"component {component.name} twice")
        self.components[component.name] = component

    def read_pin(self, words, line):
        name = words[1]
        net = None
        direction = ""
        for index, word in enumerate(words):
            if word == "+" and words[index + 1] == "NET":
                net = words[index + 2]
            elif word == "+" and words[index + 1] == "DIRECTION":
                direction = words[index + 2]
        self.pins[name] = (net, direction)

    def read_net(self, words, line):
        name = words[1]
        if name == "MUSTJOIN":
            self.fail(line, "MUSTJOIN nets are not read")
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            if end - index < 3:
                raise ValueError("connection")
            connections.append((words[index + 1], words[index + 2]))
            index = end + 1
        if index < len(words) and words[index] != "+":
            raise ValueError(words[index])
        if name in self.nets:
            self.fail(line, f"net {name} twice")
        self.nets[name] = connections

    def link(self):
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if pin not in self.pins:
                        raise FormatError(f"{self.path}: net {net} names no pin {pin}")
                    continue
                component = self.components.get(instance)
                if component is None:
                    raise FormatError(f"{self.path}: net {net} names no component {instance}")
                master = self.master(component)
                if pin not in master.pins:
                    raise FormatError(f"{self.path}: net {net} names pin {pin}, which {master.name} lacks")
                self.pin_net[(instance, pin)] = net

    # Placed geometry

    def master(self, component):
        master = self.masters.get(component.master)
        if master is None:
            raise FormatError(f"no LEF for master {component.master} of {component.name}")
        return master

    def size(self, component):
        master = self.master(component)
        width, height = round(master.width * self.dbu), round(master.height * self.dbu)
        return (height, width) if component.orient in ("E", "W", "FE", "FW") else (width, height)

    def centre(self, component):
        width, height = self.size(component)
        return (component.x + width / 2) / self.dbu, (component.y + height / 2) / self.dbu

    def box(self, component):
        width, height = self.size(component)
        return (component.x, component.y, component.x + width, component.y + height)

    # Connectivity

    def drivers(self, net):
        found = []
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if self.pins[pin][1] in ("INPUT", "INOUT"):
                    found.append((instance, pin))
            elif self.master(self.components[instance]).pins[pin] in ("OUTPUT", "INOUT"):
                found.append((instance, pin))
        return found

    def loads(self, net, driver):
        return [connection for connection in self.nets.get(net, []) if connection != driver]

    def trace(self, instance, pin, through_gates):
        """Follow a pin's net back through buffers and inverters (and clock gates, if asked) to its source."""
        net = self.pin_net.get((instance, pin))
        if net is None:
            return Trace(None, None, "unconnected")
        result = Trace(net, None, "")
        seen = set()
        while True:
            if net in seen:
                result.stop = f"loop at net {net}"
                return result
            seen.add(net)
            drivers = self.drivers(net)
            if not drivers:
                result.stop = f"net {net} has no driver"
                return result
            if len(drivers) > 1:
                result.stop = f"net {net} has {len(drivers)} drivers"
                return result
            driver, driver_pin = drivers[0]
            result.source = net
            if driver == "PIN":
                result.port = driver_pin
                return result
            master = self.components[driver].master
            if BUFFER.match(master) or INVERTER.match(master):
                result.stages += 1
                result.inversions += 1 if INVERTER.match(master) else 0
                following = "A"
            elif through_gates and master in CLOCK_GATES:
                result.gates.append(driver)
                following = CLOCK_GATE_INPUT
            else:
                result.driver = f"{driver} {driver_pin} ({master})"
                return result
            net = self.pin_net.get((driver, following))
            if net is None:
                result.stop = f"{driver} {following} is unconnected"
                return result


@dataclass
class Trace:
    leaf: str
    port: str
    stop: str
    source: str = None
    driver: str = None
    stages: int = 0
    inversions: int = 0
    gates: list = field(default_factory=list)

    def origin(self):
        if self.port:
            return f"port {self.port}"
        return self.driver or self.stop

    def key(self):
        return (self.source, self.port or self.driver or self.stop, self.inversions % 2)


# Spare groups

@dataclass
class Group:
    number: str
    members: dict = field(default_factory=dict)
    problems: list = field(default_factory=list)
    complete: bool = False
    centre: tuple = None


class Level:
    def __init__(self, design, level):
        self.design = design
        self.level = level
        self.spares = {}
        self.unnamed = []
        self.revisions = {}
        self.groups = {}
        for name, component in design.components.items():
            if name.startswith("spare_"):
                self.spares[name] = component
                match = SPARE_NAME.match(name)
                if not match or match.group(2) not in GROUP:
                    self.unnamed.append(name)
                    continue
                group = self.groups.setdefault(match.group(1), Group(match.group(1)))
                group.members[match.group(2)] = component
            elif REVISION_NAME.match(plain(name)):
                self.revisions[plain(name)] = component
        for group in self.groups.values():
            self.judge_members(group)

    def judge_members(self, group):
        missing = [role for role in GROUP if role not in group.members]
        if missing:
            group.problems.append(f"lacks {', '.join(missing)}")
        for role, component in group.members.items():
            master = GROUP[role][0]
            if not fits(role, component.master):
                group.problems.append(f"{component.name} is {component.master}, not {master}")
            if component.status == "UNPLACED":
                group.problems.append(f"{component.name} is not placed")
        if not group.problems:
            boxes = [self.design.box(component) for component in group.members.values()]
            dbu = self.design.dbu
            group.centre = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2 / dbu,
                            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2 / dbu)

            # A group serves a fix only while its members stand together
            for component in group.members.values():
                x, y = self.design.centre(component)
                spread = math.hypot(x - group.centre[0], y - group.centre[1])
                if spread > GROUP_SPREAD_LIMIT_UM:
                    group.problems.append(f"{component.name} stands {spread:.1f} um from the group's centre, "
                                          f"over {GROUP_SPREAD_LIMIT_UM:.0f}")
        group.complete = not group.problems

    def complete_groups(self):
        return [group for group in self.groups.values() if group.complete]

    def spare_flops(self):
        flops = [component for name, component in self.spares.items()
                 if name.endswith("_flop") and fits("flop", component.master)]
        return sorted(flops, key=lambda component: component.name)

    def measured_cells(self):
        cells = []
        for component in self.design.components.values():
            master = self.design.master(component)
            if not master.is_standard() or FILLER.match(component.master):
                continue
            if component.name in self.spares or plain(component.name) in self.revisions:
                continue
            if component.status == "UNPLACED":
                raise Unjudged(f"{component.name} is not placed")
            cells.append(component)
        return cells


# Nearest groups, found by bins

class Nearest:
    BIN_UM = 100.0

    def __init__(self, groups):
        self.bins = {}
        for group in groups:
            self.bins.setdefault(self.key(*group.centre), []).append(group)

    def key(self, x, y):
        return int(math.floor(x / self.BIN_UM)), int(math.floor(y / self.BIN_UM))

    def two(self, x, y):
        """The nearest and the second nearest group, with their distances."""
        if not self.bins:
            return []
        column, row = self.key(x, y)
        found = []
        ring = 0
        reach = max(max(abs(c - column), abs(r - row)) for c, r in self.bins)
        while ring <= reach:
            for c in range(column - ring, column + ring + 1):
                for r in range(row - ring, row + ring + 1):
                    if max(abs(c - column), abs(r - row)) != ring:
                        continue
                    for group in self.bins.get((c, r), []):
                        found.append((math.hypot(group.centre[0] - x, group.centre[1] - y), group.number))
            found.sort()
            found = found[:2]
            if len(found) == 2 and found[1][0] <= ring * self.BIN_UM:
                break
            ring += 1
        return found


def distances(level):
    nearest = Nearest(level.complete_groups())
    result = []
    for cell in level.measured_cells():
        x, y = level.design.centre(cell)
        result.append((cell, (x, y), nearest.two(x, y)))
    return result


# Items

def item_distance(level, report):
    measured = distances(level)
    if not measured:
        raise Unjudged("no standard cells to measure")
    groups = level.complete_groups()
    if not groups:
        report.append("No complete spare group, so no distance can be measured.")
        return False, f"no complete spare group among {number(len(measured))} cells"
    values = sorted((found[0][0], cell.name, centre, found[0][1]) for cell, centre, found in measured)
    worst = values[-1]
    over = [value for value in values if value[0] > DISTANCE_LIMIT_UM]

    # Percentiles and histogram
    def percentile(share):
        return values[min(len(values) - 1, int(share * len(values)))][0]
    report.append(f"{number(len(values))} cells measured to {len(groups)} complete groups")
    report.append("percentile  distance (um)")
    for share in (0.5, 0.9, 0.99):
        report.append(f"{100 * share:>9.0f}%  {percentile(share):9.1f}")
    report.append(f"{'max':>10}  {worst[0]:9.1f}")
    report.append("")
    report.append("distance (um)   cells")
    edges = [25 * step for step in range(1, 7)]
    low = 0
    for edge in edges:
        count = sum(1 for value in values if low < value[0] <= edge or (low == 0 and value[0] == 0))
        report.append(f"{low:>5} to {edge:<5} {count:>7}")
        low = edge
    report.append(f"{'over':>5} {edges[-1]:<8} {len(over):>7}")
    if over:
        report.append("")
        report.append(f"cells over {DISTANCE_LIMIT_UM:g} um (up to 20, farthest first)")
        for distance, name, centre, group in reversed(over[-20:]):
            report.append(f"  {name} at ({centre[0]:.1f}, {centre[1]:.1f}) {distance:.1f} um from group {group}")
    figure = (f"worst {worst[1]} at ({worst[2][0]:.1f}, {worst[2][1]:.1f}) um, {worst[0]:.1f} um from group "
              f"{worst[3]}; 50/90/99% at {percentile(0.5):.1f}/{percentile(0.9):.1f}/{percentile(0.99):.1f} um; "
              f"{len(over)} of {number(len(values))} cells over {DISTANCE_LIMIT_UM:g} um")
    return not over, figure


def item_wiring(level, report):
    design = level.design
    if not level.spares:
        return False, "no spare cells"
    problems = {}

    def problem(number_, text):
        problems.setdefault(number_, []).append(text)

    for name in level.unnamed:
        problem("---", f"{name} is no member of the group pattern")
    for group in sorted(level.groups.values(), key=lambda g: g.number):
        for text in group.problems:
            problem(group.number, text)
        ties = {}
        for role in TIE_ROLES:
            tie = group.members.get(role)
            if tie is None or tie.master != GROUP[role][0]:
                continue
            net = design.pin_net.get((tie.name, TIE_PIN))
            loads = design.loads(net, (tie.name, TIE_PIN)) if net else []
            if net:
                ties[net] = tie
            if len(loads) > TIE_FANOUT:
                problem(group.number, f"{tie.name} drives {len(loads)} pins, over {TIE_FANOUT}")
            inputs = {(group.members[r].name, p) for r in group.members if r not in TIE_ROLES
                      for p in GROUP[r][1]}
            strangers = [f"{i} {p}" for i, p in loads if (i, p) not in inputs]
            if strangers:
                problem(group.number, f"{tie.name} also drives {', '.join(strangers[:3])}")

        # Gate inputs on the group's own ties, outputs open
        for role, component in sorted(group.members.items()):
            if role in TIE_ROLES or not fits(role, component.master):
                continue
            _, inputs, output = GROUP[role]
            for pin in inputs:
                net = design.pin_net.get((component.name, pin))
                if net is None:
                    problem(group.number, f"{component.name} {pin} is unconnected")
                elif net not in ties:
                    drivers = ", ".join(f"{i} {p}" for i, p in design.drivers(net)) or "nothing"
                    problem(group.number, f"{component.name} {pin} on net {net} from {drivers}, "
                                          f"not a tie-low of group {group.number}")
            net = design.pin_net.get((component.name, output))
            loads = design.loads(net, (component.name, output)) if net else []
            if role == "flop":
                judge_scan(design, component, net, loads, lambda text: problem(group.number, text))
            elif loads:
                problem(group.number, f"{component.name} {output} drives {len(loads)} pins on net {net}")

    groups = len(level.groups)
    complete = len(level.complete_groups())
    report.append(f"{groups} groups, {complete} complete, {len(problems)} with problems")
    for number_ in sorted(problems):
        for text in problems[number_]:
            report.append(f"  group {number_}: {text}")
    figure = f"{groups} groups, {complete} complete, {sum(len(p) for p in problems.values())} problems"
    if problems:
        first = sorted(problems)[0]
        figure += f" (group {first}: {problems[first][0]})"
    return not problems and groups > 0, figure


def judge_scan(design, flop, net, loads, problem):
    # Follow the chain through the buffers and delay cells that hold repair puts on a scan path
    seen = set()
    while len(loads) == 1 and loads[0][0] != "PIN" and net not in seen:
        instance, pin = loads[0]
        if not SCAN_PATH_CELL.match(design.components[instance].master) or pin != "A":
            break
        seen.add(net)
        output = "X"
        net = design.pin_net.get((instance, output))
        loads = design.loads(net, (instance, output)) if net else []
    if len(loads) != 1:
        targets = ", ".join(f"{i} {p}" for i, p in loads[:3]) or "nothing"
        problem(f"{flop.name} Q drives {len(loads)} pins ({targets}), one scan input expected")
    else:
        instance, pin = loads[0]
        if instance == "PIN":
            if not SCAN_OUT_PORT.match(pin):
                problem(f"{flop.name} Q drives port {pin}, not a scan_out port")
        elif pin != "SCD" or not design.master(design.components[instance]).is_flop():
            problem(f"{flop.name} Q drives {instance} {pin}, not a flop's SCD")
    enable = design.trace(flop.name, "SCE", through_gates=False)
    if enable.port != SCAN_ENABLE_PORT or enable.inversions % 2:
        problem(f"{flop.name} SCE comes from {enable.origin()}, not port {SCAN_ENABLE_PORT}")
    data = design.pin_net.get((flop.name, "SCD"))
    if data is None or not design.drivers(data):
        problem(f"{flop.name} SCD is not driven")


def item_clock(level, report):
    design = level.design
    spares = level.spare_flops()
    if not spares:
        return False, "no spare flops"

    # Domain and reset source of every other flop
    sources = {}
    for component in design.components.values():
        if component.name in level.spares or not design.master(component).is_flop():
            continue
        clock = design.trace(component.name, "CLK", through_gates=True)
        if clock.port not in CLOCK_PORTS or clock.gates or clock.inversions % 2:
            continue
        reset = design.trace(component.name, "RESET_B", through_gates=False)
        sources.setdefault(clock.port, Counter())[reset.key()] += 1

    problems = []
    report.append(f"{'spare flop':<19} {'clock leaf net':<40} {'port':<5} {'stages':>6}  {'reset net':<16} reset source")
    for flop in spares:
        clock = design.trace(flop.name, "CLK", through_gates=True)
        reset = design.trace(flop.name, "RESET_B", through_gates=False)
        domain = clock.port if clock.port in CLOCK_PORTS else None
        if not domain:
            problems.append(f"{flop.name} clock from {clock.origin()}, not port {' or '.join(CLOCK_PORTS)}")
        if clock.gates:
            problems.append(f"{flop.name} clock passes the clock gate {clock.gates[0]}")
        if clock.inversions % 2:
            problems.append(f"{flop.name} clock is inverted")
        shared = ""
        if domain:
            counts = sources.get(domain)
            if not counts:
                problems.append(f"{flop.name}: no other flop with an ungated {domain} to compare its reset with")
            else:
                common, count = counts.most_common(1)[0]
                total = sum(counts.values())
                if reset.key() != common:
                    problems.append(f"{flop.name} reset from net {reset.source} ({reset.origin()}), while "
                                    f"{count} of {total} ungated {domain} flops take net {common[0]} ({common[1]})")
                else:
                    shared = f", as {count} of {total} ungated {domain} flops"
        report.append(f"{flop.name:<19} {str(clock.leaf):<40} {str(domain or '-'):<5} {clock.stages:>6}  "
                      f"{str(reset.leaf):<16} {reset.source} ({reset.origin()}){shared}")
    for text in problems:
        report.append(f"  {text}")
    ports = Counter(design.trace(flop.name, "CLK", through_gates=True).port for flop in spares)
    figure = f"{len(spares)} spare flops, {', '.join(f'{c} on {p}' for p, c in sorted(ports.items(), key=str))}"
    for port in CLOCK_PORTS:
        if port in sources:
            common, count = sources[port].most_common(1)[0]
            figure += f"; {port} reset net {common[0]} for {count} of {sum(sources[port].values())} other flops"
    if problems:
        figure += f"; {len(problems)} problems ({problems[0]})"
    return not problems, figure


def item_count(level, report):
    design = level.design
    placed = [c for c in design.components.values() if not FILLER.match(c.master)]
    spares = len(level.spares)
    kinds = Counter()
    for name in level.spares:
        match = SPARE_NAME.match(name)
        kinds[re.sub(r"_\d$", "", match.group(2)) if match else "other"] += 1
    report.append("type      cells")
    for kind, count in sorted(kinds.items()):
        report.append(f"{kind:<8} {count:>6}")
    report.append(f"{'total':<8} {spares:>6}")
    share = spares / len(placed) if placed else 0.0
    report.append(f"placed cells {number(len(placed))} with spares, {number(len(placed) - spares)} without, "
                  f"spares {100 * share:.2f}%")
    if not placed:
        raise Unjudged("no placed cells")
    types = f" ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))})" if kinds else ""
    figure = (f"{number(spares)} spares{types} of {number(len(placed))} placed cells, {number(len(placed) - spares)} without spares, "
              f"{100 * share:.2f}% against {100 * SHARE_LIMIT:g}%")
    if not spares:
        return False, figure + ", no spare cells"
    return share <= SHARE_LIMIT, figure


# GDS

TRANSFORMS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
              "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True)}


class Stream:
    def __init__(self, path, top_name):
        import klayout.db as db
        self.path = path
        self.db = db
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise FormatError(f"{path}: {error}")
        top = self.layout.cell(top_name)
        if top is None:
            raise FormatError(f"{path}: no cell {top_name}")
        if top.parent_cells():
            raise FormatError(f"{path}: {top_name} is not a top cell")
        self.references = {}
        for instance in top.each_inst():
            array = instance.cell_inst
            name = self.layout.cell(array.cell_index).name
            places = self.references.setdefault(name, Counter())
            if array.is_complex():
                transforms = []
                for complex_transform in array.each_cplx_trans():
                    if complex_transform.is_mag() or not complex_transform.is_ortho():
                        raise FormatError(f"{path}: a reference of {name} is scaled or turned off the grid")
                    transforms.append(complex_transform.s_trans())
            else:
                transforms = array.each_trans()
            for transform in transforms:
                places[(transform.angle, transform.is_mirror(), transform.disp.x, transform.disp.y)] += 1

    def place(self, design, component):
        return reference(design, component, self.layout.dbu)


def reference(design, component, gds_unit):
    """The reference that the DEF's placement makes of a cell, as angle, mirror and origin in GDS units."""
    master = design.master(component)
    angle, mirror = TRANSFORMS[component.orient]
    width, height = round(master.width * design.dbu), round(master.height * design.dbu)

    # Turn the cell's outline about its origin, then move its lower left corner onto the DEF's point
    corners = [(0, 0), (width, 0), (0, height), (width, height)]
    turned = []
    for x, y in corners:
        y = -y if mirror else y
        for _ in range(angle):
            x, y = -y, x
        turned.append((x, y))
    scale = 1 / (design.dbu * gds_unit)
    x = (component.x - min(point[0] for point in turned)) * scale
    y = (component.y - min(point[1] for point in turned)) * scale
    return (angle, mirror, round(x), round(y))


def item_gds(level, report, stream):
    design = level.design
    if stream is None:
        raise Unjudged("no GDS read")
    wanted = list(level.spares.values()) + list(level.revisions.values())
    masters = sorted({c.master for c in wanted} | {GROUP[r][0] for r in GROUP} | set(FLOP_MASTERS)
                     | set(REVISION_MASTERS.values()))

    # Every spare and revision tie at its place
    remaining = {name: Counter(stream.references.get(name, Counter())) for name in masters}
    missing = []
    for component in sorted(wanted, key=lambda c: c.name):
        key = stream.place(design, component)
        if remaining[component.master][key] > 0:
            remaining[component.master][key] -= 1
        else:
            missing.append(component)
    for component in missing:
        report.append(f"  {plain(component.name)} ({component.master} {component.orient} at "
                      f"{component.x / design.dbu:.3f}, {component.y / design.dbu:.3f}) has no reference there")

    # Counts of those masters, DEF against GDS
    uneven = []
    report.append("master               DEF    GDS")
    for name in masters:
        in_def = sum(1 for c in design.components.values() if c.master == name)
        in_gds = sum(stream.references.get(name, Counter()).values())
        report.append(f"{name:<18} {in_def:>6} {in_gds:>6}")
        if in_def != in_gds:
            uneven.append(f"{name} {in_def} in DEF, {in_gds} in GDS")
    if not wanted:
        figure = f"no spare or revision cells in the DEF to find in the GDS cell {design.name}"
    else:
        figure = (f"{len(wanted) - len(missing)} of {len(wanted)} spare and revision cells found in place in "
                  f"the GDS cell {design.name}")
    if missing:
        figure += f", first missing {plain(missing[0].name)}"
    figure += f"; {len(masters) - len(uneven)} of {len(masters)} masters counted alike"
    if uneven:
        figure += f" ({'; '.join(uneven[:3])})"
    return bool(wanted) and not missing and not uneven, figure


def item_revisions(level, report, stream):
    design = level.design
    if level.level == "ics_path":
        if level.revisions:
            return False, f"{len(level.revisions)} revision cells in ics_path, whose VERSION bits sit in the top"
        return True, "ics_path holds no revision cells, as none belong there"
    if stream is None:
        raise Unjudged("no GDS read")
    problems = []
    report.append("bit  tie   master         in GDS  loads")
    found = 0
    for bit in range(REVISION_COUNT):
        for side in ("hi", "lo"):
            name = f"revision_{bit}.u_tie_{side}"
            component = level.revisions.get(name)
            if component is None:
                problems.append(f"{name} is not in the DEF")
                continue
            if component.master != REVISION_MASTERS[side]:
                problems.append(f"{name} is {component.master}, not {REVISION_MASTERS[side]}")
            placed = stream.references.get(component.master, Counter()).get(stream.place(design, component), 0)
            if not placed:
                problems.append(f"{name} has no reference in the GDS")
            else:
                found += 1
            pin = "L_HI" if side == "hi" else "L_LO"
            net = design.pin_net.get((component.name, pin))
            loads = len(design.loads(net, (component.name, pin))) if net else 0
            report.append(f"{bit:>3}  {side:<4}  {component.master:<14} {'yes' if placed else 'no':>6}  {loads:>5}")
    extra = sorted(name for name in level.revisions
                   if int(REVISION_NAME.match(name).group(1)) >= REVISION_COUNT)
    if extra:
        problems.append(f"{len(extra)} revision cells beyond bit {REVISION_COUNT - 1} ({', '.join(extra[:3])})")
    for text in problems:
        report.append(f"  {text}")
    count = Counter(REVISION_NAME.match(name).group(2) for name in level.revisions)
    figure = (f"{count['hi']} u_tie_hi and {count['lo']} u_tie_lo in the DEF, {found} of {2 * REVISION_COUNT} "
              f"found in the GDS")
    if problems:
        figure += f"; {problems[0]}"
    return not problems, figure


# Run

def read_inputs(args):
    if not os.path.isfile(args.tech_lef):
        raise FormatError(f"no technology LEF {args.tech_lef}")
    _, units = read_technology(args.tech_lef)
    masters = {}
    for path in args.lef:
        if not os.path.isfile(path):
            raise FormatError(f"no LEF {path}")
        if not read_lef(path, masters):
            raise FormatError(f"{path}: no MACRO")
    if not os.path.isfile(args.def_file):
        raise FormatError(f"no DEF {args.def_file}")
    started = time.time()
    design = Design(args.def_file, masters)
    print(f"spares: {args.def_file} read, {number(len(design.components))} components, "
          f"{number(len(design.nets))} nets, {time.time() - started:.1f} s", flush=True)
    if design.name != args.level:
        raise FormatError(f"{args.def_file} holds {design.name}, not {args.level}")
    if units % design.dbu:
        raise FormatError(f"{args.def_file} has {design.dbu} units a micron, which {units} in the LEF do not fit")
    for component in design.components.values():
        design.master(component)
    return Level(design, args.level)


def read_stream(args, design):
    if not os.path.isfile(args.gds):
        raise FormatError(f"no GDS {args.gds}")
    started = time.time()
    stream = Stream(args.gds, design.name)
    print(f"spares: {args.gds} read, {time.time() - started:.1f} s", flush=True)
    return stream


def run_check(args):
    """Judge every item and return the names of those that failed."""
    started = time.time()
    lines = [f"Spare cell check of {args.level}", f"DEF {args.def_file}", f"GDS {args.gds}",
             f"LEF {' '.join([args.tech_lef] + args.lef)}", ""]
    details = []
    results = []
    try:
        level = read_inputs(args)
    except (OSError, FormatError, Unjudged) as error:
        level = None
        results = [(name, False, f"cannot be judged, {error}") for name in ITEM_NAMES]
    if level:
        stream = None
        stream_error = None
        try:
            stream = read_stream(args, level.design)
        except (OSError, FormatError, ImportError) as error:
            stream_error = str(error)
        items = [(ITEM_NAMES[0], item_distance), (ITEM_NAMES[1], item_wiring), (ITEM_NAMES[2], item_clock),
                 (ITEM_NAMES[3], item_count),
                 (ITEM_NAMES[4], lambda lv, rp: item_gds(lv, rp, stream)),
                 (ITEM_NAMES[5], lambda lv, rp: item_revisions(lv, rp, stream))]
        for name, item in items:
            report = []
            try:
                if stream is None and name in ITEM_NAMES[4:] and not (name == ITEM_NAMES[5]
                                                                      and args.level == "ics_path"):
                    raise Unjudged(stream_error)
                passed, figure = item(level, report)
            except (Unjudged, FormatError) as error:
                passed, figure = False, f"cannot be judged, {error}"
            results.append((name, passed, figure))
            details.append((name, report))
    return conclude(args, args.level, lines, results, [], details, started)


def conclude(args, label, lines, results, records, details, started):
    """Print and write each item's line and the verdict, and return the names of the items that failed."""
    for name, passed, figure in results:
        line = f"{'PASS' if passed else 'FAIL'} {name}: {figure}"
        print(line, flush=True)
        lines.append(line)
    for name, made, figure in records:
        line = f"{'RECORD' if made else 'FAIL'} {name}: {figure}"
        print(line, flush=True)
        lines.append(line)
    failed = [name for name, passed, _ in results + records if not passed]
    judged = [name for name in failed if name in {result[0] for result in results}]
    verdict = f"spares: {label} {len(results) - len(judged)} of {len(results)} items pass"
    if len(failed) > len(judged):
        verdict += f", {len(failed) - len(judged)} records not made"
    verdict += f", {'PASS' if not failed else 'FAIL'} ({time.time() - started:.1f} s)"
    print(verdict, flush=True)
    lines += ["", verdict]
    for name, report in details:
        if report:
            lines += ["", name[0].upper() + name[1:], "-" * len(name)] + report
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"spares: report {args.report}", flush=True)
    return failed


# Self-test on a copy with one group removed

class DefText:
    """A DEF as lines, with its components and nets open to small edits."""

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.components = {}
        self.nets = {}
        self.headers = {}
        self.ends = {}
        section = None
        index = 0
        while index < len(self.lines):
            words = self.lines[index].split()
            if words[:1] in (["COMPONENTS"], ["NETS"]) and section is None:
                section = words[0]
                self.headers[section] = index
            elif words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
                self.ends[words[1]] = index
                section = None
            elif section == "COMPONENTS" and words[:1] == ["-"]:
                if not self.lines[index].rstrip().endswith(";"):
                    raise FormatError(f"{path} line {index + 1}: a component over several lines")
                self.components[words[1]] = index
            elif section == "NETS" and words[:1] == ["-"]:
                start = index
                while not self.lines[index].rstrip().endswith(";"):
                    index += 1
                self.nets[words[1]] = (start, index)
            index += 1
        if set(self.headers) != {"COMPONENTS", "NETS"} or set(self.ends) != {"COMPONENTS", "NETS"}:
            raise FormatError(f"{path}: no COMPONENTS or NETS section")
        self.deleted = set()
        self.added_components = []
        self.added_nets = {}
        self.edited = {}
        self.pin_net = None

    def statement(self, net):
        start, end = self.nets[net]
        return "\n".join(self.lines[start:end + 1])

    def split(self, net):
        """A net's connections and the rest of its statement."""
        if net in self.edited:
            return self.edited[net]
        if net in self.added_nets:
            return self.added_nets[net]
        text = self.statement(net)
        depth = 0
        cut = len(text)
        for match in re.finditer(r"[()]|(?<=\s)\+(?=\s)|;", text):
            token = match.group(0)
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif depth == 0:
                cut = match.start()
                break
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", text[:cut])
        return connections, text[cut:]

    def set_net(self, net, connections, rest=None):
        if net in self.added_nets:
            self.added_nets[net] = (connections, rest or self.added_nets[net][1])
        else:
            self.edited[net] = (connections, rest if rest is not None else self.split(net)[1])
        if self.pin_net is not None:
            for connection in connections:
                self.pin_net[connection] = net

    def net_of(self, instance, pin):
        if self.pin_net is None:
            self.pin_net = {}
            for net in list(self.nets) + list(self.added_nets):
                for connection in self.split(net)[0]:
                    self.pin_net[connection] = net
        return self.pin_net.get((instance, pin))

    def disconnect(self, instance, pin):
        net = self.net_of(instance, pin)
        if net is None:
            return None
        connections, rest = self.split(net)
        self.set_net(net, [c for c in connections if c != (instance, pin)], rest)
        del self.pin_net[(instance, pin)]
        return net

    def connect(self, instance, pin, net):
        self.disconnect(instance, pin)
        if net not in self.nets and net not in self.added_nets:
            self.added_nets[net] = ([], "+ USE SIGNAL ;")
        connections, rest = self.split(net)
        self.set_net(net, connections + [(instance, pin)], rest)

    def remove_net(self, net):
        for connection in self.split(net)[0]:
            if self.pin_net is not None:
                self.pin_net.pop(connection, None)
        if net in self.added_nets:
            del self.added_nets[net]
        else:
            start, end = self.nets[net]
            self.deleted.update(range(start, end + 1))
            self.edited.pop(net, None)

    def move_component(self, name, dx, dy):
        index = self.components[name]
        match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", self.lines[index])
        moved = f"( {int(match.group(1)) + dx} {int(match.group(2)) + dy} )"
        self.lines[index] = self.lines[index][:match.start()] + moved + self.lines[index][match.end():]

    def set_master(self, name, master):
        index = self.components[name]
        words = self.lines[index].split()
        self.lines[index] = self.lines[index].replace(f" {words[2]} ", f" {master} ", 1)

    def add_component(self, name, master, x, y, orient):
        self.added_components.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")

    def remove_component(self, name):
        """Remove a component, its connections, and every net left with none."""
        self.deleted.add(self.components.pop(name))
        self.net_of(name, "")
        for connection in [c for c in self.pin_net if c[0] == name]:
            net = self.disconnect(*connection)
            if not self.split(net)[0]:
                self.remove_net(net)

    def write(self, path):
        starts = {start: net for net, (start, _) in self.nets.items() if net in self.edited}
        components = len(self.components) + len(self.added_components)
        nets = len([net for net in self.nets if self.nets[net][0] not in self.deleted]) + len(self.added_nets)
        output = []
        skipped = set(self.deleted)
        for index, line in enumerate(self.lines):
            if index == self.ends["COMPONENTS"]:
                output += self.added_components
            if index == self.ends["NETS"]:
                output += [self.format(net, *self.added_nets[net]) for net in self.added_nets]
            if index in skipped:
                continue
            if index == self.headers["COMPONENTS"]:
                line = f"COMPONENTS {components} ;"
            elif index == self.headers["NETS"]:
                line = f"NETS {nets} ;"
            elif index in starts:
                output.append(self.format(starts[index], *self.edited[starts[index]]))
                skipped.update(range(index + 1, self.nets[starts[index]][1] + 1))
                continue
            output.append(line)
        with open(path, "w") as handle:
            handle.write("\n".join(output))

    @staticmethod
    def format(net, connections, rest):
        joined = "".join(f" ( {instance} {pin} )" for instance, pin in connections)
        return f"    - {net}{joined} {rest.lstrip()}"


def remove_group(source, target, number_):
    """Copy a DEF without one spare group's components and their connections."""
    text = DefText(source)
    names = [name for name in text.components
             if SPARE_NAME.match(name) and SPARE_NAME.match(name).group(1) == number_]
    for name in names:
        text.remove_component(name)
    text.write(target)
    return len(names)


def weakest_group(level):
    """The group whose loss leaves the farthest cell, with that distance."""
    worst = {}
    for cell, _, found in distances(level):
        if not found:
            continue
        after = found[1][0] if len(found) > 1 else math.inf
        number_ = found[0][1]
        if after > worst.get(number_, (-1, None))[0]:
            worst[number_] = (after, cell.name)
    if not worst:
        return None
    number_ = max(worst, key=lambda key: worst[key][0])
    return number_, worst[number_][0], worst[number_][1]


def selftest(args):
    folder = args.selftest
    os.makedirs(folder, exist_ok=True)
    original = os.path.join(folder, "original.def")
    damaged_def = os.path.join(folder, "group_removed.def")
    shutil.copyfile(args.def_file, original)
    print(f"selftest: {args.def_file} copied to {original}", flush=True)

    # Check the copy as it is
    copy = argparse.Namespace(**vars(args))
    copy.def_file = original
    copy.report = os.path.join(folder, "original.rpt")
    print("selftest: checking the original", flush=True)
    failed = run_check(copy)
    results = []
    for name in (ITEM_NAMES[0], ITEM_NAMES[4]):
        results.append((f"original {name}", name not in failed, "fails" if name in failed else "passes"))

    # Remove the group whose loss leaves the farthest cell
    try:
        level = read_inputs(copy)
    except (OSError, FormatError, Unjudged) as error:
        results.append(("group removed", False, f"cannot read the copy, {error}"))
        level = None
    chosen = weakest_group(level) if level else None
    if level and not chosen:
        results.append(("group removed", False, "no complete group to remove"))
    elif chosen:
        number_, distance, cell = chosen
        instances = remove_group(original, damaged_def, number_)
        print(f"selftest: group {number_} removed ({instances} components), which leaves {cell} "
              f"{distance:.1f} um from the next group", flush=True)
        damaged = argparse.Namespace(**vars(copy))
        damaged.def_file = damaged_def
        damaged.report = os.path.join(folder, "group_removed.rpt")
        failed = run_check(damaged)
        for name in (ITEM_NAMES[0], ITEM_NAMES[4]):
            results.append((f"group removed {name}", name in failed, "fails" if name in failed else "passes"))

    for name, passed, figure in results:
        print(f"selftest {'PASS' if passed else 'FAIL'} {name}: {figure}", flush=True)
    passed = bool(results) and all(result[1] for result in results)
    print(f"selftest: {'PASS' if passed else 'FAIL'}", flush=True)
    return 0 if passed else 1


# ECO form, against the level that a metal-only ECO starts from

ECO_ITEM_NAMES = ("spare placement", "GDS references", "unused spares", "used spares", "listed cells and nets")
ECO_RECORD_NAMES = ("complete groups left", "spares left", "farthest cell", "revision bits", "other rewired pins")
FLOP_KEPT_PINS = ("CLK", "RESET_B", "SCE", "SCD")
GATE_PIN = re.compile(r"^(\w+)=(\S+)$")
GROUP_LINE = re.compile(r"^spare_(\d{3})\s+-?[\d.]+\s+-?[\d.]+\s+(\w+)\s+(.*?)\s*(\(\d+( samples)?\))?$")


@dataclass
class Gate:
    instance: str
    master: str
    pins: dict
    line: int


def read_gates(path):
    """The ECO's gate list, one cell a line as INSTANCE MASTER PIN=NET ..., with NET '-' for a pin left open."""
    if not os.path.isfile(path):
        raise FormatError(f"no gate list {path}")
    gates = {}
    with open(path) as handle:
        for line_number, text in enumerate(handle, 1):
            words = text.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path} line {line_number}"
            if len(words) < 3 or "=" in words[0] or "=" in words[1]:
                raise FormatError(f"{where}: cannot parse '{text.strip()}', INSTANCE MASTER PIN=NET expected")
            gate = Gate(plain(words[0]), words[1], {}, line_number)
            for pair in words[2:]:
                match = GATE_PIN.match(pair)
                if not match:
                    raise FormatError(f"{where}: cannot parse '{pair}', PIN=NET expected")
                pin, net = match.groups()
                if pin in gate.pins:
                    raise FormatError(f"{where}: pin {pin} of {gate.instance} twice")
                gate.pins[pin] = None if net == "-" else plain(net)
            if gate.instance in gates:
                raise FormatError(f"{where}: {gate.instance} again, first on line {gates[gate.instance].line}")
            gates[gate.instance] = gate
    if not gates:
        raise FormatError(f"{path}: no cell listed")
    return gates


def read_group_list(path):
    """The flow's list of groups, as the place reason and clock of each group number."""
    if not os.path.isfile(path):
        raise FormatError(f"no group list {path}")
    groups = {}
    with open(path) as handle:
        for line_number, text in enumerate(handle, 1):
            if not text.strip():
                continue
            match = GROUP_LINE.match(text.strip())
            if not match or not match.group(3):
                raise FormatError(f"{path} line {line_number}: cannot parse '{text.strip()}'")
            groups[match.group(1)] = (match.group(3), match.group(2))
    if not groups:
        raise FormatError(f"{path}: no group")
    return groups


class Wiring:
    """A level's cells and connections under plain names."""

    def __init__(self, design):
        self.design = design
        self.cells = {plain(name): component for name, component in design.components.items()}
        self.pin_net = {(plain(instance), pin): plain(net) for (instance, pin), net in design.pin_net.items()}
        self.nets = {}
        for net, connections in design.nets.items():
            self.nets[plain(net)] = frozenset((plain(instance), pin) for instance, pin in connections)
        if len(self.cells) != len(design.components) or len(self.nets) != len(design.nets):
            raise FormatError(f"{design.path}: two names differ only by escapes")

    def pins(self, name):
        return self.design.master(self.cells[name]).pins

    def net(self, name, pin):
        return self.pin_net.get((name, pin))


def show(net):
    return net if net is not None else "no net"


class Eco:
    def __init__(self, start, after, gates):
        self.start = start
        self.after = after
        self.gates = gates
        self.old = Wiring(start.design)
        self.new = Wiring(after.design)
        self.kept = sorted([plain(name) for name in start.spares] + list(start.revisions))
        self.changes = {}
        for name in self.kept:
            if name in self.new.cells:
                self.changes[name] = self.differences(name)
        self.used = {name for name in self.kept if self.changes.get(name) or name in gates}
        self.net_cache = {}

        # A group with a used member no longer counts as complete
        self.used_groups = {group_of(name) for name in self.used} - {None}
        for number_ in self.used_groups:
            if number_ in after.groups:
                after.groups[number_].complete = False

    def differences(self, name):
        pins = set(self.old.pins(name)) | set(self.new.pins(name))
        return [(pin, self.old.net(name, pin), self.new.net(name, pin)) for pin in sorted(pins)
                if self.old.net(name, pin) != self.new.net(name, pin)]

    def net_changes(self, net):
        """Connections that a net gained and lost, leaving out the pins of listed cells."""
        if net not in self.net_cache:
            before = {c for c in self.old.nets.get(net, ()) if c[0] not in self.gates}
            after = {c for c in self.new.nets.get(net, ()) if c[0] not in self.gates}
            self.net_cache[net] = (sorted(after - before), sorted(before - after))
        return self.net_cache[net]

    def judge_listed(self, gate, problem):
        """A listed cell as the list says, and its other pins on their nets at the start."""
        name = gate.instance
        before, after = self.old.cells.get(name), self.new.cells.get(name)
        if after is None:
            problem(f"{name} is not in the ECO DEF")
            return
        if before is None:
            problem(f"{name} is not in the start DEF, a metal-only ECO adds no cell")
        elif before.master != after.master:
            problem(f"{name} is {after.master}, at the start {before.master}")
        if gate.master != after.master:
            problem(f"{name} is {after.master}, the gate list says {gate.master}")
        pins = self.new.pins(name)
        for pin, net in gate.pins.items():
            actual = self.new.net(name, pin)
            if pin not in pins:
                problem(f"{name} has no pin {pin} (gate list line {gate.line})")
            elif net is None and actual is not None and self.new.nets[actual] != {(name, pin)}:
                problem(f"{name} {pin} on {actual}, the gate list leaves it open")
            elif net is not None and actual != net:
                problem(f"{name} {pin} on {show(actual)}, the gate list says {net}")
        if before is None:
            return
        for pin in sorted(pins):
            if pin in gate.pins:
                continue
            was, now = self.old.net(name, pin), self.new.net(name, pin)
            if was != now:
                problem(f"{name} {pin} on {show(now)}, at the start {show(was)}, and the gate list names no {pin}")


def group_of(name):
    match = SPARE_NAME.match(name)
    return match.group(1) if match else None


def item_eco_placement(eco, report):
    problems = []
    for name in eco.kept:
        before, after = eco.old.cells[name], eco.new.cells.get(name)
        if after is None:
            problems.append(f"{name} is not in the ECO DEF")
        elif after.master != before.master:
            problems.append(f"{name} is {after.master}, at the start {before.master}")
        elif (after.x, after.y, after.orient) != (before.x, before.y, before.orient):
            problems.append(f"{name} at ({after.x} {after.y}) {after.orient}, at the start "
                            f"({before.x} {before.y}) {before.orient}")
    kept = set(eco.kept)
    changed = len(problems)
    added = sorted(name for name in [plain(n) for n in eco.after.spares] + list(eco.after.revisions)
                   if name not in kept)
    problems += [f"{name} is not in the start DEF" for name in added]
    report += [f"  {text}" for text in problems]
    figure = (f"{len(eco.kept) - changed} of {len(eco.kept)} spare and revision cells keep master, place and "
              f"orientation; {len(added)} added")
    if problems:
        figure += f" ({problems[0]})"
    return bool(eco.kept) and not problems, figure


def item_eco_gds(eco, report, stream):
    if stream is None:
        raise Unjudged("no GDS read")
    design = eco.start.design
    wanted = [eco.old.cells[name] for name in eco.kept]
    masters = sorted({c.master for c in wanted} | {GROUP[r][0] for r in GROUP} | set(FLOP_MASTERS)
                     | set(REVISION_MASTERS.values()))

    # Every spare and revision tie at its start place
    remaining = {name: Counter(stream.references.get(name, Counter())) for name in masters}
    missing = []
    for component in wanted:
        key = stream.place(design, component)
        if remaining[component.master][key] > 0:
            remaining[component.master][key] -= 1
        else:
            missing.append(plain(component.name))
    report += [f"  {name} has no reference at its start place" for name in missing]

    # Counts of those masters, ECO DEF against GDS
    uneven = []
    report.append("master               DEF    GDS")
    for name in masters:
        in_def = sum(1 for c in eco.after.design.components.values() if c.master == name)
        in_gds = sum(stream.references.get(name, Counter()).values())
        report.append(f"{name:<18} {in_def:>6} {in_gds:>6}")
        if in_def != in_gds:
            uneven.append(f"{name} {in_def} in DEF, {in_gds} in GDS")
    figure = (f"{len(wanted) - len(missing)} of {len(wanted)} spare and revision cells found at their start place "
              f"in the GDS cell {eco.after.design.name}")
    if missing:
        figure += f", first missing {missing[0]}"
    figure += f"; {len(masters) - len(uneven)} of {len(masters)} masters counted alike"
    if uneven:
        figure += f" ({'; '.join(uneven[:3])})"
    return bool(wanted) and not missing and not uneven, figure


def item_unused(eco, report):
    problems = []
    judged = 0
    nets = {}
    for name in eco.kept:
        if name in eco.gates or name not in eco.new.cells:
            continue
        judged += 1
        for pin, was, now in eco.changes[name]:
            problems.append(f"{name} {pin} on {show(now)}, at the start {show(was)}")
        for pin in sorted(eco.old.pins(name)):
            net = eco.old.net(name, pin)
            if net is not None and net == eco.new.net(name, pin):
                nets.setdefault(net, f"{name} {pin}")

    # Nets of unused spares, which only listed cells may join or leave
    for net, holder in sorted(nets.items()):
        gained, lost = eco.net_changes(net)
        if gained or lost:
            joined = ", ".join(f"{i} {p}" for i, p in gained[:3]) or "nothing"
            left = ", ".join(f"{i} {p}" for i, p in lost[:3]) or "nothing"
            problems.append(f"net {net} of {holder} gained {joined} and lost {left}, none of them listed")
    report.append(f"{judged} unlisted spare and revision cells, {len(nets)} of their nets compared")
    report += [f"  {text}" for text in problems]
    figure = f"{judged} unlisted spare and revision cells on their start nets, {len(problems)} problems"
    if problems:
        figure += f" ({problems[0]})"
    return judged > 0 and not problems, figure


def item_used(eco, report):
    problems = []
    listed = [name for name in eco.kept if name in eco.gates]
    for name in eco.kept:
        if name not in eco.gates and eco.changes.get(name):
            pin, was, now = eco.changes[name][0]
            problems.append(f"{name} is used ({pin} on {show(now)}, at the start {show(was)}) and not in the "
                            f"gate list")
    for name in listed:
        eco.judge_listed(eco.gates[name], problems.append)
        if not name.endswith("_flop") or name not in eco.new.cells:
            continue

        # A used flop keeps its clock, reset and place in the chain
        for pin in FLOP_KEPT_PINS:
            was, now = eco.old.net(name, pin), eco.new.net(name, pin)
            if was != now:
                problems.append(f"{name} {pin} on {show(now)}, at the start {show(was)}; a used flop keeps it")
        was, now = eco.old.net(name, "Q"), eco.new.net(name, "Q")
        for connection in sorted(eco.old.nets.get(was, ())):
            if connection[0] == name or connection[0] in eco.gates:
                continue
            if connection not in eco.new.nets.get(now, ()):
                problems.append(f"{name} Q no longer drives {connection[0]} {connection[1]}")
    report.append(f"{len(eco.used)} spare and revision cells used, {len(listed)} of them listed")
    for name in sorted(eco.used):
        changes = ", ".join(f"{pin} {show(was)} -> {show(now)}" for pin, was, now in eco.changes.get(name, []))
        report.append(f"  {name}: {changes or 'no pin changed'}")
    if problems:
        report.append("problems")
        report += [f"  {text}" for text in problems]
    figure = f"{len(eco.used)} spare and revision cells used, {len(listed)} listed, {len(problems)} problems"
    if problems:
        figure += f" ({problems[0]})"
    return not problems, figure


def item_listed(eco, report):
    problems = []
    kept = set(eco.kept)
    others = [gate for name, gate in sorted(eco.gates.items()) if name not in kept]
    for gate in others:
        eco.judge_listed(gate, problems.append)

    # Every net that the list names holds, apart from listed cells, what it held at the start
    nets = sorted({net for gate in eco.gates.values() for net in gate.pins.values() if net is not None})
    for net in nets:
        gained, lost = eco.net_changes(net)
        if gained or lost:
            joined = ", ".join(f"{i} {p}" for i, p in gained[:3]) or "nothing"
            left = ", ".join(f"{i} {p}" for i, p in lost[:3]) or "nothing"
            problems.append(f"net {net} gained {joined} and lost {left}, none of them listed")
    new_nets = [net for net in nets if net not in eco.old.nets]
    report.append(f"{len(others)} listed cells besides spares, {len(nets)} listed nets, {len(new_nets)} of them new")
    report += [f"  {text}" for text in problems]
    figure = (f"{len(others)} other listed cells, {len(nets)} listed nets ({len(new_nets)} new), "
              f"{len(problems)} problems")
    if problems:
        figure += f" ({problems[0]})"
    return not problems, figure


# ECO records

def record_groups(eco, report, group_list):
    used = eco.used_groups
    groups = eco.after.groups
    left = {number_ for number_, group in groups.items() if group.complete}

    # By the flow's place reason and by clock
    def domain(number_):
        if group_list and number_ in group_list:
            return group_list[number_][1]
        flop = groups[number_].members.get("flop")
        return eco.after.design.trace(flop.name, "CLK", through_gates=True).port if flop else None
    if group_list:
        unknown = sorted(set(groups) - set(group_list))
        if unknown:
            raise FormatError(f"group {unknown[0]} is not in the group list")
    regions = Counter(group_list[n][0] if group_list else "all" for n in groups)
    regions_left = Counter(group_list[n][0] if group_list else "all" for n in left)
    domains = Counter(str(domain(n)) for n in groups)
    domains_left = Counter(str(domain(n)) for n in left)
    report.append("region                 left  groups")
    for region in sorted(regions):
        report.append(f"{region:<22} {regions_left[region]:>4}  {regions[region]:>6}")
    for name in sorted(domains):
        report.append(f"{'clock ' + name:<22} {domains_left[name]:>4}  {domains[name]:>6}")
    report.append(f"used groups: {', '.join(sorted(used)) or 'none'}")
    figure = f"{len(left)} of {len(groups)} complete groups left in {eco.after.level}"
    figure += " (" + ", ".join(f"{r} {regions_left[r]} of {regions[r]}" for r in sorted(regions)) + "; "
    figure += ", ".join(f"{d} {domains_left[d]} of {domains[d]}" for d in sorted(domains)) + ")"
    figure += f"; used groups {', '.join(sorted(used)) or 'none'}"
    return figure


def record_spares(eco, report):
    total, left = Counter(), Counter()
    for name in eco.kept:
        match = SPARE_NAME.match(name)
        if not match:
            continue
        kind = re.sub(r"_\d$", "", match.group(2))
        total[kind] += 1
        if name not in eco.used:
            left[kind] += 1
    report.append("type     left  start")
    for kind in sorted(total):
        report.append(f"{kind:<8} {left[kind]:>4}  {total[kind]:>5}")
    return (f"{sum(left.values())} of {sum(total.values())} spare cells unused ("
            + ", ".join(f"{kind} {left[kind]} of {total[kind]}" for kind in sorted(total)) + ")")


def record_distance(eco, report):
    return item_distance(eco.after, report)[1]


def record_revisions(eco, report):
    def value(wiring):
        bits = []
        for bit in range(REVISION_COUNT):
            loaded = []
            for side, pin in (("hi", "L_HI"), ("lo", "L_LO")):
                name = f"revision_{bit}.u_tie_{side}"
                net = wiring.net(name, pin) if name in wiring.cells else None
                if net is not None and len(wiring.nets[net]) > 1:
                    loaded.append(side)
            bits.append("1" if loaded == ["hi"] else "0" if loaded == ["lo"] else "?")
        return "".join(reversed(bits))
    before, after = value(eco.old), value(eco.new)
    report.append(f"METAL bits 7 to 0 from the loaded tie: {before} at the start, {after} after")
    return f"METAL bits 7 to 0 {before} at the start, {after} after (? where neither or both ties are loaded)"


def record_others(eco, report):
    kept = set(eco.kept)
    moved = []
    for name, component in eco.old.cells.items():
        if name in kept or name in eco.gates or name not in eco.new.cells:
            continue
        for pin in eco.old.design.master(component).pins:
            was, now = eco.old.net(name, pin), eco.new.net(name, pin)
            if was != now:
                moved.append(f"{name} {pin} {show(was)} -> {show(now)}")
    gone = sorted(set(eco.old.cells) - set(eco.new.cells))
    report += [f"  {text}" for text in moved[:50]]
    report += [f"  {name} is not in the ECO DEF" for name in gone[:50]]
    figure = f"{len(moved)} pins of unlisted cells on other nets, {len(gone)} cells gone"
    if moved:
        figure += f" (first {moved[0]})"
    return figure


def read_eco_inputs(args):
    start = argparse.Namespace(**vars(args))
    start.def_file = args.eco_start
    return read_inputs(start), read_inputs(args)


def run_eco(args):
    """Judge the ECO form's items, make its records, and return the names of those that failed."""
    started = time.time()
    lines = [f"Spare cell check of {args.level}, ECO form", f"start DEF {args.eco_start}", f"ECO DEF {args.def_file}",
             f"GDS {args.gds}", f"gate list {args.gates}", f"group list {args.groups or 'none'}",
             f"LEF {' '.join([args.tech_lef] + args.lef)}", ""]
    details = []
    try:
        start, after = read_eco_inputs(args)
    except (OSError, FormatError, Unjudged) as error:
        results = [(name, False, f"cannot be judged, {error}") for name in ECO_ITEM_NAMES]
        records = [(name, False, f"cannot be recorded, {error}") for name in ECO_RECORD_NAMES]
        return conclude(args, f"{args.level} ECO form", lines, results, records, details, started)
    gates, gate_error = {}, None
    try:
        gates = read_gates(args.gates)
        print(f"spares: {args.gates} read, {len(gates)} cells listed", flush=True)
    except (OSError, FormatError) as error:
        gate_error = str(error)
    group_list, group_error = None, None
    if args.groups:
        try:
            group_list = read_group_list(args.groups)
        except (OSError, FormatError) as error:
            group_error = str(error)
    stream, stream_error = None, None
    try:
        stream = read_stream(args, after.design)
    except (OSError, FormatError, ImportError) as error:
        stream_error = str(error)
    try:
        eco = Eco(start, after, gates)
    except FormatError as error:
        results = [(name, False, f"cannot be judged, {error}") for name in ECO_ITEM_NAMES]
        records = [(name, False, f"cannot be recorded, {error}") for name in ECO_RECORD_NAMES]
        return conclude(args, f"{args.level} ECO form", lines, results, records, details, started)

    # Judged items
    items = [(ECO_ITEM_NAMES[0], item_eco_placement, None),
             (ECO_ITEM_NAMES[1], lambda e, r: item_eco_gds(e, r, stream), stream_error),
             (ECO_ITEM_NAMES[2], item_unused, gate_error),
             (ECO_ITEM_NAMES[3], item_used, gate_error),
             (ECO_ITEM_NAMES[4], item_listed, gate_error)]
    results = []
    for name, item, error in items:
        report = []
        try:
            if error:
                raise Unjudged(error)
            passed, figure = item(eco, report)
        except (Unjudged, FormatError) as failure:
            passed, figure = False, f"cannot be judged, {failure}"
        results.append((name, passed, figure))
        details.append((name, report))

    # Records, made only on a gate list that was read
    makers = [(ECO_RECORD_NAMES[0], lambda e, r: record_groups(e, r, group_list), group_error),
              (ECO_RECORD_NAMES[1], record_spares, None),
              (ECO_RECORD_NAMES[2], record_distance, None),
              (ECO_RECORD_NAMES[3], record_revisions, None),
              (ECO_RECORD_NAMES[4], record_others, None)]
    records = []
    for name, maker, error in makers:
        report = []
        try:
            if gate_error or error:
                raise Unjudged(gate_error or error)
            records.append((name, True, maker(eco, report)))
        except (Unjudged, FormatError) as failure:
            records.append((name, False, f"cannot be recorded, {failure}"))
        details.append((f"{name} (recorded)", report))
    return conclude(args, f"{args.level} ECO form", lines, results, records, details, started)


# ECO self-test on a copy with one unlisted spare put to use

def eco_selftest(args):
    folder = args.selftest
    os.makedirs(folder, exist_ok=True)
    original = os.path.join(folder, "original.def")
    damaged_def = os.path.join(folder, "unlisted_spare.def")
    shutil.copyfile(args.def_file, original)
    print(f"selftest: {args.def_file} copied to {original}", flush=True)
    used_item = ECO_ITEM_NAMES[3]

    # Check the copy as it is
    copy = argparse.Namespace(**vars(args))
    copy.def_file = original
    copy.report = os.path.join(folder, "original.rpt")
    print("selftest: checking the original", flush=True)
    failed = run_eco(copy)
    results = [(f"original {used_item}", used_item not in failed, "fails" if used_item in failed else "passes")]

    # Put a spare gate of an untouched group to use without listing it
    chosen = None
    try:
        start, after = read_eco_inputs(copy)
        gates = read_gates(args.gates)
        eco = Eco(start, after, gates)
        untouched = sorted(number_ for number_, group in after.groups.items() if group.complete
                           and not any(plain(c.name) in eco.used for c in group.members.values()))
        if untouched:
            chosen = after.groups[untouched[0]]
        else:
            results.append(("unlisted spare", False, "no untouched complete group"))
    except (OSError, FormatError, Unjudged) as error:
        results.append(("unlisted spare", False, f"cannot read the copy, {error}"))
    if chosen:
        gate = chosen.members["nand2_0"].name
        source = after.design.pin_net.get((chosen.members["flop"].name, "Q"))
        text = DefText(original)
        text.connect(gate, "A", source)
        text.connect(gate, "Y", f"{gate}_selftest")
        text.write(damaged_def)
        print(f"selftest: {gate} A moved to {plain(source)} and Y to a new net, with no line in the gate list",
              flush=True)
        damaged = argparse.Namespace(**vars(copy))
        damaged.def_file = damaged_def
        damaged.report = os.path.join(folder, "unlisted_spare.rpt")
        failed = run_eco(damaged)
        results.append((f"unlisted spare {used_item}", used_item in failed,
                        "fails" if used_item in failed else "passes"))

    for name, passed, figure in results:
        print(f"selftest {'PASS' if passed else 'FAIL'} {name}: {figure}", flush=True)
    passed = bool(results) and all(result[1] for result in results)
    print(f"selftest: {'PASS' if passed else 'FAIL'}", flush=True)
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Check the spare groups and revision cells of a routed level.")
    parser.add_argument("level", choices=("ics_path", "ics_top"))
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--gds", required=True, help="the level's final GDS")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--lef", action="append", default=[], required=True, help="cell and macro LEF, once a file")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--selftest", metavar="FOLDER",
                        help="check a copy with one group removed (with --eco-start, one unlisted spare used), in FOLDER")
    parser.add_argument("--eco-start", metavar="DEF", help="the start level's final DEF, for the ECO form")
    parser.add_argument("--gates", help="the ECO's gate list, for the ECO form")
    parser.add_argument("--groups", help="the flow's group list of the start level, for the ECO form's records")
    args = parser.parse_args()
    if bool(args.eco_start) != bool(args.gates):
        parser.error("the ECO form needs both --eco-start and --gates")
    if args.eco_start:
        return eco_selftest(args) if args.selftest else 1 if run_eco(args) else 0
    if args.groups:
        parser.error("--groups belongs to the ECO form")
    if args.selftest:
        return selftest(args)
    return 1 if run_check(args) else 0


if __name__ == "__main__":
    sys.exit(main())
