import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import pya as db
except ImportError:
    import klayout.db as db

# Run as: klayout -b -r scripts/mask_list.py -rd base=BASE.gds -rd new=NEW.gds -rd name=TOP -rd out=LIST.txt
#   [-rd layers=LAYERS.lyp], or as $PYTHON_EXE scripts/mask_list.py base=BASE.gds new=NEW.gds name=TOP out=LIST.txt
# The layer names come from the kit's layer properties (sg13g2.lyp under $PDK_ROOT) unless layers is given.

METAL_ONLY = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}
THREADS = 4
TILE_UM = 200.0

started = time.time()
settings = {key: globals().get(key) for key in ("base", "new", "name", "out", "layers")}
for argument in sys.argv[1:]:
    key, _, value = argument.partition("=")
    if key in settings and settings[key] is None and value:
        settings[key] = value
name = settings["name"] or "unnamed"
lines = []


def emit(text=""):
    lines.append(text)
    print(text, flush=True)


def finish(verdicts):
    if settings["out"]:
        os.makedirs(os.path.dirname(os.path.abspath(settings["out"])), exist_ok=True)
        with open(settings["out"], "w") as listing:
            listing.write("\n".join(lines) + "\n")
    sys.exit(0 if verdicts and verdicts[0].startswith("MASKS PASS") else 1)


def stop(message):
    emit(f"MASKS FAIL {name}: cannot run: {' '.join(str(message).split())}")
    finish([])


def log(text):
    print(f"{time.time() - started:7.1f} s  {text}", file=sys.stderr, flush=True)


# LAYER NAMES
# Each <properties> entry of the .lyp pairs a name such as "Metal1.filler" with a source such as "8/22".
def read_layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        label = entry.findtext("name") or ""
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        if source and "." in label:
            layer, purpose = label.split(".", 1)
            names[(int(source.group(1)), int(source.group(2)))] = (layer, purpose)
    return names


