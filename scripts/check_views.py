#!/usr/bin/env python3
# ==============================================================================
# check_views.py : hand-off views against the finished layout
# ==============================================================================
"""Hold the block's hand-off views to the finished layout's DEF.

Exit 0 when every check passes, 1 on a failed check, 2 when a view can't be
read or understood.
"""

import argparse
import filecmp
import os
import re
import sys


class InputError(Exception):
    pass


class Findings:
    def __init__(self):
        self.failures = []

    def check(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures.append(text)


def listed(names, count=6):
    names = sorted(names)
    text = ", ".join(names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(str(error))


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

DEF_PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\w+)")
DEF_LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DEF_PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_def(path):
    """Die size in um and the pins, each with direction and shapes in um."""
    units = die = None
    pins = {}
    pin = shapes = None
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(str(error))
    with handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise InputError(f"{path}: DIEAREA is not a rectangle")
                die = numbers
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                match = DEF_PIN.match(line)
                if match:
                    pin = {"direction": match.group(2), "shapes": []}
                    shapes = []
                    pins[match.group(1)] = pin
                    continue
                if pin is None:
                    continue
                layer = DEF_LAYER.search(line)
                if layer:
                    shapes.append((layer.group(1), *(int(value) for value in layer.groups()[1:])))
                placed = DEF_PLACED.search(line)
                if placed:
                    x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
                    if orientation != "N":
                        raise InputError(f"{path}: pin orientation {orientation} is not read")
                    for name, x1, y1, x2, y2 in shapes:
                        pin["shapes"].append((name, x + x1, y + y1, x + x2, y + y2))
                    shapes = []
    if units is None or die is None or not pins:
        raise InputError(f"{path}: no units, die area or pins")
    for pin in pins.values():
        pin["shapes"] = sorted((layer, *(round(value / units, 4) for value in box))
                               for layer, *box in pin["shapes"])
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return {"size": (width, height), "pins": pins}


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lef(path, design):
    text = read_text(path)
    macro = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$",
                      text, re.S | re.M)
    if not macro:
        raise InputError(f"{path}: no MACRO {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    block = re.search(r"^\s*CLASS\s+BLOCK\s*;", body, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", match.group(2))
        shapes, layer = [], None
        for statement in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;",
                                     match.group(2)):
            if statement.group(1):
                layer = statement.group(1)
            else:
                shapes.append((layer, *(round(float(value), 4) for value in statement.groups()[1:])))
        pins[match.group(1)] = {"direction": direction.group(1) if direction else None,
                                "shapes": sorted(shapes)}
    if not size:
        raise InputError(f"{path}: MACRO {design} has no SIZE")
    return {"size": (float(size.group(1)), float(size.group(2))), "block": bool(block),
            "pins": pins, "obstructions": bool(re.search(r"^\s*OBS\s*$", body, re.M))}


