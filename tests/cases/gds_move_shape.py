#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_move_shape.py : GDS copy with one shape of one placement moved
# -----------------------------------------------------------------------------
"""Usage: tests/cases/gds_move_shape.py SOURCE.gds OUTPUT.gds LAYER/DATATYPE DX_UM DY_UM [TOP]"""

import sys

import klayout.db as db

source, output, layer_name, dx, dy = sys.argv[1:6]
top_name = sys.argv[6] if len(sys.argv) > 6 else "vma"
layer, datatype = (int(field) for field in layer_name.split("/"))

layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds_move_shape: {source} has no cell {top_name}")
index = layout.find_layer(layer, datatype)
if index is None:
    sys.exit(f"gds_move_shape: {source} has no layer {layer_name}")

# First shape of a single placement in the top cell
shapes = top.begin_shapes_rec(index)
shapes.min_depth = 1
shapes.max_depth = 1
while not shapes.at_end() and shapes.path()[0].inst().is_regular_array():
    shapes.next()
if shapes.at_end():
    sys.exit(f"gds_move_shape: no placement in {top_name} holds {layer_name}")
placement = shapes.path()[0].inst()
original = layout.cell(shapes.cell_index())
polygon = shapes.shape().polygon

# The placement alone gets a copy of its cell, so that every other
# placement of that cell keeps the shape where it was.
copy = original.dup()
copy.name = original.name + "_moved"
offset = db.DVector(float(dx), float(dy)).to_itype(layout.dbu)
for shape in copy.shapes(index).each():
    if shape.polygon == polygon:
        shape.transform(db.Trans(offset))
        break
else:
    sys.exit(f"gds_move_shape: the shape is not in the copy of {original.name}")
placement.cell_index = copy.cell_index()

layout.update()
layout.write(output)
origin = placement.dcplx_trans * polygon.bbox().to_dtype(layout.dbu).center()
print(f"gds_move_shape: {layer_name} shape of {original.name} at {origin} in {placement.dcplx_trans} "
      f"moved by {dx},{dy} um into {output}")
