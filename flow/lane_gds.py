# ----------------------------------------------------------------------------
# lane_gds.py  Stream a routed DEF to GDS with the kit's cells
# ----------------------------------------------------------------------------
import os
import re
import sys

import pya

# tech, lefs, cells, routed, empty and out come from klayout's -rd options.


def fail(message):
    print(f"stream: {message}")
    sys.exit(1)


# ============================================================================
# DEF with the LEF views
# ============================================================================
# The LEF paths of the .lyt count from the DEF's folder, and a DEF read
# from elsewhere loses its vias with only a warning. A relative LEF path
# also counts from there, and a block whose LEF is not found becomes an
# empty stand-in placed without its mirror offset, again with a warning
# only. Every LEF is therefore given by its absolute path.
lef_paths = [os.path.abspath(lef) for lef in lefs.split()]
absent = [lef for lef in lef_paths if not os.path.isfile(lef)]
if absent:
    fail(f"no LEF file {' '.join(absent)}")

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(routed, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{routed} gave {len(tops)} top cells")
top = tops[0]

macros = set()
for lef in lef_paths:
    with open(lef) as file:
        macros.update(re.findall(r"^MACRO\s+(\S+)", file.read(), re.M))

# A master that the reader found in no LEF becomes an empty stand-in
placed = {layout.cell(index).name: index for index in top.called_cells()}
stand_ins = sorted(name for name, index in placed.items()
                   if name not in macros and layout.cell(index).bbox().empty())
if stand_ins:
    fail(f"masters read without their LEF: {' '.join(stand_ins)}")

# ============================================================================
# Cells from the kit's GDS
# ============================================================================
# The LEF shapes of every placed master are dropped, and its drawn layout
# from the kit takes their place.
for name, index in placed.items():
    if name in macros:
        layout.cell(index).clear_shapes()

stream_options = pya.LoadLayoutOptions()
stream_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in cells.split():
    layout.read(gds, stream_options)

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# ============================================================================
# Cells without layout
# ============================================================================
# Only the memories may stay empty, and sign-off takes them as black boxes.
allowed = re.compile(empty)
missing = []
kept = []
for name in sorted(name for name in placed if name in macros):
    cell = layout.cell(layout.cell_by_name(name))
    if cell.bbox().empty():
        (kept if allowed.fullmatch(name) else missing).append(name)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")
for name in kept:
    print(f"stream: {name} has no layout and stays a black box")

layout.write(out)
print(f"stream: {out}, top cell {top.name}, {len(placed)} cells under it")
