import sys
import time

import pya

# Run as: klayout -b -r flow/core_fill.py -rd routed=IN.gds -rd out=OUT.gds -rd report_file=DENSITY.txt
#   -rd shapes_file=SHAPES.txt -rd keepout=KEEPOUT.txt
# SHAPES.txt lists every fill rectangle written into OUT.gds, one a line: layer name and x1 y1 x2 y2 in
# database units. flow/fill_db.tcl puts the same rectangles into the routed database, so that the GDS
# and the database that timing reads hold one fill.

started = time.time()
layout = pya.Layout()
layout.read(routed)
top = layout.top_cell()
um = layout.dbu


def log(text):
    print(f"{time.time() - started:7.1f} s  {text}", flush=True)


def stop(message):
    # KLayout exits with 0 on SystemExit with a message, so the reason is printed and the code given.
    print(f"core_fill: {message}", flush=True)
    sys.exit(1)


# The database's unit is 1 nm too (the technology LEF's DATABASE MICRONS 1000), so coordinates pass as they are.
if abs(um - 0.001) > 1e-9:
    stop(f"the routed GDS has a unit of {um} um, not 0.001")


def microns(value):
    return int(round(value / um))


def shapes(pairs, box):
    region = pya.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += pya.Region(top.begin_shapes_rec_touching(index, box))
    return region.merged()


# OUTLINE AND KEEP-OUTS
# The outline is the DEF's die area. Fill keeps 1 um inside it, so that the chip's wires to the
# edge pins and its own fill outside stay clear, and 1 um from the block's pins and SRAMs.
outline = next(top.shapes(layout.layer(189, 4)).each()).bbox()
inside = outline.enlarged(-microns(1.0), -microns(1.0))
srams = pya.Region()
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith("RM_IHPSG13_"):
        srams.insert(instance.bbox())
srams = srams.merged().sized(microns(1.0))
log(f"outline {outline.to_dtype(um)}, {srams.count()} SRAMs")

metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}

