#!/usr/bin/env python3
# ==============================================================================
# layout_measures.py : clock latency, port registers, pins and area of a layout
# ==============================================================================
"""Sum up the clock latency, port registers, pins, Vt mix and utilization of a layout.

Exit 0 when every figure is measured and within its limit, 1 when the SLVT
share is over the limit, 2 when a figure can't be measured.
"""

import argparse
import csv
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import InputError, read_settings, setting, tcl_list  # noqa: E402
from count_vt import count  # noqa: E402
import spares as spare_rule  # noqa: E402

PIN_HEADER = ["clock", "kind", "pin", "early", "late"]
PORT_HEADER = ["group", "direction", "port", "register"]
AREA_HEADER = ["item", "instances", "area"]
AREA_ITEMS = ["core", "macros", "cells", "fill"]

PORT_GROUPS = ["soft_input", "decoded_output", "register_port", "resets", "scan_chains"]
HELD_GROUP = "held"
# In the order of a box's coordinates: x and y low, then high
EDGES = ["west", "south", "east", "north"]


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

def read_pins(path, clocks, rule):
    """{clock: [(late, early, kind, pin)]}, the pins without an arrival and
    the clock pins of free spare flops, which are left out."""
    found = {clock: [] for clock in clocks}
    unmeasured = []
    spares = []
    for clock, kind, pin, early, late in read_csv(path, PIN_HEADER):
        if kind == "spare":
            if (clock, early, late) != ("none", "none", "none") or not rule.is_spare(pin.rsplit("/", 1)[0]):
                raise InputError(f"{path}: {pin} is written as a free spare flop, but is none")
            spares.append(pin)
            continue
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
    return found, unmeasured, spares


def latency_figures(pins):
    pins = sorted(pins)
    lates = [entry[0] for entry in pins]
    registers = [entry[0] for entry in pins if entry[2] == "register"]
    middles = [(entry[0] + entry[1]) / 2 for entry in pins if entry[2] == "register"]
    return {
        "pins": len(pins),
        "srams": len(pins) - len(registers),
        "register_skew": registers[-1] - registers[0] if registers else 0.0,
        "reference": statistics.fmean(middles) if middles else None,
        "min": lates[0],
        "max": lates[-1],
        "mean": statistics.fmean(lates),
        "skew": lates[-1] - lates[0],
        "earliest": pins[:3],
        "latest": pins[::-1][:3],
    }


# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

def read_ports(path):
    """{port: (group, direction, [register clock pins])}"""
    ports = {}
    for group, direction, port, register in read_csv(path, PORT_HEADER):
        if direction not in ("input", "output"):
            raise InputError(f"{path}: {port} has direction {direction!r}")
        entry = ports.setdefault(port, (group, direction, []))
        if entry[:2] != (group, direction):
            raise InputError(f"{path}: {port} is listed in two groups or directions")
        if register != "none":
            entry[2].append(register)
    return ports


def port_registers(ports, arrivals):
    """{(group, direction, clock): {"ports": set, "registers": {pin: (early, late)}}}"""
    problems = []
    groups = {}
    for port, (group, direction, registers) in sorted(ports.items()):
        if group == "none":
            problems.append(f"{port} is in no port group")
        elif group == HELD_GROUP and registers:
            problems.append(f"{port} should be held by case analysis but reaches {registers[0]}")
        elif group != HELD_GROUP and not registers:
            problems.append(f"{port} reaches no register")
        for register in registers:
            if register not in arrivals:
                problems.append(f"{register} behind {port} is not a measured clock pin")
                continue
            clock, early, late = arrivals[register]
            item = groups.setdefault((group, direction, clock), {"ports": set(), "registers": {}})
            item["ports"].add(port)
            item["registers"][register] = (early, late)
    if problems:
        raise InputError(f"{len(problems)} port problems, such as {'; '.join(problems[:3])}")
    return groups


def group_order(key):
    group, direction, clock = key
    rank = PORT_GROUPS.index(group) if group in PORT_GROUPS else len(PORT_GROUPS)
    return (rank, group, direction != "input", clock)


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def read_def_pins(path):
    """Die box and {pin: (direction, layer, box)} of the signal pins, in um."""
    scale = None
    die = None
    entries = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                if line.lstrip().startswith("- "):
                    entries.append(line)
                elif entries:
                    entries[-1] += line
    if scale is None or die is None or len(die) != 4:
        raise InputError(f"{path}: no units or die area")
    if not entries:
        raise InputError(f"{path}: no PINS section")

    pins = {}
    for entry in entries:
        name = re.match(r"\s*-\s+(\S+)", entry).group(1)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not direction or len(layers) != 1 or not place:
            raise InputError(f"{path}: pin {name} is not one placed shape with a direction")
        if place.group(3) != "N":
            raise InputError(f"{path}: pin {name} is placed {place.group(3)}, only N is read")
        layer, *offsets = layers[0]
        x, y = int(place.group(1)), int(place.group(2))
        box = [x + int(offsets[0]), y + int(offsets[1]), x + int(offsets[2]), y + int(offsets[3])]
        pins[name.replace("\\", "")] = (direction.group(1).lower(), layer, [value / scale for value in box])
    return [value / scale for value in die], pins


