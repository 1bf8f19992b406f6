# KLayout batch script: the hand-off GDS read back, with its top cell, the
# placed copies of the block and no cell left without a layout
# (klayout -zz -r gds_check.py -rd gds= -rd top= -rd block= -rd copies= -rd empty=)
import re
import sys

import pya

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    print(f"FAIL: {gds}: {error}")
    sys.exit(1)

failures = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    failures.append(f"top cells {tops}, expected {top}")
top_cell = layout.cell(top)
block_cell = layout.cell(block) if block else None
placed = 0
if not block:
    pass
elif top_cell is not None and block_cell is not None:
    placed = sum(1 for instance in top_cell.each_inst() if instance.cell_index == block_cell.cell_index())
    if placed != int(copies):
        failures.append(f"{placed} copies of {block} placed in {top}, expected {copies}")
    if block_cell.child_cells() == 0:
        failures.append(f"{block} has no child cells")
else:
    failures.append(f"no cell {top} or {block}")

allowed = re.compile(empty)
hollow = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not allowed.match(cell.name))
if hollow:
    failures.append("cells without a layout: " + " ".join(hollow[:10]))

if top_cell is not None:
    box = top_cell.dbbox()
    print(f"readback: {gds}, top {top} {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, "
          f"{placed} copies of {block or 'a block'}, {len(list(layout.layer_indexes()))} layers")
for failure in failures:
    print(f"FAIL: {failure}")
print(f"READBACK {'FAIL' if failures else 'PASS'} {top} gds")
sys.exit(1 if failures else 0)
