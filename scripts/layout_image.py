import sys

import klayout.db as db
import klayout.lay as lay

gds_file, image_file = sys.argv[1:3]

# cells (M1, M2) and macros (M4); the upper wires and straps would hide the placement
shown = [
    (19, 0x3060c0),
    (20, 0x80b0e0),
    (40, 0xc08020),
]

view = lay.LayoutView()
view.load_layout(gds_file, 0)
view.clear_layers()
for layer, colour in shown:
    props = lay.LayerProperties()
    props.source = f"{layer}/0"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.transparent = False
    view.insert_layer(view.end_layers(), props)

boundary = lay.LayerProperties()
boundary.source = "235/5"
boundary.frame_color = 0x000000
view.insert_layer(view.end_layers(), boundary)

view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1200, 700)
