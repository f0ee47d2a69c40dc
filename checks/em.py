#!/usr/bin/env python3
# Supply electromigration check

import argparse
import csv
import math
import re
import sys
from collections import defaultdict, namedtuple
from pathlib import Path

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BOLTZMANN_EV = 8.617333262e-5
KELVIN = 273.15
BUCKET_UM = 20.0
EPSILON_UM = 0.002

# The solver splits a via wider than its node pitch into one row a cut, and merges those nodes with nodes of the
# wires up to 10 um away. A via row therefore goes to the nearest via whose metal lies this close to both nodes.
VIA_REACH_UM = 6.0

NAMED_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "MACRO")
UNNAMED_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING")

Via = namedtuple("Via", "name cut_layer cuts metal")
Result = namedtuple("Result", "usage net layer kind where size amperes density allowed unit point")

# Names of the special wiring by its DEF shape
WIRING = {"FOLLOWPIN": "rail", "STRIPE": "strap", "RING": "ring", "COREWIRE": "core wire", "BLOCKWIRE": "block wire"}


class CheckError(Exception):
    pass


def log(message):
    print(f"em: {message}", flush=True)


def words_of(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    return re.sub(r"(^|\s)#[^\n]*", " ", text).replace(";", " ; ").split()


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise CheckError(f"{where}: '{word}' is not a number")


def block_end(words, index, name, path):
    end = index + 1
    while end + 1 < len(words) and not (words[end] == "END" and words[end + 1] == name):
        end += 1
    if end + 1 >= len(words):
        raise CheckError(f"{path}: {name} has no END")
    return end


def skip_block(words, index, path):
    name = words[index] if words[index].upper() in UNNAMED_BLOCKS else words[index + 1]
    return block_end(words, index, name, path) + 2


def transform(rect, orient, width, height, x, y):
    # Place a cell rectangle by DEF's orientation about the lower-left corner of the placed box
    corners = []
    for px, py in ((rect[0], rect[1]), (rect[2], rect[3])):
        px, py = {
            "N": (px, py), "S": (width - px, height - py),
            "W": (height - py, px), "E": (py, width - px),
            "FN": (width - px, py), "FS": (px, height - py),
            "FW": (py, px), "FE": (height - py, width - px),
        }[orient]
        corners.append((px + x, py + y))
    (x0, y0), (x1, y1) = corners
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


class Library:
    def __init__(self):
        self.layers = []
        self.kind = {}
        self.limit = {}
        self.vias = {}
        self.macros = {}

    def read(self, path):
        words = words_of(path)
        index = 0
        while index < len(words):
            word = words[index].upper()
            if word in NAMED_BLOCKS and index + 2 < len(words) and words[index + 2] == ";":
                index += 3
            elif word == "LAYER":
                index = self.read_layer(words, index + 1, path)
            elif word == "VIA":
                index = self.read_via(words, index + 1, path)
            elif word == "MACRO":
                index = self.read_macro(words, index + 1, path)
            elif word in NAMED_BLOCKS or word in UNNAMED_BLOCKS:
                index = skip_block(words, index, path)
            else:
                index += 1

    def read_layer(self, words, index, path):
        name = words[index]
        end = block_end(words, index, name, path)
        body = words[index + 1:end]
        for position, word in enumerate(word.upper() for word in body):
            if word == "TYPE":
                self.kind[name] = body[position + 1]
            elif word == "DCCURRENTDENSITY":
                if body[position + 1] != "AVERAGE" or body[position + 3] != ";":
                    raise CheckError(f"{path}: DCCURRENTDENSITY of {name} is not one average value")
                self.limit[name] = number(body[position + 2], f"{path} {name}")
        if self.kind.get(name) in ("ROUTING", "CUT"):
            self.layers.append(name)
        return end + 2

    def read_via(self, words, index, path):
        name = words[index]
        end = block_end(words, index, name, path)
        body = words[index + 1:end]
        rects = []
        layer = None
        for position, word in enumerate(word.upper() for word in body):
            if word == "LAYER":
                layer = body[position + 1]
            elif word == "RECT":
                corner = body[position + 1:position + 5]
                rects.append((layer, tuple(number(value, f"{path} via {name}") for value in corner)))
            elif word in ("VIARULE", "POLYGON"):
                raise CheckError(f"{path}: via {name} uses {word}, which this check does not read")
        self.vias[name] = via_from_rects(self, name, rects, path)
        return end + 2

    def read_macro(self, words, index, path):
        name = words[index]
        end = block_end(words, index, name, path)
        body = words[index + 1:end]
        size = (0.0, 0.0)
        origin = (0.0, 0.0)
        pins = {}
        position = 0
        while position < len(body):
            word = body[position].upper()
            if word == "SIZE":
                size = (number(body[position + 1], path), number(body[position + 3], path))
            elif word == "ORIGIN":
                origin = (number(body[position + 1], path), number(body[position + 2], path))
            elif word == "PIN":
                pin = body[position + 1]
                pin_end = block_end(body, position + 1, pin, path)
                pin_words = body[position + 2:pin_end]
                if "USE" in pin_words and pin_words[pin_words.index("USE") + 1] in ("POWER", "GROUND"):
                    pins[pin] = pin_rects(pin_words, f"{path} {name}/{pin}")
                position = pin_end + 2
                continue
            elif word == "OBS":
                while body[position].upper() != "END":
                    position += 1
            position += 1
        self.macros[name] = (size, origin, pins)
        return end + 2


def pin_rects(words, where):
    rects = []
    layer = None
    for position, word in enumerate(word.upper() for word in words):
        if word == "LAYER":
            layer = words[position + 1]
        elif word == "RECT":
            values = words[position + 1:position + 7]
            if values[0].upper() == "MASK":
                values = values[2:]
            rects.append((layer, tuple(number(value, where) for value in values[:4])))
        elif word == "POLYGON":
            raise CheckError(f"{where}: this check does not read POLYGON pins")
    return rects


def via_from_rects(library, name, rects, path):
    cut_layers = {layer for layer, _ in rects if library.kind.get(layer) == "CUT"}
    if len(cut_layers) != 1:
        raise CheckError(f"{path}: via {name} has {len(cut_layers)} cut layers")
    cut_layer = cut_layers.pop()
    cuts = sum(1 for layer, _ in rects if layer == cut_layer)
    metal = [(layer, rect) for layer, rect in rects if layer != cut_layer]
    return Via(name, cut_layer, cuts, metal)


def plus_fields(words):
    fields = {}
    key = None
    for word in words:
        if word == "+":
            key = None
        elif key is None:
            key = word
            fields[key] = []
        elif word not in ("(", ")"):
            fields[key].append(word)
    return fields


def coordinates(words, count):
    return [word for word in words if word not in ("(", ")")][:count]


class Layout:
    def __init__(self, library):
        self.library = library
        self.units = 1000.0
        self.vias = dict(library.vias)
        self.components = []
        self.connections = defaultdict(set)
        self.use = {}
        self.shapes = defaultdict(list)
        self.owners = defaultdict(list)
        self.grids = {}
        self.placed_vias = defaultdict(list)

    def read(self, path):
        words = words_of(path)
        readers = {"VIAS": self.read_via, "COMPONENTS": self.read_component, "PINS": self.read_pin,
                   "SPECIALNETS": self.read_special_net}
        index = 0
        while index < len(words):
            word = words[index]
            if word == "UNITS" and words[index + 1] == "DISTANCE":
                self.units = number(words[index + 3], path)
                index += 4
            elif word in readers and index + 2 < len(words) and words[index + 2] == ";":
                index = self.read_section(words, index, readers[word], path)
            elif word == "NETS" and index + 2 < len(words) and words[index + 2] == ";":
                index = block_end(words, index, "NETS", path) + 2
            else:
                index += 1

    def read_section(self, words, index, reader, path):
        name = words[index]
        end = block_end(words, index, name, path)
        index += 3
        while index < end:
            stop = words.index(";", index)
            statement = words[index:stop]
            if statement and statement[0] == "-":
                reader(statement[1:], f"{path} {name} {statement[1]}")
            index = stop + 1
        return end + 2

    def add_shape(self, net, layer, rect, owner):
        self.shapes[(net, layer)].append(rect)
        self.owners[(net, layer)].append(owner)

    def grid(self, net, layer):
        if (net, layer) not in self.grids:
            self.grids[(net, layer)] = Grid(self.shapes.get((net, layer), []), lambda rect: rect)
        return self.grids[(net, layer)]

    # Name the widest shape of the net at a point, which is the one that sets the width there
    def owner_at(self, net, layer, x, y):
        grid = self.grid(net, layer)
        best = None
        for index in grid.near_indices(x, y, x, y):
            rect = grid.items[index]
            if contains(rect, x, y):
                size = min(rect[2] - rect[0], rect[3] - rect[1])
                if best is None or size > best[0]:
                    best = (size, self.owners[(net, layer)][index])
        return best or (0.0, "no shape")

    def um(self, word, where):
        return number(word, where) / self.units

    def read_via(self, statement, where):
        name = statement[0]
        fields = plus_fields(statement[1:])
        if "VIARULE" not in fields:
            rects = []
            for position, word in enumerate(statement):
                if word == "POLYGON":
                    raise CheckError(f"{where}: this check does not read POLYGON vias")
                if word == "RECT":
                    values = coordinates(statement[position + 2:position + 10], 6)
                    if values[0] == "+":
                        values = values[2:]
                    rects.append((statement[position + 1], tuple(self.um(value, where) for value in values[:4])))
            self.vias[name] = via_from_rects(self.library, name, rects, where)
            return
        if "PATTERN" in fields:
            raise CheckError(f"{where}: this check does not read PATTERN vias")

        # Build the enclosures of a generated via array around its origin
        cut_x, cut_y = (self.um(value, where) for value in fields["CUTSIZE"])
        bottom, cut_layer, top = fields["LAYERS"]
        space_x, space_y = (self.um(value, where) for value in fields["CUTSPACING"])
        enclosure = [self.um(value, where) for value in fields["ENCLOSURE"]]
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        origin = [self.um(value, where) for value in fields.get("ORIGIN", ["0", "0"])]
        offset = [self.um(value, where) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        metal = []
        for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            centre_x = origin[0] + shift_x
            centre_y = origin[1] + shift_y
            metal.append((layer, (centre_x - half_x - enclose_x, centre_y - half_y - enclose_y,
                                  centre_x + half_x + enclose_x, centre_y + half_y + enclose_y)))
        self.vias[name] = Via(name, cut_layer, rows * columns, metal)

    def read_component(self, statement, where):
        name, master = statement[0], statement[1]
        fields = plus_fields(statement[2:])
        for status in ("PLACED", "FIXED", "COVER"):
            if status in fields:
                x, y, orient = fields[status][:3]
                self.components.append((name, master, self.um(x, where), self.um(y, where), orient))

    def read_pin(self, statement, where):
        net = None
        rects = []
        ports = []
        for position, word in enumerate(statement):
            if word == "NET":
                net = statement[position + 1]
            elif word == "PORT" and rects:
                ports.append((rects, None))
                rects = []
            elif word == "LAYER":
                values = coordinates(statement[position + 2:position + 12], 6)
                if values[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    values = values[2:]
                rects.append((statement[position + 1], tuple(self.um(value, where) for value in values[:4])))
            elif word == "POLYGON":
                raise CheckError(f"{where}: this check does not read POLYGON pins")
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = coordinates(statement[position + 1:position + 6], 3)
                ports.append((rects, (self.um(x, where), self.um(y, where), orient)))
                rects = []
        for port_rects, place in ports:
            if net is None or place is None:
                continue
            for layer, rect in port_rects:
                self.add_shape(net, layer, transform(rect, place[2], 0.0, 0.0, place[0], place[1]), f"port {net}")

    def read_special_net(self, statement, where):
        net = statement[0]
        position = 1
        while position + 3 < len(statement) and statement[position] == "(":
            self.connections[net].add((statement[position + 1], statement[position + 2]))
            position += 4
        layer = None
        width = 0.0
        last = None
        shape = None
        while position < len(statement):
            word = statement[position]
            following = statement[position + 1] if position + 1 < len(statement) else None

            # Start a path on a layer with its width
            if word == "+" and following in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                position += 3 if following == "SHIELD" else 2
                layer, width, last, shape = statement[position], self.um(statement[position + 1], where), None, None
                position += 2
            elif word == "NEW":
                layer, width, last, shape = statement[position + 1], self.um(statement[position + 2], where), None, None
                position += 3
            elif word == "+" and following == "SHAPE":
                shape = statement[position + 2]
                position += 3
            elif word == "+" and following == "USE":
                self.use[net] = statement[position + 2]
                position += 3
            elif word == "+" and following == "RECT":
                x0, y0, x1, y1 = (self.um(value, where) for value in coordinates(statement[position + 3:position + 9], 4))
                self.add_shape(net, statement[position + 2], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), "patch")
                position += 9
            elif word == "+" and following in ("POLYGON", "VIA"):
                raise CheckError(f"{where}: this check does not read {following} wiring")
            elif word == "+":
                position += 2

            # Add a wire between two points, or a via at the last point
            elif word == "(" and layer is not None:
                x = last[0] if last and statement[position + 1] == "*" else self.um(statement[position + 1], where)
                y = last[1] if last and statement[position + 2] == "*" else self.um(statement[position + 2], where)
                if last is not None and width > 0:
                    self.add_path(net, layer, width, last, (x, y), where, WIRING.get(shape, "wire"))
                last = (x, y)
                position = statement.index(")", position) + 1
            elif word in self.vias and last is not None:
                if following == "DO":
                    raise CheckError(f"{where}: this check does not read via arrays with DO")
                self.add_via(net, self.vias[word], last)
                position += 1
            else:
                position += 1

    def add_path(self, net, layer, width, start, end, where, owner):
        (x0, y0), (x1, y1) = start, end
        half = width / 2
        if y0 == y1:
            self.add_shape(net, layer, (min(x0, x1), y0 - half, max(x0, x1), y0 + half), owner)
        elif x0 == x1:
            self.add_shape(net, layer, (x0 - half, min(y0, y1), x0 + half, max(y0, y1)), owner)
        else:
            raise CheckError(f"{where}: this check does not read a slanted {layer} wire")

    def add_via(self, net, via, point):
        x, y = point
        self.placed_vias[(net, via.cut_layer)].append((x, y, via))
        for layer, rect in via.metal:
            self.add_shape(net, layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), f"via {via.name}")

    def add_cell_pins(self, nets):
        missing = set()
        for name, master, x, y, orient in self.components:
            if master not in self.library.macros:
                missing.add(master)
                continue
            (width, height), (origin_x, origin_y), pins = self.library.macros[master]
            for pin, rects in pins.items():
                for net in nets:
                    if ("*", pin) not in self.connections[net] and (name, pin) not in self.connections[net]:
                        continue
                    for layer, rect in rects:
                        moved = (rect[0] + origin_x, rect[1] + origin_y, rect[2] + origin_x, rect[3] + origin_y)
                        self.add_shape(net, layer, transform(moved, orient, width, height, x, y), f"{name} ({master})")
        return missing


class Grid:
    def __init__(self, items, box_of):
        self.items = items
        self.buckets = defaultdict(list)
        for index, item in enumerate(items):
            for key in self.keys(*box_of(item)):
                self.buckets[key].append(index)

    @staticmethod
    def keys(x0, y0, x1, y1):
        for column in range(math.floor(x0 / BUCKET_UM), math.floor(x1 / BUCKET_UM) + 1):
            for row in range(math.floor(y0 / BUCKET_UM), math.floor(y1 / BUCKET_UM) + 1):
                yield (column, row)

    def near_indices(self, x0, y0, x1, y1):
        found = set()
        for key in self.keys(x0, y0, x1, y1):
            found.update(self.buckets.get(key, ()))
        return sorted(found)

    def near(self, x0, y0, x1, y1):
        return [self.items[index] for index in self.near_indices(x0, y0, x1, y1)]


def via_box(via, x, y, layer=None):
    rects = [rect for metal_layer, rect in via.metal if layer in (None, metal_layer)]
    return (min(rect[0] for rect in rects) + x, min(rect[1] for rect in rects) + y,
            max(rect[2] for rect in rects) + x, max(rect[3] for rect in rects) + y)


def off_box(box, x, y):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def contains(rect, x, y):
    return rect[0] - EPSILON_UM <= x <= rect[2] + EPSILON_UM and rect[1] - EPSILON_UM <= y <= rect[3] + EPSILON_UM


def wire_width(grid, x0, y0, x1, y1):
    # Take at each point of the segment the widest shape there, and return the narrowest of those.
    # The widest of overlapping shapes is a lower bound on the merged metal, so the figure errs safe.
    horizontal = y0 == y1
    low, high = (min(x0, x1), max(x0, x1)) if horizontal else (min(y0, y1), max(y0, y1))
    pieces = []
    for rect in grid.near(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)):
        if horizontal:
            across, start, stop, size = rect[1] - EPSILON_UM <= y0 <= rect[3] + EPSILON_UM, rect[0], rect[2], rect[3] - rect[1]
        else:
            across, start, stop, size = rect[0] - EPSILON_UM <= x0 <= rect[2] + EPSILON_UM, rect[1], rect[3], rect[2] - rect[0]
        if across and stop >= low - EPSILON_UM and start <= high + EPSILON_UM:
            pieces.append((start, stop, size))
    bounds = sorted({low, high} | {value for start, stop, _ in pieces for value in (start, stop) if low < value < high})
    probes = [(left + right) / 2 for left, right in zip(bounds, bounds[1:])] or [low]
    narrowest = None
    for probe in probes:
        covering = [size for start, stop, size in pieces if start - EPSILON_UM <= probe <= stop + EPSILON_UM]
        if not covering:
            return None
        narrowest = max(covering) if narrowest is None else min(narrowest, max(covering))
    return narrowest


