# ----------------------------------------------------------------------------
# handoff_gds.py  Read a hand-off GDS back and check its cells
# ----------------------------------------------------------------------------
import os
import re
import sys

import pya

# level, gds, outline, blocks, empty and report come from klayout's -rd
# options. blocks lists NAME:COUNT for each hardened block merged in.

faults = []
detail = ""
name = os.path.basename(gds)

try:
    layout = pya.Layout()
    layout.read(gds)
except RuntimeError as error:
    faults.append(str(error).splitlines()[0])

if not faults:
    tops = layout.top_cells()
    if [cell.name for cell in tops] != [level]:
        faults.append(f"top cells {' '.join(cell.name for cell in tops) or 'none'}, not {level}")

if not faults:
    top = tops[0]
    box = top.dbbox()
    size = f"{box.width():.3f} x {box.height():.3f}"
    frozen = " x ".join(f"{float(value):.3f}" for value in outline.split())
    if box.left != 0 or box.bottom != 0 or size != frozen:
        faults.append(f"extent {box} um, not the frozen {frozen} um")

    # Only the memories may be empty, and each block must be merged
    # with its own layout and placed as often as the top places it.
    called = [layout.cell(index) for index in top.called_cells()]
    allowed = re.compile(empty)
    hollow = sorted(cell.name for cell in called
                    if cell.bbox().empty() and not allowed.fullmatch(cell.name))
    if hollow:
        faults.append(f"cells without layout: {' '.join(hollow[:5])}")

    merged = []
    for entry in blocks.split():
        block, count = entry.split(":")
        placed = sum(1 for inst in top.each_inst() if inst.cell.name == block)
        cell = layout.cell(block) if layout.has_cell(block) else None
        if cell is None or cell.bbox().empty() or not cell.child_cells():
            faults.append(f"{block} is not merged with its layout")
        elif placed != int(count):
            faults.append(f"{block} placed {placed} times, not {count}")
        else:
            merged.append(f"{block} merged {placed} times")

    kept = sorted(cell.name for cell in called if cell.bbox().empty())
    detail = ", ".join([f"top cell {level}, {size} um as frozen, {len(called)} cells"]
                       + merged + [f"empty {' '.join(kept)}"])

status = "FAIL" if faults else "PASS"
row = f"{level:<10} {'stream':<8} {name:<28} {'layout':<11} {status:<4} {'; '.join(faults) or detail}"
os.makedirs(os.path.dirname(report), exist_ok=True)
with open(report, "w") as file:
    file.write(row + "\n")
print(f"readback: {row}")
if faults:
    sys.exit(1)