# READING
def read_gds(path, role):
    if not path:
        stop(f"no {role} GDS given")
    if not os.path.isfile(path):
        stop(f"{role} GDS {path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        stop(f"{role} GDS {path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{role} GDS {path} has {len(tops)} top cells, not one")
    if tops[0].name != name:
        stop(f"{role} GDS {path} has the top cell {tops[0].name}, not {name}")
    return layout, tops[0]


# AREAS
# Flat and tiled: each tile merges its shapes of both files, so that overlaps between cells count once.
class Total(db.TileOutputReceiver):
    def __init__(self):
        self.values = []

    def put(self, ix, iy, tile, value, dbu, clip):
        self.values.append(value)


def tiled_areas(base_layout, base_top, new_layout, new_top, pairs):
    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = base_layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    # Without a frame, a layout smaller than one tile is processed untiled, and _tile is then nil.
    processor.frame = base_top.dbbox() + new_top.dbbox()
    totals = {}
    script = ["var box = _tile.bbox"]
    for number, pair in enumerate(pairs):
        for side, layout, top in (("base", base_layout, base_top), ("new", new_layout, new_top)):
            index = layout.find_layer(*pair)
            shapes = db.Region() if index is None else top.begin_shapes_rec(index)
            processor.input(f"{side}{number}", shapes)
        for kind, expression in (("base", f"base{number}.area(box)"), ("new", f"new{number}.area(box)"),
                                 ("xor", f"(base{number} ^ new{number}).area(box)")):
            totals[(pair, kind)] = Total()
            processor.output(f"{kind}_area{number}", totals[(pair, kind)])
            script.append(f"_output({kind}_area{number}, {expression})")
    processor.queue("; ".join(script))
    processor.execute(f"mask areas of {name}")
    return {key: sum(total.values) for key, total in totals.items()}


# LABELS
# Labels are compared flat by string and position, which is what LVS reads from them.
def labels(top, index):
    found = collections.Counter()
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    for item in shapes.each():
        text = item.shape().text.transformed(item.trans())
        found[(text.string, text.x, text.y)] += 1
    return found


# HIERARCHY
# A cell is fixed when it or a cell below it holds a shape or label on a layer outside the metal-only set.
# Fixed cells must exist under the same names in both files and be placed the same in each parent. Cells
# with metal-only content (vias, fill) may come, go and move.
def fixed_cells(layout, layer_names):
    outside = [index for index in layout.layer_indexes()
               if layer_names[(layout.get_info(index).layer, layout.get_info(index).datatype)][0] not in METAL_ONLY]
    fixed = set()
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        if any(not cell.shapes(index).is_empty() for index in outside) \
                or any(child in fixed for child in cell.each_child_cell()):
            fixed.add(cell_index)
    return {layout.cell(cell_index).name for cell_index in fixed}


def placements(layout, parent, fixed):
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    placed = collections.Counter()
    for instance in layout.cell(parent).each_inst():
        child = names[instance.cell_index]
        if child not in fixed:
            continue
        trans = str(instance.cplx_trans) if instance.is_complex() else str(instance.trans)
        array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
        placed[(child, trans, array)] += 1
    return placed


def hierarchy_differences(base_layout, new_layout, base_fixed, new_fixed):
    differences = []
    for cell in sorted(base_fixed - new_fixed):
        differences.append(f"cell {cell} is missing from the new file or holds only metal-only layers there")
    for cell in sorted(new_fixed - base_fixed):
        differences.append(f"cell {cell} is new or holds layers outside the metal-only set only in the new file")
    for parent in sorted(base_fixed & new_fixed):
        base_placed = placements(base_layout, parent, base_fixed)
        new_placed = placements(new_layout, parent, new_fixed)
        only_base = base_placed - new_placed
        only_new = new_placed - base_placed
        for child in sorted({key[0] for key in only_base} | {key[0] for key in only_new}):
            count_base = sum(count for key, count in only_base.items() if key[0] == child)
            count_new = sum(count for key, count in only_new.items() if key[0] == child)
            differences.append(f"cell {child} placed differently in {parent}: {count_base} of its placements only "
                               f"in the base and {count_new} only in the new file")
    return differences


# COMPARISON
def main():
    if not settings["name"]:
        stop("no top cell name given")
    if settings["out"] and os.path.exists(settings["out"]):
        os.remove(settings["out"])

    layers_file = settings["layers"]
    if not layers_file:
        if not os.environ.get("PDK_ROOT"):
            stop("no layer properties given and PDK_ROOT is not set")
        layers_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(layers_file):
        stop(f"layer properties {layers_file} do not exist")
    try:
        layer_names = read_layer_names(layers_file)
    except ElementTree.ParseError as error:
        stop(f"layer properties {layers_file} cannot be parsed: {error}")
    missing = METAL_ONLY - {layer for layer, _ in layer_names.values()}
    if missing:
        stop(f"layer properties {layers_file} do not name {', '.join(sorted(missing))}")

    base_layout, base_top = read_gds(settings["base"], "base")
    new_layout, new_top = read_gds(settings["new"], "new")
    if abs(base_layout.dbu - new_layout.dbu) > 1e-12:
        stop(f"the base's unit is {base_layout.dbu} um and the new file's {new_layout.dbu} um")
    pairs = sorted({(info.layer, info.datatype) for layout in (base_layout, new_layout)
                    for info in layout.layer_infos()})
    unnamed = [f"{layer}/{datatype}" for layer, datatype in pairs if (layer, datatype) not in layer_names]
    if unnamed:
        stop(f"layers that {layers_file} does not name: {', '.join(unnamed)}")
    if (base_top.bbox() + new_top.bbox()).empty():
        stop("both files are empty")
    log("read both files")

    areas = tiled_areas(base_layout, base_top, new_layout, new_top, pairs)
    log("areas")

    label_counts = {}
    label_changes = {}
    for pair in pairs:
        base_labels = labels(base_top, base_layout.find_layer(*pair))
        new_labels = labels(new_top, new_layout.find_layer(*pair))
        label_counts[pair] = sum(base_labels.values())
        label_changes[pair] = sum(((base_labels - new_labels) + (new_labels - base_labels)).values())
    log("labels")

    base_fixed = fixed_cells(base_layout, layer_names)
    new_fixed = fixed_cells(new_layout, layer_names)
    differences = hierarchy_differences(base_layout, new_layout, base_fixed, new_fixed)
    log("hierarchy")

    # LIST
    emit(f"Mask list of {name}: {settings['base']} (base) against {settings['new']} (new)")
    emit("Areas are in um2, merged and flat from the top cell. Labels are the base's count and those on one side only.")
    emit("")
    header = (f"{'layer':<12} {'gds':>7} {'purpose':<10} {'base':>18} {'new':>18} {'xor':>16} {'labels':>8} "
              f"{'one side':>8}  changed")
    emit(header)
    emit("-" * len(header))
    changed = []
    verdicts = []
    for pair in pairs:
        layer, purpose = layer_names[pair]
        source = f"{pair[0]}/{pair[1]}"
        xor = areas[(pair, "xor")]
        moved_labels = label_changes[pair]
        differs = xor != 0 or moved_labels != 0
        allowed = layer in METAL_ONLY
        mark = "no" if not differs else ("yes" if allowed else "yes, not allowed")
        emit(f"{layer:<12} {source:>7} {purpose:<10} {areas[(pair, 'base')] / 1e6:18.6f} "
             f"{areas[(pair, 'new')] / 1e6:18.6f} {xor / 1e6:16.6f} {label_counts[pair]:8d} {moved_labels:8d}  {mark}")
        if not differs:
            continue
        if allowed:
            changed.append(f"{layer}.{purpose}")
        elif xor != 0:
            verdicts.append(f"MASKS FAIL {name}: {layer}.{purpose} ({source}) changed by {xor / 1e6:.6f} um2")
        else:
            verdicts.append(f"MASKS FAIL {name}: {layer}.{purpose} ({source}) changed by {moved_labels} labels")

    emit("")
    emit(f"Fixed cells (holding layers outside the metal-only set): {len(base_fixed)} in the base, "
         f"{len(new_fixed)} in the new file, {len(differences)} differences")
    verdicts += [f"MASKS FAIL {name}: {difference}" for difference in differences]
    if not verdicts:
        verdicts.append(f"MASKS PASS {name}: changed {', '.join(changed) if changed else 'nothing'}")
    for verdict in verdicts:
        emit(verdict)
    log("done")
    finish(verdicts)


# Any error ends in a failure line and a non-zero exit, so that a comparison that did not run never passes.
try:
    main()
except Exception as error:
    stop(f"{type(error).__name__}: {error}")