def check_lef(lef, layout, findings):
    width, height = layout["size"]
    findings.check(abs(lef["size"][0] - width) < 1e-3 and abs(lef["size"][1] - height) < 1e-3,
                   f"LEF size {lef['size'][0]} by {lef['size'][1]} um, die {width} by {height} um")
    findings.check(lef["block"], "LEF macro is of class BLOCK")
    findings.check(lef["obstructions"], "LEF macro has obstructions")

    missing = set(layout["pins"]) - set(lef["pins"])
    extra = set(lef["pins"]) - set(layout["pins"])
    findings.check(not missing, f"LEF has every pin of the DEF ({len(missing)} missing"
                   + (f": {listed(missing)})" if missing else ")"))
    findings.check(not extra, f"LEF has no pin that the DEF lacks ({len(extra)} extra"
                   + (f": {listed(extra)})" if extra else ")"))

    common = set(layout["pins"]) & set(lef["pins"])
    turned = {name for name in common
              if lef["pins"][name]["direction"] != layout["pins"][name]["direction"]}
    findings.check(not turned, f"LEF pin directions match the DEF ({len(turned)} differ"
                   + (f": {listed(turned)})" if turned else ")"))

    # Supply pins are given as strap shapes in the DEF and merged in the
    # abstract, so only signal pins are compared shape by shape.
    signals = {name for name in common if layout["pins"][name]["direction"] != "INOUT"}
    moved = {name for name in signals if lef["pins"][name]["shapes"] != layout["pins"][name]["shapes"]}
    findings.check(not moved, f"LEF signal pin shapes match the DEF ({len(moved)} differ"
                   + (f": {listed(moved)})" if moved else ")"))


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            position += 1
            value = []
            while tokens[position] != ";":
                value.append(unquote(tokens[position]))
                position += 1
            position += 1
            parent.attributes[name] = " ".join(value)
            return
        if tokens[position] != "(":
            raise InputError(f"{path}: unexpected {tokens[position]!r} after {name}")
        position += 1
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(unquote(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, arguments)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.attributes.setdefault(name, arguments)

    root = Group("file", [])
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        raise InputError(f"{path}: Liberty ends inside a group")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise InputError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def table_values(group):
    values = group.attributes.get("values")
    if not values:
        raise InputError(f"table {group.kind} has no values")
    return [float(number) for row in values for number in row.split(",")]


def liberty_cell(path, design):
    library = parse_liberty(path)
    cells = library.find("cell")
    if len(cells) != 1 or cells[0].arguments != [design]:
        raise InputError(f"{path}: expected the single cell {design}")
    cell = cells[0]
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.arguments[0]] = pin
    for bus in cell.find("bus"):
        members = bus.find("pin")
        if not members:
            raise InputError(f"{path}: bus {bus.arguments[0]} lists no bit pins")
        for pin in members:
            pin.attributes.setdefault("direction", bus.attributes.get("direction"))
            pins[pin.arguments[0]] = pin
    return pins


def late_arcs(pins, timing_type):
    """{(pin, related clock): timing group} of the late arcs of one type."""
    arcs = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type") != timing_type:
                continue
            if "sdf_cond" in timing.attributes:
                continue
            arcs[(name, timing.attributes.get("related_pin", name))] = timing
    return arcs


def first_delay(timing):
    tables = timing.find("cell_rise") + timing.find("cell_fall")
    if not tables:
        raise InputError("arc without cell_rise or cell_fall")
    return min(table_values(table)[0] for table in tables)


def check_liberty(label, pins, layout, clocks, findings):
    ports = {name: pin for name, pin in layout["pins"].items() if pin["direction"] != "INOUT"}
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    findings.check(not missing, f"{label} Liberty has every signal port ({len(missing)} missing"
                   + (f": {listed(missing)})" if missing else ")"))
    findings.check(not extra, f"{label} Liberty has no port that the DEF lacks ({len(extra)} extra"
                   + (f": {listed(extra)})" if extra else ")"))

    turned = {name for name in set(ports) & set(pins)
              if pins[name].attributes.get("direction", "").upper() != ports[name]["direction"]}
    findings.check(not turned, f"{label} Liberty directions match the DEF ({len(turned)} differ"
                   + (f": {listed(turned)})" if turned else ")"))

    for clock in clocks:
        pin = pins.get(clock)
        findings.check(pin is not None and pin.attributes.get("clock") == "true",
                       f"{label} Liberty has clock pin {clock}")

    outputs = {name for name, pin in ports.items() if pin["direction"] == "OUTPUT"}
    timed = {name for name, _ in late_arcs(pins, "rising_edge")}
    untimed = outputs - timed
    findings.check(not untimed, f"{label} Liberty has a clock arc to every output ({len(untimed)} without"
                   + (f": {listed(untimed)})" if untimed else ")"))


