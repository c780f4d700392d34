# Picture of a level from the boxes of placement_boxes.tcl or clock_boxes.tcl
# klayout -b -r scripts/layout_image.py -rd boxes=FILE -rd png=FILE
import pya

colors = {
    "die": 0xffffff, "logic": 0xc8c8c8, "slvt": 0xe03030, "flop": 0x606060, "tap": 0x000000,
    "expansion0": 0x2a6fdb, "expansion1": 0x7fb0ff, "projection": 0x2e9e4f, "requant": 0xf0a020,
    "macro": 0x9060c0, "pin": 0xd00000,
    "wire": 0x2a6fdb, "trunk": 0xd00000, "branch": 0xf0a020, "group": 0x2e9e4f, "gate": 0x000000,
    "clkbuf": 0x7fb0ff,
}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colors, 1)}
with open(boxes) as handle:
    for line in handle:
        kind, _, x0, y0, x1, y1 = line.split()
        shapes = top.shapes(layers[kind])
        shapes.insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

view = pya.LayoutView()
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "placement"
for kind, color in colors.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(colors).index(kind) + 1}/0@1"
    node.fill_color = color
    node.frame_color = 0x404040 if kind == "die" else color
    node.dither_pattern = 0 if kind != "die" else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, int(globals().get("width", 520)), int(globals().get("height", 1000)))
