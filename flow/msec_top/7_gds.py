# msec_top GDS from the routed DEF, the kit's cell layouts and the channel's GDS, and a picture
#   BUILD=build/msec_top CHANNEL_VIEWS=build/msec_channel/views_final \
#   CHANNEL_GDS=build/msec_channel/6_final.gds klayout -zz -r flow/msec_top/7_gds.py
import os
import re
import sys

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
build = os.environ["BUILD"]
channel_views = os.path.abspath(os.environ["CHANNEL_VIEWS"])
channel_gds = os.path.abspath(os.environ["CHANNEL_GDS"])
design = "msec_top"
channel = "msec_channel"

# Technology and layer map
# As for the channel, the LEF paths of the platform's .lyt are replaced by
# absolute ones, or every via would be dropped with only a warning. The
# channel's abstract gives the DEF reader the channel's outline and pins; its
# path is made absolute too, since the reader looks for a relative one in the
# DEF's folder and otherwise draws an empty stand-in.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
    )
] + [os.path.join(channel_views, f"{channel}.lef")]

layout = pya.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top_index = layout.cell(design).cell_index()
if layout.cell(channel) is None:
    print(f"[ERROR] the DEF places no {channel}")
    sys.exit(1)
with open(os.path.join(channel_views, f"{channel}.lef")) as lef:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read(), re.MULTILINE)
if size is None:
    print("[ERROR] the channel's abstract has no SIZE")
    sys.exit(1)
outline = pya.DBox(0, 0, float(size.group(1)), float(size.group(2))).to_itype(layout.dbu)


def shape_count(cell):
    return sum(cell.shapes(index).size() for index in cell.layout().layer_indexes())


# Cells as instances
# The LEF drawings are cleared and the kit's own layouts read over them, as
# in the channel. The channel's cell is cleared too and filled from its GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ("asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds"):
    layout.read(os.path.join(platform, "gds", name))

# Channel layout
# Cells that the top already holds (the kit's cells and the generated vias,
# whose names give their geometry) are kept and the channel's copies
# skipped, so that each name has one layout. The copies are compared first.
reference = pya.Layout()
reference.read(channel_gds)
errors = 0
if [cell.name for cell in reference.top_cells()] != [channel]:
    print(f"[ERROR] {channel_gds} has top cells {[cell.name for cell in reference.top_cells()]}, not {channel}")
    sys.exit(1)
if abs(reference.dbu - layout.dbu) > 1e-12:
    print(f"[ERROR] {channel_gds} has a database unit of {reference.dbu} um, the top {layout.dbu} um")
    sys.exit(1)
for cell in reference.each_cell():
    if cell.name == channel:
        continue
    own = layout.cell(cell.name)
    if own is None or own.is_empty():
        continue
    if own.bbox() != cell.bbox() or shape_count(own) != shape_count(cell):
        print(f"[ERROR] cell {cell.name} differs between the channel's GDS and the top")
        errors += 1
channel_box = reference.top_cell().bbox()
if channel_box != outline:
    print(f"[ERROR] the channel's GDS spans {channel_box.to_dtype(layout.dbu)} um, its abstract {outline.to_dtype(layout.dbu)} um")
    errors += 1

channel_options = pya.LoadLayoutOptions()
channel_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(channel_gds, channel_options)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(layout.cell(design))

# Every cell drawn, orphans none
# The fakerams have no layout in the kit and stay empty, as black boxes.
for cell in stream.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
placed = stream.cell(channel)
if placed is None or placed.bbox() != channel_box:
    print(f"[ERROR] the merged {channel} does not match {channel_gds}")
    errors += 1
if errors:
    sys.exit(1)

output = os.path.join(build, "6_final.gds")
stream.write(output)
print(f"[INFO] {output}: {stream.cells()} cells, {channel} from {channel_gds}")

# Picture
# About 1000 pixels wide, on white: M5 red, M6 yellow, M7 green and the cell
# outlines. The lower layers would cover everything at this scale.
pictures = os.path.join(build, "pictures")
os.makedirs(pictures, exist_ok=True)
view = pya.LayoutView()
view.load_layout(output, False)
view.set_config("background-color", "#ffffff")
view.clear_layers()
for source, color, pattern in (
    ("50/0", 0xFF4040, 0),
    ("60/0", 0xFFD000, 0),
    ("70/0", 0x20A040, 0),
    ("235/0", 0x000000, 1),
):
    layer = pya.LayerPropertiesNode()
    layer.source = source + "@1"
    layer.fill_color = color
    layer.frame_color = color
    layer.dither_pattern = pattern
    view.insert_layer(view.end_layers(), layer)
view.max_hier()
view.zoom_fit()
box = stream.top_cell().dbbox()
width = 1000
height = round(width * box.height() / box.width())
picture = os.path.join(pictures, f"{design}.png")
view.save_image(picture, width, height)
print(f"[INFO] {picture}: {width} x {height}")
