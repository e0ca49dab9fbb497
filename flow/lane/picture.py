# klayout -zz -r flow/lane/picture.py -rd def_path=DEF -rd lefs="LEF ..." -rd png=PNG
import pya

units = ["u_regfile", "g_cmac[0].u_cmac", "g_cmac[1].u_cmac", "g_cmac[2].u_cmac",
         "u_sequencer", "u_rsqrt", "u_store", "u_input", "u_regs"]
colours = [0x4060c0, 0xc04040, 0xd07030, 0xc0a030, 0x40a040, 0xa040c0, 0x40b0b0, 0x808080, 0xe070b0]

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.instance_property_name = "name"
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (235/0)"
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

picture = pya.Layout()
picture.dbu = layout.dbu
lane = picture.create_cell("zfp_lane")
unit_layers = [picture.layer(index + 1, 0) for index in range(len(units))]
other_layer = picture.layer(20, 0)
macro_layer = picture.layer(21, 0)
outline_layer = picture.layer(22, 0)
lane.shapes(outline_layer).insert(pya.Box(top.bbox()))

for instance in top.each_inst():
    if instance.cell.name.startswith("VIA"):
        continue
    name = str(instance.property("name") or "").replace("\\", "")
    box = instance.bbox()
    if box.width() > 5000 and box.height() > 5000:
        lane.shapes(macro_layer).insert(box)
        continue
    unit = name.split("/")[0] if "/" in name else ""
    layer = unit_layers[units.index(unit)] if unit in units else other_layer
    lane.shapes(layer).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
styles = {index + 1: colour for index, colour in enumerate(colours)}
styles.update({20: 0xb0b0b0, 21: 0x303030, 22: 0x000000})
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    colour = styles[node.source_layer]
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if colour == 0x000000 else 0
    view.set_layer_properties(iterator, node)
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(png, 1570, 1460)
