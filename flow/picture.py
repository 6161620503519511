# draw a box list from picture.tcl with klayout: klayout -b -r picture.py -rd boxes=FILE -rd image=FILE
import pya

kinds = ["die", "core", "blockage", "macro", "cell", "group"]
style = {
    "die": (0xffffff, 0x000000, 1),
    "core": (0xffffff, 0x808080, 1),
    "blockage": (0xf0d8a0, 0xf0d8a0, 0),
    "macro": (0xb8c4d8, 0x203050, 0),
    "cell": (0xc03020, 0xc03020, 0),
    "group": (0x208040, 0x208040, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds)}
with open(boxes) as text:
    for line in text:
        kind, *corners = line.split()
        x0, y0, x1, y1 = map(int, corners)
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.clear_layers()
for number, kind in enumerate(kinds):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color, properties.frame_color, properties.dither_pattern = style[kind]
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

# the long side gets 800 pixels; an optional window in um crops the picture
box = layout.top_cell().dbbox()
if "window" in globals():
    box = pya.DBox(*map(float, window.split()))
    view.zoom_box(box)
scale = 800.0 / max(box.width(), box.height())
view.save_image(image, round(box.width() * scale) + 8, round(box.height() * scale) + 8)
