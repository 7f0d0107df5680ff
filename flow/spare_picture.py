import klayout.db as db
import klayout.lay as lay

# klayout -zz -r flow/spare_picture.py -rd boxes=FILE -rd out=FILE -rd width=PIXELS
# FILE holds "kind x1 y1 x2 y2" lines in um, as scripts/check_spares.py writes them with BOXES set.
colours = {"outline": "#000000", "macro": "#9fb4c8", "logic": "#d8d8d8", "spare": "#d01818", "tie": "#f0a000"}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(colours)}
count = 0
with open(boxes) as stream:
    for line in stream:
        kind, *values = line.split()
        if kind not in layers or len(values) != 4:
            print(f"spare_picture: unreadable line: {line.strip()}")
            raise SystemExit(1)
        top.shapes(layers[kind]).insert(db.DBox(*(float(value) for value in values)))
        count += 1
if count == 0:
    print(f"spare_picture: no boxes in {boxes}")
    raise SystemExit(1)

view = lay.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for kind in colours:
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[kind]).layer}/0"
    node.fill_color = int(colours[kind][1:], 16)
    node.frame_color = int(colours[kind][1:], 16)
    node.dither_pattern = 0 if kind != "outline" else 1
    node.width = 2 if kind == "outline" else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
box = view.active_cellview().layout().top_cell().dbbox()
pixels = int(width)
height = max(1, int(pixels * box.height() / box.width()))
view.resize(pixels, height)
view.zoom_box(box)
view.save_image(out, pixels, height)
print(f"spare_picture: {count} boxes to {out}")
