#!/usr/bin/env python3
# Reset crossing check

import argparse
import itertools
import json
import re
import subprocess
import sys
import tempfile
import time
from collections import Counter, deque
from pathlib import Path

PREFIX = "reset crossings:"


class CheckError(Exception):
    pass


class TraceError(Exception):
    pass


def progress(text):
    print(f"{PREFIX} {text}", flush=True)


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    index, count = 0, len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}: unbalanced '}}' at token {index}")
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ""
        if following == ":":
            if index + 2 >= count:
                raise CheckError(f"{path}: attribute {token} has no value")
            stack[-1].attributes[token] = unquote(tokens[index + 2])
            index += 3
        elif following == "(":
            end = index + 2
            while end < count and tokens[end] != ")":
                end += 1
            if end >= count:
                raise CheckError(f"{path}: unclosed '(' after {token}")
            if end + 1 < count and tokens[end + 1] == "{":
                names, current = [], ""
                for part in tokens[index + 2:end]:
                    if part == ",":
                        names.append(current)
                        current = ""
                    else:
                        current += unquote(part)
                if current or names:
                    names.append(current)
                group = Group(token, names)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                index = end + 1
        else:
            raise CheckError(f"{path}: cannot read {token!r} {following!r} at token {index}")
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups are not closed")
    return root


# Boolean functions of Liberty, compiled to Python

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'()*&+|^])")


class Function:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        while position < len(text):
            match = EXPRESSION_TOKEN.match(text, position)
            if not match:
                if text[position:].strip():
                    raise CheckError(f"cannot read function {text!r} at {text[position:]!r}")
                break
            self.tokens.append(match[1])
            position = match.end()
        self.position = 0
        self.inputs = []
        code = self.parse_or()
        if self.position != len(self.tokens):
            raise CheckError(f"cannot read function {text!r}")
        self.evaluate = eval(f"lambda v: ({code}) & 1")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        code = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            code = f"({code} | {self.parse_xor()})"
        return code

    def parse_xor(self):
        code = self.parse_and()
        while self.peek() == "^":
            self.take()
            code = f"({code} ^ {self.parse_and()})"
        return code

    def parse_and(self):
        code = self.parse_unary()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", "^", ")", "'"):
                return code
            code = f"({code} & {self.parse_unary()})"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return f"(1 ^ {self.parse_unary()})"
        code = self.parse_primary()
        while self.peek() == "'":
            self.take()
            code = f"(1 ^ {code})"
        return code

    def parse_primary(self):
        token = self.take()
        if token == "(":
            code = self.parse_or()
            if self.take() != ")":
                raise CheckError(f"unbalanced parentheses in function {self.text!r}")
            return code
        if token in ("0", "1"):
            return token
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise CheckError(f"cannot read function {self.text!r}")
        if token not in self.inputs:
            self.inputs.append(token)
        return f"v[{token!r}]"


reduce_cache = {}


# Return the function's constant value under the known inputs, or None and the inputs it still depends on
def reduce(function, known):
    key = (id(function), tuple(sorted(known.items())))
    if key in reduce_cache:
        return reduce_cache[key]
    free = [name for name in function.inputs if name not in known]
    values = dict(known)
    outputs = {}
    for assignment in itertools.product((0, 1), repeat=len(free)):
        values.update(zip(free, assignment))
        outputs[assignment] = function.evaluate(values)
    if len(set(outputs.values())) == 1:
        result = (next(iter(outputs.values())), ())
    else:
        live = []
        for position, name in enumerate(free):
            if any(value != outputs[assignment[:position] + (1,) + assignment[position + 1:]]
                   for assignment, value in outputs.items() if assignment[position] == 0):
                live.append(name)
        result = (None, tuple(live))
    reduce_cache[key] = result
    return result


# Cell models

class CellModel:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.scan_enable = {}
        self.flop = None
        self.kind = None

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("output", "inout")]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("input", "inout")]


