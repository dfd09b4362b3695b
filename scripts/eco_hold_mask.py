# ==============================================================================
# eco_hold_mask.py : every net but the ECO's own made special
# ==============================================================================
"""Write the DEF in which the router of a metal-only ECO sees every net but
those it is to route as special wiring, which it neither moves nor reroutes.

Each held net keeps its connections and use, and each statement of its
wiring becomes the same metal as special wiring: a path at the layer's
width (the LEF's, or its non-default rule's) with half that width of
extension at each end, as regular wiring has by default; a via at its
point; a patch rectangle as a rectangle. The nets to route stay regular,
with the wiring they have.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings, setting  # noqa: E402
from eco_def import Def, DefError, connection_text, fail, lef_layers, rule_widths  # noqa: E402


def special_entry(net, widths, rules):
    lines = [f"    - {net.name} " + " ".join(connection_text(c) for c in net.connections) + "\n"]
    rule = rules.get(net.rule, {}) if net.rule else {}
    wires = []
    rects = []
    for kind, layer, taper, first, rest in net.wiring:
        if kind == "path":
            width = widths[layer] if taper or layer not in rule else rule[layer]
            if width % 2:
                raise DefError(f"net {net.name}: odd width {width} on {layer}")
            half = width // 2
            wires.append(f"{layer} {width} ( {first[0]} {first[1]} {half} ) ( {rest[0]} {rest[1]} {half} )")
        elif kind == "via":
            wires.append(f"{layer} 0 ( {first[0]} {first[1]} ) {rest}")
        else:
            x, y = first
            rects.append(f"{layer} ( {x + rest[0]} {y + rest[1]} ) ( {x + rest[2]} {y + rest[3]} )")
    for rect in rects:
        lines.append(f"      + RECT {rect}\n")
    for index, wire in enumerate(wires):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + wire + "\n")
    if net.use:
        lines.append(f"      + USE {net.use}\n")
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    parser.add_argument("--nets", required=True, help="file of the nets to route, one a line")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        widths, _cuts, _vias = lef_layers([setting(settings, "tech_lef")])
        design = Def(args.def_file)
        rules = rule_widths(design)
        routed = [design.key(line.strip()) for line in open(args.nets) if line.strip()]
        missing = [name for name in routed if name not in design.nets]
        if missing:
            raise DefError(f"nets to route missing from the DEF: {' '.join(missing[:5])}")

        held = []
        statements = 0
        for name in design.order:
            if name in routed:
                continue
            net = design.net(name)
            statements += len(net.wiring)
            held.extend(special_entry(net, widths, rules))
    except (DefError, OSError, KeyError) as error:
        fail(error)

    with open(args.out, "w") as out:
        out.writelines(design.head)
        out.write(f"SPECIALNETS {design.special_count + len(design.order) - len(routed)} ;\n")
        out.writelines(design.special)
        out.writelines(held)
        out.write("END SPECIALNETS\n")
        out.write(f"NETS {len(routed)} ;\n")
        for name in routed:
            out.writelines(design.nets[name])
        out.write("END NETS\n")
        out.writelines(design.tail)
    print(f"held {len(design.order) - len(routed)} nets ({statements} wiring statements) as special; "
          f"{len(routed)} nets left to route")


if __name__ == "__main__":
    main()
