# ============================================================================
# placement_picture.py : PNG of the placement, cells coloured by unit
# ============================================================================

# Run as: klayout -zz -rd boxes=Y.txt -rd png=Z.png -r flow/placement_picture.py

import pya

colours = {
    "die":     0x000000,
    "macro":   0x606060,
    "fill":    0x1f77b4,
    "queue":   0xff7f0e,
    "lookup":  0x2ca02c,
    "replace": 0xd62728,
    "apb":     0x9467bd,
    "other":   0x8c564b,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ucf")
layers = {}
for number, unit in enumerate(colours):
    layers[unit] = layout.layer(number + 1, 0, unit)

with open(boxes) as source:
    for line in source:
        unit, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        box = pya.DBox(x0, y0, x1, y1)
        if unit == "die":
            outline = [pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1), pya.DPoint(x0, y1), pya.DPoint(x0, y0)]
            top.shapes(layers[unit]).insert(pya.DPath(outline, 0.6))
        else:
            top.shapes(layers[unit]).insert(box)

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.clear_layers()
for unit, colour in colours.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{list(colours).index(unit) + 1}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.name = unit
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1400, 720)
print(f"placement picture {png}")
