import pya

# BINS
# Each gcell takes the colour of its fuller direction, usage over capacity summed over its layers.
# The router counts a macro's obstructions as usage, so over a macro only the layers above its
# obstructions (M1 to M4) count.
bins = [
    (0.50, "below 50%", 0x202040),
    (0.70, "50-70%", 0x2050c0),
    (0.85, "70-85%", 0x20b040),
    (0.95, "85-95%", 0xe0d000),
    (1.00, "95-100%", 0xff8000),
    (1e9, "over 100%", 0xff0000),
]
macro_layers = {"M1", "M2", "M3", "M4"}

def fill(figures, names, directions, over_macro):
    usage = {"h": 0.0, "v": 0.0}
    capacity = {"h": 0.0, "v": 0.0}
    for k, name in enumerate(names):
        if over_macro and name in macro_layers:
            continue
        usage[directions[k]] += figures[2 * k]
        capacity[directions[k]] += figures[2 * k + 1]
    ratios = [usage[d] / capacity[d] if capacity[d] else (0.0 if usage[d] == 0 else 1e6) for d in "hv"]
    return max(ratios)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = {}

def layer(name):
    if name not in layers:
        layers[name] = layout.layer(pya.LayerInfo(len(layers) + 1, 0, name))
    return layers[name]

# BOXES
counts = {}
for _, label, _ in bins:
    layer(label)
    counts[label] = 0
names = []
directions = []
macros = []
for line in open(boxes_file):
    words = line.split()
    kind = words[0]
    if kind == "layers":
        names = words[1::2]
        directions = words[2::2]
        continue
    x1, y1, x2, y2 = (int(word) for word in words[2:6])
    box = pya.Box(x1, y1, x2, y2)
    if kind == "gcell":
        x = (x1 + x2) // 2
        y = (y1 + y2) // 2
        over_macro = any(m.contains(pya.Point(x, y)) for m in macros)
        ratio = fill([float(word) for word in words[6:]], names, directions, over_macro)
        label = next(label for limit, label, _ in bins if ratio <= limit)
        counts[label] += 1
        top.shapes(layer(label)).insert(box)
    else:
        if kind == "macro":
            macros.append(box)
        top.shapes(layer(kind)).insert(box)

print("gcells by fill: " + ", ".join("%s %d" % (label, counts[label]) for _, label, _ in bins))

# VIEW
colours = {label: colour for _, label, colour in bins}
outlines = {"die": 0x808080, "core": 0xc0c0c0, "macro": 0xffffff}
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("congestion"), index)
for name, number in sorted(layers.items(), key=lambda item: item[1]):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number + 1, index + 1)
    if name in outlines:
        node.fill_color = outlines[name]
        node.frame_color = outlines[name]
        node.dither_pattern = 1
        node.width = 2
    else:
        node.fill_color = colours[name]
        node.frame_color = colours[name]
        node.dither_pattern = 0
        node.width = 0
    node.name = name
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1500, 1000)
