#!/usr/bin/env python3
# Netlist reading, simulation and proof for the change orders

import gzip
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict, deque

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
PORT = None


def log(text):
    print(f"eco: {text}", flush=True)


def fail(text):
    print(f"eco: FAIL {text}", flush=True)
    sys.exit(1)



# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.functions = {}
        self.enables = []
        self.state = None
        self.buses = {}


# Liberty function as Python
def compile_function(text, pins):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!'*&+|^()]|\b[01]\b", text)
    names = []
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            result = inner
        elif token == "!":
            result = f"(M ^ {primary()})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            if token not in pins:
                raise ValueError(f"function {text} names {token}, which is not a pin")
            if token not in names:
                names.append(token)
            result = f"v[{names.index(token)}]"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in (")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    code = either()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return eval(f"lambda v, M: {code}"), names


def read_liberty(paths):
    cells = {}
    types = {}
    group = re.compile(r"^\s*(\w+)\s*\((.*?)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
        stack = []
        cell = None
        current = {}
        for line in text.split("\n"):
            if "{" not in line and "}" not in line and ":" not in line:
                continue
            found = group.match(line)
            if found:
                kind, argument = found.group(1), found.group(2).strip().strip('"')
                current = {"kind": kind, "name": argument, "attributes": {}}
                stack.append(current)
                if kind == "cell":
                    cell = {"name": argument, "pins": [], "state": None, "statetable": False, "gate": False}
                elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                    cell["pins"].append(current)
                elif cell is not None and kind in ("ff", "latch"):
                    cell["state"] = current
                elif cell is not None and kind == "statetable":
                    cell["statetable"] = True
                closes = line.count("}") - line.count("{") + 1
            else:
                value = attribute.match(line)
                if value and stack:
                    stack[-1]["attributes"][value.group(1)] = value.group(2).strip()
                    if cell is not None and value.group(1) == "clock_gating_integrated_cell":
                        cell["gate"] = True
                closes = line.count("}") - line.count("{")
            for _ in range(max(closes, 0)):
                if not stack:
                    break
                done = stack.pop()
                if done["kind"] == "type":
                    types[done["name"]] = done["attributes"]
                if done["kind"] == "cell" and cell is not None:
                    cells[cell["name"]] = build_cell(cell, types)
                    cell = None
            if closes < 0:
                raise ValueError(f"{path}: cannot follow the groups near: {line.strip()}")
    return cells


def build_cell(raw, types):
    cell = Cell(raw["name"])
    pins = {}
    for pin in raw["pins"]:
        attributes = pin["attributes"]
        direction = attributes.get("direction")
        if direction not in ("input", "output"):
            continue
        if pin["kind"] == "bus":
            shape = types.get(attributes.get("bus_type"))
            if shape is None:
                raise ValueError(f"{cell.name}: bus {pin['name']} has no type")
            first, last = int(shape["bit_from"]), int(shape["bit_to"])
            step = -1 if first > last else 1
            bits = [f"{pin['name']}[{index}]" for index in range(first, last + step, step)]
            cell.buses[pin["name"]] = bits
        else:
            bits = [pin["name"]]
        for bit in bits:
            pins[bit] = attributes
            (cell.inputs if direction == "input" else cell.outputs).append(bit)
            if attributes.get("clock") == "true":
                cell.clocks.add(bit)
            if attributes.get("clock_gate_enable_pin") == "true" or attributes.get("clock_gate_test_pin") == "true":
                cell.enables.append(bit)
    state = raw["state"]
    if raw["gate"] or raw["statetable"]:
        cell.kind = "gate"
    elif state is not None:
        cell.kind = "register" if state["kind"] == "ff" else "latch"
        names = [name.strip() for name in state["name"].split(",")]
        known = set(cell.inputs) | set(names)
        entry = {"var": names[0], "comp": names[1] if len(names) > 1 else None}
        attributes = state["attributes"]
        next_text = attributes.get("next_state") or attributes.get("data_in")
        entry["next"] = compile_function(next_text, known)
        for name in ("clear", "preset"):
            entry[name] = compile_function(attributes[name], known) if name in attributes else None
        cell.state = entry
        for pin in cell.outputs:
            cell.functions[pin] = compile_function(pins[pin]["function"], known)
    elif cell.outputs and all("function" in pins[pin] for pin in cell.outputs):
        for pin in cell.outputs:
            cell.functions[pin] = compile_function(pins[pin]["function"], set(cell.inputs))
    elif cell.outputs:
        cell.kind = "block"
    else:
        cell.kind = "physical"
    return cell


# Verilog

def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self):
        self.top = None
        self.port_dir = {}
        self.vectors = {}
        self.insts = {}
        self.physical = 0


def read_verilog(path, library):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    modules = [index for index, token in enumerate(tokens) if token == "module"]
    if len(modules) != 1:
        raise ValueError(f"{path}: {len(modules)} modules, a flat netlist has one")
    netlist.top = unescape(tokens[modules[0] + 1])
    position = tokens.index(";", modules[0]) + 1

    # net of each bit, most significant first
    def net_list(start, end):
        items = []
        index = start
        while index < end:
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if "'" in token:
                width, digits = token.split("'")
                base = digits[0].lower()
                value = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
                items.extend(f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(width))))
                index += 1
                continue
            name = unescape(token)
            if index + 3 < end + 1 and tokens[index + 1] == "[" and tokens[index + 3] == "]":
                items.append(f"{name}[{tokens[index + 2]}]")
                index += 4
            elif name in netlist.vectors:
                items.extend(netlist.vectors[name])
                index += 1
            else:
                items.append(name)
                index += 1
        return items

    while position < len(tokens):
        word = tokens[position]
        if word == "endmodule":
            break
        end = tokens.index(";", position)
        if word in ("input", "output", "inout", "wire"):
            body = tokens[position + 1:end]
            bits = None
            if body and body[0] == "[":
                first, last = int(body[1]), int(body[3])
                step = -1 if first > last else 1
                bits = list(range(first, last + step, step))
                body = body[5:]
            for token in body:
                if token == ",":
                    continue
                name = unescape(token)
                names = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                if bits is not None:
                    netlist.vectors[name] = names
                if word != "wire":
                    for bit in names:
                        netlist.port_dir[bit] = word
            position = end + 1
            continue
        if word == "assign":
            raise ValueError(f"{path}: assignments are not read; write the netlist without them")
        master = word
        name = unescape(tokens[position + 1])
        cell = library.get(master)
        if tokens[position + 2] != "(":
            raise ValueError(f"{path}: cannot read the instance {name}")
        if cell is None:
            # fill and taps have no Liberty view and no signal pins
            if tokens[position + 3] != ")":
                raise ValueError(f"{path}: {master} of {name} is in no Liberty file")
            netlist.physical += 1
            position = end + 1
            continue
        pins = {}
        index = position + 3
        while index < end - 1:
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                raise ValueError(f"{path}: cannot read a pin of {name}")
            pin = tokens[index + 1]
            depth = 0
            close = index + 2
            while True:
                token = tokens[close]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            nets = net_list(index + 3, close)
            if pin in cell.buses:
                bits = cell.buses[pin]
                if len(nets) != len(bits):
                    raise ValueError(f"{path}: {name}/{pin} has {len(nets)} nets for {len(bits)} bits")
                for bit, net in zip(bits, nets):
                    pins[bit] = net
            elif len(nets) == 1:
                pins[pin] = nets[0]
            elif nets:
                raise ValueError(f"{path}: {name}/{pin} has {len(nets)} nets")
            index = close + 1
        netlist.insts[name] = [master, pins]
        position = end + 1
    return netlist


