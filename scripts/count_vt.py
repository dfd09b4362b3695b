#!/usr/bin/env python3
# ==============================================================================
# count_vt.py : threshold-voltage mix of a netlist or layout
# ==============================================================================
"""Count the cells of a Verilog netlist or a DEF by threshold voltage.

The ASAP7 cell names end in _ASAP7_75t_L (LVT), _SL (SLVT) or _R (RVT).
Taps, fill and decap cells are left out, and so are macros. With --limit the
script exits 1 when the SLVT share of any file is over the limit, and 2 when
a file holds no cells it can read.
"""

import argparse
import collections
import re
import sys

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def masters_of_verilog(lines):
    for line in lines:
        match = VERILOG_INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            yield match.group(1)


def masters_of_def(lines):
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            return
        if inside:
            match = DEF_COMPONENT.match(line)
            if match:
                yield match.group(2)


def count(path):
    with open(path) as handle:
        lines = handle.readlines()
    masters = masters_of_def(lines) if path.endswith(".def") else masters_of_verilog(lines)
    counts = collections.Counter()
    others = 0
    for master in masters:
        if PHYSICAL.match(master):
            continue
        match = CELL.search(master)
        if match:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            others += 1
    return counts, others


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+", help="Verilog netlists or DEF files")
    parser.add_argument("--limit", type=float, help="largest SLVT share, as a fraction")
    args = parser.parse_args()

    status = 0
    for path in args.files:
        counts, others = count(path)
        total = sum(counts.values())
        if total == 0:
            print(f"{path}: no standard cells found", file=sys.stderr)
            return 2
        print(f"{path}")
        print(f"  {'flavour':8s} {'cells':>8s} {'share':>7s}")
        for flavour in ("LVT", "SLVT", "RVT"):
            print(f"  {flavour:8s} {counts[flavour]:8d} {counts[flavour] / total:7.1%}")
        print(f"  {'total':8s} {total:8d}")
        print(f"  {'macros':8s} {others:8d}")
        share = counts["SLVT"] / total
        if args.limit is not None and share > args.limit:
            print(f"  SLVT share {share:.1%} is over the limit of {args.limit:.0%}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
