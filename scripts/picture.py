# =============================================================================
# picture.py
# PNG of a placed or routed block from its DEF
# =============================================================================

# Run as: klayout -zz -r scripts/picture.py -rd layout=FILE.def -rd lefs=FILE -rd png=FILE
# [-rd congestion=FILE] [-rd clock=1], where lefs lists the LEF files and
# congestion is the global router's congestion report, whose overflowing
# cells are drawn in red. With clock set, the grid's straps are hidden and
# the clock trunk, its taps and the clock tree's buffers are marked.

import os
import re

import pya

options = pya.LoadLayoutOptions()
# LEF paths would count from the DEF's folder
options.lefdef_config.lef_files = [os.path.abspath(path) for path in open(lefs).read().split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cells coloured by Vt, macros, the M6 keep-out, straps and pins
styles = {
    "LVTN.OBS": (0x3c78d8, 0),
    "RVTN.OBS": (0x9aa0a6, 0),
    "SLVTN.OBS": (0xd93025, 0),
    "M4.OBS": (0x7b5ea7, 0),
    "M6.BLK": (0xf4b400, 5),
    "M5": (0x34a853, 1),
    "M6": (0xe37400, 1),
    "M5.PIN": (0x000000, 0),
    "M6.PIN": (0x000000, 0),
    "OUTLINE": (0x202020, 1),
}
for layer in view.each_layer():
    name = re.match(r"[\w.]+", layer.source).group(0)
    layer.visible = name in styles
    if layer.visible:
        colour, pattern = styles[name]
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = pattern
        layer.width = 1

# Overflowing global-routing cells
if "congestion" in globals():
    layout_object = view.active_cellview().layout()
    top = view.active_cellview().cell
    overflow = layout_object.layer(pya.LayerInfo(1000, 0, "OVERFLOW"))
    pattern = r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    for match in re.finditer(pattern, open(congestion).read()):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        top.shapes(overflow).insert(pya.DBox(x1, y1, x2, y2))
    view.add_missing_layers()
    for layer in view.each_layer():
        if layer.source.startswith("OVERFLOW"):
            layer.visible = True
            layer.fill_color = 0xff0000
            layer.frame_color = 0xff0000
            layer.dither_pattern = 0

# Clock trunk and tree buffers, from the DEF's components
if "clock" in globals():
    layout_object = view.active_cellview().layout()
    top = view.active_cellview().cell
    trunk = layout_object.layer(pya.LayerInfo(1001, 0, "TRUNK"))
    tree = layout_object.layer(pya.LayerInfo(1002, 0, "TREE"))
    units = 1000.0
    text = open(layout).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    pattern = r"- (clock_trunk_\S+|clock_tap_\S+|clkbuf_\S+|clock_delay_\S+|clock_split_\S+) \S+.*?\( (-?\d+) (-?\d+) \)"
    for name, x, y in re.findall(pattern, components):
        x, y = float(x) / units, float(y) / units
        if name.startswith(("clock_trunk_", "clock_tap_")):
            top.shapes(trunk).insert(pya.DBox(x - 4, y - 4, x + 4, y + 4))
        else:
            top.shapes(tree).insert(pya.DBox(x - 1, y - 1, x + 1, y + 1))
    view.add_missing_layers()
    for layer in view.each_layer():
        name = re.match(r"[\w.]+", layer.source).group(0)
        if name in ("M5", "M6"):
            layer.visible = False
        if name == "OUTLINE":
            layer.frame_color = 0xc0c0c0
        for prefix, colour in (("TRUNK", 0xd50000), ("TREE", 0xff9100)):
            if layer.source.startswith(prefix):
                layer.visible = True
                layer.fill_color = colour
                layer.frame_color = colour
                layer.dither_pattern = 0

view.zoom_fit()
box = view.active_cellview().cell.dbbox()
width = 1600
view.save_image(png, width, int(width * box.height() / box.width()))
