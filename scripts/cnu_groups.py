#!/usr/bin/env python3
# ==============================================================================
# cnu_groups.py : check-node unit register and clock power by group
# ==============================================================================
"""Sum the register and clock power of the check-node unit by register group.

Every register of the unit is placed in a group by its instance name, and the
sign-off's figures for its flops are summed. The clock network of clk_core is
traced in the routed netlist, with the cell LEFs for the pin directions, and
the power of each tree buffer and clock gate is shared among the groups by the
number of flops below it. The script also counts the flops of the whole block
by clock domain. It exits 1 when an input is missing or unreadable, a line
can't be parsed, a register of the unit falls in no group, or a group's flops
are not on the clock that the RTL gives them.
"""

import argparse
import collections
import json
import re
import sys

DEGREE = 10
TOLERANCE = 0.001
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
TIE = re.compile(r"^TIE")
CLOCK_GATE = re.compile(r"^ICG")
PASS_CELL = re.compile(r"^(BUF|INV|CKINV)")
MACRO = re.compile(r"^fakeram")
STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
DECLARATION = ("wire", "input", "output", "inout", "endmodule")

GROUPS = ["unit control", "old history", "old bank", "posterior in", "lane list",
          "waiting list", "U stream"] + [f"network window {n}" for n in range(8)] + \
         ["posterior load", "message", "posterior list", "group merge", "posterior out"]
GATES = {"old bank": "u_gate_old", "posterior in": "g_gate_post[{lane}].u_gate_post",
         "waiting list": "u_gate_wait", "posterior load": "u_gate_load", "posterior out": "u_gate_out"}

UNIT_RULES = [
    (r"slot_age\[\d+\]|first_(start|lookup)|layer_(start|lookup|wait|post)\[\d+\]", "unit control"),
    (r"g_cn_lane\[\d+\]\.u_cn_lane\.candidate_valid", "unit control"),
    (r"g_post_lane\[\d+\]\.u_post_lane\.(candidate_valid|candidate_first|group_valid)", "unit control"),
]
LANE_RULES = [
    (r"old_history\[\d+\]\[\d+\]", "old history"),
    (r"old_bank\[\d+\]", "old bank"),
    (r"(post|head_found)\[\d+\]", "posterior in"),
    (r"(candidate|list|list_valid)\[\d+\]", "lane list"),
    (r"(wait_list|v_hard)\[\d+\]", "waiting list"),
    (r"u_entry\[\d+\]", "U stream"),
]
POST_RULES = [
    (r"(work_list|work_hard)\[\d+\]", "posterior load"),
    (r"(candidate|matched|shift|keep_hard)\[\d+\]", "message"),
    (r"(list|list_valid)\[\d+\]", "posterior list"),
    (r"(merge_keys|merge_valid)\[\d+\]", "group merge"),
    (r"new_list\[\d+\]|hard_changed", "posterior out"),
]
ECN_CONTROL = re.compile(r"active|first_op|out_start|column[01]\[\d+\]")
ECN_DATA = re.compile(r"(a_row0|a_row1|b_history\[\d+\]|candidate0|candidate1|c_entry)\[\d+\]")
LANE = re.compile(r"g_cn_lane\[(\d+)\]\.u_cn_lane\.(.*)")
POST_LANE = re.compile(r"g_post_lane\[(\d+)\]\.u_post_lane\.(.*)")
ECN = re.compile(r"g_(forward|backward|merge)\[(\d+)\]\.u_ecn\.(.*)")
DELAY = re.compile(r"g_(forward|backward|merge)\[(\d+)\]\.(u_delay|u_delay_forward|u_delay_backward)"
                   r"\.g_stages\.stage\[(\d+)\]\[\d+\]")


class InputError(Exception):
    pass


def ecn_window(chain, index):
    """Network window of the ECN by the cycle it starts, 23 + 2n."""
    if chain == "forward":
        return index - 1
    if chain == "backward":
        return DEGREE - 2 - index
    return DEGREE - 3


def delay_window(chain, index, line, stage):
    """Window of a delay stage: input valid from 23 + 2w, stage pairs one window apart."""
    if chain in ("forward", "backward"):
        first = 0
    elif line == "u_delay_forward":
        first = index - 1
    else:
        first = DEGREE - 2 - index
    return first + stage // 2


