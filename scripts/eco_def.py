# ==============================================================================
# eco_def.py : DEF sections, nets and wiring for the metal-only ECO
# ==============================================================================
"""DEF reading shared by the metal-only ECO scripts.

A DEF is kept as text: the lines ahead of SPECIALNETS, the special nets as
written, the regular nets one entry each, and the lines after NETS. Net
entries are parsed only when asked for. Wiring is read as the statements
that the layout tool writes (a path of two points, a via at a point or a
patch rectangle at a point) and anything else stops the script, so that a
DEF of another form is never half read.
"""

import re
import sys


class DefError(Exception):
    pass


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Sections
# ------------------------------------------------------------------------------


class Def:
    def __init__(self, path):
        self.path = path
        self.head = []
        self.special_count_line = None
        self.special = []
        self.nets = {}
        self.order = []
        self.tail = []
        self._read()

    def _read(self):
        with open(self.path) as text:
            lines = text.readlines()
        index = 0
        while index < len(lines) and not lines[index].startswith("SPECIALNETS "):
            self.head.append(lines[index])
            index += 1
        if index == len(lines):
            raise DefError(f"{self.path}: no SPECIALNETS section")
        self.special_count = int(lines[index].split()[1])
        index += 1
        while not lines[index].startswith("END SPECIALNETS"):
            self.special.append(lines[index])
            index += 1
        index += 1
        if not lines[index].startswith("NETS "):
            raise DefError(f"{self.path}: NETS does not follow SPECIALNETS")
        count = int(lines[index].split()[1])
        index += 1
        entry = []
        while not lines[index].startswith("END NETS"):
            line = lines[index]
            entry.append(line)
            if line.rstrip().endswith(";"):
                name = entry[0].split()[1]
                if entry[0].split()[0] != "-":
                    raise DefError(f"{self.path}: net entry starts with {entry[0].strip()[:40]}")
                self.nets[name] = entry
                self.order.append(name)
                entry = []
            index += 1
        if entry:
            raise DefError(f"{self.path}: unfinished net entry {entry[0].strip()[:40]}")
        if count != len(self.order):
            raise DefError(f"{self.path}: NETS says {count}, holds {len(self.order)}")
        self.tail = lines[index + 1:]
        if not any(line.startswith("END DESIGN") for line in self.tail):
            raise DefError(f"{self.path}: no END DESIGN")
        self.plain = {name.replace("\\", ""): name for name in self.order}

    def key(self, name):
        """The DEF's name of a net given as the database writes it."""
        return name if name in self.nets else self.plain.get(name.replace("\\", ""), name)

    def section(self, name):
        """Lines of a section of the head, from its opening to its END line."""
        start = None
        for index, line in enumerate(self.head):
            if start is None and re.match(rf"{name}\b", line):
                start = index
            elif start is not None and line.startswith(f"END {name}"):
                return self.head[start:index + 1]
        return []

    def head_without(self, names):
        """The head less the named sections."""
        kept = []
        skipping = None
        for line in self.head:
            if skipping:
                if line.startswith(f"END {skipping}"):
                    skipping = None
                continue
            word = line.split()[0] if line.split() else ""
            if word in names:
                skipping = word
                continue
            kept.append(line)
        return kept

    def net(self, name):
        return parse_net(self.nets[name])


# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------


class Net:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.use = None
        self.rule = None
        self.options = []
        self.wiring = []


def tokens_of(lines):
    return " ".join(line.strip() for line in lines).split()


def parse_net(lines):
    tokens = tokens_of(lines)
    if tokens[0] != "-" or tokens[-1] != ";":
        raise DefError(f"net entry {' '.join(tokens[:4])} is not closed")
    net = Net(tokens[1])
    position = 2
    end = len(tokens) - 1
    while position < end and tokens[position] == "(":
        close = tokens.index(")", position)
        net.connections.append(tuple(tokens[position + 1:close]))
        position = close + 1
    while position < end:
        if tokens[position] != "+":
            raise DefError(f"net {net.name}: unexpected {tokens[position]}")
        keyword = tokens[position + 1]
        if keyword == "USE":
            net.use = tokens[position + 2]
            position += 3
        elif keyword == "NONDEFAULTRULE":
            net.rule = tokens[position + 2]
            position += 3
        elif keyword in ("SOURCE", "WEIGHT"):
            net.options.append((keyword, tokens[position + 2]))
            position += 3
        elif keyword == "ROUTED":
            position = parse_wiring(net, tokens, position + 2, end)
        else:
            raise DefError(f"net {net.name}: option + {keyword} is not read")
    return net


