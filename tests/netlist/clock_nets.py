#!/usr/bin/env python3
# ==============================================================================
# clock_nets.py : clock net of every register and SRAM macro
# ==============================================================================
"""Find the net at the clock pin of every register and SRAM macro of a flat
netlist. Writes the edge counters of idle_clock_tb.sv (one a net), the table
of instances with the counter of each, and the plusargs that name them. Free
spare flops, whose CLK is tied (scripts/spares.py), are left out."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402
import spares  # noqa: E402

REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
MACRO = re.compile(r"^fakeram")
CLOCK_PINS = ("CLK", "clk")
TESTBENCH = "idle_clock_tb"
BACKSLASH = "\\"


def reference(net):
    name = net + " " if net.startswith(BACKSLASH) else net
    return f"{TESTBENCH}.dut.{name}"


def write_counters(path, source, nets):
    lines = [f"// Written by tests/netlist/clock_nets.py from {source}\n\n",
             "module idle_clock_nets;\n\n",
             f"  localparam int NETS = {len(nets)};\n\n",
             "  int edges  [NETS];\n",
             "  int unknown[NETS];\n\n"]
    for index, net in enumerate(nets):
        signal = reference(net)
        lines.append(f"  always @(posedge {signal}) if ({TESTBENCH}.counting) edges[{index}]++;\n")
        lines.append(f"  always @({signal} or {TESTBENCH}.counting)\n"
                     f"    if ({TESTBENCH}.counting && $isunknown({signal})) unknown[{index}]++;\n")
    lines.append("\nendmodule\n")
    with open(path, "w") as handle:
        handle.write("".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--counters", required=True, help="SystemVerilog module of edge counters")
    parser.add_argument("--table", required=True, help="one line an instance: kind, counter, name")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--settings", default=spares.SETTINGS, help="flow settings with the spare names")
    arguments = parser.parse_args()

    try:
        netlist = scan_chains.Netlist(arguments.netlist)
        rule = spares.read_rule(arguments.settings)
    except (scan_chains.InputError, spares.SpareError) as error:
        print(f"clock_nets: {error}", file=sys.stderr)
        return 2

    free = netlist.free_spare_flops(rule)
    nets = {}
    rows = []
    counts = {"R": 0, "M": 0}
    left_out = 0
    for instance, master in sorted(netlist.masters.items()):
        if REGISTER.match(master) and instance in free:
            left_out += 1
            continue
        if REGISTER.match(master):
            kind = "R"
        elif MACRO.match(master):
            kind = "M"
        else:
            continue
        pins = [pin for pin in CLOCK_PINS if pin in netlist.pins[instance]]
        if len(pins) != 1:
            print(f"clock_nets: {instance} ({master}) has no connected clock pin", file=sys.stderr)
            return 1

        # A clock pin tied to a constant has no net to watch and never clocks.
        net = netlist.pins[instance][pins[0]]
        counter = -1 if net == "<constant>" else nets.setdefault(net, len(nets))
        rows.append(f"{kind} {counter} {instance.lstrip(BACKSLASH)}\n")
        counts[kind] += 1

    if counts["R"] == 0:
        print(f"clock_nets: no registers in {arguments.netlist}", file=sys.stderr)
        return 1

    write_counters(arguments.counters, arguments.netlist, list(nets))
    with open(arguments.table, "w") as handle:
        handle.write("".join(rows))
    with open(arguments.plusargs, "w") as handle:
        handle.write(f"+pins={os.path.abspath(arguments.table)}\n"
                     f"+registers={counts['R']}\n+macros={counts['M']}\n")

    tied = sum(1 for row in rows if row.split()[1] == "-1")
    print(f"clock_nets: {counts['R']} registers and {counts['M']} SRAM macros on {len(nets)} clock nets,"
          f" {tied} tied to a constant, {left_out} free spare flops left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
