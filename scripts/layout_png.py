# ----------------------------------------------------------------------------
# layout_png.py    Floorplan picture from layout_shapes.py output
# ----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/layout_png.py -rd shapes=JSON -rd out=PNG

import json

import pya

with open(globals()["shapes"]) as source:
    floorplan = json.load(source)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Listed bottom to top. Each entry gives fill, frame, dither pattern (0 solid,
# 1 hollow) and frame width in pixels.

STYLES = [
    ("rows",   "#eceff1", "#c5cad0", 0, 1),
    ("cells",  "#bcdcb4", "#bcdcb4", 0, 0),
    ("macros", "#d9d2ea", "#4b3b7a", 0, 1),
    ("core",   "#808080", "#808080", 1, 1),
    ("die",    "#000000", "#000000", 1, 2),
    ("vdd",    "#d1342f", "#d1342f", 0, 0),
    ("vss",    "#1f5fb0", "#1f5fb0", 0, 0),
    ("plates", "#d9d2ea", "#d9d2ea", 0, 0),
    ("text",   "#202020", "#202020", 1, 0),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(floorplan["design"])
layer = {}
for number, (name, *_) in enumerate(STYLES, start=1):
    layer[name] = layout.layer(number, 0, name)


def box(corners):
    return pya.DBox(*corners)


def label(text, x, y, size, vertical=False, centred=True):
    rotation = pya.DTrans.R90 if vertical else pya.DTrans.R0
    shape = pya.DText(text, pya.DTrans(rotation, x, y), size, -1)
    shape.halign = pya.HAlign.HAlignCenter if centred else pya.HAlign.HAlignLeft
    shape.valign = pya.VAlign.VAlignCenter
    top.shapes(layer["text"]).insert(shape)


# Mean character advance of the stroke font, as a share of the text size
ADVANCE = 1.0


def text_length(text, size):
    return len(text) * ADVANCE * size


# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

die = box(floorplan["die"])
top.shapes(layer["die"]).insert(die)
top.shapes(layer["core"]).insert(box(floorplan["core"]))

# Merge rows and cells, so the picture holds a few polygons instead of
# every row and every instance.
for name in ("rows", "cells"):
    region = pya.Region()
    for corners in floorplan[name]:
        region.insert(box(corners).to_itype(layout.dbu))
    top.shapes(layer[name]).insert(region.merged())

# Each label runs across its macro where it fits, else upwards, and sits on
# a plate in the macro colour so that the straps do not cut through it.
text_size = die.width() / 80
for macro in floorplan["macros"]:
    outline = box(macro["box"])
    top.shapes(layer["macros"]).insert(outline)
    length = text_length(macro["name"], text_size)
    across = length <= 0.9 * outline.width()
    plate = pya.DBox(0, 0, length, 1.6 * text_size) if across else pya.DBox(0, 0, 1.6 * text_size, length)
    top.shapes(layer["plates"]).insert(plate.moved(outline.center() - plate.center()))
    label(macro["name"], outline.center().x, outline.center().y, text_size, vertical=not across)

for strap in floorplan["straps"]:
    top.shapes(layer["vss" if strap["ground"] else "vdd"]).insert(box(strap["box"]))

# ----------------------------------------------------------------------------
# Title and legend
# ----------------------------------------------------------------------------

def mesh_entry(ground):
    straps = [strap for strap in floorplan["straps"] if strap["ground"] == ground]
    nets = "/".join(sorted({strap["net"] for strap in straps}))
    layers = ", ".join(sorted({strap["layer"] for strap in straps}))
    return f"{nets} {layers}" if straps else ""


title = f"{floorplan['design']}   {floorplan['stage']}   die {die.width():.1f} x {die.height():.1f} um"
label(title, die.left, die.top + 2.5 * text_size, 1.3 * text_size, centred=False)

legend = [
    ("vdd",    mesh_entry(False)),
    ("vss",    mesh_entry(True)),
    ("macros", "SRAM macro" if floorplan["macros"] else ""),
    ("cells",  "Standard cells" if floorplan["cells"] else ""),
    ("rows",   "Rows"),
]
swatch = 1.5 * text_size
x = die.left
y = die.bottom - 3 * text_size
for name, text in filter(lambda entry: entry[1], legend):
    top.shapes(layer[name]).insert(pya.DBox(x, y - text_size / 2, x + swatch, y + text_size / 2))
    label(text, x + swatch + text_size, y, text_size, centred=False)
    x += swatch + text_size + text_length(text, text_size) + 2 * text_size

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

# Font 2 is a sans stroke font that scales with the text size. The default
# font is a fixed bitmap that ignores it.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.max_hier()

view.clear_layers()
for name, fill, frame, dither, frame_width in STYLES:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer[name]).layer}/0@1"
    properties.name = name
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)

# Die with room for the title above and the legend below
width_px = int(globals().get("width", 720))
picture = die.enlarged(2 * text_size, 5.5 * text_size)
height_px = round(width_px * picture.height() / picture.width())
view.save_image_with_options(globals()["out"], width_px, height_px, 0, 2, 0, picture, False)
print(f"{globals()['out']}: {width_px} x {height_px} px")