def classify(path):
    """Group, lane and part (data, control or delay) of a register path inside the unit."""
    path = path.split("$", 1)[0]
    for pattern, group in UNIT_RULES:
        if re.fullmatch(pattern, path):
            return group, None, "data"
    match = LANE.fullmatch(path)
    if match:
        for pattern, group in LANE_RULES:
            if re.fullmatch(pattern, match.group(2)):
                return group, int(match.group(1)), "data"
        return None
    match = POST_LANE.fullmatch(path)
    if match:
        for pattern, group in POST_RULES:
            if re.fullmatch(pattern, match.group(2)):
                return group, int(match.group(1)), "data"
        return None
    match = ECN.fullmatch(path)
    if match:
        window = ecn_window(match.group(1), int(match.group(2)))
        if ECN_CONTROL.fullmatch(match.group(3)):
            part = "ECN control"
        elif ECN_DATA.fullmatch(match.group(3)):
            part = "ECN data"
        else:
            return None
    else:
        match = DELAY.fullmatch(path)
        if not match:
            return None
        window = delay_window(match.group(1), int(match.group(2)), match.group(3), int(match.group(4)))
        part = "delay stages"
    if not 0 <= window < DEGREE - 2:
        return None
    return f"network window {window}", None, part


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_power(path):
    rows = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
                raise InputError(f"{path}: unexpected header {header}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
                try:
                    values = [float(text) * 1e3 for text in fields[2:5]]
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed power figures")
                rows[fields[0]] = (fields[1], values)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not rows:
        raise InputError(f"{path} holds no instances")
    return rows


def read_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        try:
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) < 2:
                        continue
                    if words[0] == "MACRO":
                        macro, pin = words[1], None
                    elif words[0] == "PIN":
                        pin = words[1]
                    elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                        outputs[macro].add(pin)
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
    if not outputs:
        raise InputError("the LEF files give no output pins")
    return outputs


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    header_end = text.find(";")
    if not text.lstrip().startswith("module") or header_end < 0:
        raise InputError(f"{path} holds no module header")
    instances = {}
    for statement in text[header_end + 1:].split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(DECLARATION):
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("assign", "module"):
            raise InputError(f"{path}: unparsed statement '{statement[:80]}'")
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(match.group(3))}
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        raise InputError(f"{path} holds no instances")
    return instances


# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

