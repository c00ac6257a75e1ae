# ----------------------------------------------------------------------------
# image.py: layout picture of a placed or routed level
# ----------------------------------------------------------------------------

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")

# Layer per kind: frame and fill colour, dither pattern
styles = {
    "die":       (0x000000, 0xffffff, 1),
    "cell":      (0x3070c0, 0x9cc0f0, 0),
    "macro":     (0x805000, 0xf0c060, 0),
    "TopMetal1": (0xa02020, 0xe08080, 0),
    "TopMetal2": (0x606060, 0xb0b0b0, 0),
}
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, 1)}

with open(boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        if kind in layers:
            x0, y0, x1, y1 = (int(value) for value in corners)
            top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, (frame, fill, pattern) in styles.items():
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layers[kind]
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = pattern
    props.transparent = kind.startswith("TopMetal")
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()

# Picture of at most 800 pixels on its longer side
box = top.bbox()
scale = 800.0 / max(box.width(), box.height())
view.zoom_fit()
view.save_image(png, max(1, round(box.width() * scale)), max(1, round(box.height() * scale)))
