"""The GDS and the database hold one fill.

Run as: klayout -b -r scripts/fill_match.py -rd gds=LEVEL.gds -rd fills=FILLS.txt -rd layer_map=MAP -rd name=NAME
  -rd exclude=CELL

FILLS.txt is the database's fill (scripts/fill_dump.tcl). The GDS's fill is every shape on a FILL datatype
that the layer map gives (Metal1 to TopMetal2, datatype 22), in the top cell and the cells below it, except
below CELL (the block inside the chip, whose fill is the block's; 'none' for no such cell). For each layer the two are
merged and compared: any area in one and not the other, or a layer with fill on one side only, fails, and
so does a database or GDS with no fill at all. Prints FILL MATCH PASS or FILL MATCH FAIL and a reason.
"""
import sys

import pya


def fail(message):
    print(f"FILL MATCH FAIL {name}: {message}", flush=True)
    sys.exit(1)


# LAYER MAP
# Lines "Metal1 FILL 8 22": the layer's name, the purpose, GDS layer and datatype.
fill_layers = {}
for line in open(layer_map):
    fields = line.split()
    if len(fields) >= 4 and fields[1] == "FILL":
        fill_layers[fields[0]] = (int(fields[2]), int(fields[3]))
if not fill_layers:
    fail(f"{layer_map} names no FILL layer")

# DATABASE
database = {}
count = 0
for number, line in enumerate(open(fills), 1):
    if not line.strip():
        continue
    fields = line.split()
    if len(fields) != 5:
        fail(f"{fills} line {number} is not 'layer x1 y1 x2 y2': {line.strip()}")
    layer = fields[0]
    if layer not in fill_layers:
        fail(f"{fills} line {number} names {layer}, which has no FILL datatype in the map")
    try:
        x1, y1, x2, y2 = (int(field) for field in fields[1:])
    except ValueError:
        fail(f"{fills} line {number} has a coordinate that is not an integer: {line.strip()}")
    database.setdefault(layer, pya.Region()).insert(pya.Box(x1, y1, x2, y2))
    count += 1
if count == 0:
    fail(f"the database holds no fill ({fills} is empty)")

# GDS
layout = pya.Layout()
layout.read(gds)
if abs(layout.dbu - 0.001) > 1e-9:
    fail(f"{gds} has a unit of {layout.dbu} um, not 0.001")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds} has {len(tops)} top cells")
top = tops[0]
streamed = {}
shapes = 0
for layer, pair in fill_layers.items():
    index = layout.find_layer(*pair)
    if index is None:
        continue
    shapes_below = top.begin_shapes_rec(index)
    if exclude != "none":
        if layout.cell(exclude) is None:
            fail(f"{gds} has no cell {exclude} to leave out")
        shapes_below.unselect_cells(exclude)
    region = pya.Region(shapes_below)
    if not region.is_empty():
        streamed[layer] = region
        shapes += region.count()
if shapes == 0:
    fail(f"{gds} holds no fill")

# COMPARISON
for layer in sorted(set(database) | set(streamed)):
    ours = database.get(layer, pya.Region()).merged()
    theirs = streamed.get(layer, pya.Region()).merged()
    if ours.is_empty():
        fail(f"{layer} has fill in the GDS ({theirs.count()} pieces) and none in the database")
    if theirs.is_empty():
        fail(f"{layer} has fill in the database ({ours.count()} pieces) and none in the GDS")
    only_gds = theirs - ours
    only_db = ours - theirs
    if not only_gds.is_empty() or not only_db.is_empty():
        where = (only_gds + only_db).bbox()
        fail(f"{layer} differs: {only_gds.area() / 1e6:.3f} um2 only in the GDS and {only_db.area() / 1e6:.3f} um2 "
             f"only in the database, within {where.to_dtype(0.001)} um")
    print(f"{layer}: {ours.count()} pieces, {ours.area() / 1e6:.0f} um2, equal", flush=True)
print(f"FILL MATCH PASS {name}: {count} database rectangles on {len(database)} layers equal the GDS's fill", flush=True)
