# Layout picture from a box list
import pya

kinds = {
    "die": ("#f4f4f4", "#808080"),
    "logic": ("#90c090", "#90c090"),
    "buffer": ("#e0a000", "#e0a000"),
    "flop": ("#3060d0", "#3060d0"),
    "tap": ("#404040", "#404040"),
    "macro": ("#c03030", "#801010"),
    "pin": ("#10a010", "#10a010"),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds)}

# Draw every box, pins enlarged so that they show
with open(box_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        box = pya.DBox(*[float(value) for value in corners])
        if kind == "pin":
            box = box.enlarged(0.5, 0.5)
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for number, (fill, frame) in enumerate(kinds.values()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
print(f"layout_image: wrote {png_file}")
