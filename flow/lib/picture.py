# ============================================================================
# picture.py : klayout drawing of a placed level with its key
# ============================================================================

import math

import pya

# Grey, red and black stand for other cells, pins and the clock tree, so
# the units take none of them.
unit_colors = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0x9467bd, 0x8c564b, 0xe377c2,
               0x17becf, 0xbcbd22, 0x393b79, 0xe6b800, 0x00796b, 0x7b4173]
other_color = 0xd0d0d0
clock_color = 0x000000
pin_color = 0xcc0000
sram_color = 0xb0b0b0
block_color = 0xe4e8ee

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
die = None

with open(boxes) as listing:
    for line in listing:
        kind, unit, *corners = line.split()
        if kind not in ("die", "cell", "sram", "block", "pin") or len(corners) != 4:
            raise RuntimeError(f"{boxes}: cannot read line {line.strip()}")
        x1, y1, x2, y2 = (float(value) for value in corners)
        if kind == "cell" and unit == "tap":
            unit = "top"
        key = (kind, unit)
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0, f"{kind} {unit}")
        if kind == "die":
            die = pya.DBox(x1, y1, x2, y2)
            edge = [pya.DPoint(x1, y1), pya.DPoint(x2, y1), pya.DPoint(x2, y2),
                    pya.DPoint(x1, y2), pya.DPoint(x1, y1)]
            top.shapes(layers[key]).insert(pya.DPath(edge, 0.4))
        else:
            top.shapes(layers[key]).insert(pya.DBox(x1, y1, x2, y2))
if die is None:
    raise RuntimeError(f"{boxes} has no die line")

units = sorted(unit for kind, unit in layers if kind == "cell" and unit not in ("top", "clock"))
if len(units) > len(unit_colors):
    raise RuntimeError(f"{len(units)} units and only {len(unit_colors)} colours")


def color_of(kind, unit):
    if kind == "die":
        return 0x000000
    if kind == "pin":
        return pin_color
    if kind == "sram":
        return sram_color
    if kind == "block":
        return block_color
    if unit == "top":
        return other_color
    if unit == "clock":
        return clock_color
    return unit_colors[units.index(unit)]


# ----------------------------------------------------------------------------
# Key
# ----------------------------------------------------------------------------

# A box below the die, with the units' entries under a heading and the
# other kinds on a row of their own. Text is drawn as shapes in the kit's
# stroke font, which has capitals only, so it scales with the picture.
unit_entries = [(("cell", unit), unit) for unit in units]
other_entries = []
if ("cell", "top") in layers:
    other_entries.append((("cell", "top"), "other cells"))
if ("cell", "clock") in layers:
    other_entries.append((("cell", "clock"), "clock tree"))
for kind, unit in sorted(layers):
    if kind in ("sram", "block"):
        other_entries.append(((kind, unit), f"{'SRAM' if kind == 'sram' else 'block'} {unit}"))
if ("pin", "-") in layers:
    other_entries.append((("pin", "-"), "signal pins"))
entries = unit_entries + other_entries

text_height = die.width() / 90
generator = pya.TextGenerator.default_generator()
magnification = text_height / generator.dheight()


def text_at(text, x, y):
    shape = generator.text(text, layout.dbu, magnification)
    return shape.transformed(pya.DTrans(x, y).to_itype(layout.dbu)), shape.bbox().width() * layout.dbu


swatch = text_height
gap = text_height * 0.8
row_height = text_height * 1.7
widest = max(text_at(label, 0, 0)[1] for key, label in entries)
column_width = swatch + gap + widest + 2 * gap
columns = max(1, int((die.width() - gap) // column_width))
unit_rows = math.ceil(len(unit_entries) / columns)
other_rows = math.ceil(len(other_entries) / columns)

text_layer = layout.layer(len(layers) + 1, 0, "key text")
frame_layer = layout.layer(len(layers) + 2, 0, "key frame")
key_top = die.bottom - 2 * gap
heading, heading_width = text_at("registers by unit", die.left + gap, key_top - gap - text_height)
top.shapes(text_layer).insert(heading)
places = [(1 + index // columns, index % columns) for index in range(len(unit_entries))]
places += [(1 + unit_rows + index // columns, index % columns) for index in range(len(other_entries))]
for (key, label), (row, column) in zip(entries, places):
    x = die.left + gap + column * column_width
    y = key_top - gap - row * row_height - text_height
    top.shapes(layers[key]).insert(pya.DBox(x, y, x + swatch, y + swatch))
    top.shapes(text_layer).insert(text_at(label, x + swatch + gap, y)[0])
key_bottom = key_top - (1 + unit_rows + other_rows) * row_height - gap
key_right = die.left + max(heading_width + 2 * gap, min(columns, len(entries)) * column_width + gap)
frame = [pya.DPoint(die.left, key_bottom), pya.DPoint(key_right, key_bottom),
         pya.DPoint(key_right, key_top), pya.DPoint(die.left, key_top),
         pya.DPoint(die.left, key_bottom)]
top.shapes(frame_layer).insert(pya.DPath(frame, text_height * 0.1))

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for key, index in layers.items():
    kind, unit = key
    props = pya.LayerPropertiesNode()
    props.source_layer_index = index
    props.dither_pattern = 0
    props.width = 1
    props.fill_color = color_of(kind, unit)
    props.frame_color = 0x000000 if kind in ("sram", "block") else props.fill_color
    view.insert_layer(view.end_layers(), props)
for index in (text_layer, frame_layer):
    props = pya.LayerPropertiesNode()
    props.source_layer_index = index
    props.dither_pattern = 0
    props.width = 1
    props.fill_color = props.frame_color = 0x000000
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(picture, int(width), int(height))
print("key:", ", ".join(f"{label} #{color_of(*key):06x}" for key, label in entries))
