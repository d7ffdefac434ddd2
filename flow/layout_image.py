# ============================================================================
# layout_image.py : PNG picture of the streamed layout
# ============================================================================

# Run as: klayout -zz -rd gds=FILE -rd layers=LYP -rd png=FILE [-rd width=PIXELS] -r flow/layout_image.py

import pya

width = int(globals().get("width", 2400))
height = width * 13 // 24

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, width, height)
print(f"layout image {png}")