def link_width(grid, x0, y0, x1, y1):
    # The solver joins the nodes inside one shape of a cell's supply pin by slanted links.
    # Take at each end the widest shape there by its narrow side, and keep the narrower end.
    ends = []
    for x, y in ((x0, y0), (x1, y1)):
        sizes = [min(rect[2] - rect[0], rect[3] - rect[1]) for rect in grid.near(x, y, x, y) if contains(rect, x, y)]
        if not sizes:
            return None
        ends.append(max(sizes))
    return min(ends)


def derating(arguments):
    reference = arguments.reference_celsius + KELVIN
    target = arguments.target_celsius + KELVIN
    life = (arguments.reference_years / arguments.target_years) ** (1 / arguments.exponent)
    heat = math.exp(arguments.activation_ev / (arguments.exponent * BOLTZMANN_EV) * (1 / target - 1 / reference))
    return life * heat


def read_currents(path, library):
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != CURRENT_COLUMNS:
            raise CheckError(f"{path}: the columns are {header}, not {CURRENT_COLUMNS}")
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(CURRENT_COLUMNS):
                raise CheckError(f"{path} line {line}: {len(fields)} fields, not {len(CURRENT_COLUMNS)}")
            for layer in (fields[0], fields[3]):
                if layer not in library.limit:
                    raise CheckError(f"{path} line {line}: the kit gives no DC limit for layer '{layer}'")
            try:
                values = [float(fields[index]) for index in (1, 2, 4, 5, 6)]
            except ValueError:
                raise CheckError(f"{path} line {line}: cannot read {','.join(fields)}")
            if not all(math.isfinite(value) for value in values):
                raise CheckError(f"{path} line {line}: a value is not finite")
            rows.append((fields[0], values[0], values[1], fields[3], values[2], values[3], abs(values[4])))
    if not rows:
        raise CheckError(f"{path}: no currents")
    if not any(row[6] for row in rows):
        raise CheckError(f"{path}: none of its {len(rows)} rows carries current")
    return rows


