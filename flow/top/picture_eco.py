# Picture of the area an ECO changed: 1.0's cells grey, the new cells red
# klayout -zz -r flow/top/picture_eco.py -rd def_file=DEF -rd cells=RECORD -rd lefs="LEF ..." -rd out_file=PNG

import re

import klayout.db as db
import klayout.lay as lay

sizes = {}
for path in lefs.split():
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

added = set()
for line in open(cells):
    words = line.split()
    if len(words) >= 2 and words[0] == "added":
        added.add(words[1].replace("\\", ""))

text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
place = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("eco")
old_layer = layout.layer(1, 0)
new_layer = layout.layer(2, 0)
macro_layer = layout.layer(3, 0)
box = None
for entry in components.split(";"):
    match = place.search(entry)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master not in sizes or master.startswith("sg13g2_fill"):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    shape = db.Box(int(x), int(y), int(x) + int(width * units), int(y) + int(height * units))
    if name.replace("\\", "") in added:
        top.shapes(new_layer).insert(shape)
        box = shape if box is None else box + shape
    elif master.startswith("sg13g2_"):
        top.shapes(old_layer).insert(shape)
    else:
        top.shapes(macro_layer).insert(shape)
if box is None:
    raise SystemExit("picture_eco: no new cell found in " + def_file)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for layer, colour, dither in ((old_layer, 0xb0b0b0, 0), (macro_layer, 0x7080a0, 1), (new_layer, 0xd01010, 0)):
    info = layout.get_info(layer)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
margin = 20 * units
area = db.Box(box.left - margin, box.bottom - margin, box.right + margin, box.top + margin)
view.zoom_box(area.to_dtype(layout.dbu))
view.max_hier()
width = 1600
height = max(200, int(width * area.height() / area.width()))
view.save_image(out_file, width, height)
print(f"picture_eco: {len(added)} new cells, area {area.to_dtype(layout.dbu)} um")