def read_pin(model, group, names):
    direction = group.attributes.get("direction")
    for name in names:
        if direction:
            model.directions[name] = direction
        if "function" in group.attributes:
            model.functions[name] = group.attributes["function"]
        if group.attributes.get("clock") == "true":
            model.clock_pins.add(name)


def read_cell(group, source):
    model = CellModel(group.names[0])
    for pin in group.children("pin"):
        read_pin(model, pin, pin.names)
    for bus in group.children("bus", "bundle"):
        name = bus.names[0]
        direction = bus.attributes.get("direction")
        if not direction:
            inner = [pin.attributes.get("direction") for pin in bus.children("pin")]
            direction = next((value for value in inner if value), None)
        if not direction:
            raise CheckError(f"{source}: bus {name} of cell {model.name} has no direction")
        model.directions[name] = direction
        for pin in bus.children("pin"):
            if pin.attributes.get("clock") == "true":
                model.clock_pins.add(name)
    for test in group.children("test_cell"):
        for pin in test.children("pin"):
            signal = pin.attributes.get("signal_type")
            if signal == "test_scan_enable":
                model.scan_enable.update({name: 0 for name in pin.names})
            elif signal == "test_scan_enable_inverted":
                model.scan_enable.update({name: 1 for name in pin.names})
    flops = group.children("ff")
    others = group.children("ff_bank", "latch", "latch_bank", "statetable")
    if len(flops) == 1 and not others:
        ff = flops[0]
        model.flop = {key: Function(ff.attributes[key]) for key in ("clocked_on", "next_state", "clear", "preset")
                      if key in ff.attributes}
        if "next_state" not in model.flop:
            raise CheckError(f"{source}: the ff group of {model.name} has no next_state")
        model.kind = "flop"
    elif flops or others:
        model.kind = "sequential"
    elif not model.outputs():
        model.kind = "passive"
    elif all(pin in model.functions for pin in model.outputs()):
        model.kind = "logic"
    else:
        model.kind = "macro"
    if model.kind == "logic":
        model.functions = {pin: Function(text) for pin, text in model.functions.items() if pin in model.outputs()}
        for pin, function in model.functions.items():
            unknown = [name for name in function.inputs if model.directions.get(name) not in ("input", "inout")]
            if unknown:
                raise CheckError(f"{source}: function of {model.name}/{pin} reads {', '.join(unknown)}, not inputs")
    return model


def read_libraries(paths):
    models = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"missing Liberty file {path}")
        started = time.time()
        root = parse_liberty(path)
        libraries = root.children("library")
        if not libraries:
            raise CheckError(f"{path}: no library group")
        cells = 0
        for library in libraries:
            for group in library.children("cell"):
                model = read_cell(group, path)
                models.setdefault(model.name, model)
                cells += 1
        progress(f"read {cells} cells from {path} in {time.time() - started:.1f} s")
    return models


# Netlist through yosys

def read_netlist(netlist, libraries, yosys, top, timeout):
    if not Path(netlist).is_file():
        raise CheckError(f"missing netlist {netlist}")
    with tempfile.TemporaryDirectory() as folder:
        output = Path(folder) / "netlist.json"
        script = "".join(f"read_liberty -lib {path}; " for path in libraries)
        script += f"read_verilog {netlist}; hierarchy -check -top {top}; flatten -noscopeinfo; write_json {output}"
        started = time.time()
        try:
            run = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"cannot run {yosys}")
        except subprocess.TimeoutExpired:
            raise CheckError(f"yosys did not read {netlist} within {timeout:g} s")
        if run.returncode != 0:
            lines = (run.stdout + run.stderr).strip().splitlines()
            raise CheckError(f"yosys failed on {netlist}: {' / '.join(lines[-5:])}")
        progress(f"yosys read {netlist} in {time.time() - started:.1f} s")
        design = json.loads(output.read_text())
    if top not in design["modules"]:
        raise CheckError(f"yosys wrote no module {top}")
    return design["modules"][top]


def readable(name):
    return name.replace("\\", "")


