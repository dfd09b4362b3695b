# ==============================================================================
# eco_splice.py : routed patch nets put into the patched DEF
# ==============================================================================
"""Take the wiring of the patch nets from the DEF that the held routing
wrote and put it into the patched DEF, in place of their entries there.

A patch net must come back with the connections it went in with, and with
wiring if it has two pins or more. It keeps every shape it had on the
frozen layers and gains none there. The held routing must not add vias to
the DEF's own list.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings, setting, tcl_list  # noqa: E402
from eco_def import (Def, DefError, def_vias, fail, lef_layers, statement_key,  # noqa: E402
                     statement_layers)


def names(path):
    return [line.strip() for line in open(path) if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True, help="DEF of the held routing")
    parser.add_argument("--nets", required=True, help="the routed nets, one a line")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    errors = []
    try:
        settings = read_settings(args.settings)
        frozen = set(tcl_list(setting(settings, "eco_metal_frozen")))
        _widths, _cuts, vias = lef_layers([setting(settings, "tech_lef")])
        patched = Def(args.patched)
        vias.update(def_vias(patched))
        routed_nets = [patched.key(name) for name in names(args.nets)]
        routed = Def(args.routed)
        if patched.section("VIAS") != routed.section("VIAS"):
            errors.append("the held routing changed the via list")

        changes = {}
        for name in routed_nets:
            if name not in routed.nets:
                errors.append(f"net {name} is missing from the routed DEF")
                continue
            before = patched.net(name)
            after = routed.net(name)
            if sorted(before.connections) != sorted(after.connections):
                errors.append(f"net {name} came back with other connections")
            if len(after.connections) > 1 and not after.wiring:
                errors.append(f"net {name} has {len(after.connections)} pins and no wiring")
            old = {statement_key(s): s for s in before.wiring}
            new = {statement_key(s): s for s in after.wiring}
            for key, statement in new.items():
                if key not in old and frozen & set(statement_layers(statement, vias)):
                    errors.append(f"net {name} gained {key} on a frozen layer")
            for key, statement in old.items():
                if key not in new and frozen & set(statement_layers(statement, vias)):
                    errors.append(f"net {name} lost {key} on a frozen layer")
            changes[name] = (len(set(new) - set(old)), len(set(old) - set(new)))
    except (DefError, OSError, KeyError) as error:
        fail(error)
    if errors:
        for error in errors[:20]:
            print(f"ERROR {error}", file=sys.stderr)
        sys.exit(1)

    with open(args.out, "w") as out:
        out.writelines(patched.head)
        out.write(f"SPECIALNETS {patched.special_count} ;\n")
        out.writelines(patched.special)
        out.write("END SPECIALNETS\n")
        out.write(f"NETS {len(patched.order)} ;\n")
        for name in patched.order:
            out.writelines(routed.nets[name] if name in changes else patched.nets[name])
        out.write("END NETS\n")
        out.writelines(patched.tail)
    print(f"spliced {len(changes)} nets into {args.out}")
    for name, (gained, lost) in sorted(changes.items()):
        print(f"  {name}: {gained} statements added, {lost} removed")


if __name__ == "__main__":
    main()
