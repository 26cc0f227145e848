# Placement picture
#
# Run as: klayout -zz -rd def_file=DEF -rd lefs=LEF:LEF:... -rd png=PNG -r flow/scripts/picture.py
# Macros are drawn filled, scan flops and other cells as small boxes, partitions hatched.

import re
import pya

# Read macro sizes and classes
sizes = {}
classes = {}
for path in lefs.split(":"):
    name = None
    for line in open(path):
        words = line.split()
        if len(words) > 1 and words[0] == "MACRO":
            name = words[1]
        elif name and words[:1] == ["CLASS"] and name not in classes:
            classes[name] = words[1]
        elif name and words[:1] == ["SIZE"]:
            sizes[name] = (float(words[1]), float(words[3]))

# Read the placed components
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "block", "macro", "cell", "flop"], 1)}
top.shapes(layers["die"]).insert(pya.DBox(*die))
pattern = r"- \S+ (\S+) \+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)"
for master, x, y, orient in re.findall(pattern, text):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = float(x) / units, float(y) / units
    if classes.get(master) == "BLOCK":
        kind = "block" if master.startswith("gre_") else "macro"
    else:
        kind = "flop" if master.startswith("SDFH") else "cell"
    top.shapes(layers[kind]).insert(pya.DBox(x, y, x + width, y + height))

# Render
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
styles = {"die": (0xffffff, 0x000000, 1), "block": (0xd8e4f4, 0x305080, 2), "macro": (0x5a7fb0, 0x203050, 0),
          "cell": (0xe0a040, 0xe0a040, 0), "flop": (0xb03020, 0xb03020, 0)}
for kind, index in layers.items():
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    node.fill_color, node.frame_color, node.dither_pattern = styles[kind]
    view.insert_layer(view.end_layers(), node)
view.zoom_box(pya.DBox(*die).enlarged(1.0, 1.0))
width = 900
view.save_image(png, width, int(width * (die[3] - die[1]) / (die[2] - die[0])))
print("picture: wrote " + png)
