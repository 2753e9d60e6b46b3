# Hand-off layout read-back

import os
import re
import sys

import pya

view = os.path.basename(gds)
failures = []


def own_shapes(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


# Load the layout
layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    print(f"readback: FAIL {view}: does not load: {str(error).splitlines()[0]}")
    sys.exit(1)

# Check the top cell
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    failures.append(f"top cells {tops}, expected {top} alone")

# Check the empty cells
# Only the cells that the kit or the analog team ship as abstracts may be
# empty, because their layout is merged by the integrator.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
allowed = re.compile(allow_empty)
unexpected = [name for name in empty if not allowed.fullmatch(name)]
if unexpected:
    failures.append(f"empty cells {unexpected}")

# Check each merged block
# The block is placed the stated number of times in the top cell, and its
# cell is the block's own layout, as its own GDS has it.
merged = []
for entry in blocks.split():
    name, expected, reference = entry.split(":")
    cell = layout.cell(name)
    if cell is None:
        failures.append(f"no {name} cell")
        continue
    placed = 0
    if layout.cell(top) is not None:
        for instance in layout.cell(top).each_inst():
            if instance.cell.name == name:
                placed += instance.cell_inst.size()
    if placed != int(expected):
        failures.append(f"{placed} instances of {name} in {top}, expected {expected}")
    own = pya.Layout()
    try:
        own.read(reference)
    except Exception as error:
        failures.append(f"{os.path.basename(reference)} does not load: {str(error).splitlines()[0]}")
        continue
    own_cell = own.cell(name)
    if own_cell is None:
        failures.append(f"{os.path.basename(reference)} has no {name} cell")
        continue
    if own_shapes(layout, cell) != own_shapes(own, own_cell) or cell.bbox() != own_cell.bbox() \
            or cell.child_instances() != own_cell.child_instances():
        failures.append(f"{name} differs from {os.path.basename(reference)}")
    merged.append(f"{placed} x {name}")

# Report
if failures:
    print(f"readback: FAIL {view}: {'; '.join(failures)}")
    sys.exit(1)
box = layout.top_cell().dbbox()
text = f"top cell {top}, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells"
if merged:
    text += f", merged {', '.join(merged)} matching its own GDS"
if empty:
    text += f", empty abstract cells {', '.join(empty)}"
print(f"readback: PASS {view}: {text}")
