#!/usr/bin/env python3
# ==============================================================================
# make_bad.py : faulty netlist copies for the netlist checks
# ==============================================================================
"""Write a copy of a routed netlist with one fault put in on purpose.

swap-si      The SI nets of the middle flops of two chains trade places, so
             that each chain runs on into the other and ends at its port.
close-gate   Enable and test enable of the first clock gate in front of
             scan flops are tied low, so that its flops never shift. The
             chains still trace, and only the shift run can find it.
float-output The cell that drives an output port takes its input from a new
             net that nothing drives, so the port is unknown in a
             four-state run.
open-gates   The enable of every clock gate under a scope is tied high, so
             that the registers behind them clock in every cycle.
float-enable The enable of the first clock gate in front of registers
             comes from a new net that nothing drives, so that the gated
             clock is unknown in a four-state run.
take-spare   The first free spare flop takes the clock net of the first
             flop of chain 0, which makes it a functional flop, and stays
             off every chain.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402
import spares  # noqa: E402
from clock_nets import REGISTER  # noqa: E402


def statement_span(text, instance):
    """Start and end of the statement that places an instance."""
    pattern = re.compile(r"^\s*\S+\s+" + re.escape(instance) + r"\s*\(", re.M)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"make_bad: no instance {instance}")
    return match.start(), text.index(";", match.end()) + 1


def rewire(text, instance, pin, net):
    start, end = statement_span(text, instance)
    statement = text[start:end]
    changed, count = re.subn(r"(\." + pin + r"\s*\()\s*[^()]*?\s*(\))", lambda match: match.group(1) + net + match.group(2),
                             statement, count=1)
    if count != 1:
        raise SystemExit(f"make_bad: {instance} has no pin {pin}")
    return text[:start] + changed + text[end:]


def verilog_name(net):
    return net + " " if net.startswith("\\") else net


def swap_si(netlist, text, first, second):
    chains = {}
    for chain in (first, second):
        faults = []
        traced = scan_chains.trace_chain(netlist, chain, "clk_core", faults)
        if traced is None:
            raise SystemExit(f"make_bad: chain {chain} does not trace: {faults}")
        chains[chain] = traced[0][len(traced[0]) // 2]

    nets = {chain: netlist.pins[flop]["SI"] for chain, flop in chains.items()}
    text = rewire(text, chains[first], "SI", verilog_name(nets[second]))
    text = rewire(text, chains[second], "SI", verilog_name(nets[first]))
    return text, f"SI of {chains[first]} (chain {first}) and {chains[second]} (chain {second}) swapped"


def clocked_flops(netlist, net, any_register=False, depth=0):
    count = 0
    for instance, pin in netlist.loads.get(net, []):
        if instance == "<port>" or depth > 32:
            continue
        kind = netlist.kind(instance)
        if pin == "CLK" and (kind == "scan_flop" or any_register and REGISTER.match(netlist.masters[instance])):
            count += 1
        elif kind in ("buffer", "inverter") and pin == "A":
            count += clocked_flops(netlist, netlist.pins[instance].get("Y", ""), any_register, depth + 1)
    return count


def first_gate(netlist, any_register=False):
    for instance in sorted(netlist.masters):
        if netlist.kind(instance) != "clock_gate":
            continue
        flops = clocked_flops(netlist, netlist.pins[instance].get("GCLK", ""), any_register)
        if flops:
            return instance, flops
    raise SystemExit("make_bad: no clock gate in front of " + ("registers" if any_register else "scan flops"))


def close_gate(netlist, text):
    instance, flops = first_gate(netlist)
    text = rewire(text, instance, "ENA", "1'b0")
    text = rewire(text, instance, "SE", "1'b0")
    return text, f"clock gate {instance} in front of {flops} scan flops held closed"


def open_gates(netlist, text, scope):
    prefix = scope.rstrip(".") + "."
    gates = [instance for instance in sorted(netlist.masters)
             if netlist.kind(instance) == "clock_gate" and instance.lstrip("\\").startswith(prefix)]
    if not gates:
        raise SystemExit(f"make_bad: no clock gate under {scope}")
    registers = 0
    for instance in gates:
        text = rewire(text, instance, "ENA", "1'b1")
        registers += clocked_flops(netlist, netlist.pins[instance].get("GCLK", ""), any_register=True)
    return text, f"{len(gates)} clock gates under {scope} held open, in front of {registers} registers"


def add_floating_net(text, name):
    return re.sub(r"^(\s*wire\s)", f" wire {name};\n\\1", text, count=1, flags=re.M)


def float_enable(netlist, text):
    instance, registers = first_gate(netlist, any_register=True)
    text = rewire(text, instance, "ENA", "clock_enable_floating")
    text = add_floating_net(text, "clock_enable_floating")
    return text, f"enable of clock gate {instance} in front of {registers} registers left undriven"


def float_output(netlist, text, port):
    driver = netlist.driver.get(port)
    if driver is None or driver[0] == "<port>":
        raise SystemExit(f"make_bad: no cell drives {port}")
    instance = driver[0]
    inputs = [pin for pin in netlist.pins[instance] if pin not in scan_chains.OUTPUT_PINS]
    if len(inputs) != 1:
        raise SystemExit(f"make_bad: {instance} drives {port} with {len(inputs)} inputs, expected one")
    floating = f"{port}_floating"
    text = rewire(text, instance, inputs[0], floating)
    text = add_floating_net(text, floating)
    return text, f"input {inputs[0]} of {instance}, which drives {port}, left undriven"


def take_spare(netlist, text, settings):
    try:
        rule = spares.read_rule(settings)
    except spares.SpareError as error:
        raise SystemExit(f"make_bad: {error}")
    free = sorted(name for name in netlist.free_spare_flops(rule) if netlist.kind(name) == "scan_flop")
    if not free:
        raise SystemExit("make_bad: no free spare flop")
    faults = []
    traced = scan_chains.trace_chain(netlist, 0, "clk_core", faults)
    if traced is None:
        raise SystemExit(f"make_bad: chain 0 does not trace: {faults}")
    flop = traced[0][0]
    clock = netlist.pins[flop]["CLK"]
    text = rewire(text, free[0], "CLK", verilog_name(clock))
    return text, f"CLK of {free[0]} moved to {clock}, the clock of {flop}, with the flop left off the chains"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("fault", choices=("swap-si", "close-gate", "float-output", "open-gates", "float-enable",
                                          "take-spare"))
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", default="3,5", help="the two chains of swap-si (3,5)")
    parser.add_argument("--port", default="llr_ready", help="the output of float-output (llr_ready)")
    parser.add_argument("--scope", default="g_cnu[0].u_cnu", help="the instance of open-gates (g_cnu[0].u_cnu)")
    parser.add_argument("--settings", default=spares.SETTINGS, help="flow settings with the spare names")
    arguments = parser.parse_args()

    try:
        netlist = scan_chains.Netlist(arguments.netlist)
    except scan_chains.InputError as error:
        raise SystemExit(f"make_bad: {error}")
    with open(arguments.netlist) as handle:
        text = handle.read()

    if arguments.fault == "swap-si":
        first, second = (int(chain) for chain in arguments.chains.split(","))
        text, change = swap_si(netlist, text, first, second)
    elif arguments.fault == "close-gate":
        text, change = close_gate(netlist, text)
    elif arguments.fault == "open-gates":
        text, change = open_gates(netlist, text, arguments.scope)
    elif arguments.fault == "float-enable":
        text, change = float_enable(netlist, text)
    elif arguments.fault == "take-spare":
        text, change = take_spare(netlist, text, arguments.settings)
    else:
        text, change = float_output(netlist, text, arguments.port)

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"make_bad: {change}, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
