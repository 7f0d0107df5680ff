import klayout.db as db
import klayout.lay as lay

# Renders a GDS of the block to a PNG with the kit's layer colours: klayout -zz -r flow/gds_picture.py
# -rd gds=FILE -rd lyp=FILE -rd out=FILE -rd width=PIXELS
view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = view.active_cellview().layout().top_cell().dbbox()
pixels = int(width)
height = max(1, int(pixels * box.height() / box.width()))
view.resize(pixels, height)
view.zoom_box(box)
view.save_image(out, pixels, height)
