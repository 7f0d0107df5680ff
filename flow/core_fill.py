import time

import pya

# Run as: klayout -b -r flow/core_fill.py -rd routed=IN.gds -rd out=OUT.gds -rd report_file=DENSITY.txt

started = time.time()
layout = pya.Layout()
layout.read(routed)
top = layout.top_cell()
um = layout.dbu


def log(text):
    print(f"{time.time() - started:7.1f} s  {text}", flush=True)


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


for name, layer in metals.items():
    pieces = fill[name].merged()
    bad = faults(pieces)
    mended = (pieces.interacting(bad) - bad.sized(microns(0.5))).sized(-half_width).sized(half_width).snapped(5, 5)
    pieces = pieces.not_interacting(bad) + mended
    kept = pieces.not_interacting(faults(pieces))
    top.shapes(layout.layer(layer, 22)).insert(kept)
    log(f"{name} pieces {pieces.count()}, mended {bad.count()} spots, dropped {pieces.count() - kept.count()}")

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
log(f"wrote {out}")
