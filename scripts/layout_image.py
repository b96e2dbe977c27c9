# Placement picture from the flow's list of placed objects, one colour per unit, drawn by KLayout
import sys

import pya

objects_file, image_file = sys.argv[1], sys.argv[2]

colours = {
    "u_cmd_if": 0x8c564b, "u_affine_mv": 0x9467bd, "u_ref_fetch": 0x1f77b4,
    "u_luma_align": 0x17becf, "u_luma_interp": 0x2ca02c, "u_chroma_align": 0xbcbd22,
    "u_chroma_interp": 0xe6ab02, "u_prof": 0xd62728, "u_bipred_avg": 0xff7f0e,
    "u_csr": 0xe377c2, "top": 0x7f7f7f, "macro": 0x404040, "blockage": 0xff0000,
    "pin": 0x0000ff, "outline": 0x000000,
}

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("placement")
layers = {}
sums = {}
for line in open(objects_file):
    kind, name, *box = line.split()
    group = kind if kind in ("macro", "blockage", "pin", "outline") else name
    if group not in colours:
        group = "top"
    if group not in layers:
        layers[group] = layout.layer(len(layers) + 1, 0, group)
    box = pya.Box(*[int(value) for value in box])
    cell.shapes(layers[group]).insert(box)
    if kind == "cell" and group != "top":
        x, y, count = sums.get(group, (0, 0, 0))
        sums[group] = (x + box.center().x, y + box.center().y, count + 1)

# Each unit is labelled at the centre of its cells.
labels = layout.layer(100, 0, "labels")
for group, (x, y, count) in sums.items():
    text = pya.Text(group[2:], x // count, y // count)
    text.size = 4000
    text.halign = pya.Text.HAlignCenter
    cell.shapes(labels).insert(text)
layers["labels"] = labels
colours["labels"] = 0x000000

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "4")
view.set_config("apply-text-trans", "true")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).set_cell_name("placement")
for group, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
    properties.fill_color = colours[group]
    properties.frame_color = colours[group]
    properties.dither_pattern = {"blockage": 5, "outline": 1, "macro": 0}.get(group, 0)
    properties.name = group
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1000, 640)
