# ----------------------------------------------------------------------
# gds_image.py
# Picture of a GDS with chosen layers shown
# ----------------------------------------------------------------------
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()

shown = [int(number) for number in layers.split(",")]
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    properties.visible = properties.source_layer in shown
    node.next()

view.zoom_fit()
view.save_image(out, int(width), int(height))
