# Placement picture by unit, drawn by KLayout from the boxes that layout_boxes.tcl writes

import os
import pya

colors = {
    "macro": 0x505050, "u_loader": 0x1f77b4, "u_box_queue": 0x17becf, "u_stepper": 0x2ca02c,
    "u_gather": 0xd62728, "u_lane0": 0xff7f0e, "u_lane1": 0xffbb78, "u_bin_average": 0x9467bd,
    "u_packer": 0x8c564b, "u_apb_regs": 0xe377c2, "u_window_banks": 0x7f7f7f, "other": 0xc8d8e8,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("roia")
layers = {}
view = pya.LayoutView()
with open(os.environ["BOXES"]) as boxes:
    lines = sorted(boxes, key=lambda line: 0 if line.startswith("other") else 1)
    for line in lines:
        fields = line.split()
        group = fields[0]
        if group == "die":
            group = "outline"
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        box = pya.Box(*[int(value) for value in fields[1:]])
        if group == "outline":
            top.shapes(layers[group]).insert(pya.Path([box.p1, pya.Point(box.left, box.top), box.p2, pya.Point(box.right, box.bottom), box.p1], 200))
        else:
            top.shapes(layers[group]).insert(box)

view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for group, index in layers.items():
    props = pya.LayerPropertiesNode()
    props.source = "%d/0" % (index + 1)
    color = colors.get(group, 0x000000)
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 640, 420)