def check_corners(slow_pins, fast_pins, clocks, findings):
    slow = late_arcs(slow_pins, "rising_edge")
    fast = late_arcs(fast_pins, "rising_edge")
    findings.check(bool(slow) and set(slow) == set(fast),
                   f"SS and FF have the same clock-to-output arcs ({len(slow)} and {len(fast)})")
    slower = {f"{pin} from {clock}" for (pin, clock) in set(slow) & set(fast)
              if first_delay(fast[(pin, clock)]) >= first_delay(slow[(pin, clock)])}
    findings.check(not slower, f"FF clock-to-output is faster than SS on every arc ({len(slower)} not faster"
                   + (f": {listed(slower)})" if slower else ")"))

    for clock in clocks:
        slow_tree = late_arcs({clock: slow_pins[clock]}, "max_clock_tree_path") if clock in slow_pins else {}
        fast_tree = late_arcs({clock: fast_pins[clock]}, "max_clock_tree_path") if clock in fast_pins else {}
        if len(slow_tree) != 1 or len(fast_tree) != 1:
            findings.check(False, f"SS and FF give the insertion delay of {clock}")
            continue
        slow_delay = first_delay(next(iter(slow_tree.values())))
        fast_delay = first_delay(next(iter(fast_tree.values())))
        findings.check(fast_delay < slow_delay,
                       f"FF insertion delay of {clock} is below SS ({fast_delay:.1f} and {slow_delay:.1f} ps)")


# ------------------------------------------------------------------------------
# SDC
# ------------------------------------------------------------------------------

def sdc_ports(text):
    names = set()
    for match in re.finditer(r"get_ports\s+(\{[^}]*\}|\S+?)\]", text):
        names.update(match.group(1).strip("{}").split())
    return names


def check_sdc(path, layout, clocks, findings):
    text = read_text(path)
    lines = text.splitlines()
    for clock in clocks:
        created = any(re.match(rf"create_clock\s+-name\s+{clock}\s", line) and f"{{{clock}}}" in line
                      for line in lines)
        findings.check(created, f"SDC creates {clock} on its port")
        propagated = any(line.startswith("set_propagated_clock") and f"{{{clock}}}" in line for line in lines)
        findings.check(propagated, f"SDC propagates {clock}")

    inputs = {name for name, pin in layout["pins"].items() if pin["direction"] == "INPUT"} - set(clocks)
    outputs = {name for name, pin in layout["pins"].items() if pin["direction"] == "OUTPUT"}
    delayed = sdc_ports("\n".join(line for line in lines if line.startswith("set_input_delay")))
    held = sdc_ports("\n".join(line for line in lines if line.startswith("set_case_analysis")))
    loose = inputs - delayed - held
    findings.check(not loose, f"SDC gives every input a delay or a constant ({len(loose)} without"
                   + (f": {listed(loose)})" if loose else ")"))
    delayed = sdc_ports("\n".join(line for line in lines if line.startswith("set_output_delay")))
    loose = outputs - delayed
    findings.check(not loose, f"SDC gives every output a delay ({len(loose)} without"
                   + (f": {listed(loose)})" if loose else ")"))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="top cell name")
    parser.add_argument("--def", dest="def_file", required=True, help="finished layout")
    parser.add_argument("--lef", required=True, help="LEF abstract")
    parser.add_argument("--slow", required=True, help="Liberty model at SS")
    parser.add_argument("--fast", required=True, help="Liberty model at FF")
    parser.add_argument("--sdc", required=True, help="integration SDC")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    parser.add_argument("--copy", nargs=2, action="append", default=[], metavar=("VIEW", "SOURCE"),
                        help="a view that must equal the flow's file")
    args = parser.parse_args()

    findings = Findings()
    try:
        layout = read_def(args.def_file)
        check_lef(read_lef(args.lef, args.design), layout, findings)
        slow_pins = liberty_cell(args.slow, args.design)
        fast_pins = liberty_cell(args.fast, args.design)
        check_liberty("SS", slow_pins, layout, args.clocks, findings)
        check_liberty("FF", fast_pins, layout, args.clocks, findings)
        check_corners(slow_pins, fast_pins, args.clocks, findings)
        check_sdc(args.sdc, layout, args.clocks, findings)
        for view, source in args.copy:
            same = (os.path.getsize(view) > 0 and filecmp.cmp(view, source, shallow=False))
            findings.check(same, f"{os.path.basename(view)} equals the finished layout's file")
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR  cannot check: {error}", file=sys.stderr)
        return 2

    if findings.failures:
        print(f"{len(findings.failures)} checks failed")
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
