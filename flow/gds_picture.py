import klayout.db as db
import klayout.lay as lay

# Renders a GDS of the block to a PNG with the kit's layer colours: klayout -zz -r flow/gds_picture.py
# -rd gds=FILE -rd lyp=FILE -rd out=FILE -rd width=PIXELS [-rd box=X1,Y1,X2,Y2 (um) -rd layers=L/D,L/D,...]
# A box shows that part of the top cell; a layer list shows only those layers.
view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
area = globals().get("box")
box = view.active_cellview().layout().top_cell().dbbox()
if area:
    box = db.DBox(*(float(value) for value in area.split(",")))
if globals().get("layers"):
    shown = set(globals()["layers"].split(","))
    for node in view.each_layer():
        node.visible = f"{node.source_layer}/{node.source_datatype}" in shown
pixels = int(width)
height = max(1, int(pixels * box.height() / box.width()))
view.resize(pixels, height)
view.zoom_box(box)
view.save_image(out, pixels, height)
