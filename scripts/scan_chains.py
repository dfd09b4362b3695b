#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py : scan chains traced through a gate-level netlist
# ==============================================================================
"""Trace every scan chain of a flat gate-level netlist.

Each chain is followed from its scan_in port through buffers, inverters and
the SI pins of scan flops to its scan_out port. A chain fails when it stops
short, reaches more than one scan input or output, ends at another chain's
port, runs in a loop, or holds a flop of the wrong clock. Every scan flop
must lie on a chain and take its SE pin from scan_en, except the free spare
flops, whose CLK is tied (scripts/spares.py).

The table written with --table, only when every check passes, holds one line
a chain (chain, length, parity), where parity 1 means that scan_out gives the
complement of the bit shifted in. Exit 0 when every check passes, 1 on a fault, 2 when the netlist
can't be read.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")

STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PORT_DECLARATION = re.compile(r"^(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def net_name(text):
    return re.sub(r"\s+", "", text)


def split_connection(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise InputError(f"unparsed concatenation: {text[:60]}")
        return [net_name(part) for part in text[1:-1].split(",")]
    if text.startswith("1'b") or text.startswith("1'h"):
        return ["<constant>"]
    return [net_name(text)]


def pin_connections(text, where):
    connections = {}
    position = 0
    while True:
        match = PIN.search(text, position)
        if not match:
            break
        depth = 1
        index = match.end()
        start = index
        while depth:
            if index >= len(text):
                raise InputError(f"{where}: unbalanced pin list")
            character = text[index]
            if character == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        connections[match.group(1)] = split_connection(text[start:index - 1])
        position = index
    return connections


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(path)

    def read(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"can't read {path}: {error.strerror}")
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

        modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
        if len(modules) != 1:
            raise InputError(f"{path}: expected one flat module, found {len(modules)}")
        self.top = modules[0][0]

        for statement in modules[0][2].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                self.declare_ports(statement)
            elif keyword in ("wire", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                self.add_assign(statement)
            else:
                self.add_instance(statement)
        if not self.masters:
            raise InputError(f"{path}: no cell instances")

    def declare_ports(self, statement):
        match = PORT_DECLARATION.match(statement)
        if not match:
            raise InputError(f"unparsed port declaration: {statement[:60]}")
        direction, high, low, names = match.groups()
        for name in (part.strip() for part in names.split(",")):
            if high is None:
                bits = [name]
            else:
                step = 1 if int(high) >= int(low) else -1
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
            for bit in bits:
                self.ports[bit] = direction
                if direction == "input":
                    self.driver[bit] = ("<port>", bit)
                else:
                    self.loads[bit].append(("<port>", bit))

    def add_assign(self, statement):
        match = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if not match:
            raise InputError(f"unparsed assign: {statement[:60]}")
        name = f"<assign {len(self.masters)}>"
        self.connect(name, "<assign>", {"Y": split_connection(match.group(1)),
                                        "A": split_connection(match.group(2))})

    def add_instance(self, statement):
        match = STATEMENT.match(statement)
        if not match:
            raise InputError(f"unparsed statement: {statement[:80]}")
        master, name, body = match.groups()
        self.connect(net_name(name), master, pin_connections(body, name))

    def connect(self, name, master, connections):
        if name in self.masters:
            raise InputError(f"instance {name} appears twice")
        self.masters[name] = master
        self.pins[name] = {}
        for pin, nets in connections.items():
            if len(nets) == 1:
                self.pins[name][pin] = nets[0]
            for net in nets:
                if net == "<constant>":
                    continue
                if pin in OUTPUT_PINS:
                    if net in self.driver:
                        raise InputError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.masters.get(name, "")
        if master == "<assign>" or BUFFER.match(master):
            return "buffer"
        if INVERTER.match(master):
            return "inverter"
        if SCAN_FLOP.match(master):
            return "scan_flop"
        if CLOCK_GATE.match(master):
            return "clock_gate"
        return "other"

    def free_spare_flops(self, rule):
        """Spares with their CLK on a tie net, clock gates included."""
        ties = spares.tie_nets(self.driver, self.masters)
        return {name for name, pins in self.pins.items()
                if rule.free_spare_flop(name, pins.get(spares.CLOCK_PIN), ties)}


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

def scan_loads(netlist, net, inverted=0, depth=0):
    """Scan inputs and outputs that a net reaches through repeaters.

    Yields (instance or port, parity, repeaters).
    """
    if depth > 64:
        raise InputError(f"repeater chain from {net} deeper than 64")
    for instance, pin in netlist.loads.get(net, []):
        if instance == "<port>":
            if is_scan_out(pin):
                yield (pin, inverted, depth)
            continue
        kind = netlist.kind(instance)
        if kind == "scan_flop" and pin == "SI":
            yield (instance, inverted, depth)
        elif kind in ("buffer", "inverter") and pin == "A":
            after = netlist.pins[instance].get("Y")
            if after:
                yield from scan_loads(netlist, after, inverted ^ (kind == "inverter"), depth + 1)


def is_scan_out(port):
    return port.startswith("scan_out[")


def source_through(netlist, net, passes, depth=0):
    """The input port behind a net, through the given cell kinds."""
    if depth > 64:
        return None, 0
    driver = netlist.driver.get(net)
    if driver is None:
        return None, 0
    instance, pin = driver
    if instance == "<port>":
        return pin, 0
    kind = netlist.kind(instance)
    if kind not in passes:
        return None, 0
    before = netlist.pins[instance].get(passes[kind])
    if before is None:
        return None, 0
    port, inverted = source_through(netlist, before, passes, depth + 1)
    return port, inverted ^ (kind == "inverter")


CLOCK_PATH = {"buffer": "A", "inverter": "A", "clock_gate": "CLK"}
SCAN_ENABLE_PATH = {"buffer": "A", "inverter": "A"}


def trace_chain(netlist, chain, expected_clock, faults):
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    if start not in netlist.ports or end not in netlist.ports:
        faults.append(f"chain {chain}: no port {start} or {end}")
        return None

    flops = []
    seen = set()
    parity = 0
    net = start
    clocks = set()
    while True:
        found = list(scan_loads(netlist, net))
        if not found:
            faults.append(f"chain {chain}: broken after {flops[-1] if flops else start}"
                          f" (net {net} reaches no scan input or output)")
            return None
        if len(found) > 1:
            names = ", ".join(entry[0] for entry in found[:4])
            faults.append(f"chain {chain}: branches at net {net} into {len(found)} scan loads ({names})")
            return None
        target, inverted, _ = found[0]
        parity ^= inverted

        if is_scan_out(target):
            if target != end:
                faults.append(f"chain {chain}: ends at {target}, not {end}")
                return None
            break

        if target in seen:
            faults.append(f"chain {chain}: loops back to {target}")
            return None
        seen.add(target)
        flops.append(target)
        parity ^= 1

        clock, clock_inverted = source_through(netlist, netlist.pins[target].get("CLK", ""), CLOCK_PATH)
        clocks.add(clock)
        if clock_inverted:
            faults.append(f"chain {chain}: {target} is clocked on the falling edge")
        net = netlist.pins[target].get("QN")
        if not net:
            faults.append(f"chain {chain}: {target} has no QN net")
            return None

    if not flops:
        faults.append(f"chain {chain}: no flops between {start} and {end}")
    if clocks != {expected_clock}:
        listed = ", ".join(sorted(str(clock) for clock in clocks))
        faults.append(f"chain {chain}: clocked by {listed}, expected {expected_clock}")
    return flops, parity


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=17, help="number of chains (17)")
    parser.add_argument("--cfg-chains", type=int, default=1,
                        help="chains clocked by clk_cfg, the last ones (1)")
    parser.add_argument("--table", help="write the chain table to this file")
    parser.add_argument("--settings", default=spares.SETTINGS, help="flow settings with the spare names")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        rule = spares.read_rule(arguments.settings)
    except (InputError, spares.SpareError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 2

    faults = []
    results = {}
    chained = set()
    for chain in range(arguments.chains):
        clock = "clk_cfg" if chain >= arguments.chains - arguments.cfg_chains else "clk_core"
        try:
            traced = trace_chain(netlist, chain, clock, faults)
        except InputError as error:
            faults.append(f"chain {chain}: {error}")
            traced = None
        if traced:
            flops, parity = traced
            results[chain] = (len(flops), parity, clock, flops[0], flops[-1])
            chained.update(flops)

    # Every scan flop but the free spares on a chain, with its SE pin on scan_en
    free = netlist.free_spare_flops(rule)
    scan_flops = [name for name in netlist.masters if netlist.kind(name) == "scan_flop" and name not in free]
    free_flops = sum(1 for name in free if netlist.kind(name) == "scan_flop")
    off_chain = [name for name in scan_flops if name not in chained]
    if off_chain and len(results) == arguments.chains:
        faults.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    wrong_enable = [name for name in scan_flops
                    if source_through(netlist, netlist.pins[name].get("SE", ""), SCAN_ENABLE_PATH) != ("scan_en", 0)]
    if wrong_enable:
        faults.append(f"{len(wrong_enable)} scan flops take SE from elsewhere than scan_en,"
                      f" first {wrong_enable[0]}")
    extra_ports = [port for port in netlist.ports
                   if re.match(r"scan_(in|out)\[(\d+)\]$", port)
                   and int(re.search(r"\d+", port).group()) >= arguments.chains]
    if extra_ports:
        faults.append(f"ports of chains beyond {arguments.chains - 1}: {', '.join(extra_ports)}")

    lines = [f"# {'chain':>5} {'length':>6} {'parity':>6}  clock"]
    for chain in sorted(results):
        length, parity, clock, first, last = results[chain]
        lines.append(f"  {chain:5d} {length:6d} {parity:6d}  {clock}")
    print(f"netlist {arguments.netlist}: {len(scan_flops)} scan flops, {len(results)} chains traced,"
          f" {free_flops} free spare flops left out")
    print("\n".join(lines))
    for chain in sorted(results):
        print(f"chain {chain:2d}: {results[chain][3]} .. {results[chain][4]}")

    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        if arguments.table and os.path.exists(arguments.table):
            os.remove(arguments.table)
        print(f"SCAN CHAINS FAIL: {len(faults)} faults")
        return 1

    if arguments.table:
        with open(arguments.table, "w") as handle:
            for chain in sorted(results):
                handle.write(f"{chain} {results[chain][0]} {results[chain][1]}\n")
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