def cut_between(library, lower, upper):
    first, second = sorted((library.layers.index(lower), library.layers.index(upper)))
    if second - first != 2 or library.kind[library.layers[first + 1]] != "CUT":
        raise CheckError(f"a via row joins {lower} and {upper}, which no single cut layer joins")
    return library.layers[first + 1]


def check_net(net, rows, layout, library, arguments, factor):
    results = []
    unmapped = []
    via_grids = {}
    via_current = defaultdict(float)

    # Judge each segment by its width
    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        if layer0 == layer1:
            straight = x0 == x1 or y0 == y1
            width = (wire_width if straight else link_width)(layout.grid(net, layer0), x0, y0, x1, y1)
            if not width:
                unmapped.append(f"{layer0} from ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
                continue
            allowed = arguments.share * factor * library.limit[layer0]
            density = arguments.load * amperes * 1e3 / width
            results.append(Result(density / allowed, net, layer0, "wire" if straight else "link",
                                  f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})", f"{width:.2f} um",
                                  amperes, density, allowed, "mA/um",
                                  [((x0 + x1) / 2, (y0 + y1) / 2)] if straight else [(x0, y0), (x1, y1)]))
            continue

        # Find the placed via on the row's cut layer
        cut = cut_between(library, layer0, layer1)
        if cut not in via_grids:
            via_grids[cut] = Grid(layout.placed_vias.get((net, cut), []), lambda item: via_box(item[2], item[0], item[1]))
        best = None
        box = (min(x0, x1) - VIA_REACH_UM, min(y0, y1) - VIA_REACH_UM, max(x0, x1) + VIA_REACH_UM, max(y0, y1) + VIA_REACH_UM)
        for x, y, via in via_grids[cut].near(*box):
            distance = max(off_box(via_box(via, x, y, layer0), x0, y0), off_box(via_box(via, x, y, layer1), x1, y1))
            centre = min(math.hypot(x - x0, y - y0), math.hypot(x - x1, y - y1))
            if distance <= VIA_REACH_UM and (best is None or (distance, centre) < best[0]):
                best = ((distance, centre), (x, y, via.name))
        if best is None:
            unmapped.append(f"{cut} via between ({x0:.3f}, {y0:.3f}) and ({x1:.3f}, {y1:.3f})")
            continue
        via_current[(cut,) + best[1]] += amperes

    # Judge each via by its cuts, and count the vias that no row reached, so that a cut-short file fails
    idle = [f"{via.name} at ({x:.3f}, {y:.3f})" for (via_net, cut), placed in layout.placed_vias.items()
            if via_net == net for x, y, via in placed if (cut, x, y, via.name) not in via_current]
    for (cut, x, y, name), amperes in via_current.items():
        cuts = layout.vias[name].cuts
        allowed = arguments.share * factor * library.limit[cut]
        density = arguments.load * amperes * 1e3 / cuts
        results.append(Result(density / allowed, net, cut, "via", f"({x:.2f}, {y:.2f}) {name}", f"{cuts} cuts",
                              amperes, density, allowed, "mA/cut", [(x, y)]))
    return results, unmapped, idle


