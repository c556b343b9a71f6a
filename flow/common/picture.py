# =============================================================================
# picture.py : PNG picture of a level's GDS
# =============================================================================
# Run as klayout -zz -r flow/common/picture.py with -rd gds=, layers=
# (the kit's .lyp), out= and size= (pixels on the long side).
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()

# Routing metals only, each in a solid colour of its own over a black
# background.
colours = {20: 0x3060ff, 30: 0x30c030, 40: 0xe03030, 50: 0xffa020, 60: 0xc040ff, 70: 0x40e0e0}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    shown = properties.source_layer in colours and properties.source_datatype == 0
    properties.visible = shown
    if shown:
        properties.fill_color = colours[properties.source_layer]
        properties.frame_color = colours[properties.source_layer]
        properties.dither_pattern = 0
    view.set_layer_properties(node, properties)
    node.next()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
long_side = int(size)
if box.width() >= box.height():
    width = long_side
    height = max(1, int(round(long_side * box.height() / box.width())))
else:
    height = long_side
    width = max(1, int(round(long_side * box.width() / box.height())))
view.save_image(out, width, height)
print("picture: %s, %d x %d" % (out, width, height))
