#!/usr/bin/env python3
# ==============================================================================
# congestion_map.py : routing congestion drawn over the placement
# ==============================================================================
"""Draw the router's congestion report over the placement of a DEF as a PNG.

Standard cells are shaded by their local area density, macros are grey, and
each congested gcell is red, brighter the more tracks it lacks. The script
also prints the count of congested gcells and the worst overflow; it exits 2
when an input can't be read.
"""

import argparse
import re
import struct
import sys
import zlib

import numpy

from check_floorplan import InputError, read_def, read_lef, read_settings, setting, tcl_list

MARKER = re.compile(r"capacity:(\d+)\s+usage:(\d+)")
BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def read_markers(path):
    markers = []
    capacity = usage = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"congestion report: {error}")
    for line in lines:
        match = MARKER.search(line)
        if match:
            capacity, usage = int(match.group(1)), int(match.group(2))
            continue
        match = BOX.search(line)
        if match:
            if capacity is None:
                raise InputError(f"congestion report: box without capacity: {line.strip()}")
            markers.append((*map(float, match.groups()), capacity, usage))
            capacity = usage = None
    return markers


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report", required=True, help="congestion report of the global router")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        masters = read_lef(tcl_list(setting(settings, "cell_lefs")) + tcl_list(setting(settings, "macro_lefs")))
        layout = read_def(args.def_file)
        markers = read_markers(args.report)
    except InputError as error:
        print(f"ERROR  {error}", file=sys.stderr)
        return 2

    x0, y0, x1, y1 = layout["die"]
    width = int((x1 - x0) * args.scale) + 1
    height = int((y1 - y0) * args.scale) + 1
    density = numpy.zeros((height, width))
    macro = numpy.zeros((height, width), dtype=bool)
    for component in layout["components"].values():
        master = masters.get(component["master"])
        if master is None:
            print(f"ERROR  no LEF for {component['master']}", file=sys.stderr)
            return 2
        left = int((component["x"] - x0) * args.scale)
        bottom = int((component["y"] - y0) * args.scale)
        right = int((component["x"] + master["width"] - x0) * args.scale)
        top = int((component["y"] + master["height"] - y0) * args.scale)
        if master["class"].startswith("BLOCK"):
            macro[bottom:top + 1, left:right + 1] = True
        else:
            density[min(bottom, height - 1), min(left, width - 1)] += master["width"] * master["height"]

    # Cell area per square micron over a 4 um window
    window = max(1, int(4 * args.scale))
    kernel = numpy.ones(window) / window
    smooth = numpy.apply_along_axis(lambda row: numpy.convolve(row, kernel, "same"), 1, density)
    smooth = numpy.apply_along_axis(lambda column: numpy.convolve(column, kernel, "same"), 0, smooth)
    smooth *= args.scale * args.scale

    pixels = numpy.zeros((height, width, 3))
    pixels[..., 2] = numpy.clip(smooth, 0, 1) * 160
    pixels[..., 1] = numpy.clip(smooth, 0, 1) * 90
    pixels[macro] = (110, 110, 110)

    worst = 0.0
    for left, bottom, right, top, capacity, usage in markers:
        overflow = (usage - capacity) / max(capacity, 1)
        worst = max(worst, overflow)
        shade = 120 + min(overflow, 1.0) * 135
        a = int((left - x0) * args.scale)
        b = int((bottom - y0) * args.scale)
        c = int((right - x0) * args.scale)
        d = int((top - y0) * args.scale)
        pixels[b:d + 1, a:c + 1] = (shade, 40, 20)

    write_png(args.out, pixels[::-1])
    print(f"{len(markers)} congested gcell edges, worst overflow {worst:.0%} of capacity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
