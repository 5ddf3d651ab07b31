"""Layout picture of a placed or routed block from its DEF."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("image")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--height", type=int, default=1400)
parser.add_argument("--layers", default="Metal5,TopMetal1,TopMetal2")
arguments = parser.parse_args()

TECH_DIR = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech")
OUTLINE = (235, 0)
DIE_AREA = (189, 4)


def layer_numbers(names):
    """GDS layer and datatype of each named drawing layer, from the kit's layer map."""
    numbers = set()
    with open(os.path.join(TECH_DIR, "sg13g2.map")) as file:
        for line in file:
            fields = line.split()
            if len(fields) >= 4 and fields[0] in names.split(",") and "SPNET" in fields[1].split(","):
                numbers.add((int(fields[2]), int(fields[3])))
    return numbers


# Read the DEF over the LEF abstracts, mapped to the kit's GDS layers
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = arguments.lef
config.map_file = os.path.join(TECH_DIR, "sg13g2.map")
config.read_lef_with_def = False
print(f"layout_image: reading {arguments.def_file}")
view = lay.LayoutView()
index = view.load_layout(arguments.def_file, options, False)
layout = view.cellview(index).layout()
top = layout.top_cell()
box = top.dbbox()
print(f"layout_image: {top.name} {box.width():.1f} x {box.height():.1f} um")

# Draw every cell's LEF outline, since the LEF abstracts carry pins only
sizes = {}
for path in arguments.lef:
    with open(path) as file:
        macro = None
        for line in file:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
outline = layout.layer(OUTLINE[0], OUTLINE[1])
for cell in layout.each_cell():
    if cell.name in sizes:
        width, height = sizes[cell.name]
        cell.shapes(outline).insert(db.DBox(0, 0, width, height))

# Show cell outlines and supply straps only, each in a colour of its own, so the picture stays small
view.clear_layers()
colours = {"Metal2": 0x40A0D0, "Metal3": 0x40B060, "Metal4": 0xB060C0, "Metal5": 0xC8A000, "TopMetal1": 0xD04020,
           "TopMetal2": 0x2060D0}
styles = [(DIE_AREA, 0xFFFFFF, 0x000000, 1), (OUTLINE, 0x9898B8, 0x606080, 0)]
for name in arguments.layers.split(","):
    for number in sorted(layer_numbers(name)):
        styles.append((number, colours.get(name, 0x808080), colours.get(name, 0x808080), 0))
for (layer, datatype), fill, frame, pattern in styles:
    node = lay.LayerProperties()
    node.source = f"{layer}/{datatype}@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.set_config("ghost-cells-visible", "false")
view.zoom_box(box.enlarged(5, 5))
view.max_hier()

# Save at the block's aspect ratio
width = max(200, int(arguments.height * box.width() / box.height()))
view.save_image(arguments.image, width, arguments.height)
size = os.path.getsize(arguments.image)
print(f"layout_image: wrote {arguments.image}, {width} x {arguments.height} px, {size // 1024} kB")
sys.exit(0 if size > 0 else 1)