def pin_edge(box, die):
    for index, edge in enumerate(EDGES):
        if abs(box[index] - die[index]) < 1e-6:
            return edge
    return None


def pin_groups(die, pins):
    """[(edge, low, high, name, directions, bits, layers)] by bus and edge"""
    groups = {}
    for name, (direction, layer, box) in pins.items():
        edge = pin_edge(box, die)
        if edge is None:
            raise InputError(f"pin {name} does not touch the die edge")
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        key = (re.sub(r"\[\d+\]$", "", name), edge)
        item = groups.setdefault(key, {"directions": set(), "layers": set(), "positions": []})
        item["directions"].add(direction)
        item["layers"].add(layer)
        item["positions"].append(along)
    rows = []
    for (name, edge), item in groups.items():
        rows.append((edge, min(item["positions"]), max(item["positions"]), name,
                     "/".join(sorted(item["directions"])), len(item["positions"]),
                     " ".join(sorted(item["layers"]))))
    return sorted(rows, key=lambda row: (EDGES.index(row[0]), row[1], row[3]))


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
        rule = spare_rule.read_rule(args.settings)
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
        arrivals = {}
        ports = {}
        spares = {}
        for corner in args.corners:
            found, missing, spares[corner] = read_pins(os.path.join(args.measure_dir, f"{corner}_pins.csv"),
                                                       args.clocks, rule)
            unmeasured += [f"{corner}: {pin}" for pin in missing]
            for clock, pins in found.items():
                if not pins:
                    raise InputError(f"{corner}: no clock pins found on {clock}")
                latency[(corner, clock)] = latency_figures(pins)
                if latency[(corner, clock)]["reference"] is None:
                    raise InputError(f"{corner}: {clock} clocks no register")
                for late, early, _, pin in pins:
                    arrivals.setdefault(corner, {})[pin] = (clock, early, late)
            ports[corner] = read_ports(os.path.join(args.measure_dir, f"{corner}_ports.csv"))
            areas[corner] = read_area(os.path.join(args.measure_dir, f"{corner}_area.csv"))
        if unmeasured:
            raise InputError(f"{len(unmeasured)} clock pins have no propagated rising-edge arrival, "
                             f"such as {', '.join(unmeasured[:5])}")
        spare_pins = sorted(spares[args.corners[0]])
        if any(sorted(other) != spare_pins for other in spares.values()):
            raise InputError("the corners found different free spare flops, so not one layout")

        # Port registers
        first = ports[args.corners[0]]
        if any(other != first for other in ports.values()):
            raise InputError("the corners found different port registers, so not one layout")
        die, def_pins = read_def_pins(args.def_file)
        signal_ports = set(def_pins) - set(args.clocks)
        if set(first) != signal_ports:
            left_out = sorted(signal_ports - set(first))
            extra = sorted(set(first) - signal_ports)
            raise InputError(f"ports measured and ports of the DEF differ: not measured {left_out[:5]}, "
                             f"not in the DEF {extra[:5]}")
        for port, (_, direction, _) in first.items():
            if def_pins[port][0] != direction:
                raise InputError(f"{port} is an {direction} in the measure and an {def_pins[port][0]} in the DEF")
        registers = {}
        for corner in args.corners:
            try:
                registers[corner] = port_registers(ports[corner], arrivals[corner])
            except InputError as error:
                raise InputError(f"{corner}: {error}")
        edges = pin_groups(die, def_pins)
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
    except (InputError, spare_rule.SpareError, OSError, ValueError) as error:
        lines.append(f"FAIL  cannot measure: {error}")
        write_report(args.text, lines)
        return 2

    # Clock latency
    lines += ["Clock latency at every register and SRAM clock pin: the late arrival of the",
              "rising edge, as the flow times the layout but without derates (ps). Skew is",
              "the latest less the earliest pin, over all pins and over registers alone.",
              "The reference is the mean arrival at the registers, midway between early and",
              "late, from which the port budgets count. Free spare flops, whose clock pins",
              f"are tied, are left out ({len(spare_pins)}).", ""]
    lines.append(f"{'corner':8s} {'clock':9s} {'pins':>6s} {'SRAMs':>6s} {'min':>7s} {'max':>7s} "
                 f"{'mean':>7s} {'skew':>7s} {'registers':>10s} {'reference':>10s}")
    for corner in args.corners:
        for clock in args.clocks:
            item = latency[(corner, clock)]
            lines.append(f"{corner:8s} {clock:9s} {item['pins']:6d} {item['srams']:6d} {item['min']:7.1f} "
                         f"{item['max']:7.1f} {item['mean']:7.1f} {item['skew']:7.1f} {item['register_skew']:10.1f} "
                         f"{item['reference']:10.1f}")
            figures += [
                (corner, clock, "reference_arrival", f"{item['reference']:.3f}", "ps", ""),
                (corner, clock, "clock_pins", item["pins"], "", ""),
                (corner, clock, "sram_clock_pins", item["srams"], "", ""),
                (corner, clock, "latency_min", f"{item['min']:.3f}", "ps", item["earliest"][0][3]),
                (corner, clock, "latency_max", f"{item['max']:.3f}", "ps", item["latest"][0][3]),
                (corner, clock, "latency_mean", f"{item['mean']:.3f}", "ps", ""),
                (corner, clock, "skew", f"{item['skew']:.3f}", "ps", ""),
                (corner, clock, "register_skew", f"{item['register_skew']:.3f}", "ps", ""),
            ]
    figures.append(("all", "", "free_spare_flops", len(spare_pins), "", ""))
    lines += ["", "Earliest and latest pins (ps)", ""]
    for corner in args.corners:
        for clock in args.clocks:
            item = latency[(corner, clock)]
            for side in ("earliest", "latest"):
                for late, _, kind, pin in item[side]:
                    lines.append(f"{corner:8s} {clock:9s} {side:9s} {late:7.1f}  {pin} ({kind})")

    # Port registers
    lines += ["", "Clock arrival at the port registers: the first register behind each input",
              "port and the last before each output port (ps). Min is the earliest early",
              "arrival, max the latest late one, and mean and offset are taken midway",
              "between them, the offset against the clock's reference.", ""]
    lines.append(f"{'corner':8s} {'group':15s} {'dir':6s} {'clock':9s} {'ports':>5s} {'regs':>5s} "
                 f"{'min':>7s} {'mean':>7s} {'max':>7s} {'offset':>7s}")
    for corner in args.corners:
        for key in sorted(registers[corner], key=group_order):
            group, direction, clock = key
            item = registers[corner][key]
            times = list(item["registers"].values())
            low = min(early for early, _ in times)
            high = max(late for _, late in times)
            mean = statistics.fmean((early + late) / 2 for early, late in times)
            offset = mean - latency[(corner, clock)]["reference"]
            lines.append(f"{corner:8s} {group:15s} {'in' if direction == 'input' else 'out':6s} {clock:9s} {len(item['ports']):5d} "
                         f"{len(times):5d} {low:7.1f} {mean:7.1f} {high:7.1f} {offset:+7.1f}")
            stem = f"port_{group}_{direction}"
            figures += [
                (corner, clock, f"{stem}_registers", len(times), "", ""),
                (corner, clock, f"{stem}_min", f"{low:.3f}", "ps", ""),
                (corner, clock, f"{stem}_mean", f"{mean:.3f}", "ps", ""),
                (corner, clock, f"{stem}_max", f"{high:.3f}", "ps", ""),
                (corner, clock, f"{stem}_offset", f"{offset:.3f}", "ps", ""),
            ]
    held = sorted(port for port, (group, _, _) in first.items() if group == HELD_GROUP)
    lines.append(f"Held by case analysis, no register: {', '.join(held) if held else 'none'}")

    # Pins
    lines += ["", f"Signal pins by edge, from the DEF; die {die[2] - die[0]:.2f} by {die[3] - die[1]:.2f} um.",
              "From and to are the first and last pin centres along the edge (um),",
              "x on the south and north edges and y on the west and east edges.", ""]
    lines.append(f"{'edge':6s} {'pins':14s} {'direction':13s} {'bits':>4s} {'layers':8s} {'from':>8s} {'to':>8s}")
    for edge, low, high, name, directions, bits, layers in edges:
        lines.append(f"{edge:6s} {name:14s} {directions:13s} {bits:4d} {layers:8s} {low:8.3f} {high:8.3f}")
        figures += [
            ("all", "", f"pins_{name}_{edge}_from", f"{low:.3f}", "um", ""),
            ("all", "", f"pins_{name}_{edge}_to", f"{high:.3f}", "um", ""),
        ]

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
