#!/usr/bin/env python3
# ==============================================================================
# cell_models.py : kit cell models for every threshold flavour
# ==============================================================================
"""Write the kit's RVT cell models once for each flavour of a netlist.

The kit ships simulation models of its RVT cells only, while the netlist
also uses the LVT (_L) and SLVT (_SL) cells of identical function. The
output holds each kit model under the names of the flavours asked for,
leaving out the modules matched by --skip, which the testbench takes from
models of its own. The kit's guards keep its primitives to one copy.
"""

import argparse
import glob
import os
import re
import sys

KIT_FILES = ("asap7sc7p5t_*_RVT_*.v", "empty.v")
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b[^\n]*\n", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--flavours", default="R,L,SL")
    parser.add_argument("--skip", action="append", default=[], help="regular expression of module names")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    files = sorted(path for pattern in KIT_FILES for path in glob.glob(os.path.join(arguments.kit, pattern)))
    if len(files) < 6:
        print(f"cell_models: expected six model files in {arguments.kit}, found {len(files)}", file=sys.stderr)
        return 2
    skip = [re.compile(pattern + "$") for pattern in arguments.skip]

    written = 0
    skipped = 0
    parts = [f"// Written by tests/netlist/cell_models.py from {arguments.kit}\n"]
    for flavour in arguments.flavours.split(","):
        suffix = f"_ASAP7_75t_{flavour}"
        for path in files:
            with open(path) as handle:
                text = handle.read().replace("_ASAP7_75t_R", suffix)

            def keep(match):
                nonlocal written, skipped
                if any(pattern.match(match.group(1)) for pattern in skip):
                    skipped += 1
                    return ""
                written += 1
                return match.group(0)

            parts.append(MODULE.sub(keep, text))

    with open(arguments.output, "w") as handle:
        handle.write("".join(parts))
    print(f"cell_models: {written} cell models, {skipped} skipped, in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
