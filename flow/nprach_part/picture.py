# Picture of the placed partition

import pya

# Read the shapes
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("nprach_part")
styles = {
    "die": (0x000000, 1),
    "sram": (0x6080c0, 0),
    "cell": (0xa0a0a0, 0),
    "port_register": (0xd04020, 0),
    "Metal5": (0xd8b040, 1),
    "TopMetal1": (0xc05050, 1),
    "pin": (0x20a040, 0),
}
layers = {kind: layout.layer(index, 0, kind) for index, kind in enumerate(styles, start=1)}
with open(shapes) as lines:
    for line in lines:
        kind, x0, y0, x1, y1 = line.split()
        top.shapes(layers[kind]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

# Draw each kind in its own colour
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "nprach_part"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for index, (kind, (color, dither)) in enumerate(styles.items(), start=1):
    layer = pya.LayerPropertiesNode()
    layer.source = f"{index}/0"
    layer.fill_color = color
    layer.frame_color = color
    layer.dither_pattern = dither
    view.insert_layer(view.end_layers(), layer)
view.max_hier()
view.zoom_fit()

print("picture: writing", image)
view.save_image(image, 1600, 760)
