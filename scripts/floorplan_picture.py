# ==============================================================================
# floorplan_picture.py : macros, cells and pin sides of a DEF
# ==============================================================================
"""Draw the floorplan of a placed or finished DEF as a PNG, without
routing: standard cells faint, SRAMs with their pin edge marked, and the
block's pins by group on the die edge.

Run by KLayout in batch mode with -rd def=FILE -rd settings=FILE
-rd out=FILE. Exits 2 when the inputs cannot be read.
"""

import os
import re
import sys

import pya

sys.path.insert(0, os.path.join(os.getcwd(), "scripts"))
from check_floorplan import InputError, box_of, read_def, read_lef, read_settings, setting, tcl_list

PIN_EDGE_UM = 1.2
SPARE_MARGIN_UM = 0.6
PIN_MARK_UM = 2.4
MARGIN_UM = 34.0
WIDTH_PX = 1100

PIN_GROUPS = [
    ("llr_", "soft input", 0xe377c2),
    ("dec_", "decoded output", 0x2ca02c),
    ("cfg_", "register port", 0x9467bd),
    ("clk_", "clocks", 0xff7f0e),
    ("rst_", "resets", 0x8c564b),
    ("scan_", "scan", 0x17becf),
]

MACRO_LABELS = [
    (r"u_post_bank_(\d)\.u_ram_(hi|lo)", r"post\1 \2"),
    (r"u_cmsg_mem\.u_ram_(\d)", r"cmsg\1"),
    (r"u_llr_in\.u_soft_ram_(\d)", r"soft\1"),
    (r"u_dec_out\.u_hd_ram", "hd out"),
]


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


for name in ("def", "settings", "out"):
    if name not in globals():
        fail(f"no {name} given (-rd {name}=...)")

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

try:
    values = read_settings(settings)
    masters = read_lef(tcl_list(setting(values, "cell_lefs")) + tcl_list(setting(values, "macro_lefs")))
    design = read_def(globals()["def"])
except InputError as error:
    fail(str(error))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layers = {name: layout.layer(number, 0) for number, name in enumerate(
    ["die", "cells", "spares", "macros", "pin_edge", "labels", "legend"] + [group[0] for group in PIN_GROUPS], 1)}


def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)


def text(layer, string, x, y, halign=pya.HAlign.HAlignCenter):
    item = pya.DText(string, pya.DTrans(pya.DVector(x, y)))
    item.halign = halign
    item.valign = pya.VAlign.VAlignCenter
    top.shapes(layers[layer]).insert(item)


# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------

x0, y0, x1, y1 = design["die"]
frame = 0.6
for side in (box(x0, y0, x1, y0 + frame), box(x0, y1 - frame, x1, y1),
             box(x0, y0, x0 + frame, y1), box(x1 - frame, y0, x1, y1)):
    top.shapes(layers["die"]).insert(side)

# Spare groups as one box each, drawn a little larger than their cells
spare_prefix = setting(values, "spare_prefix")
spare_groups = {}
for name, component in design["components"].items():
    match = re.match(re.escape(spare_prefix) + r"(c\d+_r\d+)_", name)
    if match and component["master"] in masters:
        left, bottom, right, top_edge = box_of(component, masters)
        group = spare_groups.setdefault(match.group(1), [left, bottom, right, top_edge])
        group[:] = [min(group[0], left), min(group[1], bottom), max(group[2], right), max(group[3], top_edge)]
for left, bottom, right, top_edge in spare_groups.values():
    top.shapes(layers["spares"]).insert(box(left - SPARE_MARGIN_UM, bottom - SPARE_MARGIN_UM,
                                            right + SPARE_MARGIN_UM, top_edge + SPARE_MARGIN_UM))

macro_count = 0
for name, component in design["components"].items():
    master = masters.get(component["master"])
    if master is None:
        fail(f"no LEF for {component['master']}")
    if master["class"].startswith("BLOCK"):
        macro_count += 1
        left, bottom, right, top_edge = box_of(component, masters)
        top.shapes(layers["macros"]).insert(box(left, bottom, right, top_edge))
        # Abstract pins are on the west edge of the unturned view
        if component["orient"] in ("N", "FS"):
            edge = box(left, bottom, left + PIN_EDGE_UM, top_edge)
        else:
            edge = box(right - PIN_EDGE_UM, bottom, right, top_edge)
        top.shapes(layers["pin_edge"]).insert(edge)
        label = name
        for pattern, short in MACRO_LABELS:
            if re.match(pattern, name):
                label = re.sub(pattern + r".*", short, name)
        text("labels", label, (left + right) / 2, (bottom + top_edge) / 2)
    elif not master["class"].startswith("CORE SPACER") and not name.startswith(spare_prefix):
        top.shapes(layers["cells"]).insert(box(*box_of(component, masters)))
if macro_count == 0:
    fail("no macros in the DEF")

pin_count = 0
for name, pin in design["pins"].items():
    if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
        continue
    group = next((g for g in PIN_GROUPS if name.startswith(g[0])), None)
    if group is None:
        fail(f"pin {name} is in no group")
    half = PIN_MARK_UM / 2
    top.shapes(layers[group[0]]).insert(box(pin["x"] - half, pin["y"] - half, pin["x"] + half, pin["y"] + half))
    pin_count += 1
if pin_count == 0:
    fail("no pins in the DEF")

# Legend below the die
entries = [(layers[prefix], f"{prefix}* {title}") for prefix, title, _ in PIN_GROUPS]
entries.append((layers["pin_edge"], "SRAM pin edge"))
entries.append((layers["spares"], f"spare group ({len(spare_groups)})"))
for index, (layer, title) in enumerate(entries):
    column = x0 + (index % 4) * (x1 - x0) / 4
    row = y0 - 14 - 9 * (index // 4)
    top.shapes(layer).insert(box(column, row - 2.5, column + 5, row + 2.5))
    text("legend", title, column + 7, row, pya.HAlign.HAlignLeft)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

view = pya.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                   ("text-font", "2"), ("default-text-size", "3.2"), ("text-color", "#000000"),
                   ("apply-text-trans", "true")):
    view.set_config(key, value)
view.show_layout(layout, False)
view.max_hier()

styles = [("die", 0x000000, 0x000000), ("cells", 0xd9d9d9, 0xd9d9d9), ("spares", 0x333333, 0x333333),
          ("macros", 0x6f9fd8, 0x1f4e8c), ("pin_edge", 0xe31a1c, 0xe31a1c),
          ("labels", 0x000000, 0x000000), ("legend", 0x000000, 0x000000)]
styles += [(prefix, color, color) for prefix, _, color in PIN_GROUPS]
for name, fill, outline in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0@1"
    node.fill_color = fill
    node.frame_color = outline
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.zoom_box(box(x0 - MARGIN_UM / 3, y0 - MARGIN_UM, x1 + MARGIN_UM / 3, y1 + MARGIN_UM / 4))
height = int(WIDTH_PX * (y1 - y0 + MARGIN_UM * 1.25) / (x1 - x0 + MARGIN_UM * 2 / 3))
view.save_image(out, WIDTH_PX, height)
print(f"{macro_count} macros, {pin_count} pins, wrote {out}")
