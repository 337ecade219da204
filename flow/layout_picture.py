"""Picture of the final layout from its GDS: python3 flow/layout_picture.py GDS PNG"""
import sys

import klayout.lay as lay

gds, png = sys.argv[1:3]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()

# Signal layers M3 to M7 by their GDS numbers, the last drawn on top, and the die outline. M2 carries the rails
# and the M8 and M9 mesh would cover the rest, so both are left out.
layers = [(30, 0x74c476), (40, 0xfd8d3c), (50, 0xde2d26), (60, 0x756bb1), (70, 0x252525), (235, 0x000000)]
for number, colour in layers:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if number == 235 else 0
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png, 1000, 1300)
