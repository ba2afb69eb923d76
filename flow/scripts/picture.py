# Layout picture from GDS

import sys

import klayout.lay as lay

gds, picture, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

# Colour the routing layers M1 to M7 by their GDS layer numbers, and hide the rest, M8 and M9
# included, because the power mesh would cover the cells
colours = {19: 0x9090ff, 20: 0xd0a040, 30: 0x40a0d0, 40: 0xc060c0, 50: 0x40b060, 60: 0xd06040, 70: 0x8080c0}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = properties.source_layer in colours
    if properties.visible:
        properties.fill_color = colours[properties.source_layer]
        properties.frame_color = colours[properties.source_layer]
        properties.dither_pattern = 0
    view.set_layer_properties(layers, properties)
    layers.next()

# Draw the whole die
view.zoom_fit()
view.save_image(picture, width, height)
print(f"picture: wrote {picture} from {gds}")
