#!/usr/bin/env python3
"""Register depth of the lookup pipeline, measured on a flat gate-level netlist."""

import argparse
import glob
import gzip
import re
import sys
import time
from collections import deque


class CheckError(Exception):
    pass


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read the Liberty function '{text}'")
        token = match.group(1)
        # Two operands side by side are an AND
        if tokens and (tokens[-1][0].isalnum() or tokens[-1][0] in "_)'") and \
                (token[0].isalnum() or token[0] in "_(!"):
            tokens.append("*")
        tokens.append(token)
        position = match.end()

    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        if index >= len(tokens):
            raise CheckError(f"cannot read the Liberty function '{text}'")
        index += 1
        return tokens[index - 1]

    def series(operators, inner, name):
        terms = [inner()]
        while peek() in operators:
            take()
            terms.append(inner())
        return terms[0] if len(terms) == 1 else (name, *terms)

    def parse_or():
        return series(("+", "|"), parse_and, "or")

    def parse_and():
        return series(("*", "&"), parse_xor, "and")

    def parse_xor():
        return series(("^",), parse_unary, "xor")

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_primary():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise CheckError(f"unbalanced parentheses in the Liberty function '{text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token[0].isalpha() or token[0] == "_":
            return ("var", token)
        raise CheckError(f"cannot read the Liberty function '{text}'")

    tree = parse_or()
    if index != len(tokens):
        raise CheckError(f"cannot read the Liberty function '{text}'")
    return tree


def function_variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            function_variables(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(child, values) for child in tree[1:]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) & 1


def every_value(names, known):
    for code in range(1 << len(names)):
        values = dict(known)
        for position, name in enumerate(names):
            values[name] = (code >> position) & 1
        yield values


def settled_value(tree, known):
    free = sorted(function_variables(tree) - known.keys())
    results = {evaluate(tree, values) for values in every_value(free, known)}
    return results.pop() if len(results) == 1 else None


def sensitive_pins(tree, known):
    # Pins whose toggle can change the function while the known pins hold their values
    free = sorted(function_variables(tree) - known.keys())
    found = set()
    for name in free:
        others = [other for other in free if other != name]
        for values in every_value(others, known):
            values[name] = 0
            low = evaluate(tree, values)
            values[name] = 1
            if evaluate(tree, values) != low:
                found.add(name)
                break
    return found


# Cell views

class CellModel:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.directions = {}
        self.buses = set()
        self.width = {}
        self.power = set()
        self.clocks = set()
        self.functions = {}
        self.state = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


LIBERTY_CELL = re.compile(r'(?m)^[ \t]*cell[ \t]*\([ \t]*"?([^")\s]+)"?[ \t]*\)')
LIBERTY_TYPE = re.compile(r'(?ms)^[ \t]*type[ \t]*\([ \t]*"?([^")\s]+)"?[ \t]*\)[ \t]*\{(.*?)\}')
LIBERTY_LINE = re.compile(
    r'(?m)^[ \t]*(pin|pg_pin|bus|bus_type|direction|function|clock|next_state|data_in|ff|latch|'
    r'statetable|clock_gating_integrated_cell|memory|test_cell)[ \t]*([:(])[ \t]*([^;{\n]*)')


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def liberty_cell(name, section, bus_widths):
    model = CellModel(name)
    pin = None
    for match in LIBERTY_LINE.finditer(section):
        key, separator, value = match.groups()
        value = value.strip().rstrip(")").strip().strip('"').strip()
        if separator == "(" and key in ("pin", "pg_pin", "bus"):
            pin = value if key != "pg_pin" else None
            if key == "bus":
                model.buses.add(value)
            if key == "pg_pin":
                model.power.add(value)
        elif key == "direction" and pin is not None:
            model.directions[pin] = value
        elif key == "bus_type" and pin is not None:
            model.width[pin] = bus_widths.get(value)
        elif key == "function" and pin is not None:
            model.functions[pin] = parse_function(value)
        elif key == "clock" and pin is not None and value == "true":
            model.clocks.add(pin)
        elif key in ("next_state", "data_in"):
            model.state = parse_function(value)
        elif key == "ff" and separator == "(":
            model.kind = "flop"
        elif key == "latch" and separator == "(":
            model.kind = "latch"
        elif key == "memory" and separator == "(":
            model.kind = "memory"
        elif key == "clock_gating_integrated_cell":
            model.kind = "gate"
        elif key in ("statetable", "test_cell") and model.kind is None:
            model.kind = key

    if model.kind in ("statetable", "test_cell"):
        raise CheckError(f"cell {name} has a {model.kind} group, which the check does not model")
    model.kind = model.kind or "comb"
    for pin, direction in model.directions.items():
        if direction not in ("input", "output", "internal"):
            raise CheckError(f"cell {name} pin {pin} has direction '{direction}', which the check does not follow")
    if model.kind in ("flop", "latch") and model.state is None:
        raise CheckError(f"cell {name} has no next_state or data_in in its Liberty view")
    if model.kind == "comb":
        for pin in model.outputs():
            if pin not in model.functions:
                raise CheckError(f"cell {name} has no function on its output {pin}")
    return model


def read_liberty(paths, wanted):
    models = {}
    files = []
    for path in paths:
        if not wanted - models.keys():
            break
        text = read_text(path)
        files.append(path)
        bus_widths = {}
        for match in LIBERTY_TYPE.finditer(text):
            width = re.search(r"bit_width\s*:\s*(\d+)", match.group(2))
            if width:
                bus_widths[match.group(1)] = int(width.group(1))
        headers = list(LIBERTY_CELL.finditer(text))
        for number, header in enumerate(headers):
            name = header.group(1)
            if name in wanted and name not in models:
                end = headers[number + 1].start() if number + 1 < len(headers) else len(text)
                models[name] = liberty_cell(name, text[header.end():end], bus_widths)
    return models, files


LEF_LINE = re.compile(r"(?m)^[ \t]*(MACRO|PIN|USE|END)[ \t]+(\S+)")


def read_lef(paths, wanted):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for key, value in LEF_LINE.findall(read_text(path)):
            if key == "MACRO":
                macro = value if value in wanted else None
                if macro:
                    pins[macro] = {}
            elif macro is None:
                continue
            elif key == "PIN":
                pin = value
                pins[macro][pin] = "SIGNAL"
            elif key == "USE" and pin is not None:
                pins[macro][pin] = value
            elif key == "END" and value == pin:
                pin = None
            elif key == "END" and value == macro:
                macro = None
    return pins


# Netlist reader

NETLIST_TOKEN = re.compile(
    r"\s*(//[^\n]*|/\*.*?\*/|\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|"
    r"[()\[\]{}.,;:=#]|\S)", re.S)
NAME = re.compile(r"[A-Za-z_][\w$]*")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []


def parse_netlist(path):
    text = read_text(path)
    tokens = [token for token in NETLIST_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    netlist = Netlist()
    index = 0

    def fail(message):
        # The line is counted only on failure, so that the normal run keeps the fast tokenizer.
        count = 0
        for match in NETLIST_TOKEN.finditer(text):
            if match.group(1).startswith(("//", "/*")):
                continue
            if count == index:
                line = text.count("\n", 0, match.start(1)) + 1
                content = text.splitlines()[line - 1].strip()
                raise CheckError(f"{path}:{line}: {message}: {content[:160]}")
            count += 1
        raise CheckError(f"{path}: at the end of the file: {message}")

    def peek(offset=0):
        position = index + offset
        return tokens[position] if position < len(tokens) else ""

    def take(expected=None):
        nonlocal index
        token = peek()
        if token == "" or (expected is not None and token != expected):
            fail(f"expected '{expected}'" if expected else "unexpected end of file")
        index += 1
        return token

    def name_token():
        token = peek()
        if not (token.startswith("\\") or NAME.fullmatch(token)):
            fail(f"expected a name, found '{token}'")
        take()
        return token[1:] if token.startswith("\\") else token

    def number():
        if not peek().isdigit():
            fail(f"expected a number, found '{peek()}'")
        return int(take())

    def bit_range():
        take("[")
        msb = number()
        lsb = msb
        if peek() == ":":
            take(":")
            lsb = number()
        take("]")
        return msb, lsb

    def span(msb, lsb):
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def constant(token):
        match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
        width = int(match.group(1)) if match.group(1) else 32
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        if base == 10:
            if not digits.isdigit():
                return [None] * width
            bits = [int(bit) for bit in format(int(digits), "b")]
        else:
            size = {2: 1, 8: 3, 16: 4}[base]
            bits = []
            for digit in digits:
                if digit in "xXzZ?":
                    bits.extend([None] * size)
                else:
                    bits.extend(int(bit) for bit in format(int(digit, base), f"0{size}b"))
        return ([0] * max(0, width - len(bits)) + bits)[-width:]

    def expression():
        token = peek()
        if token == "{":
            take("{")
            if peek().isdigit() and peek(1) == "{":
                count = number()
                inner = expression()
                take("}")
                return inner * count
            bits = expression()
            while peek() == ",":
                take(",")
                bits = bits + expression()
            take("}")
            return bits
        if "'" in token:
            take()
            return [("const", bit) for bit in constant(token)]
        name = name_token()
        if peek() == "[":
            return [("net", f"{name}[{bit}]") for bit in span(*bit_range())]
        if name in netlist.vectors:
            return [("net", f"{name}[{bit}]") for bit in span(*netlist.vectors[name])]
        return [("net", name)]

    def declaration(kind):
        take()
        if peek() == "wire":
            take()
        vector = bit_range() if peek() == "[" else None
        while True:
            name = name_token()
            if vector:
                netlist.vectors[name] = vector
            if kind != "wire":
                netlist.ports[name] = kind
            if peek() != ",":
                break
            take(",")
        take(";")

    def instance():
        start = index
        cell = name_token()
        if peek() == "#":
            fail("a parameterised instance, which a gate-level netlist does not hold")
        name = name_token()
        take("(")
        connections = []
        while peek() != ")":
            take(".")
            pin = name_token()
            take("(")
            bits = [] if peek() == ")" else expression()
            take(")")
            connections.append((pin, bits))
            if peek() == ",":
                take(",")
            elif peek() != ")":
                fail("expected ',' or ')' between connections")
        take(")")
        take(";")
        netlist.instances.append((name, cell, connections, start))

    take("module")
    netlist.module = name_token()
    if peek() == "(":
        take("(")
        while peek() != ")":
            name_token()
            if peek() == ",":
                take(",")
            elif peek() != ")":
                fail("expected ',' or ')' in the port list")
        take(")")
    take(";")

    while peek() != "endmodule":
        token = peek()
        if token in ("input", "output", "inout", "wire"):
            declaration(token)
        elif token == "assign":
            take()
            while True:
                left = expression()
                take("=")
                right = expression()
                if len(left) != len(right):
                    fail("an assign whose sides differ in width")
                netlist.assigns.extend(zip(left, right))
                if peek() != ",":
                    break
                take(",")
            take(";")
        elif token.startswith("\\") or (NAME.fullmatch(token) and
                                        (peek(1).startswith("\\") or NAME.fullmatch(peek(1)))):
            instance()
        elif token == "":
            fail("no endmodule")
        else:
            fail("statement not understood")
    take("endmodule")
    if index != len(tokens):
        fail("a second module, but the check takes a flat netlist" if peek() == "module"
             else "text after endmodule")
    return netlist


# Design graph

class Design:
    def __init__(self, netlist, models, lef_pins, constants):
        self.netlist = netlist
        self.parent = {}
        self.net_ids = {}
        self.net_names = []
        self.loads = []
        self.drivers = []
        self.constant = {}
        self.inst_names = []
        self.inst_models = []
        self.inst_inputs = []
        self.inst_outputs = []
        self.physical = 0
        self.arc_cache = {}
        self.fanout_cache = {}
        self.fanin_cache = {}

        tied = []
        for left, right in netlist.assigns:
            if left[0] != "net":
                raise CheckError("an assign to a constant")
            if right[0] == "net":
                self.union(left[1], right[1])
            elif right[1] is not None:
                tied.append((left[1], right[1]))

        for name, cell, connections, _ in netlist.instances:
            model = models.get(cell)
            if model is None:
                self.add_physical(name, cell, connections, lef_pins)
            else:
                self.add_instance(name, model, connections)

        self.port_bits = {}
        for port, direction in netlist.ports.items():
            if port in netlist.vectors:
                msb, lsb = netlist.vectors[port]
                step = -1 if msb >= lsb else 1
                bits = [(bit - min(msb, lsb), f"{port}[{bit}]") for bit in range(msb, lsb + step, step)]
            else:
                bits = [(0, port)]
            self.port_bits[port] = [(offset, self.net(key)) for offset, key in bits]
            if direction == "input":
                for _, net in self.port_bits[port]:
                    if self.drivers[net] is not None:
                        raise CheckError(f"input port bit {self.net_names[net]} is also driven "
                                         f"by {self.describe(self.drivers[net])}")
                    self.drivers[net] = ("port", port)

        for key, value in tied:
            self.constant[self.net(key)] = value
        for setting in constants:
            port, _, value = setting.partition("=")
            if netlist.ports.get(port) != "input" or value not in ("0", "1"):
                raise CheckError(f"'{setting}' does not name an input port and a value of 0 or 1")
            for _, net in self.port_bits[port]:
                self.constant[net] = int(value)
        self.propagate_constants()

    def add_physical(self, name, cell, connections, lef_pins):
        pins = lef_pins.get(cell)
        if pins is None:
            raise CheckError(f"instance {name}: cell {cell} has neither a Liberty nor a LEF view")
        signals = sorted(pin for pin, use in pins.items() if use not in ("POWER", "GROUND"))
        if signals:
            raise CheckError(f"instance {name}: cell {cell} has signal pins ({', '.join(signals)}) "
                             "but no Liberty view")
        for pin, bits in connections:
            if bits and pin not in pins:
                raise CheckError(f"instance {name}: cell {cell} has no pin {pin}")
        self.physical += 1

    def add_instance(self, name, model, connections):
        inputs = {}
        outputs = {}
        for pin, bits in connections:
            if pin in model.power:
                continue
            direction = model.directions.get(pin)
            if direction is None:
                raise CheckError(f"instance {name}: cell {model.name} has no pin {pin}")
            width = model.width.get(pin) if pin in model.buses else 1
            if bits and width and len(bits) != width:
                raise CheckError(f"instance {name}: {len(bits)} bits on the {width}-bit pin {model.name}/{pin}")
            ids = [self.constant_net(value) if kind == "const" else self.net(value) for kind, value in bits]
            if direction == "input":
                inputs[pin] = ids
            elif direction == "output":
                outputs[pin] = ids

        number = len(self.inst_names)
        self.inst_names.append(name)
        self.inst_models.append(model)
        self.inst_inputs.append(inputs)
        self.inst_outputs.append(outputs)
        for pin, ids in inputs.items():
            for net in ids:
                self.loads[net].append((number, pin))
        for pin, ids in outputs.items():
            for net in ids:
                if self.drivers[net] is not None:
                    raise CheckError(f"net {self.net_names[net]} has two drivers, "
                                     f"{self.describe(self.drivers[net])} and {name}/{pin}")
                self.drivers[net] = (number, pin)

    def union(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.parent[left] = right

    def find(self, key):
        while key in self.parent:
            key = self.parent[key]
        return key

    def net(self, key):
        key = self.find(key)
        number = self.net_ids.get(key)
        if number is None:
            number = len(self.net_names)
            self.net_ids[key] = number
            self.net_names.append(key)
            self.loads.append([])
            self.drivers.append(None)
        return number

    def constant_net(self, value):
        number = self.net(f"<constant {value}>")
        if value is not None:
            self.constant[number] = value
        return number

    def describe(self, driver):
        if driver[0] == "port":
            return f"port {driver[1]}"
        return f"{self.inst_names[driver[0]]}/{driver[1]}"

    # Constants through combinational cells, as in a timing case analysis
    def propagate_constants(self):
        work = deque(self.constant)
        for instance, model in enumerate(self.inst_models):
            if model.kind == "comb" and not model.inputs():
                for pin, ids in self.inst_outputs[instance].items():
                    for net in ids:
                        if net not in self.constant:
                            self.constant[net] = evaluate(model.functions[pin], {})
                            work.append(net)
        while work:
            net = work.popleft()
            for instance, _ in self.loads[net]:
                model = self.inst_models[instance]
                if model.kind != "comb":
                    continue
                known = self.known_inputs(instance)
                for pin, ids in self.inst_outputs[instance].items():
                    value = settled_value(model.functions[pin], known)
                    for out in ids:
                        if value is not None and out not in self.constant:
                            self.constant[out] = value
                            work.append(out)

    def known_inputs(self, instance):
        known = {}
        for pin, ids in self.inst_inputs[instance].items():
            if len(ids) == 1 and ids[0] in self.constant:
                known[pin] = self.constant[ids[0]]
        return known

    # Data arcs of an instance, from input pin to output pins through a combinational cell,
    # or the data inputs of a register stage
    def arcs(self, instance):
        model = self.inst_models[instance]
        known = self.known_inputs(instance)
        key = (model.name, tuple(sorted(known.items())))
        cached = self.arc_cache.get(key)
        if cached is not None:
            return cached
        forward = {}
        backward = {}
        if model.kind == "comb":
            for pin in model.outputs():
                inputs = sensitive_pins(model.functions[pin], known)
                strange = inputs - set(model.inputs())
                if strange:
                    raise CheckError(f"cell {model.name} output {pin} depends on {', '.join(sorted(strange))}, "
                                     "which are not its input pins")
                backward[pin] = inputs
                for source in inputs:
                    forward.setdefault(source, set()).add(pin)
        elif model.kind in ("flop", "latch"):
            inputs = sensitive_pins(model.state, known) & set(model.inputs())
            forward = {pin: () for pin in inputs - model.clocks}
        elif model.kind == "memory":
            forward = {pin: () for pin in model.inputs() if pin not in model.clocks}
        cached = self.arc_cache[key] = (forward, backward)
        return cached

    def fanout(self, nets):
        stages = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads[net]:
                kind = self.inst_models[instance].kind
                if kind == "comb":
                    for out in self.arcs(instance)[0].get(pin, ()):
                        stack.extend(self.inst_outputs[instance].get(out, ()))
                elif kind in ("flop", "latch", "memory") and pin in self.arcs(instance)[0]:
                    stages.add(instance)
        return stages

    def successors(self, instance):
        cached = self.fanout_cache.get(instance)
        if cached is None:
            nets = [net for ids in self.inst_outputs[instance].values() for net in ids]
            cached = self.fanout_cache[instance] = self.fanout(nets)
        return cached

    def predecessors(self, instance):
        cached = self.fanin_cache.get(instance)
        if cached is not None:
            return cached
        stages = set()
        seen = set()
        stack = [net for pin in self.arcs(instance)[0] for net in self.inst_inputs[instance].get(pin, ())]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers[net]
            if driver is None or driver[0] == "port":
                continue
            source, pin = driver
            kind = self.inst_models[source].kind
            if kind == "comb":
                for into in self.arcs(source)[1].get(pin, ()):
                    stack.extend(self.inst_inputs[source].get(into, ()))
            elif kind in ("flop", "latch", "memory"):
                stages.add(source)
        self.fanin_cache[instance] = stages
        return stages


# Stages
#
# A register's stage is its shortest register depth from the start set, and a path is followed
# only while it meets every register at that register's own stage. A path that meets a register
# later carries an earlier request's data into a later request (the word hold, the bypass
# compare against the request ahead, a loop through the configuration engine). It ends there and
# is listed as a late arrival, so that such paths are seen without making every depth unbounded.

def assign_stages(seeds, successors):
    stage = {}
    late = []
    waiting = {}
    for instance, depth in seeds.items():
        waiting.setdefault(depth, []).append(instance)
    depth = min(waiting, default=0)
    frontier = []
    while waiting or frontier:
        for instance in sorted(waiting.pop(depth, [])):
            if instance not in stage:
                stage[instance] = depth
                frontier.append(instance)
        following = []
        for instance in frontier:
            for other in successors(instance):
                if other not in stage:
                    stage[other] = depth + 1
                    following.append(other)
                elif stage[other] <= depth:
                    late.append((instance, other))
        frontier = following
        depth = depth + 1 if frontier or not waiting else min(waiting)
    return stage, late


def upstream(ends, stage, predecessors):
    found = set()
    work = []
    for end in ends:
        for source in predecessors(end):
            if source in stage and source not in found:
                found.add(source)
                work.append(source)
    while work:
        instance = work.pop()
        for source in predecessors(instance):
            if source not in found and stage.get(source) == stage[instance] - 1:
                found.add(source)
                work.append(source)
    return found | set(ends)


def arrivals(ends, stage, predecessors):
    depths = {}
    for end in ends:
        found = {stage[source] + 1 for source in predecessors(end) if source in stage}
        if found:
            depths[end] = found
    return depths


def trace_back(stage, predecessors, instance, stop=()):
    path = [instance]
    while stage[path[-1]] > 0 and path[-1] not in stop:
        path.append(min(source for source in predecessors(path[-1])
                        if stage.get(source) == stage[path[-1]] - 1))
    return path[::-1]


def group_name(name):
    return re.sub(r"\[\d+\]", "[]", name.split("$")[0])


# Register sets, by the register names of the RTL. Synthesis flattens a packed lane array,
# so the lane of a field bit is its index over the field width.

KEY_REGISTER = re.compile(r"g_lane\[(\d+)\]\.u_lane\.key_h4\[\d+\]")
MEMBER_REQUEST = [("u_crossbar.request_valid", 1), ("u_crossbar.request_member", 13),
                  ("u_crossbar.request_hash", 16)]
MEMBER_RETURN = [("u_crossbar.result_valid", 1), ("u_crossbar.result_entry", 32),
                 ("u_crossbar.result_member", 13), ("u_crossbar.result_hash", 16)]
BANK_MACRO = re.compile(r"g_bank\[(\d+)\]\.")
LATE_LINES = 60


def is_register(design, instance):
    return design.inst_models[instance].kind in ("flop", "latch")


def field_registers(design, fields, lanes):
    sets = {lane: set() for lane in range(lanes)}
    patterns = [(re.compile(re.escape(field) + r"\[(\d+)\]"), width) for field, width in fields]
    for instance, name in enumerate(design.inst_names):
        for pattern, width in patterns:
            match = pattern.match(name)
            if match and is_register(design, instance):
                lane = int(match.group(1)) // width
                if lane >= lanes:
                    raise CheckError(f"register {name} lies beyond the {lanes} lanes")
                sets[lane].add(instance)
    return sets


def key_registers(design, lanes):
    sets = {lane: set() for lane in range(lanes)}
    for instance, name in enumerate(design.inst_names):
        match = KEY_REGISTER.match(name)
        if match and is_register(design, instance):
            lane = int(match.group(1))
            if lane >= lanes:
                raise CheckError(f"register {name} lies beyond the {lanes} lanes")
            sets[lane].add(instance)
    return sets


def header_registers(design, lanes):
    sets = {lane: set() for lane in range(lanes)}
    owner = {}
    for port, bits in design.port_bits.items():
        if not port.startswith("hdr_") or design.netlist.ports[port] != "input":
            continue
        if len(bits) % lanes:
            raise CheckError(f"port {port} has {len(bits)} bits, which {lanes} lanes do not divide")
        per_lane = len(bits) // lanes
        for offset, net in bits:
            lane = offset // per_lane
            for instance in design.fanout([net]):
                if owner.setdefault(instance, lane) != lane:
                    raise CheckError(f"register {design.inst_names[instance]} takes header bits "
                                     f"of lanes {owner[instance]} and {lane}")
                sets[lane].add(instance)
    return sets


def bank_macros(design):
    banks = {}
    for instance, name in enumerate(design.inst_names):
        match = BANK_MACRO.match(name)
        if match and design.inst_models[instance].kind == "memory":
            banks.setdefault(int(match.group(1)), set()).add(instance)
    return banks


def expand(patterns):
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            raise CheckError(f"no file matches {pattern}")
        paths.extend(found)
    return paths


def run(options, say):
    clock = time.time()
    netlist = parse_netlist(options.netlist)
    cells = {cell for _, cell, _, _ in netlist.instances}
    say(f"netlist {options.netlist}: module {netlist.module}, {len(netlist.instances)} instances "
        f"of {len(cells)} cells ({time.time() - clock:.1f} s)")

    clock = time.time()
    models, liberty_files = read_liberty(expand(options.liberty), cells)
    missing = cells - models.keys()
    lef_pins = read_lef(expand(options.lef), missing) if missing else {}
    say(f"cell views: {len(models)} cells from {len(liberty_files)} Liberty files, "
        f"from LEF only: {', '.join(sorted(missing)) or 'none'} ({time.time() - clock:.1f} s)")

    design = Design(netlist, models, lef_pins, options.constant)
    kinds = {}
    for model in design.inst_models:
        kinds[model.kind] = kinds.get(model.kind, 0) + 1
    say(f"instances: {kinds.get('flop', 0)} flops, {kinds.get('latch', 0)} latches, "
        f"{kinds.get('memory', 0)} SRAM macros, {kinds.get('gate', 0)} clock gates, "
        f"{kinds.get('comb', 0)} combinational, {design.physical} physical only")

    say("a stage is a flop or latch, entered by the pins of its Liberty next state, or an SRAM macro, "
        "entered by every pin but its clock and left by its read data; a clock gate ends a path")

    # Register inputs that the case analysis leaves without data
    held = {}
    for instance, model in enumerate(design.inst_models):
        if model.kind in ("flop", "latch"):
            data = design.arcs(instance)[0]
            for pin in design.inst_inputs[instance]:
                if pin not in data and pin not in model.clocks:
                    held[pin] = held.get(pin, 0) + 1
    say(f"with {', '.join(options.constant) or 'no port'} held, register inputs off the data path: "
        + (", ".join(f"{pin} on {count}" for pin, count in sorted(held.items())) or "none"))

    if "hdr_valid" not in design.port_bits:
        raise CheckError("no port hdr_valid, whose width gives the lanes")
    lanes = len(design.port_bits["hdr_valid"])
    header = header_registers(design, lanes)
    keys = key_registers(design, lanes)
    requests = field_registers(design, MEMBER_REQUEST, lanes)
    returns = field_registers(design, MEMBER_RETURN, lanes)
    banks = bank_macros(design)
    if set(banks) - set(range(lanes)):
        raise CheckError(f"bank groups {sorted(set(banks) - set(range(lanes)))} lie beyond the {lanes} lanes")
    say(f"lanes: {lanes}; member macros by bank group: "
        + (", ".join(f"BG{bank} {len(macros)}" for bank, macros in sorted(banks.items())) or "none"))

    rows = []
    failures = []
    examples = []
    late_groups = {}

    def judge(check, lane, via, starts, ends, depths, bound, pipeline, trace, problems=None):
        found = set().union(*depths.values()) if depths else set()
        problems = list(problems or [])
        if not starts:
            problems.append("no start register")
        if not ends:
            problems.append("no end register")
        if starts and ends and not found and not problems:
            problems.append("no path")
        if found and max(found) > bound:
            problems.append(f"{max(found)} stages, over the bound of {bound}")
        if found and found != {pipeline}:
            problems.append(f"the pipeline has {pipeline}")
        rows.append((check, str(lane), via, str(len(starts)), f"{len(depths)}/{len(ends)}",
                     str(min(found)) if found else "-", str(max(found)) if found else "-",
                     str(bound), str(pipeline), "FAIL: " + "; ".join(problems) if problems else "pass"))
        if problems:
            failures.append(f"{check} lane {lane} {via}: {'; '.join(problems)}")
            for depth in sorted(found - {pipeline}):
                end = min(end for end, values in depths.items() if depth in values)
                examples.append((f"{check} lane {lane} {via}, {depth} stages", trace(end, depth)))

    def tracer(stage, through=None, seeds=()):
        def trace(end, depth):
            last = through if through is not None else stage
            source = min(other for other in design.predecessors(end) if last.get(other) == depth - 1)
            path = trace_back(last, design.predecessors, source, seeds)
            if through is not None:
                path = trace_back(stage, design.predecessors, path[0])[:-1] + path
            return path + [end]
        return trace

    def note_late(check, late, relevant, stage):
        for source, target in late:
            if target in relevant:
                key = (check, group_name(design.inst_names[source]), group_name(design.inst_names[target]))
                count, first, targets = late_groups.get(key, (0, stage[source], set()))
                late_groups[key] = (count + 1, min(first, stage[source]), targets | {stage[target]})

    for lane in range(lanes):
        starts, ends = header[lane], keys[lane]
        stage, late = assign_stages(dict.fromkeys(starts, 0), design.successors)
        depths = arrivals(ends, stage, design.predecessors)
        judge("key", lane, "-", starts, ends, depths, options.key_bound, options.key_stages, tracer(stage))
        note_late("key", late, upstream(ends, stage, design.predecessors), stage)

    bank_stages = {}
    for lane in range(lanes):
        starts, ends = requests[lane], returns[lane]
        stage, late = assign_stages(dict.fromkeys(starts, 0), design.successors)
        depths = arrivals(ends, stage, design.predecessors)
        judge("member", lane, "all", starts, ends, depths, options.member_bound, options.member_stages,
              tracer(stage))
        note_late("member", late, upstream(ends, stage, design.predecessors), stage)
        # Through a bank group the stages restart at its macros, so that the read path is
        # measured on its own and not hidden behind the shorter bypass into the same register.
        for bank in range(lanes):
            seeds = {macro: stage[macro] for macro in banks.get(bank, ()) if macro in stage}
            key = tuple(sorted(seeds.items()))
            if key not in bank_stages:
                bank_stages[key] = assign_stages(seeds, design.successors)[0]
            through = bank_stages[key]
            depths = arrivals(ends, through, design.predecessors) if seeds else {}
            judge("member", lane, f"BG{bank}", starts, ends, depths, options.member_bound,
                  options.member_stages, tracer(stage, through, seeds),
                  [] if bank in banks else ["no macro in this bank group"])

    say()
    heading = ("check", "lane", "via", "starts", "ends", "min", "max", "bound", "pipeline", "result")
    table = [heading] + rows
    widths = [max(len(row[column]) for row in table) for column in range(len(heading) - 1)]
    for row in table:
        say("  ".join(item.ljust(width) for item, width in zip(row, widths)) + "  " + row[-1])

    say()
    say("late arrivals, where a path meets a register after that register's own stage and ends there")
    say("(register groups with the earliest stage of the source and the stages of the target):")
    listed = sorted(late_groups.items())
    for (check, source, target), (count, first, targets) in listed[:LATE_LINES]:
        stages = ",".join(str(item) for item in sorted(targets))
        say(f"  {check}: {source} from stage {first} -> {target} at stage {stages} ({count})")
    if len(listed) > LATE_LINES:
        say(f"  and {len(listed) - LATE_LINES} more groups")
    if not late_groups:
        say("  none")

    for title, path in examples[:4]:
        say()
        say(f"path of the {title}:")
        for instance in path:
            say(f"  {design.inst_names[instance]} ({design.inst_models[instance].name})")
    say()
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty files, a glob")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, a glob")
    parser.add_argument("--constant", action="append", default=[], help="PORT=0 or PORT=1 held in the analysis")
    parser.add_argument("--key-bound", type=int, required=True)
    parser.add_argument("--key-stages", type=int, required=True)
    parser.add_argument("--member-bound", type=int, required=True)
    parser.add_argument("--member-stages", type=int, required=True)
    parser.add_argument("--report", help="file for a copy of the report")
    options = parser.parse_args()

    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    started = time.time()
    try:
        failures = run(options, say)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        say(f"LATENCY ERROR: {error}")
        failures = ["the check did not run"]
    say(f"run time {time.time() - started:.1f} s")
    say(f"LATENCY FAIL: {len(failures)} finding(s)" if failures else "LATENCY PASS")
    if options.report:
        with open(options.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