# Normalize a register's name for the patterns: no escapes, '/' as '.', no mapped-cell suffix such as $_DFF_PN0_
def plain_name(name):
    name = readable(name).replace("/", ".")
    while True:
        stripped = re.sub(r"\$_[A-Z0-9]+(?:_[A-Z0-9]+)*_$", "", name)
        if stripped == name:
            return name
        name = stripped


def pattern_matches(pattern, name):
    expression = ".*".join(re.escape(part) for part in pattern.replace("/", ".").split("*"))
    name = plain_name(name)
    return bool(re.fullmatch(expression, name) or re.fullmatch(expression, re.sub(r"\[\d+\]$", "", name)))


class Design:
    def __init__(self, module, models, holds, reset_ports):
        self.reset_ports = reset_ports
        self.errors = []
        self.cells = {}
        self.drivers = {}
        self.readers = {}
        self.names = {}
        self.constants = {}
        self.ports = {}

        # Name every net bit, by a visible name where it has one
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
            bits = net["bits"]
            offset = net.get("offset", 0)
            for position, bit in enumerate(bits):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = readable(name) if len(bits) == 1 else f"{readable(name)}[{offset + position}]"

        # Collect drivers of every bit
        for name, port in module["ports"].items():
            self.ports[name] = port
            for position, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{position}]"
                if port["direction"] == "input" and isinstance(bit, int):
                    self.drivers.setdefault(bit, []).append(("port", name, label))
        missing = Counter()
        for name, cell in module["cells"].items():
            model = models.get(cell["type"])
            if model is None:
                missing[cell["type"]] += 1
                continue
            self.cells[name] = (model, cell["connections"])
            for pin, bits in cell["connections"].items():
                direction = model.directions.get(pin)
                if direction is None:
                    raise CheckError(f"cell {readable(name)} connects pin {pin}, which {model.name} lacks")
                for position, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction in ("output", "inout"):
                        self.drivers.setdefault(bit, []).append(("cell", name, pin, position))
                    if direction in ("input", "inout"):
                        self.readers.setdefault(bit, []).append(name)
        if missing:
            raise CheckError("no Liberty cell for " + ", ".join(f"{kind} ({count})" for kind, count in missing.items()))
        for bit, drivers in self.drivers.items():
            if len(drivers) > 1:
                self.errors.append(f"net {self.net(bit)} has {len(drivers)} drivers")

        # Hold the function-mode ports
        for name, value in holds.items():
            if name not in self.ports or self.ports[name]["direction"] != "input":
                raise CheckError(f"no input port {name} to hold at {value}")
            for bit in self.ports[name]["bits"]:
                if isinstance(bit, int):
                    self.constants[bit] = value
        for name in reset_ports:
            if name not in self.ports or self.ports[name]["direction"] != "input":
                raise CheckError(f"no input port {name} for a reset")
        self.propagate()

    def net(self, bit):
        if isinstance(bit, str):
            return f"constant {bit}"
        return self.names.get(bit, f"net {bit}")

    def value(self, bit):
        if bit in ("0", "1"):
            return int(bit)
        return self.constants.get(bit)

    def pin_bit(self, cell, pin):
        bits = self.cells[cell][1].get(pin)
        if not bits:
            return None
        if len(bits) != 1:
            raise CheckError(f"pin {pin} of {readable(cell)} has {len(bits)} bits where one was expected")
        return bits[0]

    def known_inputs(self, cell, names):
        known = {}
        for pin in names:
            bit = self.pin_bit(cell, pin)
            value = "0" if bit is None else bit
            if bit is None:
                self.errors.append(f"pin {pin} of {readable(cell)} is not connected")
            constant = self.value(value)
            if constant is not None:
                known[pin] = constant
        return known

    # Propagate constants through every logic cell until nothing changes
    def propagate(self):
        queue = deque(name for name, (model, _) in self.cells.items() if model.kind == "logic")
        queued = set(queue)
        while queue:
            name = queue.popleft()
            queued.discard(name)
            model = self.cells[name][0]
            for pin, function in model.functions.items():
                bit = self.pin_bit(name, pin)
                if not isinstance(bit, int) or bit in self.constants:
                    continue
                constant, _ = reduce(function, self.known_inputs(name, function.inputs))
                if constant is None:
                    continue
                self.constants[bit] = constant
                for reader in self.readers.get(bit, []):
                    if reader not in queued and self.cells[reader][0].kind == "logic":
                        queue.append(reader)
                        queued.add(reader)

    def live_inputs(self, cell, pin):
        model = self.cells[cell][0]
        function = model.functions[pin]
        return reduce(function, self.known_inputs(cell, function.inputs))[1]

    def data_pins(self, cell):
        model = self.cells[cell][0]
        next_state = model.flop["next_state"]
        known = self.known_inputs(cell, next_state.inputs)
        for pin, off in model.scan_enable.items():
            if known.get(pin) != off:
                raise TraceError(f"scan enable {pin} of {readable(cell)} is not held at {off} in function mode")
        return reduce(next_state, known)[1]


