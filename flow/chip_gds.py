import sys
import time

import pya

# Run as: klayout -n sg13g2 -zz -r flow/chip_gds.py -rd merged=IN.gds -rd out=OUT.gds -rd report_file=DENSITY.txt
#   -rd shapes_file=SHAPES.txt
# with PDK=ihp-sg13g2 and KLAYOUT_PATH at the kit's libs.tech/klayout, which give the seal ring's PCell library.
# SHAPES.txt lists every metal fill rectangle of the chip's own fill, one a line: layer name and x1 y1 x2 y2
# in database units. flow/fill_db.tcl puts the same rectangles into the chip's database. The block's fill is
# the block's (flow/core_fill.py), and device fill (Activ, GatPoly) has no layer in the database.

started = time.time()
layout = pya.Layout()
layout.read(merged)
top = layout.top_cell()
die = top.bbox()
um = layout.dbu


def log(text):
    print(f"{time.time() - started:7.1f} s  {text}", flush=True)


def microns(value):
    return int(round(value / um))


def shapes(pairs, window):
    region = pya.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += pya.Region(top.begin_shapes_rec_overlapping(index, window))
    return region.merged() & pya.Region(window)


# SEAL RING
# The kit's PCell, as large as the die; its EdgeSeal boundary bounds the fill.
library = pya.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float("".join(c for c in str(defaults["edgeBox"].default) if c.isdigit() or c == "."))
width = die.width() * um - 2 * edge_box
height = die.height() * um - 2 * edge_box
# The PCell's w runs along y and its l along x.
seal = layout.add_pcell_variant(library, declaration.id(), {"w": f"{height}u", "l": f"{width}u"})
top.insert(pya.CellInstArray(seal, pya.Trans()))
# Fill keeps 5 um inside it, beyond the 4.9 um that Seal.b asks of active area.
seal_inside = pya.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged().holes().merged().sized(-microns(5.0))
log(f"seal ring {width:.1f} x {height:.1f} um, edge box {edge_box} um, fill inside {seal_inside.bbox()}")

# KEEP-OUTS
# Device fill stays outside every placed cell. Metal fill may cross cells, at the rules' spacing from their metal.
# The DEF's vias come in as cells of their own, which hold no devices.
cells = pya.Region()
for instance in top.each_inst():
    if instance.cell_index != seal and not layout.cell(instance.cell_index).name.startswith("VIA_"):
        cells.insert(instance.bbox())
free = seal_inside - cells.merged().sized(microns(1.0))

# FILL PATTERNS
# One cell a layer, placed on a grid from the die's corner so that tiles meet without gaps.
patterns = {
    "Activ": ((1, 22), pya.Box(0, 0, microns(4.6), microns(4.6)), microns(5.6), microns(5.6)),
    "GatPoly": ((5, 22), pya.Box(0, 0, microns(5.0), microns(3.0)), microns(5.8), microns(3.8)),
}
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
# Squares of 3.5 um at a 5 um pitch (49%), 0.42 um from drawn metal as MFil.c needs, then squares of 1 um at
# a 1.5 um pitch in what the large ones leave.
for name, layer in metals.items():
    patterns[name] = ((layer, 22), pya.Box(0, 0, microns(3.5), microns(3.5)), microns(5.0), microns(5.0))
    patterns[f"{name} small"] = ((layer, 22), pya.Box(0, 0, microns(1.0), microns(1.0)), microns(1.5), microns(1.5))

# The block brings its own fill on Metal1 to Metal5 (flow/core_fill.py), 1 um inside its outline, so the
# chip's metal fill keeps 1 um outside it.
block_zone = pya.Region()
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name == "pcr_core":
        block_zone.insert(instance.bbox())
block_zone = block_zone.merged().sized(microns(1.0))
fill_cells = {}
for name, (pair, box, step_x, step_y) in patterns.items():
    cell = layout.create_cell(f"fill_{name.replace(' ', '_')}")
    cell.shapes(layout.layer(*pair)).insert(box)
    fill_cells[name] = cell.cell_index()


def fill(name, region, origin):
    # Returns what the pattern left, kept 0.5 um from the placed boxes.
    pair, box, step_x, step_y = patterns[name]
    remaining = pya.Region()
    top.fill_region(region, fill_cells[name], box, pya.Vector(step_x, 0), pya.Vector(0, step_y),
                    origin, remaining, pya.Vector(microns(0.5), microns(0.5)), None, pya.Box())
    return remaining


