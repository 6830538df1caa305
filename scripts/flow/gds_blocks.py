# =====================================================================
# gds_blocks.py
# Hardened blocks drawn in a merged GDS
# =====================================================================

# Run by KLayout in batch mode:
#   klayout -b -r gds_blocks.py -rd gds=FILE -rd cell=NAME -rd count=N

import sys

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cells()
if len(top) != 1:
    print(f"gds blocks: {gds} has {len(top)} top cells")
    sys.exit(1)
top = top[0]

# A block that the stream only names has an empty cell, so its own
# shapes and the cells under it are counted.
block = layout.cell(cell)
if block is None:
    print(f"gds blocks: {gds} holds no cell {cell}")
    sys.exit(1)
shapes = sum(block.shapes(layer).size() for layer in layout.layer_indexes())
children = block.child_cells()
placed = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell.name == cell)
print(f"gds blocks: {cell} in {top.name}: {placed} placed, {shapes} shapes, {children} cells under it")
if shapes == 0 and children == 0:
    print(f"gds blocks: {cell} holds no shapes")
    sys.exit(1)
if placed != int(count):
    print(f"gds blocks: {cell} is placed {placed} times in {top.name}, not {count}")
    sys.exit(1)