class ResetClasses:
    def __init__(self, design):
        self.design = design
        self.registers = {}
        self.nets = {}
        self.busy = set()

    # Trace a reset net back to a constant, a reset port or a register, through cells with one live input
    def trace(self, bit):
        design = self.design
        if design.value(bit) is not None:
            return ("constant", design.value(bit))
        if bit in self.nets:
            return self.nets[bit]
        if bit in self.busy:
            raise TraceError(f"reset net {design.net(bit)} lies on a loop")
        self.busy.add(bit)
        try:
            result = self.trace_driver(bit)
        finally:
            self.busy.discard(bit)
        self.nets[bit] = result
        return result

    def trace_driver(self, bit):
        design = self.design
        drivers = design.drivers.get(bit, [])
        if len(drivers) != 1:
            raise TraceError(f"reset net {design.net(bit)} has {len(drivers)} drivers")
        driver = drivers[0]
        if driver[0] == "port":
            if driver[1] in design.reset_ports:
                return ("async", driver[1])
            raise TraceError(f"reset net {design.net(bit)} comes from port {driver[2]}, which is not a reset")
        name, pin = driver[1], driver[2]
        model = design.cells[name][0]
        if model.kind == "logic":
            live = design.live_inputs(name, pin)
            if len(live) != 1:
                raise TraceError(f"reset net {design.net(bit)} is driven by {readable(name)} ({model.name}) "
                                 f"with {len(live)} live inputs {', '.join(live)}")
            return self.trace(design.pin_bit(name, live[0]))
        if model.kind == "flop":
            kind = self.register(name)
            if kind[0] != "none":
                return kind
            data = design.data_pins(name)
            if len(data) != 1:
                raise TraceError(f"reset net {design.net(bit)} comes from register {readable(name)}, which has no "
                                 f"reset and {len(data)} live data inputs")
            source = self.trace(design.pin_bit(name, data[0]))
            if source[0] == "constant":
                raise TraceError(f"reset net {design.net(bit)} comes from register {readable(name)}, which has no "
                                 f"reset and samples a constant")
            return ("sync", source[1])
        raise TraceError(f"reset net {design.net(bit)} is driven by {readable(name)} ({model.name}), "
                         f"which the trace cannot pass")

    # Class of a register from its clear and preset pins
    def register(self, name):
        if name in self.registers:
            return self.registers[name]
        if name in self.busy:
            raise TraceError(f"the reset of register {readable(name)} depends on its own output")
        self.busy.add(name)
        try:
            design = self.design
            model = design.cells[name][0]
            kinds = set()
            for key in ("clear", "preset"):
                function = model.flop.get(key)
                if function is None:
                    continue
                for pin in function.inputs:
                    bit = design.pin_bit(name, pin)
                    if bit is None:
                        raise TraceError(f"{key} pin {pin} of {readable(name)} is not connected")
                    source = self.trace(bit)
                    if source[0] == "constant":
                        if reduce(function, {pin: source[1]})[0] == 1:
                            raise TraceError(f"{key} of {readable(name)} is held asserted by {design.net(bit)}")
                    else:
                        kinds.add(source)
            if len(kinds) > 1:
                raise TraceError(f"register {readable(name)} is reset from " +
                                 " and ".join(f"{kind}:{port}" for kind, port in sorted(kinds)))
            result = kinds.pop() if kinds else ("none", None)
        finally:
            self.busy.discard(name)
        self.registers[name] = result
        return result


