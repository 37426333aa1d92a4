import pya

# Routed layout picture: the drawing shapes of the signal metals M2 to M7 (GDS layers 20 to 70,
# datatype 0), each in its own colour. The front-end layers, M1 and the supply metals M8 and M9
# would cover the routing, so they are hidden.
colours = {20: 0x3060ff, 30: 0x20c020, 40: 0xff4040, 50: 0xffc000, 60: 0x20d0d0, 70: 0xd040d0}

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.set_config("background-color", "#000000")
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    number = node.source_layer
    node.visible = node.source_datatype == 0 and number in colours
    if node.visible:
        node.fill_color = colours[number]
        node.frame_color = colours[number]
        node.dither_pattern = 1
    layer.next()

view.zoom_fit()
view.save_image(image_file, 1500, 1000)