# TILES
# Poly strips and active squares share the device area in alternate bands, 11.6 and 6.2 um wide, 1.1 um apart.
tile = microns(400.0)
halo = microns(2.0)
for x in range(die.left, die.right, tile):
    for y in range(die.bottom, die.top, tile):
        window = pya.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
        area = seal_inside & pya.Region(window)
        if area.is_empty():
            continue
        outer = window.enlarged(halo, halo)
        trans = shapes([(26, 0)], outer).sized(microns(1.1))
        # Over the block only its outline is read, which spares flattening its metal.
        metal_area = area - block_zone
        metal_outer = metal_area.bbox().enlarged(halo, halo)
        for name, layer in metals.items():
            if metal_area.is_empty():
                break
            drawn = shapes([(layer, 0), (layer, 2)], metal_outer)
            blocked = drawn.sized(microns(0.42)) + trans + shapes([(160, 0), (layer, 23), (layer, 24)], metal_outer)
            origin = pya.Point(die.left, die.bottom)
            remaining = fill(name, metal_area - blocked, origin)
            # The small squares keep 0.25 um from the tile's edge, away from the next tile's large ones.
            remaining &= pya.Region(window.enlarged(-microns(0.25), -microns(0.25)))
            fill(f"{name} small", remaining, origin)
        device_area = free & pya.Region(window)
        if device_area.is_empty():
            continue
        activ = shapes([(1, 0), (1, 2), (1, 20)], outer)
        poly = shapes([(5, 0), (5, 2)], outer)
        cont = shapes([(6, 0)], outer)
        nwell = shapes([(31, 0)], outer)
        wells = nwell.sized(microns(1.1)) - nwell.sized(-microns(1.1))
        implants = shapes([(14, 0), (7, 21), (28, 0)], outer)
        # Device fill finds its own grid in each piece, so the pieces keep half a fill space from the tile's edge.
        device_area &= pya.Region(window.enlarged(-microns(0.6), -microns(0.6)))
        poly_bands = pya.Region()
        activ_bands = pya.Region()
        for band in range(y - (y - die.bottom) % microns(20.0), y + tile, microns(20.0)):
            poly_bands.insert(pya.Box(x, band, x + tile, band + microns(11.6)))
            activ_bands.insert(pya.Box(x, band + microns(12.7), x + tile, band + microns(18.9)))
        activ_area = (device_area & activ_bands) - activ.sized(microns(0.42)) - (poly + cont).sized(microns(1.1)) \
            - trans - wells - shapes([(1, 23)], outer)
        poly_area = (device_area & poly_bands) - (activ + poly + cont + implants).sized(microns(1.1)) - trans - wells \
            - shapes([(5, 23)], outer)
        fill("Activ", activ_area, None)
        fill("GatPoly", poly_area, None)
    log(f"tiles to x = {min(x + tile, die.right) * um:.0f} um filled")

# DENSITY
report = []
die_area = die.width() * die.height()
for name, layer in {"Activ": 1, "GatPoly": 5, **metals, "TopMetal1": 126, "TopMetal2": 134}.items():
    area = sum(shapes([(layer, 0), (layer, 22)], window).area()
               for window in (pya.Box(x, die.bottom, min(x + tile, die.right), die.top)
                              for x in range(die.left, die.right, tile)))
    report.append(f"density {name} {100.0 * area / die_area:.1f}%")
    log(report[-1])

# A pattern that found no room must not stay behind as a second top cell.
for index in fill_cells.values():
    if layout.cell(index).parent_cells() == 0:
        layout.delete_cell(index)

# METAL FILL SHAPES
if abs(um - 0.001) > 1e-9:
    print(f"chip_gds: the merged GDS has a unit of {um} um, not 0.001", flush=True)
    sys.exit(1)
shape_lines = []
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("fill_Metal"):
        continue
    layer = name.split("_")[1]
    box = instance.cell.bbox()
    for trans in instance.cell_inst.each_trans():
        placed = box.transformed(trans)
        shape_lines.append(f"{layer} {placed.left} {placed.bottom} {placed.right} {placed.top}")
shape_lines.sort()
log(f"metal fill rectangles {len(shape_lines)}")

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
