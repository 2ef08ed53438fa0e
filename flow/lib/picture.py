# ============================================================================
# picture.py : klayout drawing of a placed level by unit
# ============================================================================

import pya

colors = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
          0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f, 0x393b79, 0xad494a]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
units = []


def layer_of(kind, unit):
    key = (kind, unit)
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0, f"{kind} {unit}")
        if kind == "cell" and unit not in ("tap", "top"):
            units.append(unit)
    return layers[key]


with open(boxes) as listing:
    for line in listing:
        kind, unit, *corners = line.split()
        x1, y1, x2, y2 = (float(value) for value in corners)
        if kind == "die":
            edge = [pya.DPoint(x1, y1), pya.DPoint(x2, y1), pya.DPoint(x2, y2),
                    pya.DPoint(x1, y2), pya.DPoint(x1, y1)]
            top.shapes(layer_of(kind, unit)).insert(pya.DPath(edge, 0.4))
        else:
            top.shapes(layer_of(kind, unit)).insert(pya.DBox(x1, y1, x2, y2))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
for (kind, unit), index in layers.items():
    props = pya.LayerPropertiesNode()
    props.source_layer_index = index
    props.dither_pattern = 0
    props.width = 1
    if kind == "die":
        props.frame_color = props.fill_color = 0x000000
    elif kind == "macro":
        props.frame_color = 0x000000
        props.fill_color = 0xb0b0b0
    elif kind == "pin":
        props.frame_color = props.fill_color = 0xcc0000
    elif unit in ("tap", "top"):
        props.frame_color = props.fill_color = 0xd0d0d0
    else:
        props.frame_color = props.fill_color = colors[units.index(unit) % len(colors)]
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(picture, int(width), int(height))
print("units:", ", ".join(f"{unit} #{colors[units.index(unit) % len(colors)]:06x}" for unit in units))
