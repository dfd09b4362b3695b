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
by clock domain, free spare flops (scripts/spares.py) left out. It exits 1
when an input is missing or unreadable, a line can't be parsed, a register of
the unit falls in no group, or a group's flops are not on the clock that the
RTL gives them.

Release 1.2 clocks most groups on clk_core, and the gated layout puts every
group behind a gate of its own. Given a second layout, the script writes the
saving of each group against it instead.
"""

import argparse
import collections
import json
import os
import re
import sys
import types

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402

DEGREE = 10
TOLERANCE = 0.001
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
TIE = re.compile(r"^TIE")
CLOCK_GATE = re.compile(r"^ICG")
PASS_CELL = re.compile(r"^(BUF|INV|CKINV)")
MACRO = re.compile(r"^fakeram")
HOLD = re.compile(r"^HB\d")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT = re.compile(r"_SL$")
STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
DECLARATION = ("wire", "input", "output", "inout", "endmodule")

GROUPS = ["unit control", "old history", "old bank", "posterior in", "lane list",
          "waiting list", "U stream"] + [f"network window {n}" for n in range(8)] + \
         ["posterior load", "message", "posterior list", "group merge", "posterior out"]
GATES = {"old bank": "u_gate_old", "posterior in": "g_gate_post[{lane}].u_gate_post",
         "waiting list": "u_gate_wait", "posterior load": "u_gate_load", "posterior out": "u_gate_out"}
GATED = {"unit control": "u_gate_unit", "old history": "u_gate_history", "old bank": "u_gate_old",
         "posterior in": "g_gate_post[{lane}].u_gate_post", "lane list": "u_gate_list",
         "waiting list": "u_gate_wait", "U stream": "u_gate_stream",
         **{f"network window {n}": f"g_gate_network[{n}].u_gate_network" for n in range(8)},
         "posterior load": "u_gate_load", "message": "u_gate_message", "posterior list": "u_gate_update",
         "group merge": "u_gate_group", "posterior out": "u_gate_out"}
NEW_GATES = [gate for gate in GATED.values() if gate not in GATES.values()]

# Expected saving of the run 16 record, section 1.1: groups, planned share of
# edges removed and saving in mW. Windows 0 to 6 have one row there.
PLANNED = [
    (["unit control"], 0.403, 0.12),
    (["old history"], 0.718, 1.37),
    (["lane list"], 0.556, 2.61),
    (["U stream"], 0.677, 0.22),
    ([f"network window {n}" for n in range(7)], 0.637, 7.61),
    (["network window 7"], 0.637, 2.28),
    (["message"], 0.677, 0.68),
    (["posterior list"], 0.556, 2.55),
    (["group merge"], 0.839, 0.95),
]
PLANNED_TOTAL = 18.38

UNIT_RULES = [
    (r"slot_age\[\d+\]|first_(start|lookup)|layer_(start|lookup|wait|post)\[\d+\]", "unit control"),
    (r"g_cn_lane\[\d+\]\.u_cn_lane\.candidate_valid", "unit control"),
    (r"g_post_lane\[\d+\]\.u_post_lane\.(candidate_valid|candidate_first|group_valid)", "unit control"),
]
WINDOW_RULE = r"(unit|history|list|stream|message|update|group)_open|network_open\[\d+\]"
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
DELAY_LINE = r"g_(forward|backward|merge)\[(\d+)\]\.(u_delay|u_delay_forward|u_delay_backward)"
DELAY = {"release": re.compile(DELAY_LINE + r"\.g_stages\.stage\[(\d+)\]\[\d+\]"),
         "gated": re.compile(DELAY_LINE + r"\.g_stages\.g_stage\[(\d+)\]\.data\[\d+\]")}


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


def classify(path, layout):
    """Group, lane and part (data, control or delay) of a register path inside the unit."""
    path = path.split("$", 1)[0]
    for pattern, group in UNIT_RULES:
        if re.fullmatch(pattern, path):
            return group, None, "data"
    if layout == "gated" and re.fullmatch(WINDOW_RULE, path):
        return "unit control", None, "window"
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
        match = DELAY[layout].fullmatch(path)
        if not match:
            return None
        window = delay_window(match.group(1), int(match.group(2)), match.group(3), int(match.group(4)))
        part = "delay stages"
    if not 0 <= window < DEGREE - 2:
        return None
    return f"network window {window}", None, part


def group_gates(group, layout):
    """Gate instances of a group in a layout, one per lane where the gate is per lane."""
    gate = (GATED if layout == "gated" else GATES).get(group)
    if gate is None:
        return []
    if "{lane}" in gate:
        return [gate.format(lane=lane) for lane in range(DEGREE)]
    return [gate]


def clock_label(group, layout):
    gate = (GATED if layout == "gated" else GATES).get(group, "clk")
    return gate.split(".")[0].replace("[{lane}]", "[j]")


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


def read_figures(path):
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    needed = ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"report.json lacks {', '.join(missing)}")
    return figures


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


def layout_of(instances, prefix, requested):
    """Layout told by the gates that only the gated RTL has."""
    present = [gate for gate in NEW_GATES if f"{prefix}{gate}.u_icg" in instances]
    if len(present) == len(NEW_GATES):
        found = "gated"
    elif not present:
        found = "release"
    else:
        raise InputError(f"the netlist holds {len(present)} of the {len(NEW_GATES)} gates "
                         f"that the gated layout adds, so it is of neither layout")
    if requested and requested != found:
        raise InputError(f"the layout is given as {requested}, but the netlist is of the {found} layout")
    return found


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
# Measurement
# ------------------------------------------------------------------------------

def measure(power_path, report_path, netlist_path, outputs, unit, requested, rule):
    figures = read_figures(report_path) if report_path else None
    power = read_power(power_path)
    instances = read_netlist(netlist_path)
    prefix = unit + "."
    layout = layout_of(instances, prefix, requested)

    # registers of the unit
    members = {}
    for name, (cell, values) in power.items():
        if not name.startswith(prefix):
            continue
        path = name[len(prefix):]
        if CLOCK_GATE.match(cell):
            continue
        if not (REGISTER.match(cell) or TIE.match(cell)):
            raise InputError(f"instance {name} ({cell}) of the unit is neither register nor tie cell")
        placed = classify(path, layout)
        if placed is None:
            raise InputError(f"register {name} of the unit falls in no group")
        members[name] = placed
    if not members:
        raise InputError(f"the power table holds no instance of {unit}")

    # table against report and netlist
    if figures:
        for index, key in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
            total = sum(values[index] for _, values in power.values())
            if abs(total - figures[key]) > TOLERANCE * max(abs(figures[key]), 1e-9):
                raise InputError(f"the power table sums to {total:.4f} mW of {key}, "
                                 f"the report gives {figures[key]:.4f}")
    if set(power) != set(instances):
        only_table = len(set(power) - set(instances))
        only_netlist = len(set(instances) - set(power))
        raise InputError(f"power table and netlist differ: {only_table} instances only in the table, "
                         f"{only_netlist} only in the netlist")
    unknown = sorted({cell for cell, _ in instances.values() if cell not in outputs and not PHYSICAL.match(cell)})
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
        gates = group_gates(group, layout)
        if gates:
            expected = f"{prefix}{gates[lane] if len(gates) > 1 else gates[0]}.u_icg"
        if gate != expected:
            raise InputError(f"register {name} ({group}) is on {gate or 'clk_core'}, expected {expected or 'clk_core'}")
    for sink, parent in sinks.items():
        gate = nearest_gate(parent, cells, instances)
        if gate and gate.startswith(prefix) and sink not in members:
            raise InputError(f"{sink}, outside the unit's groups, is clocked by {gate}")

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

    # buffers below each gate
    gate_cells = {name: {"flops": 0, "macros": 0, "buffers": 0, "gate": sum(power[name][1]), "below": 0.0}
                  for name in cells if CLOCK_GATE.match(instances[name][0])}
    gate_cells[None] = {"flops": 0, "macros": 0, "buffers": 0, "gate": 0.0, "below": 0.0}
    for name in cells:
        if not CLOCK_GATE.match(instances[name][0]):
            entry = gate_cells[nearest_gate(name, cells, instances)]
            entry["buffers"] += 1
            entry["below"] += sum(power[name][1])
    for sink, parent in sinks.items():
        gate_cells[nearest_gate(parent, cells, instances)]["macros" if "/" in sink else "flops"] += 1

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
    ties = {net for cell, pins in instances.values() for pin, net in pins.items() if spares.is_tie_output(cell, pin)}
    registers = sum(1 for name, (cell, pins) in instances.items()
                    if REGISTER.match(cell) and not rule.free_spare_flop(name, pins.get(spares.CLOCK_PIN), ties))
    core_flops = sum(1 for sink in sinks if "/" not in sink)
    if core_flops + cfg_flops != registers:
        raise InputError(f"{registers} registers, of which {core_flops + cfg_flops} are reached from the clock ports")

    # cells of the block by kind
    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, values) in power.items():
        if MACRO.match(cell):
            continue
        if name in cells:
            kind = "clock gates" if CLOCK_GATE.match(cell) else "clk_core tree buffers"
        elif name in cfg_cells:
            kind = "clk_cfg tree buffers"
        elif name in members:
            kind = "unit registers and ties"
        elif REGISTER.match(cell):
            kind = "other registers"
        elif HOLD.match(cell):
            kind = "hold cells"
        elif PHYSICAL.match(cell):
            kind = "taps, fill and decap"
        else:
            kind = "other cells"
        kinds[kind][0] += 1
        kinds[kind][1] += sum(values)
        kinds[kind][2] += values[1]
        if SLVT.search(cell):
            kinds["SLVT cells"][0] += 1
            kinds["SLVT cells"][1] += sum(values)
            kinds["SLVT cells"][2] += values[1]

    table_cells = sum(sum(values) for cell, values in power.values() if not MACRO.match(cell))
    return types.SimpleNamespace(
        layout=layout, figures=figures, prefix=prefix, cells=cells, flops=flops, ties=ties, sums=sums,
        parts=parts, shares=shares, network=network, gate_cells=gate_cells, domains=domains, macros=macros,
        cfg_flops=cfg_flops, registers=registers, kinds=kinds, table_cells=table_cells,
        windows=sum(1 for _, _, part in members.values() if part == "window"),
        cell_power=figures["power_mw"] - figures["macro_power_mw"] if figures else table_cells)


def clock_below(measured, group):
    """Gate and buffers below it, the share of the tree that a gate of the group takes away."""
    return sum(measured.shares[group][level] for level in ("leaf", "branch", "gate"))


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--power", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--report", help="the sign-off's report.json; without it the cells' power "
                                         "is summed from the power table")
    parser.add_argument("--netlist", required=True, help="the routed netlist of the same layout")
    parser.add_argument("--layout", choices=("release", "gated"), help="layout kind; told by the netlist if left out")
    parser.add_argument("--lef", required=True, action="append", help="cell and macro LEF, once a file")
    parser.add_argument("--unit", default="g_cnu[0].u_cnu", help="instance path of the unit")
    parser.add_argument("--title", default="", help="a line that names the layout and run")
    parser.add_argument("--before-power", help="power/instances.tsv of the layout to compare against")
    parser.add_argument("--before-report", help="report.json of the layout to compare against")
    parser.add_argument("--before-netlist", help="routed netlist of the layout to compare against")
    parser.add_argument("--before-layout", choices=("release", "gated"), help="its layout kind")
    parser.add_argument("--before-title", default="", help="a line that names that layout and run")
    parser.add_argument("--settings", default=spares.SETTINGS, help="flow settings with the spare names")
    parser.add_argument("--out", help="report file; standard output if left out")
    arguments = parser.parse_args()
    if bool(arguments.before_power) != bool(arguments.before_netlist):
        parser.error("--before-power and --before-netlist go together")

    try:
        outputs = read_outputs(arguments.lef)
        rule = spares.read_rule(arguments.settings)
        after = measure(arguments.power, arguments.report, arguments.netlist, outputs,
                        arguments.unit, arguments.layout, rule)
        if arguments.before_power:
            before = measure(arguments.before_power, arguments.before_report, arguments.before_netlist,
                             outputs, arguments.unit, arguments.before_layout, rule)
            lines = comparison(before, after, arguments)
        else:
            lines = report(after, arguments)
    except (InputError, spares.SpareError) as error:
        print(f"cnu_groups: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


def cell_power_text(measured):
    if measured.figures:
        return "(power_mw less macro_power_mw)"
    return "(the power table less the SRAM macros, for want of report.json)"


def report(measured, arguments):
    m = measured
    gated = m.layout == "gated"
    sources = "power/instances.tsv and report.json" if m.figures else "power/instances.tsv"
    lines = ["Register groups of the check-node unit, written by scripts/cnu_groups.py from the",
             f"sign-off's {sources} and the routed netlist of the layout."]
    if arguments.title:
        lines.append(arguments.title)
    lines.append("")
    lines.append(f"Unit {arguments.unit}: {sum(m.flops.values())} flops and {sum(m.ties.values())} tie cells in {len(GROUPS)} groups.")
    lines.append("A tie cell stands for a register bit that synthesis found constant. Power is in")
    lines.append("mW at the sign-off's typical corner on its workload, where the cells draw")
    lines.append(f"{m.cell_power:.3f} mW {cell_power_text(m)}.")
    if gated:
        lines.append(f"Every group is behind a gate of its own. Unit control holds the {m.windows} window")
        lines.append("registers that drive the enables of the gates.")
    lines.append("")

    width = max([14] + [len(clock_label(group, m.layout)) for group in GROUPS])
    lines.append("Flops and clock network by group")
    lines.append("")
    lines.append("  Internal, switching and leakage are the groups' own cells. The clock columns")
    lines.append("  share each clk_core tree buffer and gate among the flops and macro pins below")
    if gated:
        lines.append("  it. Gate is the group's clock gate cell and below adds the buffers under that")
        lines.append("  gate, which clock the group alone. Trunk is the share of the buffers above the")
        lines.append("  gates. Buffers counts the buffers below the gate.")
        lines.append("")
        levels = ("gate", "below", "trunk")
        lines.append(f"  {'group':<18} {'clock':<{width}} {'flops':>6} {'ties':>5} {'internal':>9} {'switching':>9} "
                     f"{'leakage':>8} {'buffers':>7} " + " ".join(f"{level:>7}" for level in levels))
    else:
        lines.append("  it. Leaf buffers drive flops only, branch buffers drive other clock cells,")
        lines.append("  trunk buffers lie above a clock gate, and gate is the clock gate cell itself.")
        lines.append("")
        levels = ("leaf", "branch", "trunk", "gate")
        lines.append(f"  {'group':<18} {'clock':<{width}} {'flops':>6} {'ties':>5} {'internal':>9} {'switching':>9} "
                     f"{'leakage':>8} " + " ".join(f"{level:>7}" for level in levels))

    def clock_columns(group):
        share = m.shares[group]
        if gated:
            return [share["gate"], clock_below(m, group), share["trunk"]]
        return [share[level] for level in levels]

    totals = [0, 0] + [0.0] * (3 + len(levels))
    buffers_total = 0
    for group in GROUPS:
        row = [m.flops[group], m.ties[group]] + m.sums[group] + clock_columns(group)
        totals = [total + value for total, value in zip(totals, row)]
        text = f"  {group:<18} {clock_label(group, m.layout):<{width}} {row[0]:6d} {row[1]:5d} {row[2]:9.4f} " \
               f"{row[3]:9.4f} {row[4]:8.4f} "
        if gated:
            buffers = sum(m.gate_cells[f"{m.prefix}{gate}.u_icg"]["buffers"] for gate in group_gates(group, m.layout))
            buffers_total += buffers
            text += f"{buffers:7d} "
        lines.append(text + " ".join(f"{value:7.4f}" for value in row[5:]))
    text = f"  {'unit':<18} {'':<{width}} {totals[0]:6d} {totals[1]:5d} {totals[2]:9.4f} {totals[3]:9.4f} " \
           f"{totals[4]:8.4f} "
    if gated:
        text += f"{buffers_total:7d} "
    lines.append(text + " ".join(f"{value:7.4f}" for value in totals[5:]))
    rest = "rest of the block"
    text = f"  {rest:<18} {'':<{width}} {'':>6} {'':>5} {'':>9} {'':>9} {'':>8} "
    if gated:
        text += f"{'':>7} "
    lines.append(text + " ".join(f"{value:7.4f}" for value in clock_columns(rest)))
    lines.append("")
    levels = ("leaf", "branch", "trunk", "gate")
    lines.append(f"  The clk_core network draws {sum(m.network.values()):.4f} mW in {len(m.cells)} cells: "
                 + ", ".join(f"{level} {m.network[level]:.4f}" for level in levels) + ".")
    lines.append("")

    if gated:
        lines.append("Clock gates of the unit")
        lines.append("")
        lines.append("  Flops and buffers are counted below each gate. Power is that of the gate cell and")
        lines.append("  of the buffers below it.")
        lines.append("")
        gate_width = max(len(gate.split(".")[0]) for group in GROUPS for gate in group_gates(group, m.layout))
        lines.append(f"  {'gate':<{gate_width}} {'flops':>6} {'buffers':>7} {'gate':>7} {'buffers':>7} {'below':>7}")
        sums = [0, 0, 0.0, 0.0]
        for group in GROUPS:
            for gate in group_gates(group, m.layout):
                entry = m.gate_cells[f"{m.prefix}{gate}.u_icg"]
                row = [entry["flops"], entry["buffers"], entry["gate"], entry["below"]]
                sums = [total + value for total, value in zip(sums, row)]
                lines.append(f"  {gate.split('.')[0]:<{gate_width}} {row[0]:6d} {row[1]:7d} {row[2]:7.4f} "
                             f"{row[3]:7.4f} {row[2] + row[3]:7.4f}")
        lines.append(f"  {'unit':<{gate_width}} {sums[0]:6d} {sums[1]:7d} {sums[2]:7.4f} {sums[3]:7.4f} "
                     f"{sums[2] + sums[3]:7.4f}")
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
            count, internal = m.parts.get((group, part), [0, 0.0])
            cells_text.append(f"{count:5d} {internal / count * 1e3 if count else 0.0:6.3f} uW")
        lines.append(f"  {group:<18} " + " ".join(f"{text:>14}" for text in cells_text))
    lines.append("")

    lines.append("Internal power per flop by clock (uW)")
    lines.append("")
    lines.append(f"  {'group':<18} {'clock':<{width}} {'flops':>6} {'internal':>9}")
    for group in GROUPS:
        if m.flops[group]:
            lines.append(f"  {group:<18} {clock_label(group, m.layout):<{width}} {m.flops[group]:6d} "
                         f"{m.sums[group][0] / m.flops[group] * 1e3:9.3f}")
    lines.append("")

    lines.append(f"Registers of the block by clock domain: {m.registers}")
    lines.append("")
    lines.append("  A flop's domain is the nearest clock gate above its clock pin. The flops of")
    lines.append("  clk_core, ungated take an edge in every cycle, also while the block idles.")
    lines.append("")
    width = max([42] + [len(domain) for domain in m.domains])
    lines.append(f"  {'domain':<{width}} {'flops':>6} {'SRAMs':>6}  flops by instance")
    ordered = sorted(m.domains, key=lambda name: (name != "clk_core, ungated", not name.startswith("u_gate"), name))
    for domain in ordered:
        detail = ", ".join(f"{top} {count}" for top, count in sorted(m.domains[domain].items(), key=lambda item: -item[1]))
        lines.append(f"  {domain:<{width}} {sum(m.domains[domain].values()):6d} {m.macros[domain]:6d}  {detail}")
    lines.append(f"  {'clk_cfg':<{width}} {m.cfg_flops:6d} {0:6d}")
    return lines


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def comparison(before, after, arguments):
    lines = ["Check-node unit before and after gating, written by scripts/cnu_groups.py from the",
             "sign-off's power tables and the routed netlists of two layouts."]
    lines.append(f"Before: {arguments.before_title or 'no title given'}")
    lines.append(f"After:  {arguments.title or 'no title given'}")
    lines.append("")
    lines.append(f"The layouts are of the {before.layout} and the {after.layout} kind. Power is in mW at the")
    lines.append("sign-off's typical corner on its workload. The cells' power is summed from the")
    lines.append("power table less the SRAM macros on both sides.")
    lines.append("")

    lines.append("Saving by group")
    lines.append("")
    lines.append("  A group's power is the internal power of its flops and the clock below its gate,")
    lines.append("  which is the gate cell and the tree buffers below it, shared by flop count. For a")
    lines.append("  group on the ungated clock it is the share of the leaf and branch buffers, which")
    lines.append("  the new gate was expected to take away. Expected and planned are the run 16")
    lines.append("  record's saving and share of edges removed (section 1.1), given there once for")
    lines.append("  windows 0 to 6. Saved is the share of the group's power that went.")
    added = after.windows - before.windows
    if added:
        lines.append(f"  Unit control holds {added} window registers more after than before.")
    lines.append("")
    lines.append(f"  {'':<18} {'before':^25} {'after':^25}")
    lines.append(f"  {'group':<18} {'internal':>8} {'clock':>8} {'total':>7} {'internal':>8} {'clock':>8} "
                 f"{'total':>7} {'saving':>7} {'expected':>8} {'planned':>7} {'saved':>6}")

    def figures(measured, groups):
        internal = sum(measured.sums[group][0] for group in groups)
        clock = sum(clock_below(measured, group) for group in groups)
        return internal, clock, internal + clock

    planned = {tuple(groups): (share, saving) for groups, share, saving in PLANNED}
    planned_groups = [group for groups, _, _ in PLANNED for group in groups]
    planned[tuple(planned_groups)] = (None, PLANNED_TOTAL)

    def row(label, groups):
        old = figures(before, groups)
        new = figures(after, groups)
        saving = old[2] - new[2]
        share, expected = planned.get(tuple(groups), (None, None))
        text = f"  {label:<18} {old[0]:8.4f} {old[1]:8.4f} {old[2]:7.4f} {new[0]:8.4f} {new[1]:8.4f} " \
               f"{new[2]:7.4f} {saving:7.4f} "
        text += f"{expected:8.2f} " if expected is not None else f"{'':>8} "
        text += f"{share:7.1%} " if share is not None else f"{'':>7} "
        return text + f"{saving / old[2] if old[2] else 0.0:6.1%}"

    for group in GROUPS:
        lines.append(row(group, [group]))
    lines.append(row("unit", GROUPS))
    lines.append(row("windows 0 to 6", [f"network window {n}" for n in range(7)]))
    lines.append(row("planned groups", planned_groups))
    lines.append("")

    lines.append("Rest of the unit")
    lines.append("")
    lines.append("  Trunk is the unit's share of the clk_core buffers above its gates.")
    lines.append("")
    lines.append(f"  {'':<18} {'before':>8} {'after':>8} {'saving':>8}")
    rest = [("flops, switching", lambda m: sum(m.sums[group][1] for group in GROUPS)),
            ("flops, leakage", lambda m: sum(m.sums[group][2] for group in GROUPS)),
            ("trunk", lambda m: sum(m.shares[group]["trunk"] for group in GROUPS))]
    for label, value in rest:
        lines.append(f"  {label:<18} {value(before):8.4f} {value(after):8.4f} {value(before) - value(after):8.4f}")
    lines.append("")

    lines.append("Clock gates and the buffers below them")
    lines.append("")
    lines.append("  Each buffer of clk_core is counted under the nearest gate above it. The first row")
    lines.append("  holds the buffers with no gate above them, which clock the ungated flops and")
    lines.append("  drive the gates. Power is that of the gate cell and the buffers.")
    lines.append("")
    names = [None] + sorted({name for m in (before, after) for name in m.gate_cells if name},
                            key=lambda name: (name.startswith(after.prefix), name))
    labels = {name: name[:-len(".u_icg")] if name and name.endswith(".u_icg") else name or "clk_core, no gate"
              for name in names}
    width = max(len(label) for label in labels.values())
    lines.append(f"  {'':<{width}} {'before':^22} {'after':^22}")
    lines.append(f"  {'gate':<{width}} " + f"{'flops':>6} {'buffers':>7} {'power':>7} " * 2 + f"{'saving':>7}")
    totals = collections.defaultdict(float)
    for name in names:
        text = f"  {labels[name]:<{width}} "
        power = []
        for side, measured in enumerate((before, after)):
            entry = measured.gate_cells.get(name)
            if entry is None:
                text += f"{'':>6} {'':>7} {'':>7} "
                power.append(0.0)
                continue
            power.append(entry["gate"] + entry["below"])
            totals[(side, "flops")] += entry["flops"]
            totals[(side, "buffers")] += entry["buffers"]
            totals[(side, "power")] += power[-1]
            text += f"{entry['flops']:6d} {entry['buffers']:7d} {power[-1]:7.4f} "
        lines.append(text + f"{power[0] - power[1]:7.4f}")
    lines.append(f"  {'clk_core':<{width}} " + "".join(
        f"{int(totals[(side, 'flops')]):6d} {int(totals[(side, 'buffers')]):7d} {totals[(side, 'power')]:7.4f} "
        for side in (0, 1)) + f"{totals[(0, 'power')] - totals[(1, 'power')]:7.4f}")
    lines.append("")

    lines.append("The block")
    lines.append("")
    lines.append("  Every cell other than the SRAM macros falls in one kind below. The SLVT line")
    lines.append("  counts the same cells again by threshold.")
    lines.append("")
    lines.append(f"  {'':<24} {'before':^26} {'after':^26}")
    lines.append(f"  {'kind':<24} " + f"{'cells':>7} {'power':>8} {'switching':>9} " * 2 + f"{'saving':>8}")
    kinds = ("clk_core tree buffers", "clock gates", "clk_cfg tree buffers", "unit registers and ties",
             "other registers", "hold cells", "other cells", "taps, fill and decap")
    for measured in (before, after):
        missing = set(measured.kinds) - set(kinds) - {"SLVT cells"}
        if missing:
            raise InputError(f"the table of the block leaves out the cells of {', '.join(sorted(missing))}")
    for kind in kinds + ("SLVT cells",):
        old = before.kinds[kind]
        new = after.kinds[kind]
        lines.append(f"  {kind:<24} {old[0]:7d} {old[1]:8.4f} {old[2]:9.4f} {new[0]:7d} {new[1]:8.4f} "
                     f"{new[2]:9.4f} {old[1] - new[1]:8.4f}")
        if kind == kinds[-1]:
            lines.append(f"  {'cells':<24} {'':>7} {before.table_cells:8.4f} {'':>9} {'':>7} "
                         f"{after.table_cells:8.4f} {'':>9} {before.table_cells - after.table_cells:8.4f}")
    saving = before.table_cells - after.table_cells
    lines.append("")
    lines.append(f"  The cells' power falls by {saving:.3f} mW ({saving / before.table_cells:.1%}), and "
                 f"{PLANNED_TOTAL:.2f} mW was expected.")
    return [line.rstrip() for line in lines]


if __name__ == "__main__":
    sys.exit(main())
