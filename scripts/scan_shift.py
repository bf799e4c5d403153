#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import threading

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAIN_COUNTS = {"slice": 8, "top": 41}
SLICE_TAGS = {"u_slice_sw": 0, "u_slice_nw": 1, "u_slice_se": 2, "u_slice_ne": 3}
PCLK_CHAIN = 40
EXTRA_CYCLES = 128
VT_LIBRARIES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
SIMULATION_TIMEOUT = 3 * 3600
TOOL = "scan_shift"


class CheckError(Exception):
    pass


def progress(text):
    print(f"{TOOL}: {text}", flush=True)


# Liberty expressions

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read the Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token is not None and (token in ("!", "(") or re.match(r"[A-Za-z_01]", token))

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("name", token)
        else:
            raise CheckError(f"cannot read the Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        return primary()

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    node = either()
    if peek() is not None:
        raise CheckError(f"cannot read the Liberty function '{text}'")
    return node


def render(node):
    kind = node[0]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "name":
        return node[1]
    if kind == "not":
        return f"~{render(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({render(node[1])} {operator} {render(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "name":
        if node[1] not in values:
            raise CheckError(f"cannot evaluate a function of {node[1]}")
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def names_in(node):
    if node[0] == "name":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(names_in(child) for child in node[1:]))


# Liberty cells

LIBERTY_GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    depth = 0
    cell = None
    section = None
    with opener(path, "rt") as handle:
        for line in handle:
            opened = line.count("{")
            closed = line.count("}")
            group = LIBERTY_GROUP.match(line) if opened else None
            if group:
                kind = group.group(1)
                arguments = [word.strip().strip('"') for word in group.group(2).split(",")]
                if depth == 1 and kind == "cell":
                    name = arguments[0]
                    cell = None
                    if name in wanted and name not in cells:
                        cell = {"name": name, "pins": {}, "ff": None, "latch": None,
                                "statetable": False, "icg": None}
                elif cell is not None and depth == 2 and kind == "pin":
                    section = cell["pins"].setdefault(arguments[0], {})
                elif cell is not None and depth == 2 and kind in ("ff", "latch"):
                    section = {"states": arguments}
                    cell[kind] = section
                elif cell is not None and depth == 2 and kind == "statetable":
                    cell["statetable"] = True
            elif cell is not None and depth in (2, 3):
                attribute = LIBERTY_ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if depth == 2 and key == "clock_gating_integrated_cell":
                        cell["icg"] = value
                    elif depth == 3 and section is not None:
                        section[key] = value
            depth += opened - closed
            if depth <= 2:
                section = None
            if depth <= 1 and cell is not None:
                cells[cell["name"]] = cell
                cell = None


def signal_pins(cell):
    inputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "output"]
    return inputs, outputs


def classify(cell):
    inputs, outputs = signal_pins(cell)
    cell["inputs"] = inputs
    cell["outputs"] = outputs
    cell["kind"] = "logic"
    if cell["icg"] is not None:
        cell["kind"] = "clock_gate"
        clock_pins = [name for name, pin in cell["pins"].items() if pin.get("clock_gate_clock_pin") == "true"]
        if len(clock_pins) != 1:
            raise CheckError(f"{cell['name']} has no single clock pin")
        cell["clock_pin"] = clock_pins[0]
        return
    if cell["ff"] is not None and "SI" in inputs and "SE" in inputs:
        classify_scan_flop(cell)
        return
    if cell["ff"] is not None or cell["latch"] is not None or cell["statetable"]:
        cell["kind"] = "sequential"
        return
    if len(inputs) == 1 and len(outputs) == 1:
        function = parse_expression(cell["pins"][outputs[0]].get("function", ""))
        if function == ("name", inputs[0]):
            cell["kind"] = "buffer"
        elif function == ("not", ("name", inputs[0])):
            cell["kind"] = "inverter"


