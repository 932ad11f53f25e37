# Placed top picture

import os

import pya

# Take the paths given with -rd
platform = globals()["platform"]
views = globals()["views"]
design = globals()["design"]
image = globals()["image"]

# Read the placed design with every LEF
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(views, "nprach_part.lef"),
]
# Build every cell from its LEF, since the standard cells name a GDS cell that is not loaded here.
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_inst_names = True
config.inst_property_name = 1
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# Sort the instances into colour groups
groups = [
    ("partitions", ("u_part",), "#c8c8c8"),
    ("beam_pipe", ("u_beam_pipe/",), "#d62728"),
    ("ingress", ("u_ingress/",), "#1f77b4"),
    ("hop_gen", ("u_hop_gen/",), "#2ca02c"),
    ("noise_est", ("u_noise_est/",), "#ff7f0e"),
    ("report_merge", ("u_report_merge/",), "#9467bd"),
    ("csr", ("u_csr/",), "#8c564b"),
    ("pin diodes", ("pin_diode",), "#e377c2"),
    ("other cells", ("",), "#7f7f7f"),
    ("pins", (), "#000000"),
]
picture = pya.Layout()
picture.dbu = layout.dbu
placed = picture.create_cell("placed")
layers = {name: picture.layer(index + 1, 0) for index, (name, _, _) in enumerate(groups)}
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA"):
        continue
    name = str(instance.property(1) or "")
    for group, prefixes, _ in groups:
        if any(name.startswith(prefix) for prefix in prefixes):
            placed.shapes(layers[group]).insert(instance.bbox())
            break

# Draw the pins 2 um larger on every side, so that they show
for index in layout.layer_indexes():
    if layout.get_info(index).name.endswith(".PIN") and not layout.get_info(index).name.startswith("TopMetal2"):
        for shape in top.shapes(index).each():
            placed.shapes(layers["pins"]).insert(shape.bbox().enlarged(int(2.0 / layout.dbu)))

# Render the groups in solid colours
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for index, (name, _, colour) in enumerate(groups):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0@1"
    properties.name = name
    properties.fill_color = 0xFF000000 | int(colour[1:], 16)
    properties.frame_color = 0xFF000000 | int(colour[1:], 16)
    properties.dither_pattern = 1 if name == "partitions" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame = placed.dbbox().enlarged(20.0)
view.zoom_box(frame)
view.save_image(image, 1400, round(1400 * frame.height() / frame.width()))
print(f"picture: {image}")
