import pya

# Run as: klayout -zz -r flow/scripts/layout_image.py -rd gds=... -rd layers=... -rd out=...

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, 960, 640)
