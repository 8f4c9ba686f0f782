"""Draw the global-routing congestion map of a pass as a PNG.

Reads the per-gcell congestion that scripts/congestion_map.tcl dumps (CSV of
x0,y0,x1,y1,value in percent of the gcell's routing capacity, all layers),
draws each gcell outside the macros in the colour of its band and the macros
of the DEF in grey, and prints the share of those gcells in each band.

    klayout -zz -r scripts/congestion_map.py -rd csv_file=MAP.csv \
        -rd def_file=build/dint/final/dint.def -rd lefs="SRAM LEFS" \
        -rd image_file=MAP.png
"""
import csv
import re

import pya

# bands of congestion in percent, upper bound and colour
BANDS = [
    (50.0, 0xf2f2f2),
    (70.0, 0xfee391),
    (80.0, 0xfec44f),
    (90.0, 0xfe9929),
    (100.0, 0xec7014),
    (float("inf"), 0xcc0000),
]
MACRO_COLOUR = 0x808080

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
layers = [layout.layer(index + 1, 0) for index in range(len(BANDS))]
macro_layer = layout.layer(100, 0)

# macros from the DEF; gcells over them are left out, since the banks block
# the lower layers and the router counts their gcells as full
units = 1000
macros = []
macro = re.compile(r"^\s*-\s+(\S+)\s+(RM_\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
sizes = {}
for lef in lefs.split():
    master = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
with open(def_file) as text:
    for line in text:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = macro.match(line)
        if match:
            name, master, x, y, orientation = match.groups()
            if master not in sizes:
                raise SystemExit(f"{def_file}: no size for macro master {master}")
            width, height = sizes[master]
            if orientation in {"E", "W", "FE", "FW"}:
                width, height = height, width
            x0 = int(x) * 1000 // units
            y0 = int(y) * 1000 // units
            box = pya.Box(x0, y0, x0 + round(width * 1000), y0 + round(height * 1000))
            macros.append(box)
            top.shapes(macro_layer).insert(box)

counts = [0] * len(BANDS)
rows = 0
with open(csv_file) as text:
    reader = csv.reader(text)
    header = next(reader)
    if len(header) != 5 or not header[0].startswith("x0"):
        raise SystemExit(f"{csv_file}: unexpected header {header}")
    for row in reader:
        if len(row) != 5:
            raise SystemExit(f"{csv_file}: unparsed line {row}")
        x0, y0, x1, y1, value = (float(field) for field in row)
        box = pya.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))
        if any(macro_box.contains(box.center()) for macro_box in macros):
            continue
        band = next(index for index, (bound, _) in enumerate(BANDS) if value < bound)
        counts[band] += 1
        rows += 1
        top.shapes(layers[band]).insert(box)
if rows == 0:
    raise SystemExit(f"{csv_file}: no gcells")

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()


def add_layer(layer_index, colour, solid):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if solid else 1
    properties.width = 2 if not solid else 0
    view.insert_layer(view.end_layers(), properties)


for index, (_, colour) in enumerate(BANDS):
    add_layer(layers[index], colour, True)
add_layer(macro_layer, MACRO_COLOUR, True)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(image_file, 1600, 1100)

lower = 0.0
for (bound, colour), count in zip(BANDS, counts):
    label = f"{lower:.0f}% and over" if bound == float("inf") else f"{lower:.0f} to {bound:.0f}%"
    print(f"{label} #{colour:06x} {count} gcells ({100.0 * count / rows:.2f}%)")
    lower = bound
print(f"gcells outside the macros {rows}")
