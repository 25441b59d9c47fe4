# ---------------------------------------------------------------------------
# layout_png.py
# Picture of a routed GDS, every layer shown
# ---------------------------------------------------------------------------
# usage: klayout -zz -r layout_png.py -rd gds=GDS -rd lyp=LYP -rd png=PNG -rd width=800
import pya

width = int(width)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# the straps on Metal5 and above would hide the cells and routing
hidden = ("TopMetal", "TopVia", "Metal5", "Via4")
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    if any(name in node.name for name in hidden):
        node.visible = False
        view.set_layer_properties(layer, node)
    layer.next()

box = view.active_cellview().layout().top_cell().dbbox()
height = int(round(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png, width, height)
