import os

import pya

# READ THE LAYOUT
# Only the cell outlines and the supply routing are kept. The signal routing and the cells' own
# geometry would only slow the read down.
options = pya.LoadLayoutOptions()
options.warn_level = 0
config = options.lefdef_config
config.lef_files = os.environ["LEF_FILES"].split()
config.read_lef_with_def = False

# The kit's LEF macros name a FOREIGN cell, for which the reader would otherwise leave an empty cell
# to be filled from GDS. Mode 1 builds every cell from its LEF, outline included.
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_special_routing = True
for kind in ("routing", "pins", "lef_pins", "obstructions", "blockages", "placement_blockages",
             "labels", "lef_labels", "via_geometry", "fills", "regions"):
    setattr(config, "produce_" + kind, False)

layout = pya.Layout()
layout.read(os.environ["LAYOUT_DEF"], options)
top = layout.top_cell()
source_layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
outline = source_layers[config.cell_outline_layer]
die = top.bbox_per_layer(outline)

# PICTURE LAYERS
# The drawing is flat, one box for each cell, so the viewer draws no cell frames
drawing = pya.Layout()
drawing.dbu = layout.dbu
canvas = drawing.create_cell(top.name)
styles = []


def add_layer(fill, frame=None, hollow=False):
    layer = drawing.layer(pya.LayerInfo(len(styles) + 1, 0))
    styles.append((layer, fill, frame or fill, hollow))
    return canvas.shapes(layer)


# CELLS AND MACROS
# Fillers are left out, so the gaps between the placed cells show. The special nets' vias are
# instances too, but without an outline.
cells = add_layer("#8aa0a8")
macro_colors = {
    "fakeregfile_64x64": ("#8a5cb0", "#3d2750"),
    "fakeregfile_32x46": ("#e39b2e", "#6e4a10"),
}
macro_areas = {master: pya.Region() for master in macro_colors}
for instance in top.each_inst():
    master = instance.cell.name
    box = instance.bbox_per_layer(outline)
    if box.empty():
        continue
    if master in macro_areas:
        macro_areas[master].insert(box)
    elif not master.startswith("FILLER"):
        cells.insert(box)

for master, (fill, frame) in macro_colors.items():
    add_layer(fill, frame).insert(macro_areas[master])

# SUPPLY STRAPS
# A strap is drawn as a line one pixel wide along its middle, to avoid hiding the cells below
width = 560
half_pixel = round(die.width() / width / 2)


def strap_lines(name):
    lines = pya.Region()
    for shape in top.shapes(source_layers[name]).each():
        box = shape.bbox()
        center = box.center()
        if box.width() > box.height():
            lines.insert(pya.Box(box.left, center.y - half_pixel, box.right, center.y + half_pixel))
        else:
            lines.insert(pya.Box(center.x - half_pixel, box.bottom, center.x + half_pixel, box.top))
    return lines


# M6 and M7 only over the macros, since over the cells they would hide the rows
lower_straps = strap_lines("M6") + strap_lines("M7")
for master, (fill, frame) in macro_colors.items():
    add_layer(frame).insert(lower_straps & macro_areas[master])
add_layer("#5a78c8").insert(strap_lines("M8"))
add_layer("#c85a5a").insert(strap_lines("M9"))
add_layer("#202020", hollow=True).insert(die)

# CELLS OF AN ECO
# With BASE_DEF (the layout that an ECO started from), every component of this layout that the base
# lacks is drawn on top as a square of MARK_UM, since its own outline would take a pixel or two. The
# names and places come from the two DEFs' COMPONENTS sections.


def components(path):
    found = {}
    units = None
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"]:
                if "(" in words:
                    at = words.index("(")
                    found[words[1]] = (words[2], int(words[at + 1]), int(words[at + 2]))
    if units is None or not found:
        raise SystemExit(f"layout_picture: no units or no components in {path}")
    return units, found


if os.environ.get("BASE_DEF"):
    units, placed = components(os.environ["LAYOUT_DEF"])
    _, base = components(os.environ["BASE_DEF"])
    half = round(float(os.environ.get("MARK_UM", "1.6")) / drawing.dbu / 2)
    marks = add_layer("#e0201c", "#7a0c0a")
    added = 0
    for name, (master, x, y) in placed.items():
        if name in base or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        center_x = round(x / units / drawing.dbu)
        center_y = round(y / units / drawing.dbu)
        marks.insert(pya.Box(center_x - half, center_y - half, center_x + half, center_y + half))
        added += 1
    print(f"layout_picture: {added} cells that {os.environ['BASE_DEF']} lacks are marked")

# DRAWING
view = pya.LayoutView()
view.show_layout(drawing, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")

# Layers later in the list are drawn over the earlier ones
view.clear_layers()
for layer, fill, frame, hollow in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{drawing.get_info(layer).layer}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 1 if hollow else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)

picture = os.environ["PICTURE"]
height = round(width * die.height() / die.width())
view.save_image_with_options(picture, width, height, 0, 1, 0, die.to_dtype(drawing.dbu), False)
print(f"layout_picture: wrote {picture} ({width} x {height} px, {cells.size()} cells, "
      f"{sum(area.count() for area in macro_areas.values())} macros)")