def trace_clock(port, instances, outputs):
    """Clock cells below a port, with their parent, and every sink's clock cell."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell not in outputs and not REGISTER.match(cell) and not MACRO.match(cell):
            continue
        for pin, net in pins.items():
            if pin not in outputs.get(cell, ()):
                loads[net].append((name, pin))

    cells = {}
    sinks = {}
    pending = [(port, None)]
    while pending:
        net, parent = pending.pop()
        for name, pin in loads.get(net, ()):
            cell, pins = instances[name]
            if REGISTER.match(cell):
                if pin != "CLK":
                    raise InputError(f"clock net {net} reaches pin {pin} of register {name}")
                sinks[name] = parent
            elif MACRO.match(cell):
                sinks[f"{name}/{pin}"] = parent
            elif (CLOCK_GATE.match(cell) and pin == "CLK") or (PASS_CELL.match(cell) and pin == "A"):
                if name in cells:
                    raise InputError(f"clock cell {name} is reached twice")
                cells[name] = parent
                driven = [net for out, net in pins.items() if out in outputs[cell]]
                if len(driven) != 1:
                    raise InputError(f"clock cell {name} drives {len(driven)} nets")
                pending.append((driven[0], name))
            else:
                raise InputError(f"clock net {net} reaches pin {pin} of {cell} {name}")
    if not sinks:
        raise InputError(f"no register is clocked from {port}")
    return cells, sinks


def nearest_gate(name, cells, instances):
    while name is not None:
        if CLOCK_GATE.match(instances[name][0]):
            return name
        name = cells[name]
    return None


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--power", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--netlist", required=True, help="the routed netlist of the same layout")
    parser.add_argument("--lef", required=True, action="append", help="cell and macro LEF, once a file")
    parser.add_argument("--unit", default="g_cnu[0].u_cnu", help="instance path of the unit")
    parser.add_argument("--title", default="", help="a line that names the layout and run")
    parser.add_argument("--out", help="report file; standard output if left out")
    arguments = parser.parse_args()

    try:
        lines = report(arguments)
    except InputError as error:
        print(f"cnu_groups: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


def report(arguments):
    try:
        with open(arguments.report) as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {arguments.report}: {error}")
    needed = ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"report.json lacks {', '.join(missing)}")
    power = read_power(arguments.power)

    # registers of the unit
    prefix = arguments.unit + "."
    members = {}
    for name, (cell, values) in power.items():
        if not name.startswith(prefix):
            continue
        path = name[len(prefix):]
        if CLOCK_GATE.match(cell):
            continue
        if not (REGISTER.match(cell) or TIE.match(cell)):
            raise InputError(f"instance {name} ({cell}) of the unit is neither register nor tie cell")
        placed = classify(path)
        if placed is None:
            raise InputError(f"register {name} of the unit falls in no group")
        members[name] = placed
    if not members:
        raise InputError(f"the power table holds no instance of {arguments.unit}")

    outputs = read_outputs(arguments.lef)
    instances = read_netlist(arguments.netlist)

    # table against report and netlist
    for index, key in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        total = sum(values[index] for _, values in power.values())
        if abs(total - figures[key]) > TOLERANCE * max(abs(figures[key]), 1e-9):
            raise InputError(f"the power table sums to {total:.4f} mW of {key}, the report gives {figures[key]:.4f}")
    if set(power) != set(instances):
        only_table = len(set(power) - set(instances))
        only_netlist = len(set(instances) - set(power))
        raise InputError(f"power table and netlist differ: {only_table} instances only in the table, "
                         f"{only_netlist} only in the netlist")
    unknown = sorted({cell for cell, _ in instances.values() if cell not in outputs
                      and not re.match(r"^(TAPCELL|FILLER|DECAP)", cell)})
    if unknown:
        raise InputError(f"no LEF gives the cells {', '.join(unknown[:5])}")

    cells, sinks = trace_clock("clk_core", instances, outputs)
    cfg_cells, cfg_sinks = trace_clock("clk_cfg", instances, outputs)

    # present clock of every flop
    for name, (group, lane, _) in members.items():
        if not REGISTER.match(power[name][0]):
            continue
        if name not in sinks:
            raise InputError(f"register {name} of the unit is not clocked from clk_core")
        gate = nearest_gate(sinks[name], cells, instances)
        expected = None
        if group in GATES:
            expected = f"{prefix}{GATES[group].format(lane=lane)}.u_icg"
        if gate != expected:
            raise InputError(f"register {name} ({group}) is on {gate or 'clk_core'}, expected {expected or 'clk_core'}")

    # flops and power by group
    flops = collections.Counter()
    ties = collections.Counter()
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    parts = collections.defaultdict(lambda: [0, 0.0])
    for name, (group, _, part) in members.items():
        cell, values = power[name]
        if REGISTER.match(cell):
            flops[group] += 1
            parts[(group, part)][0] += 1
        else:
            ties[group] += 1
        for index, value in enumerate(values):
            sums[group][index] += value
        parts[(group, part)][1] += values[0]

    # clock cells shared by sink count
    below = collections.defaultdict(list)
    for sink, parent in sinks.items():
        while parent is not None:
            below[parent].append(sink)
            parent = cells[parent]
    drives_cell = {parent for parent in cells.values() if parent is not None}
    trunk = set()
    for name in cells:
        if CLOCK_GATE.match(instances[name][0]):
            parent = cells[name]
            while parent is not None:
                trunk.add(parent)
                parent = cells[parent]
    shares = collections.defaultdict(lambda: collections.defaultdict(float))
    network = collections.defaultdict(float)
    for name in cells:
        cell, values = power[name]
        total = sum(values)
        if CLOCK_GATE.match(cell):
            level = "gate"
        elif name in trunk:
            level = "trunk"
        elif name in drives_cell:
            level = "branch"
        else:
            level = "leaf"
        network[level] += total
        reached = below[name]
        if not reached:
            raise InputError(f"clock cell {name} drives no register or macro")
        counts = collections.Counter(members[sink][0] if sink in members else "rest of the block"
                                     for sink in reached)
        for owner, count in counts.items():
            shares[owner][level] += total * count / len(reached)

    # domains of the whole block
    domains = collections.defaultdict(collections.Counter)
    macros = collections.Counter()
    for sink, parent in sinks.items():
        gate = nearest_gate(parent, cells, instances)
        domain = gate[:-len(".u_icg")] if gate and gate.endswith(".u_icg") else (gate or "clk_core, ungated")
        if "/" in sink:
            macros[domain] += 1
            continue
        top = sink.split(".", 1)[0] if "." in sink else sink.split("$", 1)[0].split("[", 1)[0]
        domains[domain][top] += 1
    cfg_flops = sum(1 for sink in cfg_sinks if "/" not in sink)
    registers = sum(1 for cell, _ in instances.values() if REGISTER.match(cell))
    core_flops = sum(1 for sink in sinks if "/" not in sink)
    if core_flops + cfg_flops != registers:
        raise InputError(f"{registers} registers, of which {core_flops + cfg_flops} are reached from the clock ports")

    # ------------------------------------------------------------------------------
    # Text
    # ------------------------------------------------------------------------------

    cell_power = figures["power_mw"] - figures["macro_power_mw"]
    lines = ["Register groups of the check-node unit, written by scripts/cnu_groups.py from the",
             "sign-off's power/instances.tsv and report.json and the routed netlist of the layout."]
    if arguments.title:
        lines.append(arguments.title)
    lines.append("")
    lines.append(f"Unit {arguments.unit}: {sum(flops.values())} flops and {sum(ties.values())} tie cells in {len(GROUPS)} groups.")
    lines.append("A tie cell stands for a register bit that synthesis found constant. Power is in")
    lines.append("mW at the sign-off's typical corner on its workload, where the cells draw")
    lines.append(f"{cell_power:.3f} mW (power_mw less macro_power_mw).")
    lines.append("")
    lines.append("Flops and clock network by group")
    lines.append("")
    lines.append("  Internal, switching and leakage are the groups' own cells. The clock columns")
    lines.append("  share each clk_core tree buffer and gate among the flops and macro pins below")
    lines.append("  it. Leaf buffers drive flops only, branch buffers drive other clock cells,")
    lines.append("  trunk buffers lie above a clock gate, and gate is the clock gate cell itself.")
    lines.append("")
    levels = ("leaf", "branch", "trunk", "gate")
    lines.append(f"  {'group':<18} {'clock':<14} {'flops':>6} {'ties':>5} {'internal':>9} {'switching':>9} "
                 f"{'leakage':>8} " + " ".join(f"{level:>7}" for level in levels))
    totals = [0, 0] + [0.0] * 7
    for group in GROUPS:
        clock = GATES.get(group, "clk").split(".")[0].replace("[{lane}]", "[j]")
        row = [flops[group], ties[group]] + sums[group] + [shares[group][level] for level in levels]
        totals = [total + value for total, value in zip(totals, row)]
        lines.append(f"  {group:<18} {clock:<14} {row[0]:6d} {row[1]:5d} {row[2]:9.4f} {row[3]:9.4f} "
                     f"{row[4]:8.4f} " + " ".join(f"{value:7.4f}" for value in row[5:]))
    lines.append(f"  {'unit':<18} {'':<14} {totals[0]:6d} {totals[1]:5d} {totals[2]:9.4f} {totals[3]:9.4f} "
                 f"{totals[4]:8.4f} " + " ".join(f"{value:7.4f}" for value in totals[5:]))
    rest = shares["rest of the block"]
    lines.append(f"  {'rest of the block':<18} {'':<14} {'':>6} {'':>5} {'':>9} {'':>9} {'':>8} "
                 + " ".join(f"{rest[level]:7.4f}" for level in levels))
    lines.append("")
    lines.append(f"  The clk_core network draws {sum(network.values()):.4f} mW in {len(cells)} cells: "
                 + ", ".join(f"{level} {network[level]:.4f}" for level in levels) + ".")
    lines.append("")

    lines.append("Flops and internal power per flop in the network windows")
    lines.append("")
    lines.append("  The control registers of an ECN are counted in the window of their ECN.")
    lines.append("")
    lines.append(f"  {'group':<18} {'ECN data':>14} {'ECN control':>14} {'delay stages':>14}")
    for window in range(8):
        group = f"network window {window}"
        cells_text = []
        for part in ("ECN data", "ECN control", "delay stages"):
            count, internal = parts.get((group, part), [0, 0.0])
            cells_text.append(f"{count:5d} {internal / count * 1e3 if count else 0.0:6.3f} uW")
        lines.append(f"  {group:<18} " + " ".join(f"{text:>14}" for text in cells_text))
    lines.append("")

    lines.append("Internal power per flop by clock (uW)")
    lines.append("")
    lines.append(f"  {'group':<18} {'clock':<14} {'flops':>6} {'internal':>9}")
    for group in GROUPS:
        if flops[group]:
            clock = GATES.get(group, "clk").split(".")[0].replace("[{lane}]", "[j]")
            lines.append(f"  {group:<18} {clock:<14} {flops[group]:6d} {sums[group][0] / flops[group] * 1e3:9.3f}")
    lines.append("")

    lines.append(f"Registers of the block by clock domain: {registers}")
    lines.append("")
    lines.append("  A flop's domain is the nearest clock gate above its clock pin. The flops of")
    lines.append("  clk_core, ungated take an edge in every cycle, also while the block idles.")
    lines.append("")
    lines.append(f"  {'domain':<42} {'flops':>6} {'SRAMs':>6}  flops by instance")
    ordered = sorted(domains, key=lambda name: (name != "clk_core, ungated", not name.startswith("u_gate"), name))
    for domain in ordered:
        detail = ", ".join(f"{top} {count}" for top, count in sorted(domains[domain].items(), key=lambda item: -item[1]))
        lines.append(f"  {domain:<42} {sum(domains[domain].values()):6d} {macros[domain]:6d}  {detail}")
    lines.append(f"  {'clk_cfg':<42} {cfg_flops:6d} {0:6d}")
    return lines


if __name__ == "__main__":
    sys.exit(main())