# connectivity and simulation

class Circuit:
    def __init__(self, netlist, library, held, skipped_ports):
        self.netlist = netlist
        self.library = library
        self.skipped = [re.compile(pattern) for pattern in skipped_ports]
        self.driver = {}
        self.loads = defaultdict(list)
        self.free = defaultdict(list)
        self.constants = {"1'b0": 0, "1'b1": 1}
        for bit, direction in netlist.port_dir.items():
            if direction == "input":
                self.driver[bit] = (PORT, bit)
                base = bit.split("[")[0]
                level = held.get(bit, held.get(base))
                if level is None:
                    self.free[f"port:{bit}"].append((bit, 0))
                else:
                    self.constants[bit] = level
            else:
                self.loads[bit].append((PORT, bit))
        for name, (master, pins) in netlist.insts.items():
            cell = library[master]
            for pin, net in pins.items():
                if pin in cell.outputs:
                    if net in self.driver:
                        raise ValueError(f"{net} has two drivers: {self.driver[net]} and {name}/{pin}")
                    self.driver[net] = (name, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((name, pin))
            if cell.kind in ("register", "latch"):
                for pin in cell.outputs:
                    if pin not in pins:
                        continue
                    function, used = cell.functions[pin]
                    low = function([0 if n == cell.state["var"] else 1 for n in used], 1)
                    high = function([1 if n == cell.state["var"] else 0 for n in used], 1)
                    if low == high:
                        self.constants[pins[pin]] = low
                    else:
                        self.free[f"state:{name}"].append((pins[pin], low))
            elif cell.kind in ("gate", "block"):
                for pin in cell.outputs:
                    if pin in pins:
                        self.free[f"out:{name}/{pin}"].append((pins[pin], 0))
        self.order = self.logic_order()

    def logic_order(self):
        insts = self.netlist.insts
        waiting = {}
        readers = defaultdict(list)
        ready = deque()
        for name, (master, pins) in insts.items():
            cell = self.library[master]
            if cell.kind != "logic":
                continue
            sources = set()
            for pin in cell.inputs:
                source = self.driver.get(pins.get(pin))
                if source and source[0] is not PORT and self.library[insts[source[0]][0]].kind == "logic":
                    sources.add(pins[pin])
            waiting[name] = len(sources)
            for net in sources:
                readers[net].append(name)
            if not sources:
                ready.append(name)
        order = []
        while ready:
            name = ready.popleft()
            order.append(name)
            master, pins = insts[name]
            for pin in self.library[master].outputs:
                for reader in readers.get(pins.get(pin), ()):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
        if len(order) != len(waiting):
            raise ValueError(f"{len(waiting) - len(order)} cells sit on combinational loops")
        return order

    def simulate(self, draw, width):
        mask = (1 << width) - 1
        values = {net: mask if level else 0 for net, level in self.constants.items()}
        for key, nets in self.free.items():
            value = draw(key)
            for net, inverted in nets:
                values[net] = value ^ mask if inverted else value
        insts = self.netlist.insts
        library = self.library
        for name in self.order:
            master, pins = insts[name]
            for pin, (function, names) in library[master].functions.items():
                net = pins.get(pin)
                if net is not None:
                    values[net] = function([values.get(pins.get(n), 0) for n in names], mask)
        return values

    # register inputs, gate enables, SRAM inputs, output ports
    def sink_points(self):
        points = {}
        for name, (master, pins) in self.netlist.insts.items():
            cell = self.library[master]
            if cell.kind in ("register", "latch"):
                function, used = cell.state["next"]
                if "D" not in cell.inputs:
                    raise ValueError(f"{name} ({master}) has no D pin")
                points[name] = (name, "D", function, used)
                for kind in ("clear", "preset"):
                    if cell.state[kind] is not None:
                        function, used = cell.state[kind]
                        points[f"{name}/{kind}"] = (name, used[0], function, used)
            elif cell.kind == "gate":
                enables = list(cell.enables)
                points[name] = (name, enables[0], lambda v, M: functools_or(v), enables)
            elif cell.kind == "block":
                for pin in cell.inputs:
                    if pin not in cell.clocks:
                        points[f"{name}/{pin}"] = (name, pin, lambda v, M: v[0], [pin])
        for bit, direction in self.netlist.port_dir.items():
            if direction == "output" and not any(pattern.match(bit) for pattern in self.skipped):
                points[f"port:{bit}"] = (PORT, bit, lambda v, M: v[0], [bit])
        return points

    def pin_net(self, inst, pin):
        return pin if inst is PORT else self.netlist.insts[inst][1].get(pin)

    def sinks(self, values, mask, points):
        result = {}
        for key, (inst, pin, function, used) in points.items():
            result[key] = function([values.get(self.pin_net(inst, name), 0) for name in used], mask)
        return result


def functools_or(values):
    result = 0
    for value in values:
        result |= value
    return result


def random_draw(seed, width):
    size = width // 8

    def draw(key):
        return int.from_bytes(hashlib.shake_256(f"{seed}:{key}".encode()).digest(size), "little")
    return draw


# proof by an AIG checker on a miter of two circuits

def cover(function, names):
    count = len(names)
    width = 1 << count
    projections = [sum(1 << row for row in range(width) if (row >> index) & 1) for index in range(count)]
    table = function(projections, (1 << width) - 1)
    ones = [row for row in range(width) if (table >> row) & 1]
    if not ones:
        return []
    if len(ones) == width:
        return ["-" * count + (" 1" if count else "1")]
    rows, level = (ones, "1") if len(ones) <= width // 2 else ([r for r in range(width) if not (table >> r) & 1], "0")
    return ["".join("1" if (row >> index) & 1 else "0" for index in range(count)) + " " + level for row in rows]


class Miter:
    def __init__(self, library):
        self.library = library
        self.covers = {}

    def cached(self, key, function, names):
        if key not in self.covers:
            self.covers[key] = cover(function, names)
        return self.covers[key]

    def circuit_lines(self, circuit, tag, inputs, points, keys):
        lines = []
        ids = {}

        def node(net):
            if net not in ids:
                ids[net] = f"{tag}{len(ids)}"
            return ids[net]

        for net, level in circuit.constants.items():
            lines.append(f".names {node(net)}" + ("\n1" if level else ""))
        for key, nets in circuit.free.items():
            for net, inverted in nets:
                lines.append(f".names {inputs[key]} {node(net)}\n{'0' if inverted else '1'} 1")
        insts = circuit.netlist.insts
        for name in circuit.order:
            master, pins = insts[name]
            for pin, (function, names) in self.library[master].functions.items():
                if pin not in pins:
                    continue
                rows = self.cached((master, pin), function, names)
                sources = " ".join(node(pins.get(n, "1'b0")) for n in names)
                lines.append(f".names {sources} {node(pins[pin])}".replace("  ", " "))
                lines.extend(rows)
        for index, key in enumerate(keys):
            inst, pin, function, used = points[key]
            master = "port" if inst is PORT else insts[inst][0]
            rows = self.cached(("sink", master, pin, len(used)), function, used)
            sources = " ".join(node(circuit.pin_net(inst, n) or "1'b0") for n in used)
            lines.append(f".names {sources} {tag}s{index}")
            lines.extend(rows)
        return lines

    # verdict and counterexamples
    def check(self, folder, first, second, keys, prover, limit, groups, alias=None):
        inputs = {key: f"i{index}" for index, key in enumerate(sorted(set(first.free) | set(second.free)))}
        for key, representative in (alias or {}).items():
            if key in inputs and representative in inputs:
                inputs[key] = inputs[representative]
        first_points = first.sink_points()
        second_points = second.sink_points()
        path = os.path.join(folder, "miter.blif")
        with open(path, "w") as stream:
            stream.write(".model miter\n.inputs " + " ".join(sorted(set(inputs.values()))) + "\n.outputs "
                         + " ".join(f"x{index}" for index in range(len(keys))) + "\n")
            for lines in (self.circuit_lines(first, "a", inputs, first_points, keys),
                          self.circuit_lines(second, "b", inputs, second_points, keys)):
                stream.write("\n".join(lines) + "\n")
            for index in range(len(keys)):
                stream.write(f".names as{index} bs{index} x{index}\n10 1\n01 1\n")
            stream.write(".end\n")
        # Prove the sinks in groups side by side, so that one round can bring
        # a counterexample from each group.
        names = {}
        for key, value in inputs.items():
            names.setdefault(value, key)
        runs = []
        size = -(-len(keys) // groups)
        for group, first_output in enumerate(range(0, len(keys), size)):
            example_path = os.path.join(folder, f"counterexample_{group}.txt")
            if os.path.exists(example_path):
                os.remove(example_path)
            script = (f"read_blif {path}; strash; cone -O {first_output} -R {min(size, len(keys) - first_output)}; "
                      f"orpos; iprove; write_cex -n {example_path}")
            process = subprocess.Popen([prover, "-c", script], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True)
            runs.append((process, example_path))
        verdicts = []
        examples = []
        for process, example_path in runs:
            try:
                text, _ = process.communicate(timeout=limit)
            except subprocess.TimeoutExpired:
                process.kill()
                process.communicate()
                verdicts.append("unknown")
                continue
            if "UNSATISFIABLE" in text:
                verdicts.append("equal")
            elif "SATISFIABLE" in text and os.path.exists(example_path):
                verdicts.append("differ")
                example = {}
                for line in open(example_path):
                    found = re.match(r"^(\S+)@0=([01])", line)
                    if found and found.group(1) in names:
                        example[names[found.group(1)]] = int(found.group(2))
                for key, representative in (alias or {}).items():
                    if representative in example:
                        example[key] = example[representative]
                examples.append(example)
            else:
                verdicts.append("unknown")
        if examples:
            return "differ", examples
        return ("equal" if all(verdict == "equal" for verdict in verdicts) else "unknown"), []


def reset_samples(circuits):
    # Each unit registers the synchronized core reset in its own rst_q, and
    # synthesis may read any of them for any unit. They sample one net, so
    # they hold the same value at every edge after the first, and a proof
    # takes them as one input. The ref_clk domain's samples are left out.
    names = None
    for circuit in circuits:
        found = {}
        insts = circuit.netlist.insts
        for key in circuit.free:
            inst = key[len("state:"):]
            if not key.startswith("state:") or not re.search(r"(^|\.)rst_q\$", inst) or "u_timebase.ref" in inst:
                continue
            # Follow buffers and inverters back to the sampled net, keeping
            # the polarity, since repair can split a buffer into two
            # inverters on one branch only.
            net = insts[inst][1].get("D")
            inverted = False
            while True:
                source = circuit.driver.get(net)
                if source is None or source[0] is PORT:
                    break
                master, pins = insts[source[0]]
                cell = circuit.library[master]
                if cell.kind != "logic" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
                    break
                function, used = cell.functions[cell.outputs[0]]
                low, high = function([0], 1), function([1], 1)
                if (low, high) == (1, 0):
                    inverted = not inverted
                elif (low, high) != (0, 1):
                    break
                net = pins.get(cell.inputs[0])
            found[key] = (net, inverted)
        roots = set(found.values())
        if len(roots) != 1:
            counts = {root: list(found.values()).count(root) for root in roots}
            fail(f"the units' reset samples read {len(roots)} nets, not one: {counts}")
        names = set(found) if names is None else names & set(found)
    names = sorted(names)
    return {key: names[0] for key in names[1:]}


# the edit



# libraries and netlists of a change

def libraries():
    paths = os.environ.get("SLOW_LIBS", "").split() + os.environ.get("MACRO_LIBS", "").split()
    if not paths:
        fail("no Liberty files: set SLOW_LIBS and MACRO_LIBS")
    return read_liberty(paths)


def functional(netlist, library):
    return Circuit(netlist, library, {"scan_en": 0, "test_mode": 0}, [r"scan_out"])


def register(netlist, name):
    # registers keep their RTL names, with the mapping suffix after '$'
    found = [inst for inst in netlist.insts if inst == name or inst.startswith(name + "$")]
    if len(found) != 1:
        fail(f"{len(found)} registers named {name}")
    return found[0]


def output_net(netlist, inst, pin):
    net = netlist.insts[inst][1].get(pin)
    if net is None:
        fail(f"{inst}/{pin} is not connected")
    return net


# A literal is a net and a flag: the signal is the net's value, inverted
# where the flag is set.
def match_probes(start, probe, names, width, seed):
    draw = random_draw(seed, width)
    mask = (1 << width) - 1
    start_values = start.simulate(draw, width)
    probe_values = probe.simulate(draw, width)
    by_value = defaultdict(list)
    for net, value in start_values.items():
        if net.startswith("1'b"):
            continue
        by_value[value].append((net, 0))
        by_value[value ^ mask].append((net, 1))
    found = {}
    for name in names:
        inst = register(probe.netlist, name)
        value = probe_values.get(output_net(probe.netlist, inst, "D"))
        if value in (0, mask):
            fail(f"the probe {name} is constant on {width} patterns")
        hits = by_value.get(value, [])
        if not hits:
            fail(f"no net of the start computes the probe {name}")
        # nets that logic drives first, then inverted and buffered copies
        def rank(hit):
            driver = start.driver.get(hit[0])
            master = start.netlist.insts[driver[0]][0] if driver and driver[0] is not PORT else ""
            return (master.startswith(("INV", "BUF")), hit[0].startswith("net"), hit[1], hit[0])
        hits.sort(key=rank)
        found[name] = hits
    return found


def cone_lines(circuit, tag, inputs, nets):
    # BLIF of the logic behind some nets, inputs shared by key
    lines = []
    ids = {}
    library = circuit.library
    insts = circuit.netlist.insts
    free_of = {}
    for key, members in circuit.free.items():
        for net, inverted in members:
            free_of[net] = (key, inverted)
    order = []
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in free_of or net in circuit.constants:
            continue
        driver = circuit.driver.get(net)
        if driver is None or driver[0] is PORT:
            continue
        master, pins = insts[driver[0]]
        if library[master].kind != "logic":
            continue
        order.append(driver[0])
        stack.extend(pins[name] for name in library[master].inputs if name in pins)
    position = {name: index for index, name in enumerate(circuit.order)}
    order = sorted(set(order), key=lambda name: position[name])

    def node(net):
        if net not in ids:
            ids[net] = f"{tag}{len(ids)}"
        return ids[net]

    for net in sorted(seen):
        if net in circuit.constants:
            lines.append(f".names {node(net)}" + ("\n1" if circuit.constants[net] else ""))
        elif net in free_of:
            key, inverted = free_of[net]
            lines.append(f".names {inputs.setdefault(key, f'i{len(inputs)}')} {node(net)}\n{'0' if inverted else '1'} 1")
        elif net not in circuit.driver:
            lines.append(f".names {node(net)}")
    for name in order:
        master, pins = insts[name]
        for pin, (function, names) in library[master].functions.items():
            if pin not in pins:
                continue
            rows = cover(function, names)
            sources = " ".join(node(pins.get(n, "1'b0")) for n in names)
            lines.append(f".names {sources} {node(pins[pin])}".replace("  ", " "))
            lines.extend(rows)
    return lines, node


def prove_equal(folder, name, first, second, pairs, prover, limit):
    # pairs of (first net, second net, inverted); one AIG proof of them all
    os.makedirs(folder, exist_ok=True)
    inputs = {}
    first_lines, first_node = cone_lines(first, "a", inputs, [a for a, _, _ in pairs])
    second_lines, second_node = cone_lines(second, "b", inputs, [b for _, b, _ in pairs])
    path = os.path.join(folder, f"{name}.blif")
    with open(path, "w") as stream:
        stream.write(".model miter\n.inputs " + " ".join(inputs.values()) + "\n.outputs x\n")
        stream.write("\n".join(first_lines + second_lines) + "\n")
        for index, (a, b, inverted) in enumerate(pairs):
            rows = "10 1\n01 1" if not inverted else "11 1\n00 1"
            stream.write(f".names {first_node(a)} {second_node(b)} d{index}\n{rows}\n")
        stream.write(".names " + " ".join(f"d{index}" for index in range(len(pairs))) + " x\n")
        stream.write("0" * len(pairs) + " 0\n.end\n")
    script = f"read_blif {path}; strash; iprove"
    try:
        result = subprocess.run([prover, "-c", script], capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        return "unknown"
    if "UNSATISFIABLE" in result.stdout:
        return "equal"
    if "SATISFIABLE" in result.stdout:
        return "differ"
    return "unknown"


# new cells

GATES = {
    ("AND", 2): "AND2x2", ("AND", 3): "AND3x1", ("AND", 4): "AND4x1", ("AND", 5): "AND5x1",
    ("OR", 2): "OR2x2", ("OR", 3): "OR3x1", ("OR", 4): "OR4x1", ("OR", 5): "OR5x1",
    ("NAND", 2): "NAND2x1", ("NAND", 3): "NAND3x1", ("NOR", 2): "NOR2x1", ("NOR", 3): "NOR3x1",
    ("XOR", 2): "XOR2x1", ("XNOR", 2): "XNOR2x1", ("INV", 1): "INVx1", ("AO21", 3): "AO21x1",
    ("OA21", 3): "OA21x2", ("OA211", 4): "OA211x2",
}
PINS = {
    "AO21": ["A1", "A2", "B"],
    "OA21": ["A1", "A2", "B"],
    "OA211": ["A1", "A2", "B", "C"],
    "INV": ["A"],
}
COMPLEMENT = {
    "AND2x2": "NAND2x1", "NAND2x1": "AND2x2", "OR2x2": "NOR2x1", "NOR2x1": "OR2x2",
    "AND3x1": "NAND3x1", "NAND3x1": "AND3x1", "OR3x1": "NOR3x1", "NOR3x1": "OR3x1",
    "XOR2x1": "XNOR2x1", "XNOR2x1": "XOR2x1",
}


class Builder:
    def __init__(self, prefix, flavour="R"):
        self.prefix = prefix
        self.flavour = flavour
        self.cells = {}
        self.nets = []
        self.inverted = {}
        self.count = 0
        self.net_count = 0

    def net(self):
        name = f"{self.prefix}_net_{self.net_count}"
        self.net_count += 1
        self.nets.append(name)
        return name

    def name(self):
        name = f"{self.prefix}_cell_{self.count}"
        self.count += 1
        return name

    def gate(self, kind, *inputs):
        master = GATES.get((kind, len(inputs)))
        if master is None:
            fail(f"no {kind} cell with {len(inputs)} inputs")
        if any(net is None for net in inputs):
            fail(f"a {kind} gate has an input with no net")
        names = PINS.get(kind, "ABCDE"[:len(inputs)])
        out = self.net()
        name = self.name()
        pins = dict(zip(names, inputs))
        pins["Y"] = out
        self.cells[name] = (f"{master}_ASAP7_75t_{self.flavour}", pins)
        return out

    def cell(self, master, pins):
        name = self.name()
        self.cells[name] = (master, dict(pins))
        return name

    def tie(self, level):
        out = self.net()
        name = self.name()
        master = "TIEHIx1" if level else "TIELOx1"
        self.cells[name] = (f"{master}_ASAP7_75t_{self.flavour}", {"H" if level else "L": out})
        return out

    def true(self, literal):
        # the net of a literal's value, with one inverter a net at most
        net, inverted = literal
        if not inverted:
            return net
        if net not in self.inverted:
            self.inverted[net] = self.gate("INV", net)
        return self.inverted[net]

    def fold(self, library, moves):
        # Merge an inverter that alone reads a new gate into the gate, which
        # takes its complement cell and drives the inverter's net. The gate's
        # own net is gone after this, so call it once no step asks for it.
        readers = defaultdict(int)
        drivers = {}
        for name, (master, pins) in self.cells.items():
            cell = library[master]
            for pin, net in pins.items():
                if pin in cell.outputs:
                    drivers[net] = name
                else:
                    readers[net] += 1
        for _, _, net in moves:
            readers[net] += 1
        merged = 0
        for name, (master, pins) in list(self.cells.items()):
            if not master.startswith("INVx1_"):
                continue
            source = drivers.get(pins["A"])
            if source is None or readers[pins["A"]] != 1:
                continue
            gate, gate_pins = self.cells[source]
            base, _, flavour = gate.partition("_ASAP7_75t_")
            if base not in COMPLEMENT:
                continue
            complement = f"{COMPLEMENT[base]}_ASAP7_75t_{flavour}"
            if complement not in library:
                continue
            self.nets.remove(gate_pins["Y"])
            self.cells[source] = (complement, dict(gate_pins, Y=pins["Y"]))
            del self.cells[name]
            merged += 1
        return merged


# the edit

class Edit:
    def __init__(self, netlist, circuit, library, builder):
        self.netlist = netlist
        self.circuit = circuit
        self.library = library
        self.builder = builder
        self.reconnect = []
        self.removed = []

    def move(self, inst, pin, net):
        self.reconnect.append((inst, pin, net))

    def move_loads(self, old, new):
        for inst, pin in list(self.circuit.loads.get(old, [])):
            if inst is PORT:
                fail(f"the net {old} drives a port")
            self.move(inst, pin, new)

    def apply(self):
        # the edited netlist: new cells, moved pins, then cells left driving nothing
        insts = self.netlist.insts
        idle = set(self.idle())
        for name, (master, pins) in self.builder.cells.items():
            if name in insts:
                fail(f"{name} is in the start netlist already")
            insts[name] = [master, dict(pins)]
        for inst, pin, net in self.reconnect:
            insts[inst][1][pin] = net
        loads = defaultdict(int)
        for name, (master, pins) in insts.items():
            cell = self.library[master]
            for pin in cell.inputs:
                if pin in pins:
                    loads[pins[pin]] += 1
        outputs = set(bit for bit, direction in self.netlist.port_dir.items() if direction == "output")
        changed = True
        while changed:
            changed = False
            for name in list(insts):
                master, pins = insts[name]
                cell = self.library[master]
                if cell.kind != "logic" or not cell.outputs or name in self.builder.cells or name in idle:
                    continue
                nets = [pins[pin] for pin in cell.outputs if pin in pins]
                if any(loads[net] or net in outputs for net in nets):
                    continue
                for pin in cell.inputs:
                    if pin in pins:
                        loads[pins[pin]] -= 1
                del insts[name]
                self.removed.append(name)
                changed = True
        return functional(self.netlist, self.library)

    def idle(self):
        # logic cells whose outputs reach nothing before the edit
        used = set(bit for bit, direction in self.netlist.port_dir.items() if direction == "output")
        for name, (master, pins) in self.netlist.insts.items():
            used.update(pins[pin] for pin in self.library[master].inputs if pin in pins)
        for name, (master, pins) in self.netlist.insts.items():
            cell = self.library[master]
            if cell.kind == "logic" and cell.outputs and not any(pins.get(pin) in used for pin in cell.outputs):
                yield name

    def write(self, path, header):
        with open(path, "w") as stream:
            stream.write(f"# {header}\n")
            stream.write("set eco_nets {\n" + "".join(f"    {tcl_word(net)}\n" for net in self.builder.nets) + "}\n")
            stream.write("set eco_cells {\n")
            for name, (master, pins) in self.builder.cells.items():
                pairs = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
                stream.write(f"    {{{name} {master} {{{pairs}}}}}\n")
            stream.write("}\nset eco_reconnect {\n")
            for inst, pin, net in self.reconnect:
                stream.write(f"    {{{tcl_word(inst)} {tcl_word(pin)} {tcl_word(net)}}}\n")
            stream.write("}\nset eco_remove {\n" + "".join(f"    {tcl_word(inst)}\n" for inst in self.removed) + "}\n")


def fan_out(circuit, nets):
    # nets that depend on some nets through logic
    reached = set()
    stack = list(nets)
    insts = circuit.netlist.insts
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for inst, pin in circuit.loads.get(net, ()):
            if inst is PORT:
                continue
            master, pins = insts[inst]
            if circuit.library[master].kind == "logic":
                stack.extend(pins[name] for name in circuit.library[master].outputs if name in pins)
    return reached


def same_source(start, new, net):
    # the start's literal for a register, SRAM or port output of the new netlist
    source = new.driver.get(net)
    if source is None:
        fail(f"{net} of the new netlist has no driver")
    inst, pin = source
    if inst is PORT:
        if start.netlist.port_dir.get(pin) != "input":
            fail(f"the start has no input port {pin}")
        return pin
    found = start.netlist.insts.get(inst)
    if found is None or pin not in found[1]:
        fail(f"the start has no {inst}/{pin}, which the new netlist reads")
    return found[1][pin]


def copy_cone(start, new, roots, builder, folder, prover, limit, patterns, exclude):
    # The new netlist's logic behind some nets, copied into the start down to
    # nets that the start already computes. A start net stands in for a new
    # one only once a miter proves the two equal, and nets in exclude never do.
    draw = random_draw(3, patterns)
    mask = (1 << patterns) - 1
    start_values = start.simulate(draw, patterns)
    new_values = new.simulate(draw, patterns)
    by_value = defaultdict(list)
    for net, value in start_values.items():
        if net.startswith("1'b") or net in exclude:
            continue
        by_value[value].append((net, 0))
        by_value[value ^ mask].append((net, 1))

    def rank(hit):
        driver = start.driver.get(hit[0])
        master = start.netlist.insts[driver[0]][0] if driver and driver[0] is not PORT else ""
        return (hit[1], master.startswith(("INV", "BUF")), hit[0])

    library = new.library
    insts = new.netlist.insts
    mapped = {}
    refused = set()
    copied = set()
    roots = list(roots)
    proofs = 0
    while True:
        # walk back from the roots to nets with a candidate in the start
        pending = []
        stack = list(roots)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net in mapped or net.startswith("1'b"):
                continue
            seen.add(net)
            source = new.driver.get(net)
            if source is None:
                fail(f"{net} of the new netlist has no driver")
            if source[0] is PORT or library[insts[source[0]][0]].kind != "logic":
                mapped[net] = (same_source(start, new, net), 0)
                continue
            if net not in roots and net not in refused and by_value.get(new_values[net]):
                pending.append(net)
                continue
            copied.add(source[0])
            master, pins = insts[source[0]]
            stack.extend(pins[pin] for pin in library[master].inputs if pin in pins)
        if not pending:
            break

        # prove the first candidates together, then up to six each one by one
        first = [(sorted(by_value[new_values[net]], key=rank)[0], net) for net in pending]
        pairs = [(literal[0], net, literal[1]) for literal, net in first]
        proofs += 1
        if prove_equal(folder, "cone", start, new, pairs, prover, limit) == "equal":
            mapped.update((net, literal) for literal, net in first)
            continue
        for net in pending:
            for literal in sorted(by_value[new_values[net]], key=rank)[:6]:
                proofs += 1
                if prove_equal(folder, "cone", start, new, [(literal[0], net, literal[1])], prover, limit) == "equal":
                    mapped[net] = literal
                    break
            else:
                refused.add(net)

    # copy the cells in logic order, with fresh nets for the outputs in use
    used = set(roots)
    for inst in copied:
        master, pins = insts[inst]
        used.update(pins[pin] for pin in library[master].inputs if pin in pins)
    names = {}
    for inst in new.order:
        if inst not in copied:
            continue
        master, pins = insts[inst]
        for pin in library[master].outputs:
            if pins.get(pin) in used:
                names[pins[pin]] = builder.net()
    for inst in new.order:
        if inst not in copied:
            continue
        master, pins = insts[inst]
        connected = {}
        for pin, net in pins.items():
            if pin in library[master].outputs:
                if net in names:
                    connected[pin] = names[net]
            elif net in names:
                connected[pin] = names[net]
            elif net in mapped:
                connected[pin] = builder.true(mapped[net])
            elif net.startswith("1'b"):
                connected[pin] = builder.tie(new.constants[net])
            else:
                fail(f"{inst}/{pin} of the new netlist reads {net}, which is neither copied nor found")
        builder.cell(master, connected)
    missing = [root for root in roots if root not in names]
    if missing:
        fail(f"{missing[0]} of the new netlist is no logic output and cannot be copied")
    return {root: names[root] for root in roots}, len(copied), len(mapped), proofs


def tcl_word(text):
    return text if re.fullmatch(r"[A-Za-z0-9_.:/-]+", text) else "{" + text + "}"


def touched_sinks(circuit, nets):
    # sinks in the fan-out of some nets
    points = circuit.sink_points()
    by_pin = defaultdict(list)
    for key, (inst, pin, function, used) in points.items():
        for name in used:
            by_pin[circuit.pin_net(inst, name)].append(key)
    keys = set()
    seen = set()
    stack = list(nets)
    insts = circuit.netlist.insts
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        keys.update(by_pin.get(net, ()))
        for inst, pin in circuit.loads.get(net, ()):
            if inst is PORT:
                continue
            master, pins = insts[inst]
            if circuit.library[master].kind == "logic":
                stack.extend(pins[name] for name in circuit.library[master].outputs if name in pins)
    return sorted(keys)


def compare_sinks(first, second, width, seed):
    # sinks that differ on random patterns
    draw = random_draw(seed, width)
    first_points = first.sink_points()
    second_points = second.sink_points()
    if set(first_points) != set(second_points):
        fail(f"the sinks differ: {sorted(set(first_points) ^ set(second_points))[:5]}")
    mask = (1 << width) - 1
    first_sinks = first.sinks(first.simulate(draw, width), mask, first_points)
    second_sinks = second.sinks(second.simulate(draw, width), mask, second_points)
    return sorted(key for key in first_sinks if first_sinks[key] != second_sinks[key])


def explain(first, second, example):
    # sinks that differ under one counterexample
    def draw(key):
        return 1 if example.get(key) else 0
    first_points = first.sink_points()
    second_points = second.sink_points()
    first_sinks = first.sinks(first.simulate(draw, 1), 1, first_points)
    second_sinks = second.sinks(second.simulate(draw, 1), 1, second_points)
    return sorted(key for key in first_sinks if first_sinks[key] != second_sinks.get(key))
