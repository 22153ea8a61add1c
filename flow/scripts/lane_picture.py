# Small picture of the routed lane from its GDS, for the run records
import sys

import klayout.db as db
import klayout.lay as lay

gds, layers, png = sys.argv[1:4]

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Routing layers M2 to M6 only, solid and in strong colours, so the wiring shows over the cells.
# The kit's layer colours are pale and, drawn at about 7 pixels per micrometre, left the M2 to M4
# wiring nearly white.
colours = {"M2": 0xB8C4D0, "M3": 0x88B078, "M4": 0xE0A050, "M5": 0xD04848, "M6": 0x3860C0}
for layer in view.each_layer():
    words = layer.name.split()
    shown = len(words) >= 2 and words[-2] in colours and words[-1] == "drawing"
    layer.visible = shown
    if shown:
        layer.fill_color = colours[words[-2]]
        layer.frame_color = colours[words[-2]]
        layer.dither_pattern = 0
        layer.transparent = False

view.zoom_fit()
view.save_image_with_options(png, 260, 1000, 0, 3, 0, db.DBox(), False)
