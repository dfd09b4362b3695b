#!/usr/bin/env python3
# ==============================================================================
# spare_check.py : spare cell groups of a finished layout
# ==============================================================================
"""Hold the spare cell groups of a finished DEF to their rules.

Every group must hold one spare of each kind of flow/settings.tcl
spare_group, with its master. Every spare must be free: each input on its
own group's tie-low net, which the group's TIELO drives, and each output open
(no net, or a net with no other pin). A spare with an input on a logic net
or an output that drives a pin is in use. A group counts as complete when
every member is present and free. Every standard cell must lie within 30 um
of a complete group, measured Manhattan from the cell's centre to the centre
of the group's farthest member, and the spares must take 1% to 2% of the
standard-cell area.

With --patch, the spares that a metal-only patch takes into use (its cell
lines, and the spare flops that it renames) are in use by design. Their
groups count as incomplete for the reach, and every other spare must still
be free.

Exit 0 when every check passes, 1 on a miss, 2 when an input can't be read
or holds no spare.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402
from check_floorplan import (Findings, InputError, box_of, read_def, read_lef,  # noqa: E402
                             read_settings, setting, tcl_list)

REACH = 30.0
SHARE_LOW = 0.01
SHARE_HIGH = 0.02
FILL = re.compile(r"^(FILLER|DECAP)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CHUNK = 8192
LISTED = 10


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_pin_kinds(paths, wanted):
    """{master: (inputs, outputs)} of the signal pins of the wanted masters."""
    found = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"LEF: {error}")
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            master, body = block.groups()
            if master not in wanted or master in found:
                continue
            inputs, outputs = set(), set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                name, pin_body = pin.groups()
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                if spares.is_tie_output(master, name) or direction and direction.group(1) == "OUTPUT":
                    outputs.add(name)
                elif direction and direction.group(1) == "INPUT":
                    inputs.add(name)
                else:
                    raise InputError(f"LEF: pin {name} of {master} is neither input nor output")
            found[master] = (inputs, outputs)
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise InputError(f"LEF: no macro {', '.join(missing)}")
    return found


def component_count(path):
    """The count that the COMPONENTS line of a DEF gives."""
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
            if match:
                return int(match.group(1))
    raise InputError("DEF: no COMPONENTS section")


def read_layout(def_path, settings_path):
    settings = read_settings(settings_path)
    rule = spares.read_rule(settings_path)
    lefs = tcl_list(setting(settings, "cell_lefs")) + tcl_list(setting(settings, "macro_lefs"))
    masters = read_lef(lefs)
    layout = read_def(def_path)
    expected = component_count(def_path)
    if len(layout["components"]) != expected:
        raise InputError(f"DEF: {len(layout['components'])} components read, the header gives {expected}")
    for net, connections in layout["nets"].items():
        for name, pin in connections:
            if name != "PIN" and name not in layout["components"]:
                raise InputError(f"DEF: net {net} names pin {pin} of {name}, which is no component")
    unknown = sorted({c["master"] for c in layout["components"].values()} - set(masters))
    if unknown:
        raise InputError(f"no LEF for {', '.join(unknown[:5])}")
    pins = read_pin_kinds(lefs, set(rule.kinds.values()))
    return rule, masters, pins, layout


# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

def centre(component, masters):
    box = box_of(component, masters)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def area(component, masters):
    master = masters[component["master"]]
    return master["width"] * master["height"]


def spare_state(name, member, component, rule, pins, net_of, nets, ties):
    """Reasons that a spare is in use and reasons that it is miswired."""
    used, miswired = defaultdict(list), defaultdict(list)
    inputs, outputs = pins[component["master"]]
    low = rule.low_net(member.group)
    driven = (f"{rule.prefix}{member.group}_tielo", "L") in nets.get(low, [])
    for pin in sorted(inputs):
        net = net_of.get((name, pin))
        if net is None:
            miswired["open"].append(pin)
        elif net == low and not driven:
            miswired[f"on {low}, which its group's tielo does not drive"].append(pin)
        elif net != low and net in ties:
            miswired[f"on tie net {net}, not on {low}"].append(pin)
        elif net != low:
            used[f"on net {net}"].append(pin)
    for pin in sorted(outputs):
        net = net_of.get((name, pin))
        if member.kind == "tielo" and pin == "L":
            if net != low:
                miswired[f"on {net or 'no net'}, not on {low}"].append(pin)
        elif net is not None and any(connection != (name, pin) for connection in nets.get(net, [])):
            used[f"driving net {net}"].append(pin)
    return ([f"{' '.join(found)} {reason}" for reason, found in used.items()],
            [f"{' '.join(found)} {reason}" for reason, found in miswired.items()])


def read_patch(path, rule):
    """Spares that a metal-only patch takes into use, and those it renames."""
    taken, renamed = set(), {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"patch: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "net":
            continue
        if fields[0] == "cell" and len(fields) >= 3:
            if rule.is_spare(fields[1]):
                taken.add(fields[1])
        elif fields[0] == "rename" and len(fields) == 3:
            if not rule.is_spare(fields[1]):
                raise InputError(f"patch line {number} renames {fields[1]}, which is no spare")
            renamed[fields[1]] = fields[2]
        else:
            raise InputError(f"patch line {number} not understood: {line}")
    if not taken and not renamed:
        raise InputError(f"patch {path} takes no spare into use")
    return taken, renamed


def examine(rule, masters, pins, layout, taken=frozenset(), renamed=None):
    components = layout["components"]
    nets = layout["nets"]
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net
    ties = spares.tie_nets_of(nets, {name: c["master"] for name, c in components.items()})

    result = {"unnamed": [], "wrong": {}, "used": {}, "miswired": {}, "groups": defaultdict(dict)}
    spare_names = sorted(name for name in components if rule.is_spare(name))
    if not spare_names:
        raise InputError(f"the DEF holds no cell named {rule.prefix}*")
    for name in spare_names:
        member = rule.member(name)
        if member is None:
            result["unnamed"].append(name)
            continue
        component = components[name]
        result["groups"][member.group][member.kind] = name
        if component["master"] != rule.kinds[member.kind]:
            result["wrong"][name] = f"{name} is {component['master']}, not {rule.kinds[member.kind]}"
            continue
        used, miswired = spare_state(name, member, component, rule, pins, net_of, nets, ties)
        if used:
            result["used"][name] = used
        if miswired:
            result["miswired"][name] = miswired

    # Spares of the patch: in use, or renamed away, by design
    renamed = renamed or {}
    result["patched"] = {}
    result["patch_unused"] = []
    for name in sorted(taken):
        if name not in components:
            raise InputError(f"the patch takes {name}, which the DEF does not hold")
        if result["used"].pop(name, None) is None:
            result["patch_unused"].append(name)
        result["patched"][name] = "in use"
    for old, new in sorted(renamed.items()):
        if old in components:
            raise InputError(f"the patch renames {old} to {new}, but the DEF still holds {old}")
        if new not in components:
            raise InputError(f"the patch renames {old} to {new}, which the DEF does not hold")
        result["patched"][old] = f"renamed {new}"
    patched_kinds = defaultdict(set)
    for name in result["patched"]:
        member = rule.member(name)
        if member is not None:
            patched_kinds[member.group].add(member.kind)

    bad = set(result["used"]) | set(result["miswired"]) | set(result["wrong"]) | set(result["unnamed"])
    result["free"] = [name for name in spare_names if name not in bad and name not in taken]
    result["complete"] = {}
    result["incomplete"] = {}
    result["taken_groups"] = set()
    for group, members in sorted(result["groups"].items()):
        lacking = [kind for kind in rule.kinds if kind not in members and kind not in patched_kinds[group]]
        unfit = [kind for kind, name in members.items() if name in bad]
        if lacking or unfit:
            result["incomplete"][group] = (lacking, unfit)
        elif patched_kinds[group]:
            result["taken_groups"].add(group)
        else:
            result["complete"][group] = [centre(components[name], masters) for name in members.values()]

    result["spares"] = spare_names
    result["spare_area"] = sum(area(components[name], masters) for name in spare_names)
    result["cell_area"] = sum(area(c, masters) for c in components.values()
                              if not masters[c["master"]]["class"].startswith("BLOCK")
                              and not FILL.match(c["master"]))
    result["cells"] = [(name, centre(c, masters)) for name, c in sorted(components.items())
                       if not masters[c["master"]]["class"].startswith("BLOCK")
                       and not PHYSICAL.match(c["master"]) and not rule.is_spare(name)]
    if not result["cells"]:
        raise InputError("the DEF holds no standard cell")
    return result


# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

def group_distances(cells, groups):
    """Distance of every cell to every group, one chunk of cells at a time.

    The Manhattan distance to the farthest of a group's points is the largest
    of four differences in the rotated coordinates x + y and x - y. Yields the
    index of the chunk's first cell, the group names and the distances.
    """
    names = sorted(groups)
    u = [[x + y for x, y in groups[name]] for name in names]
    v = [[x - y for x, y in groups[name]] for name in names]
    u_low = numpy.array([min(values) for values in u])
    u_high = numpy.array([max(values) for values in u])
    v_low = numpy.array([min(values) for values in v])
    v_high = numpy.array([max(values) for values in v])
    points = numpy.array([point for _, point in cells])
    for start in range(0, len(points), CHUNK):
        chunk = points[start:start + CHUNK]
        cell_u = (chunk[:, 0] + chunk[:, 1])[:, None]
        cell_v = (chunk[:, 0] - chunk[:, 1])[:, None]
        distance = numpy.maximum(numpy.maximum(cell_u - u_low, u_high - cell_u),
                                 numpy.maximum(cell_v - v_low, v_high - cell_v))
        yield start, names, distance


def reach(cells, groups):
    """Worst distance, its cell and group, and the cells beyond reach."""
    worst = (-1.0, None, None)
    beyond = 0
    for start, names, distance in group_distances(cells, groups):
        nearest = distance.argmin(axis=1)
        best = distance[numpy.arange(len(nearest)), nearest]
        beyond += int((best > REACH).sum())
        index = int(best.argmax())
        if best[index] > worst[0]:
            worst = (float(best[index]), cells[start + index][0], names[nearest[index]])
    return worst, beyond


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def listed(items):
    items = list(items)
    text = "; ".join(items[:LISTED])
    return text + (f"; and {len(items) - LISTED} more" if len(items) > LISTED else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="finished layout")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--patch", help="metal-only patch applied to the layout")
    args = parser.parse_args()

    try:
        rule, masters, pins, layout = read_layout(args.def_file, args.settings)
        taken, renamed = read_patch(args.patch, rule) if args.patch else (set(), {})
        result = examine(rule, masters, pins, layout, taken, renamed)
        complete = result["complete"]
        if complete:
            (worst, cell, group), beyond = reach(result["cells"], complete)
    except (InputError, spares.SpareError, KeyError, ValueError) as error:
        print(f"ERROR  cannot check: {error}", file=sys.stderr)
        return 2

    groups = result["groups"]
    spare_count = len(result["spares"])
    free = len(result["free"])
    share = result["spare_area"] / result["cell_area"]
    print(f"Spare groups of {args.def_file}")
    print()
    print(f"  {'groups':22s} {len(groups):9d}  ({len(complete)} complete)")
    print(f"  {'spares':22s} {spare_count:9d}  ({free} free, {len(result['used'])} in use,"
          f" {len(result['miswired'])} miswired)")
    if args.patch:
        print(f"  {'taken by the patch':22s} {len(result['patched']):9d}  (in {len(result['taken_groups'])}"
              f" groups, left out of the reach)")
    print(f"  {'spare area':22s} {result['spare_area']:9.1f}  um2")
    print(f"  {'standard-cell area':22s} {result['cell_area']:9.1f}  um2")
    print(f"  {'spare share':22s} {share:9.2%}")
    if complete:
        print(f"  {'worst distance':22s} {worst:9.2f}  um, from {cell} to group {group}")
    print()
    print("  The standard-cell area is that of every placed cell other than macros, fill")
    print("  and decap, so taps and spares count. The distance runs, Manhattan, from the")
    print("  centre of each standard cell other than taps, fill, decap and spares to the")
    print("  centre of the farthest member of its nearest complete group.")
    print()

    findings = Findings()
    findings.check(not result["unnamed"], f"every spare is named {rule.prefix}cCC_rRR_KIND with a known kind"
                   + (f" ({listed(result['unnamed'])})" if result["unnamed"] else ""))
    findings.check(not result["wrong"], "every spare has the master of its kind"
                   + (f" ({listed(result['wrong'].values())})" if result["wrong"] else ""))
    for name, reasons in sorted(result["used"].items())[:LISTED]:
        findings.check(False, f"{name} is in use: {', '.join(reasons)}")
    for name, reasons in sorted(result["miswired"].items())[:LISTED]:
        findings.check(False, f"{name} is miswired: {', '.join(reasons)}")
    if args.patch:
        findings.check(not result["patch_unused"], "every spare that the patch takes is in use"
                       + (f" ({listed(result['patch_unused'])} still free)" if result["patch_unused"] else ""))
    unfree = len(set(result["used"]) | set(result["miswired"]))
    findings.check(unfree == 0, f"every spare is free, inputs on its group's tie-low net and outputs open"
                   f" ({unfree} not)")
    incomplete = [group + " " + ", ".join(f"{label} {' '.join(kinds)}" for label, kinds in
                                        (("lacks", lacking), ("has unfit", unfit)) if kinds)
                  for group, (lacking, unfit) in result["incomplete"].items()]
    findings.check(not incomplete, f"every group is complete, with {len(rule.kinds)} free members"
                   + (f" ({len(incomplete)} not: {listed(incomplete)})" if incomplete else ""))
    if complete:
        findings.check(beyond == 0, f"every standard cell within {REACH:g} um of a complete group"
                       f" (worst {worst:.2f} um, {cell} to {group}; {beyond} cells beyond)")
    else:
        findings.check(False, f"every standard cell within {REACH:g} um of a complete group (no complete group)")
    findings.check(SHARE_LOW <= share <= SHARE_HIGH,
                   f"spares take {share:.2%} of the standard-cell area, within {SHARE_LOW:.0%} to {SHARE_HIGH:.0%}")

    if findings.failures:
        print(f"{len(findings.failures)} checks failed")
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
