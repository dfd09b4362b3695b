#!/usr/bin/env python3
# ==============================================================================
# layout_measures.py : clock latency, Vt mix and utilization of a layout
# ==============================================================================
"""Sum up the clock latency, threshold-voltage mix and utilization of a layout.

Exit 0 when every figure is measured and within its limit, 1 when the SLVT
share is over the limit, 2 when a figure can't be measured.
"""

import argparse
import csv
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import InputError, read_settings, setting, tcl_list  # noqa: E402
from count_vt import count  # noqa: E402

PIN_HEADER = ["clock", "kind", "pin", "early", "late"]
AREA_HEADER = ["item", "instances", "area"]
AREA_ITEMS = ["core", "macros", "cells", "fill"]


def read_csv(path, header):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise InputError(str(error))
    if not rows or rows[0] != header:
        raise InputError(f"{path}: header is not {','.join(header)}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            raise InputError(f"{path}, line {number}: {len(row)} fields, {len(header)} expected")
    return rows[1:]


# ------------------------------------------------------------------------------
# Clock latency
# ------------------------------------------------------------------------------

def read_pins(path, clocks):
    """{clock: [(late, early, kind, pin)]} and the pins without an arrival."""
    found = {clock: [] for clock in clocks}
    unmeasured = []
    for clock, kind, pin, early, late in read_csv(path, PIN_HEADER):
        if kind not in ("register", "sram"):
            raise InputError(f"{path}: pin kind {kind!r}")
        if clock == "none" or early == "none" or late == "none":
            unmeasured.append(f"{pin} ({clock})")
            continue
        if clock not in found:
            raise InputError(f"{path}: {pin} is on clock {clock}, which is not measured")
        try:
            found[clock].append((float(late), float(early), kind, pin))
        except ValueError:
            raise InputError(f"{path}: arrival of {pin} is not a number")
    return found, unmeasured


def latency_figures(pins):
    pins = sorted(pins)
    lates = [entry[0] for entry in pins]
    registers = [entry[0] for entry in pins if entry[2] == "register"]
    return {
        "pins": len(pins),
        "srams": len(pins) - len(registers),
        "register_skew": registers[-1] - registers[0] if registers else 0.0,
        "min": lates[0],
        "max": lates[-1],
        "mean": statistics.fmean(lates),
        "skew": lates[-1] - lates[0],
        "earliest": pins[:3],
        "latest": pins[::-1][:3],
    }


# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------

def read_area(path):
    rows = read_csv(path, AREA_HEADER)
    area = {}
    for item, instances, value in rows:
        area[item] = (int(instances) if instances else None, float(value))
    if sorted(area) != sorted(AREA_ITEMS):
        raise InputError(f"{path}: items {sorted(area)}, expected {sorted(AREA_ITEMS)}")
    if area["core"][1] <= area["macros"][1]:
        raise InputError(f"{path}: macros fill the whole core")
    return area


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def write_report(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="layout folder, named in the report")
    parser.add_argument("--measure-dir", required=True, help="per-corner pin and area files")
    parser.add_argument("--corners", nargs="+", required=True, help="corners measured")
    parser.add_argument("--clocks", nargs="+", required=True, help="clocks measured")
    parser.add_argument("--def", dest="def_file", required=True, help="finished layout")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--text", required=True, help="text report")
    parser.add_argument("--csv", required=True, help="figures")
    args = parser.parse_args()

    # A stale report must never stand for this run.
    for path in (args.text, args.csv):
        if os.path.exists(path):
            os.remove(path)

    lines = [f"Layout measures of {args.layout}", ""]
    figures = []
    try:
        settings = read_settings(args.settings)
        limit = float(setting(settings, "slvt_limit"))
        tags = tcl_list(setting(settings, "corner_tags"))
        corners = dict(zip(tags[0::2], tags[1::2]))
        left_out = set(corners) - set(args.corners)
        if left_out:
            raise InputError(f"corners {sorted(left_out)} are not measured")
        unknown = set(args.corners) - set(corners)
        if unknown:
            raise InputError(f"corners {sorted(unknown)} are not in the settings")

        latency = {}
        unmeasured = []
        areas = {}
        for corner in args.corners:
            found, missing = read_pins(os.path.join(args.measure_dir, f"{corner}_pins.csv"), args.clocks)
            unmeasured += [f"{corner}: {pin}" for pin in missing]
            for clock, pins in found.items():
                if not pins:
                    raise InputError(f"{corner}: no clock pins found on {clock}")
                latency[(corner, clock)] = latency_figures(pins)
            areas[corner] = read_area(os.path.join(args.measure_dir, f"{corner}_area.csv"))
        if unmeasured:
            raise InputError(f"{len(unmeasured)} clock pins have no propagated rising-edge arrival, "
                             f"such as {', '.join(unmeasured[:5])}")
        area = areas[args.corners[0]]
        if any(other != area for other in areas.values()):
            raise InputError("the corners read different areas, so not one layout")
        for corner in args.corners:
            srams = sum(latency[(corner, clock)]["srams"] for clock in args.clocks)
            if srams != area["macros"][0]:
                raise InputError(f"{corner}: {srams} SRAM clock pins for {area['macros'][0]} macros")

        vt, _ = count(args.def_file)
        cells = sum(vt.values())
        if cells == 0:
            raise InputError(f"{args.def_file}: no standard cells found")
    except (InputError, OSError, ValueError) as error:
        lines.append(f"FAIL  cannot measure: {error}")
        write_report(args.text, lines)
        return 2

    # Clock latency
    lines += ["Clock latency at every register and SRAM clock pin: the late arrival of the",
              "rising edge, as the flow times the layout but without derates (ps). Skew is",
              "the latest less the earliest pin, over all pins and over registers alone.", ""]
    lines.append(f"{'corner':8s} {'clock':9s} {'pins':>6s} {'SRAMs':>6s} {'min':>7s} {'max':>7s} "
                 f"{'mean':>7s} {'skew':>7s} {'registers':>10s}")
    for corner in args.corners:
        for clock in args.clocks:
            item = latency[(corner, clock)]
            lines.append(f"{corner:8s} {clock:9s} {item['pins']:6d} {item['srams']:6d} {item['min']:7.1f} "
                         f"{item['max']:7.1f} {item['mean']:7.1f} {item['skew']:7.1f} {item['register_skew']:10.1f}")
            figures += [
                (corner, clock, "clock_pins", item["pins"], "", ""),
                (corner, clock, "sram_clock_pins", item["srams"], "", ""),
                (corner, clock, "latency_min", f"{item['min']:.3f}", "ps", item["earliest"][0][3]),
                (corner, clock, "latency_max", f"{item['max']:.3f}", "ps", item["latest"][0][3]),
                (corner, clock, "latency_mean", f"{item['mean']:.3f}", "ps", ""),
                (corner, clock, "skew", f"{item['skew']:.3f}", "ps", ""),
                (corner, clock, "register_skew", f"{item['register_skew']:.3f}", "ps", ""),
            ]
    lines += ["", "Earliest and latest pins (ps)", ""]
    for corner in args.corners:
        for clock in args.clocks:
            item = latency[(corner, clock)]
            for side in ("earliest", "latest"):
                for late, _, kind, pin in item[side]:
                    lines.append(f"{corner:8s} {clock:9s} {side:9s} {late:7.1f}  {pin} ({kind})")

    # Threshold voltage
    share = vt["SLVT"] / cells
    lines += ["", "Threshold voltage of the standard cells, without taps, fill and decap", ""]
    lines.append(f"{'flavour':8s} {'cells':>8s} {'share':>7s}")
    for flavour in ("LVT", "SLVT", "RVT"):
        lines.append(f"{flavour:8s} {vt[flavour]:8d} {vt[flavour] / cells:7.1%}")
        figures.append(("all", "", f"{flavour.lower()}_cells", vt[flavour], "", ""))
    lines.append(f"{'total':8s} {cells:8d}")
    figures.append(("all", "", "slvt_share", f"{share:.4f}", "", ""))

    # Utilization
    core = area["core"][1]
    macro_count, macro_area = area["macros"]
    cell_count, cell_area = area["cells"]
    whole = (cell_area + macro_area) / core
    free = cell_area / (core - macro_area)
    lines += ["", "Utilization; standard cells include taps and leave out fill and decap", ""]
    lines += [f"{'core area':32s} {core:10.1f} um2",
              f"{'macros':32s} {macro_area:10.1f} um2 ({macro_count})",
              f"{'standard cells':32s} {cell_area:10.1f} um2 ({cell_count})",
              f"{'cells and macros over the core':32s} {whole:10.1%}",
              f"{'cells over the core less macros':32s} {free:10.1%}"]
    figures += [
        ("all", "", "core_area", f"{core:.3f}", "um2", ""),
        ("all", "", "macro_area", f"{macro_area:.3f}", "um2", ""),
        ("all", "", "cell_area", f"{cell_area:.3f}", "um2", ""),
        ("all", "", "utilization_core", f"{whole:.4f}", "", ""),
        ("all", "", "utilization_free", f"{free:.4f}", "", ""),
    ]

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["corner", "clock", "figure", "value", "unit", "pin"])
        writer.writerows(figures)

    lines.append("")
    if share > limit:
        lines.append(f"FAIL  SLVT share {share:.1%} is over the limit of {limit:.0%}")
        write_report(args.text, lines)
        return 1
    lines.append(f"PASS  SLVT share {share:.1%} is within the limit of {limit:.0%}")
    write_report(args.text, lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
