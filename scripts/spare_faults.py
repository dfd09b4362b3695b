#!/usr/bin/env python3
# ==============================================================================
# spare_faults.py : faulty DEF copies for the spare check
# ==============================================================================
"""Write a copy of a finished DEF with one spare fault put in on purpose.

drop-group   Every member of one complete group is deleted, with its pins on
             the nets and the group's tie-low net. By default the group is
             the one that alone reaches the most standard cells within the
             check's 30 um, so that the copy must fail the reach.
untie-input  One input of a spare leaves its group's tie-low net for the
             output net of the nearest logic cell, which puts the spare in
             use. By default the first input of the nand2 spare of the first
             complete group.
"""

import argparse
import os
import re
import sys
from collections import Counter

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_check  # noqa: E402
import spares  # noqa: E402
from check_floorplan import InputError  # noqa: E402

PLAIN_NET = re.compile(r"^\w+$")


def sections(text, name):
    """Text before a DEF section, the section, and the text after it."""
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {name}$", text, re.M)
    if not start or not end:
        raise InputError(f"DEF: no {name} section")
    return text[:start.start()], text[start.start():end.start()], text[end.start():]


def recount(text, section, change):
    count = re.search(rf"^{section} (\d+) ;", text, re.M)
    if not count:
        raise InputError(f"DEF: no {section} section")
    return re.sub(rf"^{section} \d+ ;", f"{section} {int(count.group(1)) + change} ;", text, count=1, flags=re.M)


# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

def sole_group(result):
    """The complete group that is the only one within reach of the most cells."""
    sole = Counter()
    for _, names, distance in spare_check.group_distances(result["cells"], result["complete"]):
        if distance.shape[1] < 2:
            return names[0], len(result["cells"])
        nearest = distance.argmin(axis=1)
        ordered = numpy.partition(distance, 1, axis=1)
        alone = (ordered[:, 0] <= spare_check.REACH) & (ordered[:, 1] > spare_check.REACH)
        sole.update(names[index] for index in nearest[alone])
    if not sole:
        raise InputError(f"every standard cell has two complete groups within {spare_check.REACH:g} um,"
                         f" so no single group can be dropped to fail the reach")
    return sole.most_common(1)[0]


def drop_group(text, rule, result, group):
    if group is None:
        group, cells = sole_group(result)
        why = f"the only complete group within {spare_check.REACH:g} um of {cells} cells"
    elif group not in result["groups"]:
        raise InputError(f"no group {group}")
    else:
        why = "as asked"
    members = set(result["groups"][group].values())
    stem = re.escape(f"{rule.prefix}{group}_")

    head, section, tail = sections(text, "COMPONENTS")
    component = re.compile(rf"^[ \t]*- ({stem}\w+) [^;\n]*;\n", re.M)
    removed = component.findall(section)
    if sorted(removed) != sorted(members):
        raise InputError(f"the DEF entries of group {group} are not one line each")
    text = recount(head + component.sub("", section) + tail, "COMPONENTS", -len(removed))

    head, nets, tail = sections(text, "NETS")
    nets, pins = re.subn(rf"\( {stem}\w+ \S+ \) ?", "", nets)
    low = re.escape(rule.low_net(group))
    nets, dropped = re.subn(rf"^[ \t]*- {low}\s[^;]*;\n", "", nets, flags=re.M)
    if dropped != 1:
        raise InputError(f"the DEF holds no net {rule.low_net(group)}")
    text = recount(head + nets + tail, "NETS", -1)
    return text, f"group {group} dropped ({len(removed)} cells, {pins} net pins), {why}"


def untie_input(text, rule, masters, pins, layout, result, spare, pin):
    components = layout["components"]
    if spare is None:
        group = sorted(result["complete"])[0]
        spare = result["groups"][group]["nand2"]
    member = rule.member(spare)
    if member is None or spare not in components:
        raise InputError(f"no spare {spare}")
    inputs, _ = pins[components[spare]["master"]]
    pin = pin or sorted(inputs)[0]
    if pin not in inputs:
        raise InputError(f"{spare} has no input {pin}")
    low = rule.low_net(member.group)

    # The output net of the nearest logic cell, with a plain name and a load
    nets = layout["nets"]
    output_net = {}
    for net, connections in nets.items():
        if PLAIN_NET.match(net) and len(connections) > 1 and not any(name == "PIN" for name, _ in connections):
            for name, connection_pin in connections:
                if name in components and connection_pin in masters[components[name]["master"]]["outputs"]:
                    output_net[name] = net
    x, y = spare_check.centre(components[spare], masters)
    candidates = [(abs(cx - x) + abs(cy - y), name) for name, (cx, cy) in result["cells"] if name in output_net]
    if not candidates:
        raise InputError("no logic net to move the input onto")
    _, cell = min(candidates)
    net = output_net[cell]

    head, section, tail = sections(text, "NETS")
    connection = f"( {spare} {pin} )"
    section, count = re.subn(rf"(^[ \t]*- {re.escape(low)}\s[^;]*?){re.escape(connection)} ?", r"\1",
                             section, count=1, flags=re.M)
    if count != 1:
        raise InputError(f"{spare} {pin} is not on {low}")
    section, count = re.subn(rf"^([ \t]*- {re.escape(net)} )", rf"\g<1>{connection} ", section, count=1, flags=re.M)
    if count != 1:
        raise InputError(f"the DEF holds no net {net}")
    return head + section + tail, f"input {pin} of {spare} moved from {low} to net {net}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("fault", choices=("drop-group", "untie-input"))
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--group", help="group of drop-group, as c03_r11")
    parser.add_argument("--spare", help="spare of untie-input")
    parser.add_argument("--pin", help="input of untie-input")
    arguments = parser.parse_args()

    try:
        rule, masters, pins, layout = spare_check.read_layout(arguments.def_file, arguments.settings)
        result = spare_check.examine(rule, masters, pins, layout)
        if not result["complete"]:
            raise InputError("the DEF holds no complete group")
        with open(arguments.def_file) as handle:
            text = handle.read()
        if arguments.fault == "drop-group":
            text, change = drop_group(text, rule, result, arguments.group)
        else:
            text, change = untie_input(text, rule, masters, pins, layout, result, arguments.spare, arguments.pin)
    except (InputError, spares.SpareError, OSError) as error:
        print(f"spare_faults: {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"spare_faults: {change}, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
