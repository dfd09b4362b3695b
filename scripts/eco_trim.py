# ==============================================================================
# eco_trim.py : wiring to the pins that left a net taken off
# ==============================================================================
"""Take off the wiring that led to the pins that left their nets in a
metal-only patch, so that the nets keep the rest of their wiring.

Each net's wiring is read as shapes: paths at the layer's width with half
of it as extension, vias with the metal of their LEF definition, patches
as given. Shapes that overlap or abut on a metal layer are joined. The
shapes on a pin that left are dropped, then the branch that led to them:
every shape that is no longer on a path between two of the net's own pins
and that hung from the dropped ones. A branch that reaches a frozen layer
stops the script, as does a lost pin that no wiring reached.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings, setting, tcl_list  # noqa: E402
from eco_def import Def, DefError, fail, lef_layers, rule_widths, statement_text  # noqa: E402


# ------------------------------------------------------------------------------
# LEF geometry
# ------------------------------------------------------------------------------


def lef_shapes(paths, units):
    """Pin rectangles of each macro by pin and layer, macro sizes, and the
    metal rectangles of each via, in database units."""
    pins = {}
    sizes = {}
    vias = {}
    for path in paths:
        macro = pin = via = layer = None
        in_port = False
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = words[1]
                    pins[macro] = defaultdict(list)
                elif key == "VIA" and len(words) >= 2 and macro is None:
                    via = words[1]
                    vias[via] = []
                elif key == "SIZE" and macro:
                    sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
                elif key == "PIN" and macro:
                    pin = words[1]
                elif key == "PORT" and pin:
                    in_port = True
                elif key == "LAYER" and (in_port or via):
                    layer = words[1]
                elif key == "RECT" and (in_port or via) and layer:
                    values = [round(float(value) * units) for value in words[1:5]]
                    box = (min(values[0], values[2]), min(values[1], values[3]),
                           max(values[0], values[2]), max(values[1], values[3]))
                    if via:
                        vias[via].append((layer, box))
                    else:
                        pins[macro][pin].append((layer, box))
                elif key == "POLYGON" and in_port:
                    raise DefError(f"{path}: pin {macro}/{pin} has a polygon")
                elif key == "END":
                    name = words[1] if len(words) > 1 else None
                    if in_port and name is None:
                        in_port = False
                        layer = None
                    elif via and name == via:
                        via = layer = None
                    elif pin and name == pin:
                        pin = None
                    elif macro and name == macro:
                        macro = None
    return pins, sizes, vias


def placed(box, origin, orient, size):
    x0, y0, x1, y1 = box
    x, y = origin
    width, height = size
    if orient == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == "S":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    if orient == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    if orient == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    raise DefError(f"orientation {orient} is not handled")


def components(definition):
    places = {}
    inside = False
    for line in definition.head:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                places[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))),
                                          match.group(5))
    return places


# ------------------------------------------------------------------------------
# Wiring as shapes
# ------------------------------------------------------------------------------


def shapes_of(statement, widths, rule, vias):
    kind, layer, taper, first, rest = statement
    if kind == "path":
        width = widths[layer] if taper or layer not in rule else rule[layer]
        half = width // 2
        return [(layer, (min(first[0], rest[0]) - half, min(first[1], rest[1]) - half,
                         max(first[0], rest[0]) + half, max(first[1], rest[1]) + half))]
    if kind == "rect":
        x, y = first
        return [(layer, (x + rest[0], y + rest[1], x + rest[2], y + rest[3]))]
    if rest not in vias:
        raise DefError(f"via {rest} has no rectangles in the LEF")
    x, y = first
    return [(via_layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for via_layer, box in vias[rest]]


def touch(one, other):
    return one[0] <= other[2] and other[0] <= one[2] and one[1] <= other[3] and other[1] <= one[3]


def trim(net, lost, pin_boxes, widths, rule, vias, metals, frozen):
    """Indices of the statements to drop, or an error text."""
    shapes = [[(layer, box) for layer, box in shapes_of(s, widths, rule, vias) if layer in metals]
              for s in net.wiring]
    count = len(shapes)
    neighbours = [set() for _ in range(count)]
    for one in range(count):
        for other in range(one + 1, count):
            if any(layer == other_layer and touch(box, other_box)
                   for layer, box in shapes[one] for other_layer, other_box in shapes[other]):
                neighbours[one].add(other)
                neighbours[other].add(one)

    def on(index, boxes):
        return any(layer == pin_layer and touch(box, pin_box)
                   for layer, box in shapes[index] for pin_layer, pin_box in boxes)

    dropped = set()
    for connection in lost:
        hit = {index for index in range(count) if on(index, pin_boxes[connection])}
        if not hit:
            return None, f"no wiring reaches {' '.join(connection)}"
        dropped |= hit
    terminals = {index for index in range(count) if index not in dropped
                 and any(on(index, pin_boxes[c]) for c in net.connections if c not in lost)}

    # The shapes on paths between the net's own pins: those left after
    # pruning every loose end that is no pin
    essential = set(range(count)) - dropped
    degree = {index: len(neighbours[index] & essential) for index in essential}
    loose = [index for index in essential if degree[index] <= 1 and index not in terminals]
    while loose:
        index = loose.pop()
        if index not in essential:
            continue
        essential.discard(index)
        for other in neighbours[index] & essential:
            degree[other] -= 1
            if degree[other] <= 1 and other not in terminals:
                loose.append(other)

    # Loose branches that hung from the dropped shapes go with them.
    seen = set()
    for start in set(range(count)) - essential - dropped:
        if start in seen:
            continue
        branch = {start}
        stack = [start]
        while stack:
            index = stack.pop()
            for other in neighbours[index]:
                if other not in essential and other not in dropped and other not in branch:
                    branch.add(other)
                    stack.append(other)
        seen |= branch
        if any(neighbours[index] & dropped for index in branch):
            dropped |= branch

    for index in dropped:
        if any(layer in frozen for layer, _box in shapes_of(net.wiring[index], widths, rule, vias)):
            return None, f"the branch to {' '.join(lost[0])} reaches frozen layer {net.wiring[index][1]}"
    return dropped, None


def entry_without(lines, net, dropped):
    """The net's DEF entry with the dropped statements taken out."""
    head = []
    for line in lines:
        if line.strip().startswith(("+ ROUTED", "NEW")):
            break
        head.append(line)
    head[-1] = head[-1].rstrip().rstrip(";").rstrip() + "\n"
    kept = [statement_text(s) for index, s in enumerate(net.wiring) if index not in dropped]
    for index, text in enumerate(kept):
        head.append(("      + ROUTED " if index == 0 else "      NEW ") + text + "\n")
    head[-1] = head[-1].rstrip("\n") + " ;\n"
    return head


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    parser.add_argument("--lost", required=True, help="file of NET INSTANCE PIN lines")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        tech = setting(settings, "tech_lef")
        lefs = [tech] + tcl_list(setting(settings, "cell_lefs")) + tcl_list(setting(settings, "macro_lefs"))
        frozen = set(tcl_list(setting(settings, "eco_metal_frozen")))
        widths, _cuts, _layers = lef_layers([tech])
        metals = set(widths)
        design = Def(args.def_file)
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(design.head[:20])).group(1))
        pins, sizes, vias = lef_shapes(lefs, units)
        rules = rule_widths(design)
        places = components(design)

        escaped = {name.replace("\\", ""): name for name in places}
        lost = defaultdict(list)
        for line in open(args.lost):
            words = line.split()
            if words:
                lost[design.key(words[0])].append((escaped.get(words[1].replace("\\", ""), words[1]), words[2]))

        def boxes(connection):
            inst, pin = connection
            if inst == "PIN":
                raise DefError(f"port {pin} cannot leave its net in a metal-only patch")
            master, origin, orient = places[inst]
            return [(layer, placed(box, origin, orient, sizes[master])) for layer, box in pins[master][pin]]

        replaced = {}
        report = []
        for name, connections in lost.items():
            if name not in design.nets:
                raise DefError(f"net {name} is not in the DEF")
            net = design.net(name)
            if not net.wiring:
                continue
            pin_boxes = {c: boxes(c) for c in set(net.connections) | set(connections)}
            rule = rules.get(net.rule, {}) if net.rule else {}
            dropped, error = trim(net, connections, pin_boxes, widths, rule, vias, metals, frozen)
            if error:
                raise DefError(f"net {name}: {error}")
            replaced[name] = entry_without(design.nets[name], net, dropped)
            report.append(f"  {name}: {len(dropped)} of {len(net.wiring)} statements taken off "
                          f"for {len(connections)} pins")
    except (DefError, OSError, KeyError) as error:
        fail(error)

    with open(args.out, "w") as out:
        out.writelines(design.head)
        out.write(f"SPECIALNETS {design.special_count} ;\n")
        out.writelines(design.special)
        out.write("END SPECIALNETS\n")
        out.write(f"NETS {len(design.order)} ;\n")
        for name in design.order:
            out.writelines(replaced.get(name, design.nets[name]))
        out.write("END NETS\n")
        out.writelines(design.tail)
    print(f"trimmed {len(replaced)} nets")
    for line in report:
        print(line)


if __name__ == "__main__":
    main()