# Name the shape that sets the width, which for a link is the narrower of the shapes at its ends
def owner(result, layout):
    if result.kind == "via":
        return ""
    return "  in " + min(layout.owner_at(result.net, result.layer, x, y) for x, y in result.point)[1]


def describe(result, layout):
    return (f"{100 * result.usage:6.1f}%  {result.size:>9}  {result.amperes * 1e3:8.4f} mA  "
            f"{result.density:7.4f} of {result.allowed:.4f} {result.unit:<6}  {result.where}{owner(result, layout)}")


def unit_of(library, layer):
    return "mA/cut" if library.kind[layer] == "CUT" else "mA/um"


# Write the few lines that a run record quotes: each layer's allowed density and the worst share on each net
def excerpt(name, nets, everything, library, layout, arguments, factor, verdict_line):
    lines = [f"em {name}: allowed {arguments.share:g} x {factor:.4f} x the kit's limit at {arguments.load:g} times the "
             f"workload current ({arguments.target_years:g} years at {arguments.target_celsius:g} C, "
             f"n = {arguments.exponent:g}, Ea = {arguments.activation_ev:g} eV)",
             f"  {'layer':<10} {'allowed':>14} " + " ".join(f"{net:>7}" for net in nets) + "  worst member"]
    for layer in library.layers:
        if layer not in library.limit:
            continue
        allowed = f"{arguments.share * factor * library.limit[layer]:.4f} {unit_of(library, layer)}"
        members = [result for result in everything if result.layer == layer]
        if not members:
            lines.append(f"  {layer:<10} {allowed:>14} " + " ".join(f"{'-':>7}" for _ in nets) + "  no current")
            continue
        shares = []
        for net in nets:
            on_net = [result for result in members if result.net == net]
            shares.append(f"{100 * max(on_net).usage:6.1f}%" if on_net else f"{'-':>7}")
        worst = max(members)
        place = worst.where.split(" to ")[0].split(" via")[0]
        current = f"{worst.amperes * 1e3:.2f} mA" if worst.amperes >= 1e-3 else f"{worst.amperes * 1e6:.1f} uA"
        lines.append(f"  {layer:<10} {allowed:>14} " + " ".join(shares) + f"  {worst.net} {worst.kind} {place}"
                     f"{owner(worst, layout).replace('  in', ' in')}, {current} on {worst.size}")
    lines.append(verdict_line)
    return lines