def point(tokens, position, last):
    if tokens[position] != "(" or tokens[position + 3] != ")":
        raise DefError(f"point expected at {' '.join(tokens[position:position + 4])}")
    x = tokens[position + 1]
    y = tokens[position + 2]
    x = last[0] if x == "*" else int(x)
    y = last[1] if y == "*" else int(y)
    return (x, y), position + 4


def parse_wiring(net, tokens, position, end):
    """Statements of a ROUTED wiring, each one of:
    ('path', layer, taper, (x1, y1), (x2, y2))
    ('via', layer, taper, (x, y), via)
    ('rect', layer, taper, (x, y), (dx1, dy1, dx2, dy2))"""
    while True:
        layer = tokens[position]
        position += 1
        taper = False
        if tokens[position] == "TAPER":
            taper = True
            position += 1
        first, position = point(tokens, position, None)
        word = tokens[position]
        if word == "(":
            second, position = point(tokens, position, first)
            if tokens[position] not in ("NEW", ";", "+"):
                raise DefError(f"net {net.name}: path goes on with {tokens[position]}")
            net.wiring.append(("path", layer, taper, first, second))
        elif word == "RECT":
            if tokens[position + 1] != "(" or tokens[position + 6] != ")":
                raise DefError(f"net {net.name}: bad RECT")
            offsets = tuple(int(value) for value in tokens[position + 2:position + 6])
            net.wiring.append(("rect", layer, taper, first, offsets))
            position += 7
        elif word in ("NEW", ";", "+") or word.startswith("MASK") or word == "VIRTUAL":
            raise DefError(f"net {net.name}: lone point or {word} in wiring")
        else:
            net.wiring.append(("via", layer, taper, first, word))
            position += 1
        if position >= end or tokens[position] != "NEW":
            return position
        position += 1


def connection_text(connection):
    return "( " + " ".join(connection) + " )"


# ------------------------------------------------------------------------------
# Layers and vias
# ------------------------------------------------------------------------------


def lef_layers(paths, units=1000):
    """Routing layer widths in database units, cut layers, and the layers of
    each via, from LEF files."""
    widths = {}
    cuts = []
    vias = {}
    for path in paths:
        layer = None
        kind = None
        via = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and via is None:
                    layer = words[1]
                    kind = None
                elif words[0] == "LAYER" and via is not None:
                    vias[via].append(words[1])
                elif words[0] == "TYPE" and layer:
                    kind = words[1]
                    if kind == "CUT":
                        cuts.append(layer)
                elif words[0] == "WIDTH" and layer and kind == "ROUTING" and layer not in widths:
                    widths[layer] = round(float(words[1]) * units)
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    vias[via] = []
                    layer = None
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == via:
                        via = None
                    elif words[1] == layer:
                        layer = None
    return widths, cuts, vias


def def_vias(definition):
    """Layers of the vias that the DEF's VIAS section defines."""
    vias = {}
    for line in definition.section("VIAS"):
        words = line.split()
        if len(words) > 2 and words[0] == "-":
            name = words[1]
            if "LAYERS" in words:
                at = words.index("LAYERS")
                vias[name] = words[at + 1:at + 4]
            else:
                vias[name] = sorted({words[i + 1] for i, word in enumerate(words) if word == "RECT"})
    return vias


def rule_widths(definition):
    """Widths of each non-default rule by layer, from the DEF."""
    rules = {}
    rule = None
    for line in definition.section("NONDEFAULTRULES"):
        words = line.split()
        if len(words) >= 2 and words[0] == "-":
            rule = words[1]
            rules[rule] = {}
        elif rule and len(words) >= 5 and words[:2] == ["+", "LAYER"] and words[3] == "WIDTH":
            rules[rule][words[2]] = int(words[4])
    return rules


# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------


def statement_key(statement):
    """A statement as a hashable shape, taper left out, since it changes no metal
    where the rule's width equals the default."""
    kind, layer, _taper, first, rest = statement
    if kind == "path":
        ends = tuple(sorted([first, rest]))
        return (kind, layer, ends)
    return (kind, layer, first, rest)


def statement_text(statement):
    """A statement as regular wiring text, without ROUTED or NEW."""
    kind, layer, taper, first, rest = statement
    text = f"{layer}{' TAPER' if taper else ''} ( {first[0]} {first[1]} )"
    if kind == "path":
        return f"{text} ( {rest[0]} {rest[1]} )"
    if kind == "rect":
        return f"{text} RECT ( {' '.join(str(value) for value in rest)} )"
    return f"{text} {rest}"


def statement_layers(statement, vias):
    kind, layer, _taper, _first, rest = statement
    if kind == "via":
        if rest not in vias:
            raise DefError(f"via {rest} is defined neither in the LEF nor in the DEF")
        return vias[rest]
    return [layer]
