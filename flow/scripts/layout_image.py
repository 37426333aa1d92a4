import pya

# Routed layout picture: the streamed GDS with the kit's layer colours, signal metals M2 to M7
# and the supply straps on M8 and M9 left out so that the routing shows.
view = pya.LayoutView()
view.load_layout(gds_file, layer_properties, 0)
view.set_config("background-color", "#ffffff")
view.max_hier()

hidden = {"M8", "M9", "V7", "V8"}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    words = node.name.split()
    if len(words) > 3 and words[3] in hidden:
        node.visible = False
    layer.next()

view.zoom_fit()
view.save_image(image_file, 1500, 1000)
