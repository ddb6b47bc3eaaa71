import pya

# ROUTED PICTURE
# Draws the metal layers of a level's final GDS, each in its own colour. The partition routes on M1 to M5 and the top adds
# M6 and M7, with its supply straps on M8 and M9 left out to keep the wires in
# sight. Called by make picture-routed with gds, out, width and height.
layout = pya.Layout()
layout.read(gds)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
metals = [
    ("M1", 19, 0xffb0b0b0),
    ("M2", 20, 0xff4070c0),
    ("M3", 30, 0xff40a040),
    ("M4", 40, 0xffe08030),
    ("M5", 50, 0xffc04080),
    ("M6", 60, 0xff20a0a0),
    ("M7", 70, 0xff806020),
]
for name, number, color in metals:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % number
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.get_pixels_with_options(int(width), int(height)).write_png(out)
print("picture: %s from %s" % (out, gds))

# At the scale of the whole level the upper layers hide the rest, so a second
# picture shows a square of 3 um at the centre (some 80 tracks of M2), where
# single wires show.
box = view.box()
centre = box.center()
view.zoom_box(pya.DBox(centre.x - 1.5, centre.y - 1.5, centre.x + 1.5, centre.y + 1.5))
detail = out.replace(".png", "_detail.png")
view.get_pixels_with_options(600, 600).write_png(detail)
print("picture: %s, 3 um square at the centre" % detail)