def label(kind):
    return kind[0] if kind[0] == "none" else f"{kind[0]}:{kind[1]}"


def read_allowed(path):
    if not Path(path).is_file():
        raise CheckError(f"missing list of synchronizer stages {path}")
    patterns = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 1)
        if len(fields) < 2:
            raise CheckError(f"{path}:{number}: pattern {fields[0]} gives no reason")
        if not re.fullmatch(r"[A-Za-z0-9_.\[\]/$*]+", fields[0]):
            raise CheckError(f"{path}:{number}: cannot read pattern {fields[0]!r}")
        patterns.append((fields[0], fields[1]))
    if not patterns:
        raise CheckError(f"{path} lists no synchronizer stage")
    return patterns


def pin_pairs(values, option):
    pairs = {}
    for value in values:
        if value.count(":") != 1:
            raise CheckError(f"{option} takes CELL:PIN, not {value}")
        cell, pin = value.split(":")
        pairs.setdefault(cell, set()).add(pin)
    return pairs


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--allow", required=True, help="file of synchronizer first stages")
    parser.add_argument("--optional", action="append", default=[], help="pattern of --allow that may match nothing")
    parser.add_argument("--top", default="ics_top")
    parser.add_argument("--reset-port", action="append", required=True)
    parser.add_argument("--hold", action="append", required=True, help="PORT=VALUE in function mode")
    parser.add_argument("--block-reset", action="append", default=[], help="CELL:PIN, the reset input of a block")
    parser.add_argument("--block-scan", action="append", default=[], help="CELL:PIN, an input used only in scan")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def main(options):
    lines = []

    def say(text=""):
        lines.append(text)
        print(text, flush=True)

    reset_ports = options.reset_port
    holds = {}
    for hold in options.hold:
        name, _, value = hold.partition("=")
        if value not in ("0", "1"):
            raise CheckError(f"--hold takes PORT=0 or PORT=1, not {hold}")
        holds[name] = int(value)
    block_resets = pin_pairs(options.block_reset, "--block-reset")
    scan_pins = pin_pairs(options.block_scan, "--block-scan")
    patterns = read_allowed(options.allow)
    unknown_optional = set(options.optional) - {pattern for pattern, _ in patterns}
    if unknown_optional:
        raise CheckError(f"--optional names patterns that {options.allow} lacks: {', '.join(sorted(unknown_optional))}")
    report = Path(options.report)

    # Read the cells and the netlist
    models = read_libraries(options.liberty)
    for cell, pins in list(block_resets.items()) + list(scan_pins.items()):
        if cell not in models or models[cell].kind != "macro":
            raise CheckError(f"{cell} is not a block of the Liberty files")
        for pin in pins:
            if models[cell].directions.get(pin) != "input":
                raise CheckError(f"{cell} has no input pin {pin}")
    module = read_netlist(options.netlist, options.liberty, options.yosys, options.top, options.timeout)
    design = Design(module, models, holds, reset_ports)
    kinds = Counter(model.kind for model, _ in design.cells.values())
    progress(f"{len(design.cells)} instances: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    progress(f"{len(design.constants)} constant nets with " + ", ".join(f"{name}={value}" for name, value in holds.items()))

    # Classify every register by its clear and preset
    classes = ResetClasses(design)
    registers = sorted(name for name, (model, _) in design.cells.items() if model.kind == "flop")
    register_class = {}
    for name in registers:
        try:
            register_class[name] = classes.register(name)
        except TraceError as error:
            design.errors.append(str(error))
    progress(f"classified {len(register_class)} of {len(registers)} registers")

    # Classify the blocks by their reset pins
    blocks = {}
    left_out = Counter()
    for name, (model, _) in sorted(design.cells.items()):
        if model.kind != "macro":
            continue
        if model.name not in block_resets:
            left_out[model.name] += 1
            continue
        try:
            found = set()
            for pin in block_resets[model.name]:
                bit = design.pin_bit(name, pin)
                if bit is None:
                    raise TraceError(f"reset pin {pin} of block {readable(name)} is not connected")
                found.add(classes.trace(bit))
            found = {kind for kind in found if kind[0] != "constant"}
            if len(found) > 1:
                raise TraceError(f"block {readable(name)} has resets of several classes")
            blocks[name] = found.pop() if found else ("none", None)
        except TraceError as error:
            design.errors.append(str(error))

    # Check each pattern of synchronizer stages
    allowed = set()
    pattern_rows = []
    for pattern, reason in patterns:
        matched = [name for name in registers if pattern_matches(pattern, name)]
        allowed.update(matched)
        if not matched and pattern not in options.optional:
            design.errors.append(f"pattern {pattern} matches no register")
        pattern_rows.append((pattern, len(matched), reason))

    # Follow every data input of a reset register back to registers, ports and blocks
    destinations = []
    for name in registers:
        kind = register_class.get(name)
        if kind is None or kind[0] == "none":
            continue
        try:
            pins = design.data_pins(name)
        except TraceError as error:
            design.errors.append(str(error))
            continue
        destinations.append((readable(name), kind, [design.pin_bit(name, pin) for pin in pins], name in allowed))
    for name, kind in blocks.items():
        if kind[0] == "none":
            continue
        model, connections = design.cells[name]
        skipped = block_resets[model.name] | scan_pins.get(model.name, set()) | model.clock_pins
        for pin in model.inputs():
            if pin in skipped:
                continue
            bits = connections.get(pin, [])
            for position, bit in enumerate(bits):
                pin_label = pin if len(bits) == 1 else f"{pin}[{position}]"
                destinations.append((f"{readable(name)}/{pin_label}", kind, [bit], False))
    progress(f"tracing the data inputs of {len(destinations)} destinations")

    crossings, accepted = [], []
    sources_seen = Counter()
    for destination, kind, starts, is_allowed in destinations:
        parents = {}
        queue = deque()
        for bit in starts:
            if bit not in parents:
                parents[bit] = None
                queue.append(bit)
        found = {}
        while queue:
            bit = queue.popleft()
            if design.value(bit) is not None:
                continue
            drivers = design.drivers.get(bit, [])
            if len(drivers) != 1:
                design.errors.append(f"net {design.net(bit)} in the data cone of {destination} has "
                                     f"{len(drivers)} drivers")
                continue
            driver = drivers[0]
            source = None
            if driver[0] == "port":
                if driver[1] in reset_ports:
                    source = (f"port {driver[2]}", ("async", driver[1]))
            else:
                cell, pin = driver[1], driver[2]
                model = design.cells[cell][0]
                if model.kind == "logic":
                    for live in design.live_inputs(cell, pin):
                        input_bit = design.pin_bit(cell, live)
                        if isinstance(input_bit, int) and input_bit not in parents:
                            parents[input_bit] = (bit, cell)
                            queue.append(input_bit)
                    continue
                if model.kind == "flop" and cell in register_class:
                    source = (readable(cell), register_class[cell])
                elif model.kind == "macro" and cell in blocks:
                    source = (f"{readable(cell)}/{pin}", blocks[cell])
            if source and source[1][0] == "async" and source[1][1] != kind[1] and source[0] not in found:
                gates = []
                step = parents[bit]
                while step:
                    gates.append(readable(step[1]))
                    step = parents[step[0]]
                found[source[0]] = (source[1], gates)
        for source, (source_kind, gates) in sorted(found.items()):
            entry = (source, source_kind, destination, kind, gates)
            (accepted if is_allowed else crossings).append(entry)
            sources_seen[source] += 1
    progress(f"found {len(crossings)} crossings and {len(accepted)} into synchronizer stages")

    # Report
    say(f"Reset crossings of {options.top}")
    say(f"netlist: {options.netlist}")
    say(f"reset ports: {', '.join(reset_ports)}")
    say("function mode: " + ", ".join(f"{name}={value}" for name, value in holds.items()))
    scan_types = Counter(design.cells[name][0].name for name in registers if design.cells[name][0].scan_enable)
    for cell in sorted(scan_types):
        model = models[cell]
        data = reduce(model.flop["next_state"], model.scan_enable)[1]
        enables = ", ".join(f"{pin}={value}" for pin, value in model.scan_enable.items())
        say(f"scan flops {cell} ({scan_types[cell]}): traced through {', '.join(data)} only, as {enables} "
            f"in function mode")
    say()
    say(f"{'class':<16} {'registers':>9}")
    by_class = Counter(label(kind) for kind in register_class.values())
    for kind in sorted(by_class):
        say(f"{kind:<16} {by_class[kind]:>9}")
    say(f"{'unresolved':<16} {len(registers) - len(register_class):>9}")
    say()
    say(f"{'domain':<16} {'registers':>9} {'async':>7} {'sync':>7}")
    domains = sorted({kind[1] for kind in register_class.values() if kind[0] != "none"})
    for domain in domains:
        members = [kind for kind in register_class.values() if kind[1] == domain and kind[0] != "none"]
        say(f"{domain:<16} {len(members):>9} {sum(k[0] == 'async' for k in members):>7} "
            f"{sum(k[0] == 'sync' for k in members):>7}")
    say(f"{'no domain':<16} {by_class.get('none', 0):>9}")
    others = Counter(model.name for model, _ in design.cells.values() if model.kind == "sequential")
    if others:
        say("other sequential cells, taken as sources without a reset: "
            + ", ".join(f"{kind} ({count})" for kind, count in sorted(others.items())))
    if blocks or left_out:
        say()
    if blocks:
        say(f"{'block':<24} {'cell':<12} {'reset pins':<12} class")
        for name, kind in blocks.items():
            model = design.cells[name][0]
            say(f"{readable(name):<24} {model.name:<12} {','.join(sorted(block_resets[model.name])):<12} {label(kind)}")
        for cell, pins in sorted(scan_pins.items()):
            say(f"inputs not traced on {cell}, as they act only in scan shift: {', '.join(sorted(pins))}")
    for cell, count in sorted(left_out.items()):
        say(f"left out: {count} x {cell}, as no reset pin of it is given; its outputs carry no reset class and "
            f"its inputs belong to no domain")
    say()
    say(f"{'pattern':<48} {'registers':>9}  reason")
    for pattern, count, reason in pattern_rows:
        note = " (optional)" if pattern in options.optional else ""
        say(f"{pattern:<48} {count:>9}  {reason}{note}")
    say()
    say(f"crossings into synchronizer stages: {len(accepted)}")
    for source, source_kind, destination, kind, gates in accepted:
        say(f"  allowed {source} ({label(source_kind)}) -> {destination} ({label(kind)}), {len(gates)} gates")
    say(f"crossings: {len(crossings)}")
    for source, source_kind, destination, kind, gates in crossings:
        path = f": {' '.join(gates)}" if gates else ""
        say(f"  {source} ({label(source_kind)}) -> {destination} ({label(kind)}), {len(gates)} gates{path}")
    errors = Counter(design.errors)
    say(f"errors: {len(errors)}")
    for error, count in errors.items():
        say(f"  {error}" + (f" ({count} times)" if count > 1 else ""))
    progress(f"report {report}")
    if crossings or errors:
        extra = f", {len(errors)} errors" if errors else ""
        say(f"{PREFIX} FAIL ({len(crossings)} crossings{extra})")
        status = 1
    else:
        say(f"{PREFIX} PASS")
        status = 0
    report.write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    options = arguments()

    # Remove an old report first, so that a crash leaves none that passes
    report = Path(options.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.unlink(missing_ok=True)
    try:
        sys.exit(main(options))
    except CheckError as error:
        verdict = f"{PREFIX} FAIL ({error})"
        print(verdict, flush=True)
        report.write_text(verdict + "\n")
        sys.exit(1)
