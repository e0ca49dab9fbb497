# klayout -zz -r flow/common/route_picture.py -rd gds=GDS -rd png=PNG
import pya

layers = [
    ("M2", 20, 0x3060c0),
    ("M3", 30, 0x30a060),
    ("M4", 40, 0xc08030),
    ("M5", 50, 0xb040b0),
    ("M6", 60, 0x40a0c0),
    ("M7", 70, 0xc03030),
]
pixels_per_um = 4

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
for name, number, colour in layers:
    node = pya.LayerPropertiesNode()
    node.name = name
    node.source = "%d/0@1" % number
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
view.save_image(png, int(box.width() * pixels_per_um), int(box.height() * pixels_per_um))
