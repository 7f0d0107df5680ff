"""Writes the routed wires of the nets that fill keeps clear of (flow/fill_keepout.tcl).

Run as: openroad -python -no_splash -exit flow/fill_keepout_shapes.py with INPUT_DB, NETS (one net a
line) and OUT. Each line of OUT is a wire rectangle: layer name and x1 y1 x2 y2 in database units.
"""
import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT_DB"])
block = database.getChip().getBlock()
names = [line.strip() for line in open(os.environ["NETS"]) if line.strip()]
if not names:
    sys.exit("fill_keepout_shapes: no net named")
plain_names = {net.getName().replace("\\", ""): net for net in block.getNets()}
lines = []
unrouted = 0
for name in names:
    # Timing writes a flat net's name without the escapes ('\/', '\[') that the database keeps.
    net = block.findNet(name) or plain_names.get(name)
    if net is None:
        sys.exit(f"fill_keepout_shapes: no net {name} in the database")
    wire = net.getWire()
    if wire is None:
        unrouted += 1
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                continue
            lines.append(f"{shape.getTechLayer().getName()} {shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()}")
if not lines:
    sys.exit("fill_keepout_shapes: the named nets have no wire")
with open(os.environ["OUT"], "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"fill_keepout_shapes: {len(names)} nets, {len(lines)} wire rectangles, {unrouted} nets without wire")
