# Layout picture

import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["POB_DEF"]
png_file = os.environ["POB_PNG"]
width = int(os.environ.get("POB_PNG_WIDTH", "800"))
print("layout image: reading %s" % def_file)

# read cell sizes
lefs = [os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
        os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
lefs += [name for name in os.environ.get("POB_LEFS", "").split() if name]
sizes = {}
for lef in lefs:
    master = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))

# read the die
units = 1000.0
with open(def_file) as stream:
    for line in stream:
        words = line.replace("(", " ").replace(")", " ").split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = float(words[3])
        if words and words[0] == "DIEAREA":
            die_box = [float(value) / units for value in words[1:5]]
            break

# Colour each cell by its unit, the first level of its instance name, and draw macros as frames.
picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell("picture")
layers = {}
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
in_components = False
with open(def_file) as stream:
    for line in stream:
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = component.match(line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        # Fill and taps would cover the picture, so only logic is drawn.
        if master not in sizes or master.startswith(("FILLER", "TAPCELL")):
            continue
        unit = name.split("/")[0] if "/" in name else "top"
        unit = re.sub(r"\\", "", unit)
        if master.startswith(("fakeram", "fakeregfile", "pob_link")):
            unit = "macro"
        elif master.startswith(("TAPCELL", "TIE")):
            continue
        if unit not in layers:
            layers[unit] = picture.layer(len(layers) + 1, 0, unit)
        cell_width, cell_height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            cell_width, cell_height = cell_height, cell_width
        x0 = int(x) / units
        y0 = int(y) / units
        top.shapes(layers[unit]).insert(pya.DBox(x0, y0, x0 + cell_width, y0 + cell_height))
outline = picture.layer(0, 0, "outline")
die = pya.DBox(*die_box)
top.shapes(outline).insert(die)

# render
palette = [0x4e79a7, 0xf28e2b, 0xe15759, 0x76b7b2, 0x59a14f, 0xedc948, 0xb07aa1, 0xff9da7,
           0x9c755f, 0xbab0ac, 0x86bcb6, 0xd37295, 0xfabfd2, 0x8cd17d, 0xb6992d, 0x499894]
view = pya.LayoutView()
view.set_config("background-color", "#000000")
index = view.create_layout(True)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell_name = "picture"
view.max_hier()
for position, (unit, layer) in enumerate(sorted(layers.items())):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % picture.get_info(layer).layer
    color = 0xffffff if unit == "macro" else palette[position % len(palette)]
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if unit == "macro" else 0
    properties.width = 2 if unit == "macro" else 0
    properties.name = unit
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "0/0@1"
properties.frame_color = 0xffffff
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
view.zoom_box(die)
height = max(1, int(width * die.height() / max(1, die.width())))
view.save_image(png_file, width, height)
for position, unit in enumerate(sorted(layers)):
    color = 0xffffff if unit == "macro" else palette[position % len(palette)]
    print("layout image: %-24s #%06x" % (unit, color))
print("layout image: wrote %s (%d x %d)" % (png_file, width, height))