# Find how the scan output follows SI in shift mode, whatever D holds
def classify_scan_flop(cell):
    state, state_inverse = cell["ff"]["states"]
    next_state = parse_expression(cell["ff"]["next_state"])
    outcomes = set()
    for scan_in in (0, 1):
        results = {evaluate(next_state, {"SE": 1, "SI": scan_in, "D": data}) for data in (0, 1)}
        if len(results) != 1:
            raise CheckError(f"{cell['name']} does not take SI when SE is 1")
        outcomes.add(results.pop() ^ scan_in)
    if len(outcomes) != 1:
        raise CheckError(f"{cell['name']} does not shift SI when SE is 1")
    state_inverted = outcomes.pop()
    for output in cell["outputs"]:
        function = cell["pins"][output].get("function")
        if function in (state, state_inverse):
            cell["kind"] = "scan_flop"
            cell["scan_output"] = output
            cell["inverts"] = state_inverted ^ (function == state_inverse)
            return
    raise CheckError(f"{cell['name']} has no output that follows its state")


def cell_model(cell):
    inputs, outputs = cell["inputs"], cell["outputs"]
    lines = [f"module {cell['name']} ({', '.join(inputs + outputs)});"]
    lines += [f"    input {name};" for name in inputs]
    lines += [f"    output {name};" for name in outputs]

    # Clock gate
    if cell["kind"] == "clock_gate":
        if cell["icg"] not in ("latch_posedge", "latch_posedge_precontrol"):
            raise CheckError(f"{cell['name']} is a clock gate of type {cell['icg']}, which has no model")
        roles = {}
        for name, pin in cell["pins"].items():
            for role in ("clock", "enable", "test", "out"):
                if pin.get(f"clock_gate_{role}_pin") == "true":
                    roles[role] = name
        enable = roles["enable"]
        if "test" in roles:
            enable = f"{roles['enable']} | {roles['test']}"
        lines += ["    reg enable_latched;",
                  "    always @(*) begin",
                  f"        if (!{roles['clock']}) begin",
                  f"            enable_latched = {enable};",
                  "        end",
                  "    end",
                  f"    assign {roles['out']} = {roles['clock']} & enable_latched;",
                  "endmodule", ""]
        return "\n".join(lines)

    # Flip-flop
    states = []
    if cell["ff"] is not None:
        flop = cell["ff"]
        if "clear" in flop or "preset" in flop:
            raise CheckError(f"{cell['name']} has an asynchronous clear or preset, which has no model")
        states = flop["states"]
        lines += [f"    reg {name};" for name in states]
        lines += [f"    wire clocked_on = {render(parse_expression(flop['clocked_on']))};",
                  f"    wire next_state = {render(parse_expression(flop['next_state']))};",
                  "    always @(posedge clocked_on) begin",
                  f"        {states[0]} <= next_state;",
                  f"        {states[1]} <= ~next_state;",
                  "    end"]

    # Latch
    elif cell["latch"] is not None:
        latch = cell["latch"]
        if "clear" in latch or "preset" in latch:
            raise CheckError(f"{cell['name']} has an asynchronous clear or preset, which has no model")
        states = latch["states"]
        lines += [f"    reg {name};" for name in states]
        lines += ["    always @(*) begin",
                  f"        if ({render(parse_expression(latch['enable']))}) begin",
                  f"            {states[0]} = {render(parse_expression(latch['data_in']))};",
                  f"            {states[1]} = ~{states[0]};",
                  "        end",
                  "    end"]
    elif cell["statetable"]:
        raise CheckError(f"{cell['name']} is described by a state table, which has no model")

    # Outputs
    known = set(inputs) | set(states)
    for name in outputs:
        text = cell["pins"][name].get("function")
        if text is None:
            raise CheckError(f"{cell['name']} pin {name} has no function")
        function = parse_expression(text)
        if not names_in(function) <= known:
            raise CheckError(f"{cell['name']} pin {name} uses unknown names in '{text}'")
        lines.append(f"    assign {name} = {render(function)};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


# Structural netlist

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", " ", text)
    tokens = NETLIST_TOKEN.findall(text)
    modules = {}
    module = None
    statement = []
    for token in tokens:
        if token == "endmodule":
            if module is None or statement:
                raise CheckError(f"{path}: unexpected endmodule")
            modules[module.name] = module
            module = None
            continue
        if token != ";":
            statement.append(token)
            continue
        if module is None:
            if not statement or statement[0] != "module":
                raise CheckError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
            module = Module(statement[1])
            module.ports = [word for word in statement[2:] if word not in ("(", ")", ",")]
        else:
            read_statement(module, statement, path)
        statement = []
    if module is not None or statement:
        raise CheckError(f"{path}: the file ends inside a module")
    return modules


def read_statement(module, statement, path):
    keyword = statement[0]
    if keyword in ("input", "output", "inout", "wire"):
        rest = statement[1:]
        bounds = None
        if rest[0] == "[":
            bounds = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            if keyword != "wire":
                module.directions[name] = keyword
            if bounds is not None:
                module.ranges[name] = bounds
    elif keyword == "assign":
        equals = statement.index("=")
        module.assigns.append((statement[1:equals], statement[equals + 1:]))
    elif len(statement) >= 3 and statement[2] == "(":
        connections = {}
        position = 3
        while statement[position] == ".":
            pin = statement[position + 1]
            if statement[position + 2] != "(":
                raise CheckError(f"{path}: cannot read the connection of {statement[1]}.{pin}")
            depth = 1
            end = position + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(statement[end], 0)
                end += 1
            connections[pin] = statement[position + 3:end - 1]
            position = end
            if statement[position] == ",":
                position += 1
        if statement[position] != ")" or position != len(statement) - 1:
            raise CheckError(f"{path}: cannot read instance {statement[1]}")
        module.instances.append((statement[0], statement[1], connections))
    else:
        raise CheckError(f"{path}: cannot read statement {' '.join(statement[:6])}")


def expression_bits(module, tokens):
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        constant = re.match(r"(\d+)'([bBhH])([0-9a-fA-F_]+)$", token)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) in "bB" else 16)
            bits += [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
            position += 1
            continue
        if not re.match(r"[A-Za-z_\\]", token):
            raise CheckError(f"cannot read the net expression {' '.join(tokens)}")
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            high = int(tokens[position + 2])
            low = high
            if tokens[position + 3] == ":":
                low = int(tokens[position + 4])
                position += 2
            position += 4
        elif token in module.ranges:
            high, low = module.ranges[token]
            position += 1
        else:
            bits.append(token)
            position += 1
            continue
        step = -1 if high >= low else 1
        bits += [f"{token}[{bit}]" for bit in range(high, low + step, step)]
    return bits


def port_bits(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


# Nets, drivers and loads of one netlist module
class Connectivity:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.parent = {}
        self.clock_pins = {name: cell["clock_pin"] for name, cell in cells.items() if cell["kind"] == "clock_gate"}
        for left, right in module.assigns:
            left_bits = expression_bits(module, left)
            right_bits = expression_bits(module, right)
            if len(left_bits) != len(right_bits):
                raise CheckError(f"{module.name}: assign of unequal widths")
            for a, b in zip(left_bits, right_bits):
                self.union(a, b)
        self.port_of = {}
        for name, direction in module.directions.items():
            for bit in port_bits(module, name):
                self.port_of.setdefault(self.find(bit), []).append((bit, direction))
        self.kind = {}
        self.cell = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        for cell_name, instance, connections in module.instances:
            self.add_instance(cell_name, instance, connections, cells, blocks)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            if b.startswith("1'b"):
                a, b = b, a
            self.parent[b] = a

    def add_instance(self, cell_name, instance, connections, cells, blocks):
        self.cell[instance] = cell_name
        pins = {}
        if cell_name in blocks:
            block = blocks[cell_name]
            self.kind[instance] = "block"
            for pin, tokens in connections.items():
                names = port_bits(block, pin)
                nets = expression_bits(self.module, tokens)
                if nets and len(nets) != len(names):
                    raise CheckError(f"{instance}: pin {pin} has {len(nets)} bits, expected {len(names)}")
                direction = block.directions.get(pin)
                for name, net in zip(names, nets):
                    pins[name] = (self.find(net), direction)
        else:
            cell = cells.get(cell_name)
            self.kind[instance] = cell["kind"] if cell else "other"
            for pin, tokens in connections.items():
                nets = expression_bits(self.module, tokens)
                if len(nets) > 1:
                    raise CheckError(f"{instance}: pin {pin} has {len(nets)} bits")
                direction = cell["pins"].get(pin, {}).get("direction") if cell else None
                for net in nets:
                    pins[pin] = (self.find(net), direction)
        self.pins[instance] = pins
        for pin, (net, direction) in pins.items():
            if direction == "input":
                self.loads.setdefault(net, []).append((instance, pin))
            elif direction == "output":
                self.drivers.setdefault(net, []).append((instance, pin))

    def net(self, bit):
        return self.find(bit)

    def pin_net(self, instance, pin):
        entry = self.pins[instance].get(pin)
        return entry[0] if entry else None

    def single_input(self, instance):
        inputs = [net for net, direction in self.pins[instance].values() if direction == "input"]
        return inputs[0] if len(inputs) == 1 else None

    def single_output(self, instance):
        outputs = [net for net, direction in self.pins[instance].values() if direction == "output"]
        return outputs[0] if len(outputs) == 1 else None

    def clock_port(self, net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            for bit, direction in self.port_of.get(net, []):
                if direction == "input":
                    return re.sub(r"\[\d+\]$", "", bit)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            instance = drivers[0][0]
            kind = self.kind[instance]
            if kind in ("buffer", "inverter"):
                net = self.single_input(instance)
            elif kind == "clock_gate":
                net = self.pin_net(instance, self.clock_pins[self.cell[instance]])
            else:
                return None
        return None


# Chain tracing

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.blocks = []
        self.length = 0
        self.inverted = 0
        self.clocks = set()
        self.error = None


def scan_targets(design, net, inverted):
    targets = []
    stack = [(net, inverted)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for bit, direction in design.port_of.get(net, []):
            match = re.match(r"scan_out\[(\d+)\]$", bit)
            if match and direction == "output":
                targets.append(("port", int(match.group(1)), inverted))
        for instance, pin in design.loads.get(net, []):
            kind = design.kind[instance]
            if kind == "scan_flop" and pin == "SI":
                targets.append(("flop", instance, inverted))
            elif kind in ("buffer", "inverter"):
                stack.append((design.single_output(instance), inverted ^ (kind == "inverter")))
            elif kind == "block":
                match = re.match(r"scan_in\[(\d+)\]$", pin)
                if match:
                    targets.append(("block", (instance, int(match.group(1))), inverted))
    return targets


def trace_chain(design, cells, index, block_chains, owner):
    chain = Chain(index)
    net = design.net(f"scan_in[{index}]")
    if not any(direction == "input" for _, direction in design.port_of.get(net, [])):
        chain.error = f"port scan_in[{index}] not found"
        return chain
    last = f"scan_in[{index}]"
    inverted = 0
    while True:
        targets = scan_targets(design, net, inverted)
        if not targets:
            chain.error = f"no scan flip-flop or scan_out follows {last}"
            return chain
        if len(targets) > 1:
            names = ", ".join(str(target[1]) for target in targets[:4])
            chain.error = f"the chain forks after {last} into {names}"
            return chain
        kind, item, inverted = targets[0]
        if kind == "port":
            if item != index:
                chain.error = f"the chain ends at scan_out[{item}]"
                return chain
            chain.inverted = inverted
            return chain
        if kind == "flop":
            if item in owner:
                chain.error = f"{item} is reached again (already on chain {owner[item]})"
                return chain
            owner[item] = index
            cell = cells[design.cell[item]]
            chain.flops.append(item)
            chain.length += 1
            inverted ^= cell["inverts"]
            chain.clocks.add(design.clock_port(design.pin_net(item, "CLK")))
            net = design.pin_net(item, cell["scan_output"])
            last = item
            continue
        instance, pin_index = item
        if (instance, pin_index) in owner:
            chain.error = f"{instance} scan_in[{pin_index}] is reached again"
            return chain
        owner[(instance, pin_index)] = index
        inner = block_chains.get(pin_index)
        if inner is None or inner.error:
            chain.error = f"{instance} chain {pin_index} is broken inside the block"
            return chain
        chain.blocks.append((instance, pin_index))
        chain.length += inner.length
        inverted ^= inner.inverted
        chain.clocks.add(design.clock_port(design.pin_net(instance, "clk")))
        net = design.pin_net(instance, f"scan_out[{pin_index}]")
        last = f"{instance} scan_out[{pin_index}]"


def trace_level(level, design, cells, block_chains):
    owner = {}
    chains = [trace_chain(design, cells, index, block_chains, owner)
              for index in range(CHAIN_COUNTS[level])]

    # Check the clock and, at the top, the block that each chain passes
    for chain in chains:
        if chain.error:
            continue
        expected = "pclk" if level == "top" and chain.index == PCLK_CHAIN else "clk"
        if chain.clocks != {expected}:
            found = ", ".join(sorted(clock or "no clock port" for clock in chain.clocks))
            chain.error = f"clocked by {found}, expected {expected} alone"
        if level == "top":
            tag, pin_index = divmod(chain.index, 8)
            expected_blocks = [(name, pin_index) for name, number in SLICE_TAGS.items() if number == tag]
            if chain.blocks != expected_blocks:
                chain.error = f"passes slice pins {chain.blocks}, expected {expected_blocks}"

    # Check that every scan flip-flop and slice chain is on exactly one chain
    problems = []
    flops = [name for name, kind in design.kind.items() if kind == "scan_flop"]
    missing = [name for name in flops if name not in owner]
    if missing:
        problems.append(f"{len(missing)} of {len(flops)} scan flip-flops are on no chain ({', '.join(missing[:3])})")
    sequential = [name for name, kind in design.kind.items() if kind == "sequential"]
    if sequential:
        problems.append(f"{len(sequential)} flip-flops or latches without scan ({', '.join(sequential[:3])})")
    if level == "top":
        for name in SLICE_TAGS:
            if design.kind.get(name) != "block":
                problems.append(f"slice instance {name} not found")
                continue
            for pin_index in range(8):
                if (name, pin_index) not in owner:
                    problems.append(f"{name} scan_in[{pin_index}] is on no chain")
    return chains, problems, len(flops)


# Simulation

def run_command(command, log_path, timeout, echo):
    progress(" ".join(command))
    lines = []
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=ROOT)
    except OSError as error:
        raise CheckError(f"cannot run {command[0]}: {error}")

    # Kill a run that hangs, even one that prints nothing
    watchdog = threading.Timer(timeout, process.kill)
    watchdog.start()
    try:
        with open(log_path, "w") as log:
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip("\n"))
                if echo(line):
                    print(line.rstrip("\n"), flush=True)
        process.wait()
    finally:
        timed_out = not watchdog.is_alive()
        watchdog.cancel()
    if timed_out:
        raise CheckError(f"{command[0]} ran past {timeout} s and was stopped")
    if process.returncode != 0:
        tail = "\n".join(lines[-15:])
        raise CheckError(f"{command[0]} exited with {process.returncode}, see {log_path}:\n{tail}")
    return lines


# Compile a bench from tb/scan or the work folder, and return the command that runs it
def build_bench(arguments, sources, bench, timeout, jobs=4, cflags=()):
    include = os.path.join(ROOT, "tb", "scan")
    work = arguments.work
    if arguments.simulator == "verilator":
        if shutil.which("verilator") is None:
            raise CheckError("verilator not found")
        build = os.path.join(work, "verilator")
        shutil.rmtree(build, ignore_errors=True)
        run_command(["verilator", "--binary", "-j", str(jobs), "--timescale", "1ns/1ps",
                     "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
                     "-I" + include, "--top-module", bench, "-Mdir", build]
                    + [word for flag in cflags for word in ("-CFLAGS", flag)] + sources,
                    os.path.join(work, "compile.log"), timeout,
                    lambda line: line.startswith(("%", "- V")))
        return [os.path.join(build, f"V{bench}"), "+verilator+rand+reset+2",
                f"+verilator+seed+{arguments.seed}"]
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    image = os.path.join(work, f"{bench}.vvp")
    run_command(["iverilog", "-g2012", "-I", include, "-o", image, "-s", bench] + sources,
                os.path.join(work, "compile.log"), timeout, lambda line: True)
    return ["vvp", "-n", image]


def simulate(arguments, sources, stimulus, cycles):
    bench = f"scan_shift_{arguments.level}_tb"
    plusargs = [f"+stimulus={stimulus}", f"+cycles={cycles}"]

    # Build and run the bench
    command = build_bench(arguments, sources, bench, SIMULATION_TIMEOUT)
    lines = run_command(command + plusargs, os.path.join(arguments.work, "simulation.log"),
                        SIMULATION_TIMEOUT, lambda line: not line.startswith("out "))

    # Collect scan_out before each rising edge
    observed = {}
    for line in lines:
        if line.startswith("out "):
            _, cycle, bits = line.split()
            observed[int(cycle)] = bits
    return observed


def compare(chain, width, stimulus, observed, cycles):
    column = width - 1 - chain.index
    mismatches = []
    for cycle in range(chain.length, cycles):
        expected = str(stimulus[cycle - chain.length][chain.index] ^ chain.inverted)
        bits = observed.get(cycle)
        seen = bits[column] if bits is not None and len(bits) == width else "missing"
        if seen != expected:
            mismatches.append((cycle, expected, seen))
    return mismatches


# Find the length and polarity at which scan_out follows scan_in, for the failure message
def measured_shift(chain, width, stimulus, observed, cycles):
    column = width - 1 - chain.index
    seen = [observed.get(cycle, "")[column:column + 1] for cycle in range(cycles)]
    for length in range(cycles - EXTRA_CYCLES):
        for inverted in (0, 1):
            if all(seen[cycle] == str(stimulus[cycle - length][chain.index] ^ inverted)
                   for cycle in range(length, cycles)):
                return length, inverted
    return None


# Read the ports of the project's own models, which are not in Liberty
def read_model_ports(text):
    blocks = []
    for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)endmodule", text, flags=re.M | re.S):
        block = Module(name)
        for direction, high, low, port in re.findall(
                r"\b(input|output)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", body):
            block.ports.append(port)
            block.directions[port] = direction
            if high:
                block.ranges[port] = (int(high), int(low))
        blocks.append(block)
    return blocks


def models_from_kit(platform, cell_names):
    tags = set()
    for name in cell_names:
        match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", name)
        if match:
            tags.add(match.group(1))
    cells = {}
    for tag in sorted(tags):
        pattern = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_*_{VT_LIBRARIES[tag]}_TT_nldm_*.lib*")
        paths = sorted(glob.glob(pattern))
        if not paths:
            raise CheckError(f"no Liberty files match {pattern}")
        for path in paths:
            read_liberty(path, cell_names, cells)
    for cell in cells.values():
        classify(cell)
    return cells


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("--level", choices=sorted(CHAIN_COUNTS), required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder of the flow")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    chain_count = CHAIN_COUNTS[arguments.level]
    try:
        passed, failed, problems = check(arguments)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        cause = error if isinstance(error, CheckError) else f"{type(error).__name__}: {error}"
        print(f"scan_shift: FAIL could not run: {cause}")
        print(f"scan_shift: 0 chains passed, {chain_count} failed")
        return 1
    for problem in problems:
        print(f"scan_shift: FAIL coverage: {problem}")
    print(f"scan_shift: {passed} chains passed, {failed} failed")
    return 0 if failed == 0 and not problems and passed == chain_count else 1


# Read the netlists and write a model of every cell that they use
def read_design(arguments, netlists):
    modules = {}
    for name, path in netlists:
        if not os.path.isfile(path):
            raise CheckError(f"netlist {path} not found")
        progress(f"reading {path}")
        found = read_netlist(path)
        if name not in found:
            raise CheckError(f"{path} has no module {name}")
        modules[name] = found[name]
        progress(f"{name}: {len(found[name].instances)} instances")

    # Collect the cell models
    project_models = {}
    model_blocks = {}
    for path in sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v"))):
        with open(path) as handle:
            for block in read_model_ports(handle.read()):
                project_models[block.name] = path
                model_blocks[block.name] = block
    if "fakeram_256x128" not in project_models:
        raise CheckError("tb/models has no fakeram_256x128 model")
    cell_names = set()
    for module in modules.values():
        cell_names |= {instance[0] for instance in module.instances}
    cell_names -= set(modules)
    progress(f"reading Liberty for {len(cell_names)} cell types")
    cells = models_from_kit(arguments.platform, cell_names)
    model_path = os.path.join(arguments.work, "cell_models.v")
    stubs = []
    with open(model_path, "w") as handle:
        for name in sorted(cell_names):
            if name in project_models:
                continue
            if name in cells:
                handle.write(cell_model(cells[name]))
                continue
            connected = any(instance[2] for module in modules.values()
                            for instance in module.instances if instance[0] == name)
            if connected:
                raise CheckError(f"no Liberty cell or model for {name}")
            stubs.append(name)
            handle.write(f"module {name} ();\nendmodule\n")
    if stubs:
        progress(f"cells without pins, left empty: {', '.join(stubs)}")
    return modules, cells, model_path, project_models, model_blocks


def check(arguments):
    level = arguments.level
    os.makedirs(arguments.work, exist_ok=True)

    # Read the netlists
    netlists = [("gru_slice", arguments.slice_netlist)]
    if level == "top":
        if not arguments.top_netlist:
            raise CheckError("the top level needs --top-netlist")
        netlists.append(("gru_top", arguments.top_netlist))
    modules, cells, model_path, project_models, model_blocks = read_design(arguments, netlists)

    # Trace the chains, slice first
    progress("tracing the slice chains")
    model_blocks = {name: block for name, block in model_blocks.items() if name not in cells}
    slice_design = Connectivity(modules["gru_slice"], cells, model_blocks)
    slice_chains, problems, flop_count = trace_level("slice", slice_design, cells, {})
    progress(f"gru_slice: {flop_count} scan flip-flops")
    if level == "slice":
        chains = slice_chains
    else:
        problems = [f"slice: {problem}" for problem in problems]
        progress("tracing the top chains")
        top_design = Connectivity(modules["gru_top"], cells, dict(model_blocks, gru_slice=modules["gru_slice"]))
        inner = {chain.index: chain for chain in slice_chains}
        chains, top_problems, flop_count = trace_level("top", top_design, cells, inner)
        problems += top_problems
        progress(f"gru_top: {flop_count} scan flip-flops outside the slices")
    for chain in chains:
        if chain.error:
            progress(f"chain {chain.index}: FAIL trace: {chain.error}")
        else:
            polarity = "inverting" if chain.inverted else "non-inverting"
            progress(f"chain {chain.index}: {chain.length} flip-flops, {polarity}")

    # Write a random stimulus longer than twice the longest chain
    width = len(chains)
    longest = max(chain.length for chain in chains)
    cycles = 2 * longest + EXTRA_CYCLES
    generator = random.Random(arguments.seed)
    stimulus = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    stimulus_path = os.path.join(arguments.work, "stimulus.hex")
    with open(stimulus_path, "w") as handle:
        for bits in stimulus:
            value = sum(bit << index for index, bit in enumerate(bits))
            handle.write(f"{value:0{(width + 3) // 4}x}\n")
    progress(f"shifting {cycles} cycles with seed {arguments.seed}")

    # Simulate the netlists
    sources = [model_path] + sorted(set(project_models.values()))
    sources += [path for _, path in netlists]
    sources.append(os.path.join(ROOT, "tb", "scan", f"scan_shift_{level}_tb.sv"))
    for path in sources:
        if not os.path.isfile(path):
            raise CheckError(f"{path} not found")
    observed = simulate(arguments, sources, stimulus_path, cycles)

    # Compare every chain
    passed = 0
    failed = 0
    for chain in chains:
        if chain.error:
            failed += 1
            progress(f"chain {chain.index}: FAIL trace: {chain.error}")
        else:
            mismatches = compare(chain, width, stimulus, observed, cycles)
            if not mismatches:
                passed += 1
                progress(f"chain {chain.index}: pass, pattern out after {chain.length} clocks")
                continue
            failed += 1
            cycle, expected, seen = mismatches[0]
            progress(f"chain {chain.index}: FAIL {len(mismatches)} of {cycles - chain.length} bits differ, "
                     f"first at cycle {cycle} (expected {expected}, seen {seen})")

        # Measure how the failing chain shifts
        measured = measured_shift(chain, width, stimulus, observed, cycles)
        if measured:
            polarity = "inverting" if measured[1] else "non-inverting"
            progress(f"chain {chain.index}: scan_out follows scan_in after {measured[0]} clocks, {polarity}")
        else:
            progress(f"chain {chain.index}: scan_out follows scan_in at no length")
    return passed, failed, problems


if __name__ == "__main__":
    sys.exit(main())
