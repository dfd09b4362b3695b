# ==============================================================================
# gds.py : final DEF merged with the cell layouts into GDS
# ==============================================================================
"""Stream the final DEF to GDS with the cell layouts of the kit.

Run by KLayout in batch mode with -rd def_file=, out_file= and settings=.
The LEF files are named in full, since the technology file's own LEF paths
count from the DEF's folder and would drop the vias. Every cell of the
design must come with a layout, except the fakeram macros, which the kit
ships as abstracts only. The reader draws a macro's LEF pins and
obstructions into its cell; those shapes are no layout of the memory, so
each fakeram cell is cleared and written empty, referenced by name and
placed as in the DEF, for the integrator to merge the memories' layouts.
Any other empty cell stops the run.
"""

import os
import sys

import pya

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(settings)), "..", "scripts"))
from check_floorplan import read_settings, setting, tcl_list  # noqa: E402

values = read_settings(settings)
lefs = [setting(values, "tech_lef")] + tcl_list(setting(values, "cell_lefs")) + tcl_list(setting(values, "macro_lefs"))
layouts = tcl_list(setting(values, "cell_gds"))

technology = pya.Technology()
technology.load(setting(values, "layout_tech"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
for path in layouts:
    layout.read(path)

# The cell layouts bring every cell of the kit; only the design's tree is kept.
top = layout.cell(setting(values, "design"))
if top is None:
    print("ERROR the DEF holds no design cell")
    sys.exit(1)

# Hard macros without a layout: cleared of the shapes drawn from their LEF.
macros = set()
for path in tcl_list(setting(values, "macro_lefs")):
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])

empty = []
cleared = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in macros:
        cell.clear()
        cleared.append(cell.name)
    elif cell.is_empty():
        empty.append(cell.name)
if empty:
    print(f"ERROR cells without a layout: {', '.join(sorted(empty)[:10])}")
    sys.exit(1)
if sorted(cleared) != sorted(macros):
    print(f"ERROR macros not placed in the design: {', '.join(sorted(macros - set(cleared)))}")
    sys.exit(1)
print(f"macros written as empty cells: {', '.join(sorted(cleared))}")

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"wrote {out_file}")
