#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py : metal-only fix on the spare cells of a layout
# ==============================================================================

import argparse
import collections
import gzip
import hashlib
import math
import os
import random
import re
import shlex
import subprocess
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))
CONFIRM = os.path.join(ROOT, "tools", "eco_confirm.sh")
SCAN_OUTPUT = "scan_out"


class EcoError(Exception):
    pass


def note(message):
    print(message, flush=True)


# ==============================================================================
# Settings
# ==============================================================================

def read_settings(path):
    script = f"""
source {{{path}}}
puts [join [layout_libraries slow] " "]
puts [join $macro_libraries " "]
puts [join [concat $cell_lefs $macro_lefs] " "]
puts $scan_en_port
puts "$eco_metal_gate_limit $eco_metal_wire_limit"
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise EcoError(f"{path} could not be read: {result.stderr.strip()[:300]}")
    lines = result.stdout.splitlines()
    if len(lines) != 5:
        raise EcoError(f"{path} gave {len(lines)} lines of settings, not 5")
    gate_limit, wire_limit = lines[4].split()
    settings = {
        "libraries": lines[0].split() + lines[1].split(),
        "lefs": lines[2].split(),
        "scan_enable": lines[3].strip(),
        "gate_limit": int(gate_limit),
        "wire_limit": float(wire_limit),
    }
    for file in settings["libraries"] + settings["lefs"]:
        if not os.path.isfile(file):
            raise EcoError(f"missing library or LEF {file}")
    return settings


# ==============================================================================
# Liberty
# ==============================================================================

LIB_GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
LIB_ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clock_pins = set()
        self.ff = None
        self.latch = False
        self.icg = False

    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                group = LIB_GROUP.match(line)
                opens = line.count("{")
                closes = line.count("}")
                if group:
                    kind, name = group.group(1), group.group(2).strip()
                    stack.append((kind, name))
                    opens -= 1
                    if kind == "cell":
                        cell = Cell(name)
                        cells[name] = cell
                    elif kind == "ff" and cell is not None:
                        variables = [word.strip() for word in name.split(",")]
                        cell.ff = {"state": variables[0], "other": variables[1], "next": None}
                    elif kind == "latch" and cell is not None:
                        cell.latch = True
                    elif kind == "statetable" and cell is not None:
                        cell.latch = True
                else:
                    attribute = LIB_ATTRIBUTE.match(line)
                    if attribute and stack and cell is not None:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        top_kind, top_name = stack[-1]
                        depth_ok = len(stack) >= 2 and stack[-2][0] == "cell"
                        if top_kind in ("pin", "bus") and depth_ok:
                            if key == "direction":
                                cell.direction[top_name] = value
                            elif key == "function":
                                cell.function[top_name] = value
                            elif key == "clock" and value == "true":
                                cell.clock_pins.add(top_name)
                        elif top_kind == "ff" and key == "next_state":
                            cell.ff["next"] = value
                        elif top_kind == "cell" and key == "clock_gating_integrated_cell":
                            cell.icg = True
                for _ in range(opens):
                    stack.append(("", ""))
                for _ in range(closes):
                    if stack:
                        popped = stack.pop()
                        if popped[0] == "cell":
                            cell = None
    return cells


# ==============================================================================
# Boolean functions
# ==============================================================================

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3) and not match.group(3).isspace():
            tokens.append(("op", match.group(3)))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else (None, None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def expression():
        terms = [term()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(term())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def term():
        factors = [xor_term()]
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                factors.append(xor_term())
            elif token[0] in ("name", "const") or token in (("op", "!"), ("op", "(")):
                factors.append(xor_term())
            else:
                break
        return factors[0] if len(factors) == 1 else ("and", factors)

    def xor_term():
        left = factor()
        while peek() == ("op", "^"):
            take()
            left = ("xor", [left, factor()])
        return left

    def factor():
        token = take()
        if token == ("op", "!"):
            return ("not", factor())
        if token == ("op", "("):
            inner = expression()
            if take() != ("op", ")"):
                raise EcoError(f"unbalanced function {text!r}")
            node = inner
        elif token[0] == "name":
            node = ("var", token[1])
        elif token[0] == "const":
            node = ("const", token[1])
        else:
            raise EcoError(f"function {text!r} can't be read at {token}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = expression()
    if position[0] != len(tokens):
        raise EcoError(f"function {text!r} has trailing text")
    return tree


def function_source(tree, names):
    kind = tree[0]
    if kind == "var":
        names.add(tree[1])
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "ONES" if tree[1] else "ZEROS"
    if kind == "not":
        return f"(~{function_source(tree[1], names)})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(function_source(child, names) for child in tree[1]) + ")"


def compile_function(text, words):
    names = set()
    source = function_source(parse_function(text), names)
    scope = {"ZEROS": np.zeros(words, dtype=np.uint64), "ONES": np.full(words, ~np.uint64(0), dtype=np.uint64)}
    return eval("lambda v: " + source, scope), names


# ==============================================================================
# Verilog netlist
# ==============================================================================

class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.escaped_nets = set()
        self.declarations = []
        self.assigns = []
        self._read()

    def _read(self):
        with open(self.path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            body = statement.strip()
            if not body:
                continue
            if body.startswith("endmodule"):
                body = body[len("endmodule"):].strip()
                if not body:
                    continue
            word = body.split(None, 1)[0]
            if word == "module":
                self.module = body.split()[1].split("(")[0]
                self.declarations.append(body)
            elif word in ("input", "output", "inout"):
                self._port(word, body)
                self.declarations.append(body)
            elif word == "wire":
                self.declarations.append(body)
            elif word == "assign":
                match = re.match(r"assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*$", body)
                if not match:
                    raise EcoError(f"{self.path}: assign statement not understood ({body[:60]})")
                self.assigns.append((self._net(match.group(1)), self._net(match.group(2))))
                self.declarations.append(body)
            else:
                self._instance(body)
        if self.module is None:
            raise EcoError(f"{self.path}: no module")

    def _port(self, direction, body):
        match = re.match(r"\w+\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", body, re.S)
        names = [name.strip().lstrip("\\") for name in match.group(3).split(",") if name.strip()]
        for name in names:
            if match.group(1) is None:
                bits = [name]
            else:
                high, low = int(match.group(1)), int(match.group(2))
                step = -1 if high >= low else 1
                bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.ports[name] = (direction, bits)
            self.port_order.append(name)

    def _instance(self, body):
        match = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", body, re.S)
        if not match:
            raise EcoError(f"{self.path}: statement not understood: {body[:80]}")
        instance = Instance(match.group(2).lstrip("\\"), match.group(1))
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)", match.group(3)):
            expression = pin.group(2).strip()
            if not expression:
                continue
            if expression.startswith("{"):
                parts = [part.strip() for part in expression[1:-1].split(",")]
                nets = [self._net(part) for part in parts]
                width = len(nets)
                for position, net in enumerate(nets):
                    instance.pins[f"{pin.group(1)}[{width - 1 - position}]"] = net
            else:
                instance.pins[pin.group(1)] = self._net(expression)
        if instance.name in self.instances:
            raise EcoError(f"{self.path}: instance {instance.name} twice")
        self.instances[instance.name] = instance

    def _net(self, text):
        if text.startswith("\\"):
            name = text[1:].strip()
            self.escaped_nets.add(name)
            return name
        if re.match(r"\d+'[bh]", text):
            raise EcoError(f"{self.path}: constant {text} on a pin is not read")
        return re.sub(r"\s+", "", text)


def pin_base(pin):
    return pin.split("[", 1)[0]


def register_stem(name):
    """A register's name without the suffix that synthesis gives its kind,
    which changes with the logic in front of it."""
    return name.split("$", 1)[0]


# ==============================================================================
# Design view: drivers, loads and cell kinds
# ==============================================================================

class Design:
    """A netlist with its cells resolved against the libraries."""

    def __init__(self, netlist, cells, scan_enable):
        self.netlist = netlist
        self.cells = cells
        self.scan_enable = scan_enable
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.kind = {}
        self.inputs = []
        self.outputs = []
        self.port_alias = {}
        for target, source in netlist.assigns:
            self.port_alias[target] = source
        for name, (direction, bits) in netlist.ports.items():
            for bit in bits:
                if direction == "input":
                    self.inputs.append(bit)
                    self.driver[bit] = ("<port>", bit)
                else:
                    self.outputs.append(bit)
                    self.loads[self.port_alias.get(bit, bit)].append(("<port>", bit))
        for target in self.port_alias:
            if target not in self.outputs:
                raise EcoError(f"{netlist.path}: an assign drives {target}, which is not an output")
        missing = set()
        for instance in netlist.instances.values():
            if not instance.pins:
                self.kind[instance.name] = "empty"
                continue
            cell = cells.get(instance.master)
            if cell is None:
                missing.add(instance.master)
                continue
            if cell.icg:
                self.kind[instance.name] = "icg"
            elif cell.ff is not None:
                self.kind[instance.name] = "register"
            elif cell.latch:
                raise EcoError(f"{netlist.path}: latch {instance.name} ({instance.master}) is not handled")
            elif any(pin_base(pin) not in cell.function for pin in cell.outputs()) and cell.outputs():
                self.kind[instance.name] = "box"
            else:
                self.kind[instance.name] = "logic"
            for pin, net in instance.pins.items():
                direction = cell.direction.get(pin_base(pin))
                if direction == "output":
                    if net in self.driver:
                        raise EcoError(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (instance.name, pin)
                elif direction == "input":
                    self.loads[net].append((instance.name, pin))
                else:
                    raise EcoError(f"{netlist.path}: {instance.master} has no pin {pin}")
        if missing:
            raise EcoError(f"{netlist.path}: no library view of " + ", ".join(sorted(missing)[:8]))

    def instance(self, name):
        return self.netlist.instances[name]

    def output_net(self, bit):
        return self.port_alias.get(bit, bit)

    def cell(self, name):
        return self.cells[self.netlist.instances[name].master]

    def registers(self):
        return [name for name, kind in self.kind.items() if kind == "register"]

    def register_named(self, stem):
        if not hasattr(self, "_stems"):
            self._stems = {}
            for name in self.registers():
                if register_stem(name) in self._stems:
                    raise EcoError(f"{self.netlist.path}: two registers are named {register_stem(name)}")
                self._stems[register_stem(name)] = name
        return self._stems.get(stem)


# ==============================================================================
# Random simulation
# ==============================================================================

class Simulation:
    """Signatures of every net from random values at the cut points:
    register states, primary inputs, clock-gate and macro outputs."""

    def __init__(self, design, words, seed):
        self.design = design
        self.words = words
        self.seed = seed
        self.index = {}
        self.polarity = {}
        self.next_state = {}
        self.compiled = {}
        nets = set(design.driver) | set(design.loads)
        for instance in design.netlist.instances.values():
            nets.update(instance.pins.values())
        for position, net in enumerate(sorted(nets)):
            self.index[net] = position
        self.values = np.zeros((len(self.index), words), dtype=np.uint64)
        self.ones = np.full(words, ~np.uint64(0), dtype=np.uint64)
        self._run()

    def random(self, key):
        digest = hashlib.blake2b(f"{self.seed}:{key}".encode(), digest_size=8).digest()
        generator = np.random.Generator(np.random.PCG64(int.from_bytes(digest, "little")))
        return generator.integers(0, 2**64, size=self.words, dtype=np.uint64, endpoint=False)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            cell = self.design.cells[master]
            text = cell.function[pin] if pin in cell.function else cell.ff["next"]
            self.compiled[key] = compile_function(text, self.words)
        return self.compiled[key]

    def register_polarity(self, master):
        """+1 when the state takes D, -1 when it takes its complement, with
        every other input at 0."""
        if master not in self.polarity:
            function, names = self.function(master, "<next>")
            probe = {name: np.zeros(1, dtype=np.uint64) for name in names}
            probe["D"] = np.ones(1, dtype=np.uint64)
            high = int(function(probe)[0] & np.uint64(1))
            probe["D"] = np.zeros(1, dtype=np.uint64)
            low = int(function(probe)[0] & np.uint64(1))
            if (high, low) == (1, 0):
                self.polarity[master] = 1
            elif (high, low) == (0, 1):
                self.polarity[master] = -1
            else:
                raise EcoError(f"{master}: the next state does not follow D with the test pins at 0")
        return self.polarity[master]

    def _inputs_of(self, instance, names):
        values = {}
        for name in names:
            net = instance.pins.get(name)
            values[name] = self.values[self.index[net]] if net is not None else self.values[0] * 0
        return values

    def _run(self):
        design = self.design
        values = self.values
        for bit in design.inputs:
            if pin_base(bit) == design.scan_enable:
                continue
            values[self.index[bit]] = self.random("port:" + bit)

        # cut points
        logic = []
        for name, kind in design.kind.items():
            if kind == "empty":
                continue
            instance = design.instance(name)
            cell = design.cells[instance.master]
            if kind == "register":
                state = self.random("register:" + register_stem(name))
                if self.register_polarity(instance.master) < 0:
                    state = ~state
                variables = {cell.ff["state"]: state, cell.ff["other"]: ~state}
                for pin in cell.outputs():
                    net = instance.pins.get(pin)
                    if net is not None:
                        function, _ = self.function(instance.master, pin)
                        values[self.index[net]] = function(variables)
            elif kind in ("icg", "box"):
                for pin, net in instance.pins.items():
                    if cell.direction.get(pin_base(pin)) == "output":
                        values[self.index[net]] = self.random(f"{kind}:{name}/{pin}")
            elif kind == "logic":
                logic.append(name)

        # logic in topological order
        waiting = {}
        users = collections.defaultdict(list)
        ready = []
        for name in logic:
            instance = design.instance(name)
            count = 0
            for pin, net in instance.pins.items():
                if design.cells[instance.master].direction.get(pin) != "input":
                    continue
                source = design.driver.get(net)
                if source and source[0] != "<port>" and design.kind.get(source[0]) == "logic":
                    count += 1
                    users[source[0]].append(name)
            waiting[name] = count
            if count == 0:
                ready.append(name)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            instance = design.instance(name)
            cell = design.cells[instance.master]
            for pin in cell.outputs():
                net = instance.pins.get(pin)
                if net is None:
                    continue
                function, names = self.function(instance.master, pin)
                values[self.index[net]] = function(self._inputs_of(instance, names))
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if done != len(logic):
            raise EcoError(f"{design.netlist.path}: {len(logic) - done} cells lie on combinational loops")

        # next states, as the value each register takes
        for name in design.registers():
            instance = design.instance(name)
            function, names = self.function(instance.master, "<next>")
            captured = function(self._inputs_of(instance, names))
            if self.register_polarity(instance.master) < 0:
                captured = ~captured
            self.next_state[name] = captured

    def of(self, net):
        return self.values[self.index[net]]


def signature_key(array):
    return array.tobytes()


# ==============================================================================
# Changed points and the walk back
# ==============================================================================

DESCENT_LIMIT = 4


class Point:
    """A point whose value the fix changes: a register's D pin or a gate
    input in its cone, a macro or clock-gate input, or a primary output."""

    def __init__(self, kind, name, pin, fixed_net):
        self.kind = kind
        self.name = name
        self.pin = pin
        self.fixed_net = fixed_net

    def label(self):
        return self.name if self.kind == "output" else f"{self.name}/{self.pin}"


class Walk:
    def __init__(self, fixed, fixed_sim, base, base_sim, skip_ports):
        self.fixed = fixed
        self.fixed_sim = fixed_sim
        self.base = base
        self.base_sim = base_sim
        self.skip_ports = skip_ports
        self.points = []
        self.new_registers = []
        self.paired = {}
        self.constants = {}
        self.unpaired = []
        self.leaf_registers = {}
        self._index_base()
        self._find_points()
        self._walk()

    def _index_base(self):
        """Base nets by signature. Clock nets and constant nets, the scan
        enable tree among them, are left out."""
        base = self.base
        zero = np.zeros(self.base_sim.words, dtype=np.uint64)
        ones = ~zero
        excluded = set()
        for name, kind in base.kind.items():
            if kind in ("icg",):
                for pin, net in base.instance(name).pins.items():
                    if base.cells[base.instance(name).master].direction.get(pin) == "output":
                        excluded.add(net)
        for name, kind in base.kind.items():
            if kind in ("register", "icg", "box"):
                cell = base.cell(name)
                for pin, net in base.instance(name).pins.items():
                    if pin_base(pin) in cell.clock_pins or pin in ("CLK",):
                        excluded.add(net)
        self.by_signature = collections.defaultdict(list)
        for net, position in self.base_sim.index.items():
            if net in excluded:
                continue
            value = self.base_sim.values[position]
            if np.array_equal(value, zero) or np.array_equal(value, ones):
                continue
            source = base.driver.get(net)
            if source is None:
                continue
            self.by_signature[signature_key(value)].append(net)

    def _differs(self, fixed_net, base_net):
        return not np.array_equal(self.fixed_sim.of(fixed_net), self.base_sim.of(base_net))

    def _find_points(self):
        fixed, base = self.fixed, self.base
        for name in fixed.registers():
            instance = fixed.instance(name)
            twin = base.register_named(register_stem(name))
            if twin is None:
                if name in base.kind:
                    raise EcoError(f"register {name} of the fixed netlist is a {base.kind[name]} in the base")
                self.new_registers.append(name)
                continue
            if not np.array_equal(self.fixed_sim.next_state[name], self.base_sim.next_state[twin]):
                moves = [(twin, "D", instance.pins["D"])]
                if (self.base_sim.register_polarity(base.instance(twin).master)
                        == self.fixed_sim.register_polarity(instance.master)):
                    moves = self._deeper(twin, "D", base.instance(twin).pins["D"], instance.pins["D"], 0)
                for base_instance, pin, net in moves:
                    kind = "register" if base_instance == twin else "logic"
                    self.points.append(Point(kind, base_instance, pin, net))
        for bit in fixed.outputs:
            if pin_base(bit) in self.skip_ports:
                continue
            if bit not in base.outputs:
                raise EcoError(f"output {bit} is missing from the base")
            if self._differs(fixed.output_net(bit), base.output_net(bit)):
                self.points.append(Point("output", bit, None, fixed.output_net(bit)))
        for name, kind in fixed.kind.items():
            if kind not in ("box", "icg"):
                continue
            if base.kind.get(name) != kind:
                raise EcoError(f"{kind} {name} of the fixed netlist is missing from the base")
            cell = fixed.cell(name)
            base_pins = base.instance(name).pins
            for pin, net in fixed.instance(name).pins.items():
                if cell.direction.get(pin_base(pin)) != "input" or pin_base(pin) in cell.clock_pins or pin == "CLK":
                    continue
                if pin not in base_pins:
                    raise EcoError(f"{name}/{pin} is open in the base")
                if self._differs(net, base_pins[pin]):
                    self.points.append(Point(kind, name, pin, net))

    # A changed register keeps the base's gates in its D cone where the two
    # netlists drive a net with the same gate: only the inputs that differ
    # move, so a changed enable shared by a register bank costs one new net
    # and not a new gate for each register.
    def _same_gate(self, base_instance, fixed_instance):
        base_cell = self.base.cell(base_instance)
        fixed_cell = self.fixed.cell(fixed_instance)
        return (sorted(base_cell.inputs()) == sorted(fixed_cell.inputs())
                and base_cell.function == fixed_cell.function)

    def _behind_buffers(self, net):
        """The base net behind a chain of buffers that feed nothing else."""
        base = self.base
        while len(base.loads.get(net, [])) == 1:
            source = base.driver.get(net)
            if not source or source[0] == "<port>" or base.kind.get(source[0]) != "logic":
                break
            cell = base.cell(source[0])
            inputs = cell.inputs()
            if len(inputs) != 1 or cell.function.get(source[1]) != inputs[0]:
                break
            behind = base.instance(source[0]).pins.get(inputs[0])
            if behind is None:
                break
            net = behind
        return net

    def _deeper(self, instance, pin, base_net, fixed_net, depth):
        """(base instance, pin, fixed net) moves that give base_net the value
        of fixed_net, as deep in the cone as the two netlists agree."""
        itself = [(instance, pin, fixed_net)]
        base, fixed = self.base, self.fixed
        if depth >= DESCENT_LIMIT or len(base.loads.get(base_net, [])) != 1:
            return itself
        base_net = self._behind_buffers(base_net)
        base_source = base.driver.get(base_net)
        fixed_source = fixed.driver.get(fixed_net)
        if not base_source or not fixed_source or "<port>" in (base_source[0], fixed_source[0]):
            return itself
        base_gate, fixed_gate = base_source[0], fixed_source[0]
        if base.kind.get(base_gate) != "logic" or fixed.kind.get(fixed_gate) != "logic":
            return itself
        if len(base.loads.get(base_net, [])) != 1 or base_source[1] != fixed_source[1]:
            return itself
        if not self._same_gate(base_gate, fixed_gate):
            return itself
        moves = []
        base_pins = base.instance(base_gate).pins
        fixed_pins = fixed.instance(fixed_gate).pins
        for input_pin in base.cell(base_gate).inputs():
            base_input = base_pins.get(input_pin)
            fixed_input = fixed_pins.get(input_pin)
            if base_input is None or fixed_input is None:
                return itself
            if np.array_equal(self.base_sim.of(base_input), self.fixed_sim.of(fixed_input)):
                continue
            moves += self._deeper(base_gate, input_pin, base_input, fixed_input, depth + 1)
        return moves or itself

    def _walk(self):
        fixed = self.fixed
        stack = [point.fixed_net for point in self.points]
        for name in self.new_registers:
            stack.append(fixed.instance(name).pins["D"])
        seen = set()
        zero = np.zeros(self.fixed_sim.words, dtype=np.uint64)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            value = self.fixed_sim.of(net)
            source = fixed.driver.get(net)
            if source and source[0] != "<port>" and spares.is_tie_output(fixed.instance(source[0]).master, source[1]):
                self.constants[net] = 0 if np.array_equal(value, zero) else 1
                continue
            positive = self.by_signature.get(signature_key(value))
            negative = self.by_signature.get(signature_key(~value))
            if positive or negative:
                self.paired[net] = (positive or [], negative or [])
                continue
            if source is None:
                raise EcoError(f"net {net} of the fixed netlist has no driver")
            instance_name, pin = source
            kind = "port" if instance_name == "<port>" else fixed.kind[instance_name]
            if kind == "register" and instance_name in self.new_registers:
                self.leaf_registers[net] = (instance_name, pin)
                continue
            if kind != "logic":
                raise EcoError(f"net {net} ({kind} {instance_name}/{pin}) matches no base net")
            self.unpaired.append(instance_name)
            instance = fixed.instance(instance_name)
            cell = fixed.cell(instance_name)
            for input_pin in cell.inputs():
                if input_pin in instance.pins:
                    stack.append(instance.pins[input_pin])


# ==============================================================================
# Cone functions
# ==============================================================================

def table_mask(size):
    return (1 << (1 << size)) - 1


def variable_table(position, size):
    rows = 1 << size
    block = 1 << position
    pattern = 0
    for row in range(rows):
        if row & block:
            pattern |= 1 << row
    return pattern


class Tables:
    """Truth tables of functions of up to a dozen variables, as integers."""

    def __init__(self, size):
        self.size = size
        self.full = table_mask(size)
        self.variables = [variable_table(position, size) for position in range(size)]

    def cofactors(self, table, position):
        mask = self.variables[position]
        shift = 1 << position
        high = table & mask
        low = table & ~mask & self.full
        return (low | (low << shift)) & self.full, (high | (high >> shift)) & self.full

    def exists(self, table, positions):
        for position in positions:
            low, high = self.cofactors(table, position)
            table = low | high
        return table

    def support(self, table):
        return [position for position in range(self.size)
                if (lambda pair: pair[0] != pair[1])(self.cofactors(table, position))]


def decompose(tables, table, leaves):
    """A factored form of a function: read-once where it can be, with a
    Shannon split on the variable that gives the fewest literals where not."""
    full = tables.full
    if table == 0:
        return ("const", 0)
    if table == full:
        return ("const", 1)
    support = tables.support(table)
    if len(support) == 1:
        position = support[0]
        if table == tables.variables[position]:
            return ("leaf", leaves[position])
        return ("not", ("leaf", leaves[position]))
    first, rest = support[0], support[1:]
    for count in range(0, (1 << len(rest)) - 1):
        group = [first] + [rest[i] for i in range(len(rest)) if count >> i & 1]
        other = [position for position in support if position not in group]
        if not other:
            continue
        left = tables.exists(table, other)
        right = tables.exists(table, group)
        if left & right == table:
            return ("and", [decompose(tables, left, leaves), decompose(tables, right, leaves)])
        inverse = ~table & full
        left = tables.exists(inverse, other)
        right = tables.exists(inverse, group)
        if left & right == inverse:
            return ("or", [decompose(tables, ~left & full, leaves), decompose(tables, ~right & full, leaves)])
    for count in range(0, (1 << len(rest)) - 1):
        group = [first] + [rest[i] for i in range(len(rest)) if count >> i & 1]
        other = [position for position in support if position not in group]
        if not other:
            continue
        zero_other = table
        for position in other:
            zero_other = tables.cofactors(zero_other, position)[0]
        zero_group = table
        for position in group:
            zero_group = tables.cofactors(zero_group, position)[0]
        origin = zero_other
        for position in group:
            origin = tables.cofactors(origin, position)[0]
        if table ^ zero_other ^ zero_group ^ origin == 0:
            return ("xor", [decompose(tables, zero_other, leaves),
                            decompose(tables, zero_group ^ origin, leaves)])
    best = None
    for position in support:
        low, high = tables.cofactors(table, position)
        form = ("or", [("and", [("leaf", leaves[position]), decompose(tables, high, leaves)]),
                       ("and", [("not", ("leaf", leaves[position])), decompose(tables, low, leaves)])])
        size = literal_count(form)
        if best is None or size < best[0]:
            best = (size, form)
    return best[1]


def literal_count(form):
    if form[0] == "leaf":
        return 1
    if form[0] == "const":
        return 0
    if form[0] == "not":
        return literal_count(form[1])
    return sum(literal_count(child) for child in form[1])


# ==============================================================================
# Spare gate cover
# ==============================================================================

SPARE_PINS = {
    "inv": ["A"],
    "nand2": ["A", "B"],
    "nor2": ["A", "B"],
    "and2": ["A", "B"],
    "or2": ["A", "B"],
    "xor2": ["A", "B"],
    "aoi21": ["A1", "A2", "B"],
    "oai21": ["A1", "A2", "B"],
    "ao22": ["A1", "A2", "B1", "B2"],
}
INFINITE = float("inf")


def order_key(item):
    """A sort key for nested tuples and frozensets that does not depend on
    the order of hashing."""
    if isinstance(item, frozenset):
        return ("set",) + tuple(sorted(order_key(element) for element in item))
    if isinstance(item, tuple):
        return ("tuple",) + tuple(order_key(element) for element in item)
    return ("value", str(item))


class Cover:
    """Spare gates for a set of factored functions. Nodes are n-input ANDs
    with inverted edges, XORs and leaves; every AND and every part of one
    is looked up among the base nets first."""

    def __init__(self, leaf_values, lookup, words):
        self.leaf_values = leaf_values
        self.lookup = lookup
        self.words = words
        self.available = {}
        self.cost_memo = {}
        self.choice = {}
        self.value_memo = {}
        self.gates = []
        self.built = {}
        self.matches = {}

    # form to nodes
    def node(self, form):
        """(node, inverted) edge of a factored form."""
        kind = form[0]
        if kind == "leaf":
            return (("leaf", form[1]), 0)
        if kind == "const":
            return (("const", 0), form[1])
        if kind == "not":
            node, inverted = self.node(form[1])
            return (node, 1 - inverted)
        if kind == "xor":
            first = self.node(form[1][0])
            second = self.node(form[1][1])
            inverted = first[1] ^ second[1]
            return (("xor", frozenset([(first[0], 0), (second[0], 0)])), inverted)
        edges = set()
        for child in form[1]:
            edge = self.node(child)
            if kind == "or":
                edge = (edge[0], 1 - edge[1])
            if edge[0][0] == "and" and edge[1] == 0:
                edges.update(edge[0][1])
            else:
                edges.add(edge)
        node = ("and", frozenset(edges))
        return (node, 1) if kind == "or" else (node, 0)

    def value(self, node):
        if node in self.value_memo:
            return self.value_memo[node]
        kind = node[0]
        if kind == "leaf":
            result = self.leaf_values[node[1]]
        elif kind == "const":
            result = np.zeros(self.words, dtype=np.uint64)
        elif kind == "xor":
            values = [self.edge_value(edge) for edge in node[1]]
            result = values[0] ^ values[1] if len(values) == 2 else np.zeros(self.words, dtype=np.uint64)
        else:
            result = ~np.zeros(self.words, dtype=np.uint64)
            for edge in node[1]:
                result = result & self.edge_value(edge)
        self.value_memo[node] = result
        return result

    def edge_value(self, edge):
        value = self.value(edge[0])
        return ~value if edge[1] else value

    # costs
    def group(self, edges):
        edges = frozenset(edges)
        if len(edges) == 1:
            return next(iter(edges))
        return (("and", edges), 0)

    def edge_cost(self, edge, polarity):
        return self.cost(edge[0], polarity ^ edge[1])

    def splits(self, edges):
        edges = sorted(edges, key=order_key)
        if len(edges) <= 8:
            first, rest = edges[0], edges[1:]
            for count in range(0, (1 << len(rest)) - 1):
                left = [first] + [rest[i] for i in range(len(rest)) if count >> i & 1]
                right = [edge for edge in edges if edge not in left]
                yield left, right
        else:
            for edge in edges:
                yield [edge], [other for other in edges if other != edge]

    def nand_parts(self, edge):
        """Splits (x, y) of an edge whose value is NOT(x AND y)."""
        node, inverted = edge
        if node[0] == "and" and inverted == 1 and len(node[1]) >= 2:
            return list(self.splits(node[1]))
        return []

    def cost(self, node, polarity):
        key = (node, polarity)
        if key in self.cost_memo:
            return self.cost_memo[key]
        self.cost_memo[key] = INFINITE
        raw = [INFINITE, INFINITE]
        options = [None, None]
        kind = node[0]
        if kind == "const":
            raw = [0, 0]
            options = [("const", 0), ("const", 1)]
        else:
            found = self.lookup(self.value(node)) if kind != "leaf" or node[1] not in self.available else None
            if kind == "leaf" and node[1] in self.available:
                found = self.available[node[1]]
            if found:
                for want in (0, 1):
                    if found[want]:
                        raw[want] = 0
                        options[want] = ("base", found[want])
            if kind == "xor":
                first, second = sorted(node[1], key=order_key)
                for want in (0, 1):
                    for flip in (0, 1):
                        total = 1 + self.edge_cost(first, flip) + self.edge_cost(second, flip ^ want)
                        if total < raw[want]:
                            raw[want] = total
                            options[want] = ("xor2", [(first, flip), (second, flip ^ want)])
            elif kind == "and":
                self._and_options(node, raw, options)
        for want in (0, 1):
            if raw[1 - want] + 1 < raw[want]:
                raw[want] = raw[1 - want] + 1
                options[want] = ("inv", [((node, 0), 1 - want)])
        self.choice[(node, 0)] = options[0]
        self.choice[(node, 1)] = options[1]
        self.cost_memo[(node, 0)] = raw[0]
        self.cost_memo[(node, 1)] = raw[1]
        return raw[polarity]

    def _and_options(self, node, raw, options):
        def offer(want, total, option):
            if total < raw[want]:
                raw[want] = total
                options[want] = option

        edges = node[1]
        for left, right in self.splits(edges):
            a, b = self.group(left), self.group(right)
            offer(0, 1 + self.edge_cost(a, 0) + self.edge_cost(b, 0), ("and2", [(a, 0), (b, 0)]))
            offer(0, 1 + self.edge_cost(a, 1) + self.edge_cost(b, 1), ("nor2", [(a, 1), (b, 1)]))
            offer(1, 1 + self.edge_cost(a, 0) + self.edge_cost(b, 0), ("nand2", [(a, 0), (b, 0)]))
            offer(1, 1 + self.edge_cost(a, 1) + self.edge_cost(b, 1), ("or2", [(a, 1), (b, 1)]))
            for nand, other in ((a, b), (b, a)):
                # AOI21: NOT(x AND y) AND NOT(z)
                for x, y in self.nand_parts(nand):
                    gx, gy = self.group(x), self.group(y)
                    offer(0, 1 + self.edge_cost(gx, 0) + self.edge_cost(gy, 0) + self.edge_cost(other, 1),
                          ("aoi21", [(gx, 0), (gy, 0), (other, 1)]))
                    # OAI21: NOT((p OR q) AND z), with x = NOT p and y = NOT q
                    offer(1, 1 + self.edge_cost(gx, 1) + self.edge_cost(gy, 1) + self.edge_cost(other, 0),
                          ("oai21", [(gx, 1), (gy, 1), (other, 0)]))
            # AO22: (p AND q) OR (r AND s) is NOT(a AND b) with a, b NANDs
            for p, q in self.nand_parts(a):
                for r, s in self.nand_parts(b):
                    gp, gq, gr, gs = self.group(p), self.group(q), self.group(r), self.group(s)
                    total = 1 + sum(self.edge_cost(g, 0) for g in (gp, gq, gr, gs))
                    offer(1, total, ("ao22", [(gp, 0), (gq, 0), (gr, 0), (gs, 0)]))

    # gates
    def build(self, node, polarity):
        """A reference to a net that carries the node in the polarity:
        ('base', candidates), ('gate', index) or ('const', value)."""
        key = (node, polarity)
        if key in self.built:
            return self.built[key]
        self.cost(node, polarity)
        option = self.choice[key]
        if option is None:
            raise EcoError(f"no spare cover for {node[0]} node")
        kind = option[0]
        if kind == "base":
            result = ("base", option[1])
        elif kind == "const":
            result = ("const", option[1])
        else:
            inputs = [self.build(edge[0], edge[1] ^ want) for edge, want in option[1]]
            self.gates.append({"type": kind, "inputs": inputs})
            result = ("gate", len(self.gates) - 1)
        self.built[key] = result
        return result


# ==============================================================================
# Fix logic: the unpaired cones as spare gates
# ==============================================================================

MAX_SUPPORT = 12


def to_words(table, size, words):
    rows = 1 << size
    count = max(1, (rows + 63) // 64)
    array = np.zeros(count, dtype=np.uint64)
    for position in range(count):
        array[position] = (table >> (64 * position)) & ((1 << 64) - 1)
    return array


def from_words(array, size):
    table = 0
    for position, word in enumerate(array.tolist()):
        table |= int(word) << (64 * position)
    return table & table_mask(size)


class FixLogic:
    def __init__(self, walk, fixed_sim):
        self.walk = walk
        self.fixed = walk.fixed
        self.fixed_sim = fixed_sim
        self.roots = []
        self.forms = {}
        self.refs = {}
        self.pair_source = {}
        self._roots()
        self._forms()
        self._cover()

    def _output(self, name):
        instance = self.fixed.instance(name)
        cell = self.fixed.cell(name)
        return [instance.pins[pin] for pin in cell.outputs() if pin in instance.pins]

    def _roots(self):
        fixed = self.fixed
        unpaired = sorted(set(self.walk.unpaired))
        self.gate_of = {}
        for name in unpaired:
            for net in self._output(name):
                self.gate_of[net] = name
        consumers = collections.Counter()
        for name in unpaired:
            instance = fixed.instance(name)
            for pin in fixed.cell(name).inputs():
                net = instance.pins.get(pin)
                if net in self.gate_of:
                    consumers[net] += 1
        wanted = [point.fixed_net for point in self.walk.points]
        wanted += [fixed.instance(name).pins["D"] for name in self.walk.new_registers]
        roots = []
        for net in wanted + [net for net, count in consumers.items() if count > 1]:
            if net not in roots:
                roots.append(net)
        self.roots = roots
        self.root_set = set(roots)

    def _leaf(self, net, root):
        return net not in self.gate_of or (net in self.root_set and net != root)

    def _forms(self):
        fixed = self.fixed
        for root in self.roots:
            if root not in self.gate_of:
                continue
            gates, leaves, order = [], [], []
            stack, seen = [root], set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                if self._leaf(net, root):
                    if net not in self.walk.constants:
                        leaves.append(net)
                    continue
                gates.append(self.gate_of[net])
                instance = fixed.instance(self.gate_of[net])
                for pin in fixed.cell(self.gate_of[net]).inputs():
                    if pin in instance.pins:
                        stack.append(instance.pins[pin])
            leaves.sort()
            if len(leaves) > MAX_SUPPORT:
                raise EcoError(f"the cone of {root} has {len(leaves)} inputs, more than {MAX_SUPPORT}")
            size = max(len(leaves), 1)
            words = max(1, ((1 << size) + 63) // 64)
            values = {}
            for position, net in enumerate(leaves):
                values[net] = to_words(variable_table(position, size), size, words)
            for net, constant in self.walk.constants.items():
                values[net] = np.full(words, ~np.uint64(0) if constant else np.uint64(0), dtype=np.uint64)
            pending = list(dict.fromkeys(gates))
            while pending:
                progress = False
                for name in list(pending):
                    instance = fixed.instance(name)
                    cell = fixed.cell(name)
                    inputs = [instance.pins[pin] for pin in cell.inputs() if pin in instance.pins]
                    if not all(net in values for net in inputs):
                        continue
                    for pin in cell.outputs():
                        if pin not in instance.pins:
                            continue
                        function, names = compile_function(cell.function[pin], words)
                        arguments = {pin_name: values[instance.pins[pin_name]] for pin_name in names}
                        values[instance.pins[pin]] = function(arguments)
                    pending.remove(name)
                    progress = True
                if not progress:
                    raise EcoError(f"the cone of {root} could not be evaluated")
            table = from_words(values[root], size)
            self.forms[root] = decompose(Tables(size), table, leaves) if leaves else ("const", table & 1)

    def _cover(self):
        walk = self.walk
        leaf_values = {}
        available = {}
        for root, form in self.forms.items():
            for leaf in form_leaves(form):
                leaf_values[leaf] = self.fixed_sim.of(leaf)
                if leaf in walk.paired:
                    positive, negative = walk.paired[leaf]
                    available[leaf] = (positive or None, negative or None)
                    if positive:
                        self.pair_source[id(positive)] = (leaf, "same")
                    if negative:
                        self.pair_source[id(negative)] = (leaf, "inverse")
                elif leaf in walk.leaf_registers:
                    available[leaf] = (("flop", walk.leaf_registers[leaf][0]), None)
                elif leaf in self.root_set:
                    available[leaf] = (("root", leaf), None)
                else:
                    raise EcoError(f"leaf {leaf} is neither paired nor new")

        def lookup(value):
            zero = np.zeros(len(value), dtype=np.uint64)
            if np.array_equal(value, zero) or np.array_equal(value, ~zero):
                return None
            positive = walk.by_signature.get(signature_key(value))
            negative = walk.by_signature.get(signature_key(~value))
            if positive or negative:
                return (positive or None, negative or None)
            return None

        self.cover = Cover(leaf_values, lookup, self.fixed_sim.words)
        self.cover.available = available
        for root in self.roots:
            if root in self.forms:
                node, inverted = self.cover.node(self.forms[root])
                self.refs[root] = self.cover.build(node, inverted)
            elif root in walk.paired:
                positive, negative = walk.paired[root]
                self.pair_source[id(positive)] = (root, "same")
                self.pair_source[id(negative)] = (root, "inverse")
                if positive:
                    self.refs[root] = ("base", positive)
                else:
                    self.cover.gates.append({"type": "inv", "inputs": [("base", negative)]})
                    self.refs[root] = ("gate", len(self.cover.gates) - 1)
            elif root in walk.constants:
                self.refs[root] = ("const", walk.constants[root])
            elif root in walk.leaf_registers:
                self.refs[root] = ("base", ("flop", walk.leaf_registers[root][0]))
            else:
                raise EcoError(f"root {root} has no cover")
        self.gates = self.cover.gates


def form_leaves(form):
    if form[0] == "leaf":
        return [form[1]]
    if form[0] == "const":
        return []
    if form[0] == "not":
        return form_leaves(form[1])
    return [leaf for child in form[1] for leaf in form_leaves(child)]


def form_text(form, names):
    kind = form[0]
    if kind == "leaf":
        return names.get(form[1], form[1])
    if kind == "const":
        return str(form[1])
    if kind == "not":
        return "!" + form_text(form[1], names)
    joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + joiner.join(form_text(child, names) for child in form[1]) + ")"


# ==============================================================================
# Layout: places, pins and names of the base
# ==============================================================================

class Layout:
    def __init__(self, def_path, lef_paths):
        self.sizes = {}
        self.blocks = set()
        for path in lef_paths:
            self._read_lef(path)
        self.units = None
        self.components = {}
        self.port_places = {}
        self.net_names = {}
        self._read_def(def_path)

    def _read_lef(self, path):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro is not None and words[1] == "BLOCK":
                    self.blocks.add(macro)
                elif words[0] == "SIZE" and macro is not None:
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None

    def _read_def(self, path):
        section = None
        entry = ""
        component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
        with open(path) as handle:
            for line in handle:
                if section is None:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        self.units = float(line.split()[3])
                    elif line.startswith("COMPONENTS "):
                        section = "components"
                    elif line.startswith("PINS "):
                        section = "pins"
                    elif line.startswith("NETS "):
                        section = "nets"
                    continue
                if line.startswith("END "):
                    section = None
                    entry = ""
                    continue
                if section == "nets":
                    stripped = line.lstrip()
                    if stripped.startswith("- "):
                        name = stripped.split()[1]
                        self.net_names[spares.plain(name)] = name
                    continue
                entry += " " + line.strip()
                if not entry.rstrip().endswith(";"):
                    continue
                text, entry = entry.strip(), ""
                if section == "components":
                    match = component.match(text)
                    if match:
                        self.components[spares.plain(match.group(1))] = (
                            match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
                elif section == "pins":
                    name = text.split()[1]
                    place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if place:
                        self.port_places[spares.plain(name)] = (int(place.group(1)) / self.units,
                                                                int(place.group(2)) / self.units)
        if self.units is None or not self.components:
            raise EcoError(f"{path}: no units or no components")

    def center(self, instance):
        if instance not in self.components:
            raise EcoError(f"instance {instance} is not in the DEF")
        _, master, x, y, orient = self.components[instance]
        width, height = self.sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / self.units + width / 2, y / self.units + height / 2)

    def def_name(self, instance):
        return self.components[instance][0]

    def def_net(self, net):
        if net not in self.net_names:
            raise EcoError(f"net {net} is not in the DEF")
        return self.net_names[net]


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ==============================================================================
# Spares of the base
# ==============================================================================

SPARE_FUNCTION = [
    ("inv", r"INVx"), ("buf", r"BUFx"), ("nand2", r"NAND2x"), ("nor2", r"NOR2x"),
    ("and2", r"AND2x"), ("or2", r"OR2x"), ("aoi21", r"AOI21x"), ("oai21", r"OAI21x"),
    ("xor2", r"XOR2x"), ("ao22", r"AO22x"), ("flop", r"SDFHx"), ("icg", r"ICGx"),
    ("delay", r"HB\dx"), ("tielo", r"TIELOx"), ("tiehi", r"TIEHIx"),
]


SPARE_REACH = 30.0
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def spare_function(master):
    for function, pattern in SPARE_FUNCTION:
        if re.match(pattern, master):
            return function
    return None


class SparePool:
    def __init__(self, base, layout, rule):
        self.base = base
        self.layout = layout
        self.rule = rule
        self.free = collections.defaultdict(list)
        self.groups = collections.defaultdict(dict)
        self.place = {}
        ties = set()
        for net, (instance, pin) in base.driver.items():
            if instance != "<port>" and spares.is_tie_output(base.instance(instance).master, pin):
                ties.add(net)
        self.ties = ties
        for name, instance in base.netlist.instances.items():
            member = rule.member(name)
            if member is None:
                continue
            function = spare_function(instance.master)
            self.groups[member.group][member.kind] = name
            if function is None:
                continue
            self.place[name] = layout.center(name)
            cell = base.cells[instance.master]
            if function == "flop":
                if not rule.free_spare_flop(name, instance.pins.get("CLK"), ties):
                    continue
            elif function in ("tielo", "tiehi"):
                continue
            elif any(pin in instance.pins for pin in cell.outputs()):
                continue
            self.free[function].append(name)
        if not self.free:
            raise EcoError("the base has no free spare cells")
        self._coverage()

    # A group that a fix takes a spare from no longer counts as complete, so
    # spares are taken from groups already in use or whose cells all stay
    # within reach of another complete group before the others. This keeps
    # the reach of the spare rule after a fix where the spares allow.
    def _coverage(self):
        """Cells within reach of each complete group, and their counts."""
        layout = self.layout
        points = np.array([layout.center(name) for name, entry in sorted(layout.components.items())
                           if entry[1] not in layout.blocks and not PHYSICAL_CELL.match(entry[1])
                           and not self.rule.is_spare(name)])
        if not len(points):
            raise EcoError("the base DEF holds no standard cell")
        cell_u = points[:, 0] + points[:, 1]
        cell_v = points[:, 0] - points[:, 1]
        free = {name for names in self.free.values() for name in names}
        self.covers = {}
        for group, members in self.groups.items():
            complete = len(members) == len(self.rule.kinds) and all(
                name in free or spare_function(self.base.instance(name).master) in ("tielo", "tiehi")
                for name in members.values())
            if not complete:
                continue
            places = [self.place[name] for name in members.values()]
            group_u = [x + y for x, y in places]
            group_v = [x - y for x, y in places]
            reach = np.maximum(np.maximum(cell_u - min(group_u), max(group_u) - cell_u),
                               np.maximum(cell_v - min(group_v), max(group_v) - cell_v))
            self.covers[group] = np.nonzero(reach <= SPARE_REACH)[0]
        self.count = np.zeros(len(points), dtype=int)
        for cells in self.covers.values():
            self.count[cells] += 1
        self.needed_cache = {}

    def _needed(self, taken):
        """Groups not yet in use that some cell needs for its reach."""
        used = {self.group_of(name) for name in taken if self.rule.member(name)}
        key = frozenset(used)
        if key not in self.needed_cache:
            count = self.count.copy()
            for group in used:
                if group in self.covers:
                    count[self.covers[group]] -= 1
            self.needed_cache[key] = {group for group, cells in self.covers.items()
                                      if group not in used and (count[cells] < 2).any()}
        return self.needed_cache[key]

    def nearest(self, function, point, taken):
        needed = self._needed(taken)
        best = None
        for name in self.free.get(function, []):
            if name in taken:
                continue
            key = (self.group_of(name) in needed, distance(self.place[name], point))
            if best is None or key < best[0]:
                best = (key, name)
        if best is None:
            raise EcoError(f"no free spare {function} is left")
        return best[1]

    def around(self, function, point, taken, count):
        needed = self._needed(taken)
        names = [name for name in self.free.get(function, []) if name not in taken]
        names.sort(key=lambda name: (self.group_of(name) in needed, distance(self.place[name], point), name))
        return names[:count]

    def group_of(self, name):
        return self.rule.member(name).group


# ==============================================================================
# Placement of the fix on the spares
# ==============================================================================

class Item:
    def __init__(self, key, function):
        self.key = key
        self.function = function
        self.inputs = {}
        self.output_net = None
        self.spare = None
        self.point = None


class Plan:
    """The fix as spare cells: gates and flops on spares, their nets, the
    clock, scan and tie connections, and the reconnected pins of the base."""

    def __init__(self, walk, logic, base, layout, pool, seed):
        self.seed = seed
        self.walk = walk
        self.logic = logic
        self.base = base
        self.layout = layout
        self.pool = pool
        self.items = {}
        self.new_nets = []
        self.changes = collections.OrderedDict()
        self.renames = []
        self.unscanned = []
        self.clock_choice = {}
        self.scan_choice = {}
        self.net_counter = 0
        self.tie_high_nets = {}
        self.pairings = []
        self.place_cache = {}
        self._items()
        self._place()
        self._resolve()
        self._clocks_and_scan()

    # items and their nets
    def _new_net(self, hint):
        self.net_counter += 1
        name = f"eco_{hint}_{self.net_counter}"
        self.new_nets.append(name)
        return name

    def _items(self):
        for index, gate in enumerate(self.logic.gates):
            item = Item(("gate", index), gate["type"])
            for pin, reference in zip(SPARE_PINS[gate["type"]], gate["inputs"]):
                item.inputs[pin] = reference
            self.items[item.key] = item
        for name in self.walk.new_registers:
            item = Item(("flop", name), "flop")
            item.inputs["D"] = self.logic.refs[self.base_d_root(name)]
            self.items[item.key] = item

    def base_d_root(self, register):
        return self.walk.fixed.instance(register).pins["D"]

    def target(self, reference):
        """What a reference names: an item key, a list of base nets or a
        constant."""
        kind, value = reference
        if kind == "gate":
            return ("item", ("gate", value))
        if kind == "const":
            return ("const", value)
        if isinstance(value, tuple) and value[0] == "flop":
            return ("item", ("flop", value[1]))
        if isinstance(value, tuple) and value[0] == "root":
            return self.target(self.logic.refs[value[1]])
        return ("base", value)

    def point_sinks(self):
        """(base instance, pin, reference) of every changed point."""
        sinks = []
        for point in self.walk.points:
            reference = self.logic.refs[point.fixed_net]
            if point.kind == "output":
                driver = self.base.driver.get(self.base.output_net(point.name))
                if driver is None or driver[0] == "<port>":
                    raise EcoError(f"output {point.name} has no driving cell in the base")
                cell = self.base.cell(driver[0])
                inputs = cell.inputs()
                if len(inputs) != 1 or cell.function.get(driver[1]) != inputs[0]:
                    raise EcoError(f"output {point.name} is driven by {cell.name}, not a buffer, so it can't take a new driver in metal")
                sinks.append((driver[0], inputs[0], reference))
            else:
                sinks.append((point.name, point.pin, reference))
        return sinks

    def net_pin_places(self, net):
        if net not in self.place_cache:
            places = []
            driver = self.base.driver.get(net)
            if driver:
                places.append(self.pin_place(driver[0], net))
            for instance, _ in self.base.loads.get(net, []):
                places.append(self.pin_place(instance, net))
            self.place_cache[net] = places
        return self.place_cache[net]

    def pin_place(self, instance, net):
        if instance == "<port>":
            return self.layout.port_places.get(net, (0.0, 0.0))
        return self.layout.center(instance)

    def where(self, instance):
        for key, item in self.items.items():
            if key == ("flop", instance):
                return self.pool.place[item.spare]
        return self.layout.center(instance)

    def box(self, net):
        return bounding_box(self.net_pin_places(net))

    # placement
    def _setup(self):
        """The nets of the fix as seen by the placement: new nets from each
        item output, base references shared by the items that use them, and
        the clock leaves a new flop may join."""
        self.consumers = collections.defaultdict(list)
        self.sink_places = collections.defaultdict(list)
        self.choices = collections.OrderedDict()
        for key, item in self.items.items():
            for pin, reference in item.inputs.items():
                kind, value = self.target(reference)
                if kind == "item":
                    self.consumers[value].append(key)
                elif kind == "base":
                    entry = self.choices.setdefault(id(value), (value, []))
                    entry[1].append(key)
        for instance, _, reference in self.point_sinks():
            kind, value = self.target(reference)
            if kind == "item":
                self.sink_places[value].append(self.layout.center(instance))
            elif kind == "base":
                entry = self.choices.setdefault(id(value), (value, []))
                entry[1].append(("sink", instance))
        self.scan_links = {}
        for name, kind in self.base.kind.items():
            if kind == "register":
                si = self.base.instance(name).pins.get("SI")
                if si is not None:
                    self.scan_links.setdefault(si, []).append(name)
        self.attach_cache = {}
        self.leaf_sinks = {}
        self.leaf_boxes = {}
        for key in self.items:
            if key[0] == "flop":
                root, inversions = self._clock_root(key[1])
                leaves = {net: count for net, count in self._clock_tree(root).items()
                          if count % 2 == inversions % 2}
                if not leaves:
                    raise EcoError(f"no clock leaf under {root} for {key[1]}")
                self.leaf_boxes[key] = (root, {net: self.box(net) for net in leaves})
                for net in leaves:
                    self.leaf_sinks[net] = sorted(instance for instance, pin in self.base.loads[net]
                                                  if pin == "CLK" and self.base.kind.get(instance) == "register")

    def place_of(self, key):
        if key[0] == "sink":
            return self.layout.center(key[1])
        return self.pool.place[self.items[key].spare]

    def cost(self):
        total = 0.0
        for key in self.items:
            points = [self.place_of(key)] + [self.place_of(other) for other in self.consumers[key]]
            points += self.sink_places[key]
            total += half_perimeter(points)
        for nets, users in self.choices.values():
            points = [self.place_of(user) for user in users]
            total += min(half_perimeter(points, self.box(net)) for net in nets)
        for key in self.leaf_boxes:
            total += self.attachment(key, self.items[key].spare)[0]
        return total

    def attachment(self, key, spare):
        """Wire of a new flop's clock, scan-enable and scan links at a spare:
        the leaf, SE net and scan predecessor of that leaf that add least."""
        cache_key = (key, spare)
        if cache_key in self.attach_cache:
            return self.attach_cache[cache_key]
        place = self.pool.place[spare]
        _, leaves = self.leaf_boxes[key]
        best = None
        for net, box in sorted(leaves.items()):
            clock = half_perimeter([place], box)
            sinks = self.leaf_sinks[net]
            enables = sorted({self.base.instance(sink).pins.get("SE") for sink in sinks} - {None})
            enable = min(((half_perimeter([place], self.box(se)), se) for se in enables), default=None)
            scan = None
            for sink in sinks:
                qn = self.base.instance(sink).pins.get("QN")
                if qn is None or len(self.scan_links.get(qn, [])) != 1:
                    continue
                successor = self.scan_links[qn][0]
                kept = [self.pin_place(instance, qn) for instance, pin in self.base.loads.get(qn, [])
                        if not (instance == successor and pin == "SI")]
                driver = self.base.driver.get(qn)
                kept.append(self.pin_place(driver[0], qn))
                added = half_perimeter(kept + [place]) + distance(place, self.where(successor))
                if scan is None or (added, sink) < scan[:2]:
                    scan = (added, sink, qn, successor)
            total = clock + (enable[0] if enable else 0.0) + (scan[0] if scan else 0.0)
            if best is None or total < best[0]:
                best = (total, net, enable[1] if enable else None, scan)
        self.attach_cache[cache_key] = best
        return best

    def _place(self):
        self._setup()

        # start: each item at the mean of the boxes and sinks it touches
        middles = collections.defaultdict(list)
        for nets, users in self.choices.values():
            box = self.box(nets[0])
            for user in users:
                middles[user].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        for key, places in self.sink_places.items():
            middles[key].extend(places)
        everything = [place for places in middles.values() for place in places]
        if not everything:
            raise EcoError("the fix touches no placed cell")
        middle = mean(everything)
        taken = set()
        order = sorted(self.items, key=lambda key: (-len(middles[key]), order_key(key)))
        for key in order:
            item = self.items[key]
            item.point = mean(middles[key]) if middles[key] else middle
            item.spare = self.pool.nearest(item.function, item.point, taken)
            taken.add(item.spare)

        # Annealing over the free spares: single moves, and moves of an item
        # with its neighbours, since a gate alone seldom gains by leaving its
        # fan-in and fan-out behind.
        random_source = random.Random(self.seed)
        neighbours = collections.defaultdict(set)
        for key, users in self.consumers.items():
            for user in users:
                neighbours[key].add(user)
                neighbours[user].add(key)
        keys = sorted(self.items, key=order_key)
        current = self.cost()
        best = (current, {key: self.items[key].spare for key in keys})
        steps = 12000
        for step in range(steps):
            heat = 30.0 * (1 - step / steps) + 0.05
            reach = 150.0 * (1 - step / steps) + 15.0
            key = random_source.choice(keys)
            group = [key]
            if neighbours[key] and random_source.random() < 0.4:
                group += sorted(neighbours[key], key=order_key)
            old = {member: self.items[member].spare for member in group}
            anchor = self.pool.place[old[key]]
            goal = (anchor[0] + random_source.uniform(-reach, reach), anchor[1] + random_source.uniform(-reach, reach))
            shift = (goal[0] - anchor[0], goal[1] - anchor[1])
            for member in group:
                taken.discard(old[member])
            for member in group:
                place = self.pool.place[old[member]]
                spare = self.pool.nearest(self.items[member].function, (place[0] + shift[0], place[1] + shift[1]), taken)
                self.items[member].spare = spare
                taken.add(spare)
            trial = self.cost()
            if trial <= current or random_source.random() < math.exp((current - trial) / heat):
                current = trial
                if current < best[0] - 1e-9:
                    best = (current, {member: self.items[member].spare for member in keys})
            else:
                for member in group:
                    taken.discard(self.items[member].spare)
                for member in group:
                    self.items[member].spare = old[member]
                    taken.add(old[member])
        for key in keys:
            self.items[key].spare = best[1][key]
        taken = {self.items[key].spare for key in keys}

        # polish: each item alone to its best spare nearby
        current = self.cost()
        for _ in range(10):
            improved = False
            for key in keys:
                item = self.items[key]
                chosen = item.spare
                taken.discard(chosen)
                for spare in self.pool.around(item.function, self.pool.place[chosen], taken, 40):
                    item.spare = spare
                    trial = self.cost()
                    if trial < current - 1e-6:
                        current, chosen, improved = trial, spare, True
                item.spare = chosen
                taken.add(chosen)
            if not improved:
                break
        self.placed_cost = current

    # nets
    def _resolve(self):
        """Chosen nets: a new net on every item output, for each base
        reference the candidate that gives the least wire with its users,
        and the group's tie for a constant."""
        for key, item in self.items.items():
            item.output_net = self._new_net("flop" if key[0] == "flop" else item.function)
        chosen = {}
        for list_id, (nets, users) in self.choices.items():
            points = [self.place_of(user) for user in users]
            chosen[list_id] = min(nets, key=lambda net: (half_perimeter(points, self.box(net)), net))
        self.chosen = chosen
        self.input_nets = {}
        for key, item in self.items.items():
            for pin, reference in item.inputs.items():
                self.input_nets[(key, pin)] = self.net_for(reference, item.spare)
        self.point_nets = []
        for instance, pin, reference in self.point_sinks():
            self.point_nets.append((instance, pin, self.net_for(reference, None)))

    def net_for(self, reference, spare):
        kind, value = self.target(reference)
        if kind == "item":
            return self.items[value].output_net
        if kind == "base":
            net = self.chosen[id(value)]
            source = self.logic.pair_source.get(id(value))
            entry = (source[0], net, source[1]) if source else ("(part of a cone)", net, "same")
            if entry not in self.pairings:
                self.pairings.append(entry)
            return net
        if spare is None:
            raise EcoError("a changed point takes a constant, which no spare group is near")
        group = self.pool.group_of(spare)
        if value == 0:
            return self.pool.rule.low_net(group)
        if group not in self.tie_high_nets:
            self.tie_high_nets[group] = self._new_net("one")
        return self.tie_high_nets[group]

    # clocks, scan enable and scan chains
    def _clock_tree(self, root_net):
        """Leaf nets under a clock net, each with its inversion count."""
        leaves = {}
        stack = [(root_net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.base.loads.get(net, []):
                if instance == "<port>":
                    continue
                kind = self.base.kind.get(instance)
                if kind == "register" and pin == "CLK":
                    leaves.setdefault(net, inversions)
                elif kind == "logic":
                    cell = self.base.cell(instance)
                    outputs = cell.outputs()
                    if len(cell.inputs()) != 1 or len(outputs) != 1:
                        continue
                    out = self.base.instance(instance).pins.get(outputs[0])
                    if out is None:
                        continue
                    inverted = "!" in cell.function[outputs[0]]
                    stack.append((out, inversions + (1 if inverted else 0)))
        return leaves

    def _clock_root(self, register):
        fixed = self.walk.fixed
        net = fixed.instance(register).pins["CLK"]
        inversions = 0
        while True:
            driver = fixed.driver.get(net)
            if driver is None:
                raise EcoError(f"the clock of {register} has no driver")
            instance, pin = driver
            if instance == "<port>":
                return net, inversions
            kind = fixed.kind[instance]
            if kind == "icg":
                if self.base.kind.get(instance) != "icg":
                    raise EcoError(f"clock gate {instance} is missing from the base")
                return self.base.instance(instance).pins.get(pin), inversions
            cell = fixed.cell(instance)
            if kind != "logic" or len(cell.inputs()) != 1:
                raise EcoError(f"the clock of {register} comes from {instance}, which is not followed")
            if "!" in cell.function[pin]:
                inversions += 1
            net = fixed.instance(instance).pins[cell.inputs()[0]]

    def _clocks_and_scan(self):
        for key, item in self.items.items():
            if key[0] != "flop":
                continue
            register = key[1]
            place = self.pool.place[item.spare]
            self.attach_cache = {}
            _, clock_net, enable, scan = self.attachment(key, item.spare)
            root = self.leaf_boxes[key][0]
            nearest = min(distance(self.layout.center(sink), place) for sink in self.leaf_sinks[clock_net])
            self.clock_choice[register] = (clock_net, nearest, root)
            self.input_nets[(key, "CLK")] = clock_net
            if scan is None or enable is None:
                self.unscanned.append((register, f"no flop on {clock_net} links straight to a scan input"))
                continue
            _, predecessor, qn, successor = scan
            self.scan_choice[register] = (predecessor, successor, distance(self.where(predecessor), place))
            self.input_nets[(key, "SI")] = qn
            self.input_nets[(key, "SE")] = enable
            self.changes.setdefault(successor, {})["SI"] = item.output_net
            # the next flop that joins this leaf sees the new link
            self.scan_links[qn] = [register]
            self.scan_links[item.output_net] = [successor]


def mean(places):
    return (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))


def bounding_box(places):
    xs = [place[0] for place in places]
    ys = [place[1] for place in places]
    return (min(xs), min(ys), max(xs), max(ys))


def half_perimeter(places, box=None):
    """Half-perimeter of a set of points, with a box of other pins."""
    if box is not None:
        places = list(places) + [(box[0], box[1]), (box[2], box[3])]
    if len(places) < 2:
        return 0.0
    xs = [place[0] for place in places]
    ys = [place[1] for place in places]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


# ==============================================================================
# Patch, patched netlist and wire
# ==============================================================================

def patch_statements(plan):
    """(nets, renames, cells) with DEF names; cells as (instance, master,
    [(pin, net)]) with plain names kept beside for the netlist."""
    layout, base = plan.layout, plan.base

    def def_net(net):
        return net if net in plan.new_nets else layout.def_net(net)

    renames = []
    cells = []
    for key, item in plan.items.items():
        master = base.instance(item.spare).master
        if key[0] == "flop":
            name = key[1]
            renames.append((item.spare, name))
            pins = [("D", plan.input_nets[(key, "D")]), ("CLK", plan.input_nets[(key, "CLK")])]
            for pin in ("SE", "SI"):
                if (key, pin) in plan.input_nets:
                    pins.append((pin, plan.input_nets[(key, pin)]))
            pins.append(("QN", item.output_net))
            cells.append((item.spare, name, master, pins))
        else:
            pins = [(pin, plan.input_nets[(key, pin)]) for pin in SPARE_PINS[item.function]]
            pins.append(("Y", item.output_net))
            cells.append((item.spare, item.spare, master, pins))
    for group, net in plan.tie_high_nets.items():
        tie = plan.pool.groups[group].get("tiehi")
        if tie is None:
            raise EcoError(f"group {group} has no tie-high cell")
        cells.append((tie, tie, base.instance(tie).master, [("H", net)]))
    changes = collections.OrderedDict()
    for instance, pin, net in plan.point_nets:
        changes.setdefault(instance, []).append((pin, net))
    for instance, pins in plan.changes.items():
        changes.setdefault(instance, []).extend(pins.items())
    for instance, pins in changes.items():
        cells.append((instance, instance, base.instance(instance).master, pins))

    text_renames = [(layout.def_name(old), escaped(new)) for old, new in renames]
    text_cells = []
    for original, name, master, pins in cells:
        shown = escaped(name) if original != name else layout.def_name(name)
        text_cells.append((shown, master, [(pin, def_net(net)) for pin, net in pins]))
    return renames, cells, text_renames, text_cells


def write_patch(path, plan, text_renames, text_cells, banner):
    lines = list(banner)
    lines.append("")
    lines.append("# New nets")
    lines += [f"net    {net}" for net in plan.new_nets]
    lines.append("")
    lines.append("# Spare flops that take the fixed registers' names")
    lines += [f"rename {old} {new}" for old, new in text_renames]
    lines.append("")
    lines.append("# Spares taken into use, then the base pins that move")
    for name, master, pins in text_cells:
        lines.append(f"cell   {name} {master} " + " ".join(f"{pin}={net}" for pin, net in pins))
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def apply_to_netlist(netlist, renames, cells):
    for old, new in renames:
        instance = netlist.instances.pop(old)
        if new in netlist.instances:
            raise EcoError(f"rename to {new}, which exists")
        instance.name = new
        netlist.instances[new] = instance
    for _, name, master, pins in cells:
        instance = netlist.instances[name]
        if instance.master != master:
            raise EcoError(f"{name} is a {instance.master}, not a {master}")
        for pin, net in pins:
            instance.pins[pin] = net


SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else "\\" + name + " "


def write_netlist(netlist, path, new_nets):
    def net_text(net):
        if net in netlist.escaped_nets:
            return "\\" + net + " "
        return net

    lines = []
    for declaration in netlist.declarations:
        lines.append(declaration + ";")
    for net in new_nets:
        lines.append(f"wire {net};")
    for instance in netlist.instances.values():
        buses = collections.OrderedDict()
        for pin, net in instance.pins.items():
            if "[" in pin:
                buses.setdefault(pin_base(pin), {})[int(pin.split("[")[1].rstrip("]"))] = net
            else:
                buses[pin] = net
        parts = []
        for pin, value in buses.items():
            if isinstance(value, dict):
                bits = [net_text(value[index]) for index in sorted(value, reverse=True)]
                parts.append(f".{pin}({{{', '.join(bits)}}})")
            else:
                parts.append(f".{pin}({net_text(value)})")
        lines.append(f"  {instance.master} {verilog_name(instance.name)} (" + ", ".join(parts) + ");")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def wire_estimate(layout, before_netlist, after_netlist, renames, cells):
    """Half-perimeter in um of every net whose pins the patch changes, after
    and before it, from the places of the base."""
    origin = {new: old for old, new in renames}
    touched = set()
    for original, name, _, pins in cells:
        old_pins = before_netlist.instances[original].pins
        for pin, net in pins:
            if old_pins.get(pin) != net:
                touched.add(net)
                if pin in old_pins:
                    touched.add(old_pins[pin])

    def places(netlist, names):
        found = collections.defaultdict(list)
        for name, instance in netlist.instances.items():
            for net in instance.pins.values():
                if net in touched:
                    found[net].append(layout.center(names.get(name, name)))
        for net in touched:
            if net in layout.port_places:
                found[net].append(layout.port_places[net])
        return found

    after_places = places(after_netlist, origin)
    before_places = places(before_netlist, {})
    after = {net: half_perimeter(after_places[net]) for net in touched}
    before = {net: half_perimeter(before_places[net]) for net in touched}
    return after, before


# ==============================================================================
# Confirmation and summary
# ==============================================================================

def confirm(netlist_path, work, stages, threads, wall):
    command = [CONFIRM, "--work", work, "--stages", stages, "--threads", str(threads),
               "--wall", str(wall), netlist_path]
    note("equivalence: " + " ".join(shlex.quote(word) for word in command))
    start = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    seconds = time.time() - start
    lines = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    for line in lines[-4:]:
        note("  " + line)
    verdict = lines[-1] if lines else ""
    if result.returncode != 0 or " PASS " not in f" {verdict} ":
        raise EcoError(f"the equivalence checker did not prove the patched netlist equal "
                       f"(exit {result.returncode}, {seconds:.0f} s): {verdict}")
    return seconds, verdict


def summary(plan, walk, after, before):
    layout, pool, base = plan.layout, plan.pool, plan.base
    out = []
    out.append("Changed points")
    for point in walk.points:
        out.append(f"  {point.kind:9s} {point.label()}")
    for name in walk.new_registers:
        out.append(f"  {'new':9s} {name}")
    out.append("")
    out.append("Spare cells used")
    out.append(f"  {'spare':28s} {'master':22s} {'role':34s} {'pins':>4s} {'mean um':>8s} {'max um':>8s}")
    out.append("  (distance from the spare to the nearest pin of each input net and to every pin it drives)")
    for key, item in plan.items.items():
        place = pool.place[item.spare]
        gaps = []
        for (owner, _), net in plan.input_nets.items():
            if owner != key:
                continue
            others = [plan_place(plan, instance) for instance, _ in pin_list(plan, net) if instance != item.spare]
            if others:
                gaps.append(min(distance(place, other) for other in others))
        for instance, _ in pin_list(plan, item.output_net):
            if instance != item.spare:
                gaps.append(distance(place, plan_place(plan, instance)))
        role = key[1] if key[0] == "flop" else f"{item.function} gate {key[1]}"
        mean_gap = sum(gaps) / len(gaps) if gaps else 0.0
        out.append(f"  {item.spare:28s} {base.instance(item.spare).master:22s} {role[:34]:34s} "
                   f"{len(gaps):4d} {mean_gap:8.1f} {max(gaps) if gaps else 0.0:8.1f}")
    out.append("")
    out.append("Nets paired (fixed net -> base net)")
    for fixed_net, base_net, sense in plan.pairings:
        out.append(f"  {fixed_net:28s} -> {base_net:28s} {sense}")
    out.append("")
    out.append("Clock and scan of the new flops")
    for register, (net, gap, root) in plan.clock_choice.items():
        out.append(f"  {register}: clock {net} under {root}, nearest sink {gap:.1f} um")
        if register in plan.scan_choice:
            predecessor, successor, scan_gap = plan.scan_choice[register]
            out.append(f"    scan: after {predecessor} ({scan_gap:.1f} um), before {successor}")
    for register, reason in plan.unscanned:
        out.append(f"  {register}: unscanned, {reason}")
    out.append("")
    out.append(f"New nets: {', '.join(plan.new_nets)}")
    out.append(f"Touched nets: {len(after)}, half-perimeter {sum(after.values()):.1f} um after the patch, "
               f"{sum(before.values()):.1f} um before, {sum(after.values()) - sum(before.values()):.1f} um added")
    counts = collections.Counter(spare_function(base.instance(item.spare).master) for item in plan.items.values())
    out.append("Spares by function: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    return out


def pin_list(plan, net):
    if not hasattr(plan, "pin_index"):
        wanted = set(plan.new_nets) | set(plan.input_nets.values())
        plan.pin_index = collections.defaultdict(list)
        for name, instance in plan.patched.instances.items():
            for pin, value in instance.pins.items():
                if value in wanted:
                    plan.pin_index[value].append((plan.original_name.get(name, name), pin))
    return plan.pin_index.get(net, [])


def plan_place(plan, instance):
    if instance == "<port>":
        return (0.0, 0.0)
    return plan.layout.center(instance)


# ==============================================================================
# Main
# ==============================================================================

def sha(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description="Metal-only patch on the spare cells of a base layout.")
    parser.add_argument("--base-netlist", required=True, help="final netlist of the base layout")
    parser.add_argument("--base-def", required=True, help="final DEF of the base layout")
    parser.add_argument("--fixed", required=True, help="synthesized netlist of the fixed RTL")
    parser.add_argument("--stages", required=True, help="synthesis stages of the fixed netlist, for the proof")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--work", required=True, help="folder for the patched netlist and the proof")
    parser.add_argument("--out", required=True, help="patch file")
    parser.add_argument("--words", type=int, default=64, help="64-bit words of random patterns a net")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800, help="seconds for the equivalence proof")
    parser.add_argument("--title", default="metal-only fix of the drill base", help="banner line of the patch")
    parser.add_argument("--plant", action="store_true",
                        help="leave the first spare gate's input on its tie, to see the proof fail")
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    settings = read_settings(args.settings)
    rule = spares.read_rule(args.settings)
    cells = read_liberty(settings["libraries"])
    note(f"libraries: {len(cells)} cells from {len(settings['libraries'])} files")

    fixed_netlist = Netlist(args.fixed)
    base_netlist = Netlist(args.base_netlist)
    fixed = Design(fixed_netlist, cells, settings["scan_enable"])
    base = Design(base_netlist, cells, settings["scan_enable"])
    note(f"netlists: fixed {len(fixed_netlist.instances)} cells, base {len(base_netlist.instances)} cells")

    fixed_sim = Simulation(fixed, args.words, args.seed)
    base_sim = Simulation(base, args.words, args.seed)
    note(f"signatures: {args.words * 64} patterns, scan enable held at 0")

    walk = Walk(fixed, fixed_sim, base, base_sim, {SCAN_OUTPUT})
    if not walk.points and not walk.new_registers:
        raise EcoError("the fixed netlist does not differ from the base at any register, output or macro pin")
    note(f"changed points: {len(walk.points)}, new registers: {len(walk.new_registers)}, "
         f"unpaired gates of the fixed netlist: {len(walk.unpaired)}, paired nets: {len(walk.paired)}")

    logic = FixLogic(walk, fixed_sim)
    for root in logic.roots:
        if root in logic.forms:
            note(f"  {root} = {form_text(logic.forms[root], {})}")

    layout = Layout(args.base_def, settings["lefs"])
    pool = SparePool(base, layout, rule)
    plan = Plan(walk, logic, base, layout, pool, args.seed)
    renames, patch_cells, text_renames, text_cells = patch_statements(plan)
    if args.plant:
        for index in range(len(patch_cells)):
            original, name, master, pins = patch_cells[index]
            if original.startswith(rule.prefix) and spare_function(master) not in ("flop", "tiehi"):
                patch_cells[index] = (original, name, master, pins[1:])
                note(f"planted fault: {name}/{pins[0][0]} left on its tie")
                break

    # patched netlist, wire and proof
    patched = Netlist(args.base_netlist)
    apply_to_netlist(patched, renames, patch_cells)
    plan.patched = patched
    plan.original_name = {new: old for old, new in renames}
    patched_path = os.path.join(args.work, "patched.v")
    write_netlist(patched, patched_path, plan.new_nets)
    after, before = wire_estimate(layout, base_netlist, patched, renames, patch_cells)
    report = summary(plan, walk, after, before)
    report.append(f"Limits of the metal-only stage: {len(plan.items)} of {settings['gate_limit']} spares, "
                  f"{sum(after.values()):.1f} of {settings['wire_limit']:.0f} um")
    for line in report:
        note(line)
    if len(plan.items) > settings["gate_limit"] or sum(after.values()) > settings["wire_limit"]:
        raise EcoError("the patch is over the limits of the metal-only stage")
    _, verdict = confirm(patched_path, os.path.join(args.work, "confirm"), args.stages,
                                     args.threads, args.wall)

    banner = [
        "# " + "=" * 78,
        f"# {os.path.basename(args.out)} : {args.title}",
        "# " + "=" * 78,
        "# Generated by scripts/eco_patch.py (make eco-patch), not to be edited. Inputs:",
        f"#   base netlist   {args.base_netlist} (sha256 {sha(args.base_netlist)})",
        f"#   base DEF       {args.base_def} (sha256 {sha(args.base_def)})",
        f"#   fixed netlist  {args.fixed} (sha256 {sha(args.fixed)})",
        "# The patched base netlist was proved equal to the release RTL.",
    ]
    write_patch(args.out, plan, text_renames, text_cells, banner)
    with open(os.path.join(args.work, "summary.txt"), "w") as handle:
        handle.write("\n".join(report + ["", verdict]) + "\n")
    note(f"wrote {args.out}: {len(plan.items)} spares, {len(plan.new_nets)} new nets, "
         f"{len(text_cells)} cell lines ({time.time() - start:.0f} s)")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"eco_patch.py: ERROR {error}", file=sys.stderr)
        sys.exit(1)
