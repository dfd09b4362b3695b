# ==============================================================================
# eco_diff.py : base and metal-only ECO layouts compared
# ==============================================================================
"""Compare the DEF of a metal-only ECO with its base and report the nets
rerouted and the layers touched.

The check fails where the ECO changed anything but the wiring and pins of
its own nets: the die, rows, tracks, vias, rules, pins, blockages, special
nets, or a component's master, place, orientation or status (renames of
the patch allowed for). It also fails where a net outside the given list
changed, and where a changed net touched a frozen layer.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings, setting, tcl_list  # noqa: E402
from eco_def import Def, DefError, def_vias, fail, lef_layers, statement_key, statement_layers  # noqa: E402

FIXED_SECTIONS = ["VIAS", "NONDEFAULTRULES", "PINS", "BLOCKAGES"]


def plain(name):
    return name.replace("\\", "")


def components(definition):
    placed = {}
    inside = False
    for line in definition.head:
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            words = line.split()
            if not words or words[0] != "-":
                raise DefError(f"{definition.path}: component line {line.strip()[:50]}")
            text = re.sub(r"\+ SOURCE \S+ ", "", " ".join(words[2:]))
            placed[plain(words[1])] = text
    return placed


def renames(paths):
    mapping = {}
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) == 3 and words[0] == "rename":
                old, new = (plain(word) for word in words[1:])
                first = next((base for base, now in mapping.items() if now == old), old)
                mapping[first] = new
    return mapping


def outline(definition):
    """Lines of the head outside the sections, such as the die and rows."""
    return [line for line in definition.head_without(FIXED_SECTIONS + ["COMPONENTS"])
            if not re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS)\b", line)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--patch", action="append", default=[], help="patch files, for renames")
    parser.add_argument("--nets", action="append", default=[],
                        help="files of the nets that the ECO may change, one a line")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    errors = []
    try:
        settings = read_settings(args.settings)
        frozen = set(tcl_list(setting(settings, "eco_metal_frozen")))
        _widths, _cuts, vias = lef_layers([setting(settings, "tech_lef")])
        base = Def(args.base)
        eco = Def(args.eco)
        vias.update(def_vias(base))
        allowed = set()
        for path in args.nets:
            allowed.update(eco.key(line.strip()) for line in open(path) if line.strip())
        mapping = renames(args.patch)

        # Everything but the nets
        if outline(base) != outline(eco):
            errors.append("the die, rows, tracks or grid differ")
        for name in FIXED_SECTIONS:
            if base.section(name) != eco.section(name):
                errors.append(f"section {name} differs")
        if base.special != eco.special:
            errors.append("the special nets differ")

        placed_base = components(base)
        placed_eco = components(eco)
        if len(placed_base) != len(placed_eco):
            errors.append(f"{len(placed_base)} components in the base, {len(placed_eco)} in the ECO")
        for name, place in placed_base.items():
            now = mapping.get(name, name)
            if now not in placed_eco:
                errors.append(f"component {name} is missing")
            elif placed_eco[now] != place:
                errors.append(f"component {name} changed: {place} -> {placed_eco[now]}")

        # Nets
        inverse = {new: old for old, new in mapping.items()}
        rows = []
        touched = {}
        for name in sorted(set(base.order) | set(eco.order)):
            if name not in eco.nets:
                errors.append(f"net {name} is missing")
                continue
            new = eco.net(name)
            connections = sorted((inverse.get(plain(inst), plain(inst)), pin) for inst, pin in new.connections)
            if name in base.nets:
                old = base.net(name)
                old_keys = {statement_key(s): s for s in old.wiring}
                reconnected = sorted((plain(inst), pin) for inst, pin in old.connections) != connections
            else:
                old_keys = {}
                reconnected = True
            new_keys = {statement_key(s): s for s in new.wiring}
            if not reconnected and old_keys.keys() == new_keys.keys():
                continue
            gone = [old_keys[key] for key in old_keys.keys() - new_keys.keys()]
            came = [new_keys[key] for key in new_keys.keys() - old_keys.keys()]
            layers = set()
            for statement in gone + came:
                layers.update(statement_layers(statement, vias))
            for layer in layers:
                touched[layer] = touched.get(layer, 0) + 1
            kind = "new" if name not in base.nets else ("reconnected" if reconnected else "rerouted")
            rows.append((name, kind, len(gone), len(came), sorted(layers)))
            if name not in allowed:
                errors.append(f"net {name} changed but is no patch net")
            if layers & frozen:
                errors.append(f"net {name} changed on frozen layers {' '.join(sorted(layers & frozen))}")
    except (DefError, OSError, KeyError) as error:
        fail(error)

    order = {layer: index for index, layer in enumerate(
        ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"])}
    with open(args.out, "w") as out:
        out.write(f"base        {args.base}\n")
        out.write(f"eco         {args.eco}\n")
        out.write(f"components  {len(placed_eco)}, {len(mapping)} renamed\n")
        out.write(f"nets        {len(rows)} changed of {len(eco.order)}\n")
        out.write("layers      " + " ".join(f"{layer}:{touched[layer]}" for layer in
                                           sorted(touched, key=lambda layer: order.get(layer, 99))) + "\n")
        out.write(f"frozen      {' '.join(sorted(frozen, key=lambda layer: order.get(layer, 99)))}: "
                  f"{'changed' if any(layer in frozen for layer in touched) else 'unchanged'}\n\n")
        out.write(f"{'net':40} {'change':12} {'removed':>7} {'added':>7}  layers\n")
        for name, kind, gone, came, layers in rows:
            out.write(f"{name:40} {kind:12} {gone:7d} {came:7d}  {' '.join(layers)}\n")
        for error in errors:
            out.write(f"ERROR {error}\n")
    print(f"{len(rows)} nets changed; layers touched: "
          + " ".join(sorted(touched, key=lambda layer: order.get(layer, 99))))
    if errors:
        for error in errors[:20]:
            print(f"ERROR {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
