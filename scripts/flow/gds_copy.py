# =====================================================================
# gds_copy.py
# GDS written again without timestamps
# =====================================================================

# Run by KLayout in batch mode:
#   klayout -b -r gds_copy.py -rd source=FILE -rd target=FILE [-rd compare_only=1]
#
# The copy is read back and must hold the same layout as the source.
# With compare_only, an existing target is compared and nothing is
# written.

import sys

import pya

layout = pya.Layout()
layout.read(source)

# Stream out
if globals().get("compare_only", "0") != "1":
    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.write_context_info = False
    layout.write(target, options)

# Read back
copy = pya.Layout()
copy.read(target)
if not pya.LayoutDiff().compare(layout, copy, pya.LayoutDiff.Silent):
    print(f"gds copy: {target} holds another layout than {source}")
    sys.exit(1)
print(f"gds copy: {target} holds the layout of {source}, {layout.cells()} cells")
