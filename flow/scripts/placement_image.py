import pya

# LAYERS AND COLOURS
colours = {
    "die": 0x404040, "core": 0x808080, "soft": 0xffd000, "macro": 0x4060ff, "pin": 0xff2020,
    "u_profile": 0x30c030, "u_correlator": 0xff8000, "u_motion_fit": 0xc040ff, "u_tile_sequencer": 0x00c0c0,
    "u_strip_fetch": 0xff60a0, "u_warp": 0xc0a000, "u_regs": 0x8080ff, "u_ring_node": 0x8080ff,
    "u_config_cdc": 0xffffff, "top": 0xa0a0a0,
}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}

def layer(name):
    if name not in layers:
        layers[name] = layout.layer(pya.LayerInfo(len(layers) + 1, 0, name))
    return layers[name]

# BOXES
for line in open(boxes_file):
    kind, group, x1, y1, x2, y2 = line.split()
    name = group if kind == "cell" else kind
    if kind == "cell" and name not in colours:
        name = "top"
    top.shapes(layer(name)).insert(pya.Box(int(x1), int(y1), int(x2), int(y2)))

# VIEW
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("placement"), index)
for name, number in sorted(layers.items(), key=lambda item: item[1]):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number + 1, index + 1)
    colour = colours.get(name, 0xa0a0a0)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if name in ("die", "core", "soft") else 0
    node.width = 1
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1500, 1000)