# The fingers that hang from a cell's rail carry the cell's own current alone. They are the cell library's metal
# and are not judged; the report gives the bound of the whole current through the narrowest finger, and the even
# split over all fingers of the pin.
def finger_lines(arguments, library, factor):
    fingers = defaultdict(list)
    macro = width = pin = None
    supply = False
    try:
        text = Path(arguments.fingers_lef).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {arguments.fingers_lef}: {error.strerror}")
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        head = words[0] if words else ""
        if head == "MACRO":
            macro, width, pin = words[1], None, None
        elif head == "SIZE" and macro:
            width = number(words[1], arguments.fingers_lef)
        elif head == "PIN" and macro:
            pin, supply = words[1], False
        elif head == "USE" and pin:
            supply = words[1] in ("POWER", "GROUND")
        elif head == "LAYER" and pin:
            layer = words[1]
        elif head == "END" and len(words) > 1 and words[1] == pin:
            pin, supply = None, False
        elif head == "RECT" and pin and supply:
            x0, y0, x1, y1 = (number(word, arguments.fingers_lef) for word in words[1:5])
            if x0 > 0.0 or x1 < width - 1e-6:
                fingers[(macro, pin)].append((layer, min(x1 - x0, y1 - y0)))
    if not fingers:
        raise CheckError(f"{arguments.fingers_lef}: no supply pin fingers")
    rows = []
    try:
        handle = open(arguments.powers, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {arguments.powers}: {error.strerror}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if not header or "instance" not in header or "cell" not in header or "total_w" not in header:
            raise CheckError(f"{arguments.powers}: no instance, cell and total_w columns")
        columns = [header.index(name) for name in ("instance", "cell", "total_w")]
        for fields in reader:
            instance, cell, watts = (fields[index] for index in columns)
            amperes = number(watts, arguments.powers) / arguments.volts
            for pin in ("VDD", "VSS"):
                shapes = fingers.get((cell, pin))
                if not shapes or not amperes:
                    continue
                finger_layer, narrowest = min(shapes, key=lambda shape: shape[1])
                allowed = arguments.share * factor * library.limit[finger_layer]
                whole = arguments.load * amperes * 1e3 / narrowest / allowed
                rows.append((whole, whole / len(shapes), instance, cell, pin, len(shapes), narrowest, amperes))
    if not rows:
        raise CheckError(f"{arguments.powers}: no cell with supply pin fingers draws current")
    rows.sort(reverse=True)
    over = sum(1 for row in rows if row[0] > 1.0)
    lines = [f"cell pin fingers, not judged: the cell's whole current through its narrowest finger, and split evenly "
             f"over the pin's fingers; {over} pins over the allowed density with the whole current"]
    for whole, split, instance, cell, pin, count, narrowest, amperes in rows[:5]:
        lines.append(f"  {100 * whole:6.1f}% whole  {100 * split:5.1f}% split  {pin:<4} {count:>2} fingers of "
                     f"{narrowest:.2f} um  {amperes * 1e6:6.1f} uA  {instance} ({cell})")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Check supply current density against the kit's derated DC limits.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout that the currents were solved on")
    parser.add_argument("--currents", required=True, help="folder with NET.current.csv for each supply net")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="cell and macro abstracts")
    parser.add_argument("--load", type=float, required=True, help="factor on the solved current")
    parser.add_argument("--share", type=float, required=True, help="share of the derated limit that may be used")
    parser.add_argument("--reference-celsius", type=float, required=True)
    parser.add_argument("--reference-years", type=float, required=True)
    parser.add_argument("--target-celsius", type=float, required=True)
    parser.add_argument("--target-years", type=float, required=True)
    parser.add_argument("--exponent", type=float, required=True, help="current density exponent of Black's equation")
    parser.add_argument("--activation-ev", type=float, required=True)
    parser.add_argument("--worst", type=int, default=10, help="items to list over both nets")
    parser.add_argument("--report")
    parser.add_argument("--name", default="", help="level named in the excerpt")
    parser.add_argument("--excerpt", help="file for the lines that a run record quotes")
    parser.add_argument("--record-only", action="store_true",
                        help="list items over the allowed density without failing; anything that cannot be read still fails")
    parser.add_argument("--fingers-lef", help="the kit's cell abstracts, whose supply pin fingers are listed, not judged")
    parser.add_argument("--powers", help="instances.tsv of the run's power group, for the fingers")
    parser.add_argument("--volts", type=float, help="supply voltage, for the fingers")
    arguments = parser.parse_args()
    if arguments.fingers_lef and not (arguments.powers and arguments.volts):
        parser.error("--fingers-lef needs --powers and --volts")

    lines = []
    verdict = "FAIL"
    short = []
    try:
        # Read the kit's limits and the abstracts
        library = Library()
        for path in [arguments.tech_lef] + arguments.lef:
            log(f"reading {path}")
            library.read(path)
        if not library.limit:
            raise CheckError(f"{arguments.tech_lef}: no DCCURRENTDENSITY")

        # Derate the limits
        factor = derating(arguments)
        lines.append(f"derating {arguments.reference_years:g} years at {arguments.reference_celsius:g} C to "
                     f"{arguments.target_years:g} years at {arguments.target_celsius:g} C, n = {arguments.exponent:g}, "
                     f"Ea = {arguments.activation_ev:g} eV: {factor:.4f}")
        lines.append(f"allowed is {arguments.share:g} of the derated limit, for {arguments.load:g} times the solved current")
        lines.append(f"  {'layer':<10} {'kit':>7} {'derated':>8} {'allowed':>8}")
        for layer in library.layers:
            if layer in library.limit:
                unit = "mA/cut" if library.kind[layer] == "CUT" else "mA/um"
                lines.append(f"  {layer:<10} {library.limit[layer]:>7g} {factor * library.limit[layer]:>8.4f} "
                             f"{arguments.share * factor * library.limit[layer]:>8.4f}  {unit}")

        # Read the layout and the supply pins of its cells
        log(f"reading {arguments.def_file}")
        layout = Layout(library)
        layout.read(arguments.def_file)
        nets = sorted(net for net, use in layout.use.items() if use in ("POWER", "GROUND"))
        if not nets:
            raise CheckError(f"{arguments.def_file}: no supply nets")
        missing = layout.add_cell_pins(nets)
        if missing:
            log(f"no abstract for {len(missing)} masters, so their pins add no metal: {', '.join(sorted(missing)[:5])}")

        # Judge each supply net
        reasons = []
        overs = []
        everything = []
        for net in nets:
            path = Path(arguments.currents) / f"{net}.current.csv"
            log(f"reading {path}")
            rows = read_currents(path, library)
            log(f"judging {len(rows)} rows of {net}")
            results, unmapped, idle = check_net(net, rows, layout, library, arguments, factor)
            everything.extend(results)

            lines.append(f"{net}: {len(rows)} rows, worst of each layer")
            groups = defaultdict(list)
            for result in results:
                groups[(library.layers.index(result.layer), result.kind)].append(result)
            for index, layer in enumerate(library.layers):
                kinds = sorted(kind for position, kind in groups if position == index)
                if not kinds and layer in library.limit:
                    lines.append(f"  {layer:<10} {'-':<5} {0:>6}  no current on this layer")
                for kind in kinds:
                    worst = max(groups[(index, kind)])
                    lines.append(f"  {layer:<10} {kind:<5} {len(groups[(index, kind)]):>6}  {describe(worst, layout)}")
            over = sum(1 for result in results if result.usage > 1.0)
            if over:
                lines.append(f"  {over} items over the allowed density")
            if unmapped:
                lines.append(f"  {len(unmapped)} rows on no metal or via of {net}, first {unmapped[0]}")
            if idle:
                lines.append(f"  {len(idle)} vias of {net} with no row, first {idle[0]}")
            if over:
                reasons.append(f"{over} items of {net} over")
                overs.append(reasons[-1])
            if unmapped:
                reasons.append(f"{len(unmapped)} rows of {net} on no metal")
            if idle:
                reasons.append(f"{len(idle)} vias of {net} with no row")

        # List the worst items of both nets
        everything.sort(reverse=True)
        lines.append(f"worst {arguments.worst}")
        for result in everything[:arguments.worst]:
            lines.append(f"  {result.net:<4} {result.layer:<10} {result.kind:<5} {describe(result, layout)}")
        if arguments.fingers_lef:
            lines.extend(finger_lines(arguments, library, factor))
        failing = [reason for reason in reasons if not (arguments.record_only and reason in overs)]
        verdict = "FAIL" if failing else ("RECORDED" if arguments.record_only else "PASS")
        worst = everything[0]
        lines.append(f"em: {verdict}, " + "".join(reason + ", " for reason in reasons)
                     + f"worst {100 * worst.usage:.1f}% of the allowed density ({worst.net} {worst.layer} {worst.kind})"
                     + (" (recorded only)" if arguments.record_only else ""))
        short = excerpt(arguments.name, nets, everything, library, layout, arguments, factor, lines[-1])
    except CheckError as error:
        lines.append(f"em: FAIL, {error}")
        short = [f"em {arguments.name}: FAIL, {error}"]

    text = "\n".join(lines)
    print(text, flush=True)
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text(text + "\n")
    if arguments.excerpt:
        Path(arguments.excerpt).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.excerpt).write_text("\n".join(short) + "\n")
    sys.exit(0 if verdict in ("PASS", "RECORDED") else 1)


if __name__ == "__main__":
    main()