# TIMING KEEP-OUT
# KEEPOUT.txt ('none' for no keep-out) lists the wires of the nets that fill keeps clear of
# (flow/fill_keepout.tcl names them: near-critical paths at slow and the slot-metric port), a rectangle a
# line as in SHAPES.txt. Fill keeps 2 um from such a wire on its own layer and 1 um beyond its edges on
# the layers above and below, where most of a wire's coupling to fill lies.
keep_same = microns(2.0)
keep_adjacent = microns(1.0)
keep = {name: pya.Region() for name in metals}
if keepout != "none":
    wires = {name: pya.Region() for name in metals}
    count = 0
    for number, line in enumerate(open(keepout), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            stop(f"{keepout} line {number} is not 'layer x1 y1 x2 y2'")
        if fields[0] in wires:
            wires[fields[0]].insert(pya.Box(*(int(field) for field in fields[1:])))
            count += 1
    if count == 0:
        stop(f"{keepout} holds no wire on Metal1 to Metal5")
    names = list(metals)
    for index, name in enumerate(names):
        keep[name] += wires[name].merged().sized(keep_same)
        for other in names[max(index - 1, 0):index] + names[index + 1:index + 2]:
            keep[name] += wires[other].merged().sized(keep_adjacent)
        keep[name] = keep[name].merged()
    log(f"keep-out from {count} wire rectangles")
# The SRAMs draw Metal1 to Metal4 themselves, and only Metal5 is filled over them.
sram_metals = {"Metal1", "Metal2", "Metal3", "Metal4"}
drawn_pairs = {name: [(layer, layout.get_info(index).datatype) for index in layout.layer_indexes()
                      if layout.get_info(index).layer == layer and layout.get_info(index).datatype != 22]
               for name, layer in metals.items()}
edge_pins = {name: pya.Region() for name in metals}
for name, layer in metals.items():
    index = layout.find_layer(layer, 2)
    if index is not None:
        edge_pins[name] = pya.Region(top.shapes(index)).sized(microns(1.0))

# PIECES
# The free room of each layer, 0.42 um from its drawn metal (MFil.c) and 1 um from TRANS (MFil.d), is cut
# into cells on a 5 um grid, and every part narrower than the 1 um of MFil.a1 is dropped. The cell sizes
# bring each layer of the block to about 35 to 45%: crowded Metal2 takes the largest cells, and the sparser
# upper layers smaller ones, which keeps the chip's global density under the 60% of Mn.k.
# Spacings carry 5 nm more than the rules, since the pieces are snapped to the 5 nm grid.
cell_size = {"Metal1": 3.5, "Metal2": 4.5, "Metal3": 4.0, "Metal4": 3.5, "Metal5": 3.0}
pitch = microns(5.0)
tile = microns(200.0)
halo = microns(2.0)
half_width = microns(0.505)
fill = {name: pya.Region() for name in metals}
for x in range(outline.left, outline.right, tile):
    for y in range(outline.bottom, outline.top, tile):
        window = pya.Box(x, y, x + tile, y + tile) & inside
        if window.empty():
            continue
        outer = window.enlarged(halo, halo)
        trans = shapes([(26, 0)], outer).sized(microns(1.005))
        for name, layer in metals.items():
            blocked = shapes(drawn_pairs[name], outer).sized(microns(0.425))
            blocked += edge_pins[name] + trans + shapes([(160, 0)], outer)
            if not keep[name].is_empty():
                blocked += keep[name] & pya.Region(outer)
            if name in sram_metals:
                blocked += srams
            room = (pya.Region(window) - blocked).sized(-half_width).sized(half_width)
            size = microns(cell_size[name])
            cells = pya.Region()
            for cell_x in range(x, x + tile, pitch):
                for cell_y in range(y, y + tile, pitch):
                    cells.insert(pya.Box(cell_x, cell_y, cell_x + size, cell_y + size))
            pieces = (room & cells).sized(-half_width).sized(half_width)
            fill[name] += pieces.snapped(5, 5)
    log(f"tiles to x = {min(x + tile, outline.right) * um:.0f} um filled")

# FILL RULES
# Steps in a piece's outline can leave it narrower than MFil.a1's 1 um across a corner, or with a notch
# under MFil.b's 0.42 um. Such a spot is cut out with 0.5 um around it, and a piece that still fails is dropped.
def faults(region):
    return region.space_check(microns(0.42)).polygons() + region.width_check(microns(1.0)).polygons()


shape_lines = []
for name, layer in metals.items():
    pieces = fill[name].merged()
    bad = faults(pieces)
    # A spot is cut out as its bounding box, so that a mended piece keeps only upright and level edges and
    # can be held as rectangles.
    spots = pya.Region()
    for spot in bad.each():
        spots.insert(spot.bbox())
    mended = (pieces.interacting(bad) - spots.sized(microns(0.5))).sized(-half_width).sized(half_width).snapped(5, 5)
    pieces = pieces.not_interacting(bad) + mended
    kept = pieces.not_interacting(faults(pieces))
    # Each piece goes in as rectangles (a mended piece can be an L or a U), the form that the database's
    # fill holds; merged, they are the piece again.
    boxes = []
    for polygon in kept.each():
        for part in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
            if not part.is_box():
                stop(f"a {name} piece is not rectilinear: {part}")
            boxes.append(part.bbox())
    boxes.sort(key=lambda box: (box.left, box.bottom, box.right, box.top))
    for box in boxes:
        top.shapes(layout.layer(layer, 22)).insert(box)
    shape_lines.extend(f"{name} {box.left} {box.bottom} {box.right} {box.top}" for box in boxes)
    log(f"{name} pieces {pieces.count()} in {len(boxes)} rectangles, mended {bad.count()} spots, "
        f"dropped {pieces.count() - kept.count()}")

# DENSITY
# Windows of 800 um stepped by 400 um as MFil.h has them, clipped to the block's height.
report = []
size = microns(800.0)
step = microns(400.0)
starts = list(range(outline.left, outline.right - size + 1, step))
if starts[-1] + size < outline.right:
    starts.append(outline.right - size)
for name, layer in metals.items():
    material = shapes([(layer, 0), (layer, 22)], outline) - shapes([(layer, 24)], outline)
    figures = []
    for start in starts:
        window = pya.Box(start, outline.bottom, start + size, outline.top)
        figures.append(100.0 * (material & pya.Region(window)).area() / window.area())
    whole = 100.0 * (material & pya.Region(outline)).area() / outline.area()
    report.append(f"density {name} {whole:.1f}%, windows {min(figures):.1f}% to {max(figures):.1f}%")
    log(report[-1])

options = pya.SaveLayoutOptions()
options.write_context_info = False
# No write time in the file: the same layout written again gives the same bytes. The chip's sign-off
# holds the block's GDS to the one that the block's own sign-off judged, and a GDS written again with
# a new time alone had failed it (signoff-chip-5).
options.gds2_write_timestamps = False
layout.write(out, options)
open(report_file, "w").write("\n".join(report) + "\n")
open(shapes_file, "w").write("\n".join(shape_lines) + "\n")
log(f"wrote {out}")
