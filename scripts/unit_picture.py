import re

import pya

# units by instance name, first match wins
# Logic gates lose their hierarchy in synthesis, so only registers carry a
# unit colour and the rest is drawn grey.
UNITS = [
    ("west", r"^(west|deinterleaver_core)\.", 0x1f77b4),
    ("tdi_mem", r"^(deinterleaver_memory|combine_buffer|prefetch_buffer|mem_reset)\.", 0x17becf),
    ("columns", r"^columns\.column\[\d\]\.(position|row_skew|first|start|skew|previous)", 0xff7f0e),
    ("combiners", r"^columns\.", 0xd62728),
    ("bank_ports", r"^banks\[\d\]\.port\.", 0x2ca02c),
    ("sequencer", r"^(sequencer|slots)\.", 0x9467bd),
    ("tables", r"^tables\.", 0xe377c2),
    ("formats", r"^formats\.", 0xbcbd22),
    ("east", r"^(aligner|east)\.", 0x8c564b),
    ("configuration", r"^(slave|registers|core_registers|cfg_reset|core_reset)\.", 0x7f7f7f),
]
OTHER_COLOUR = 0xd9d9d9
MACRO_COLOUR = 0x404040

# cell sizes from the lef views
sizes = {}
for lef in lefs.split():
    macro = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# placed components
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
other_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
orientation_swaps = {"E", "W", "FE", "FW"}

with open(def_file) as text:
    inside = False
    for line in text:
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = component.match(line)
        if not match:
            continue
        name, master, x, y, orientation = match.groups()
        if master not in sizes or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        width, height = sizes[master]
        if orientation in orientation_swaps:
            width, height = height, width
        box = pya.Box(int(x), int(y), int(x) + round(width * 1000), int(y) + round(height * 1000))
        plain = name.replace("\\", "")
        if not master.startswith("sg13g2_"):
            top.shapes(macro_layer).insert(box)
            continue
        layer = other_layer
        for index, pattern in enumerate(patterns):
            if pattern.search(plain):
                layer = layers[index]
                break
        top.shapes(layer).insert(box)

# one solid colour per unit, macros as outlines
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()


def add_layer(layer_index, colour, solid):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer_index).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if solid else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


add_layer(macro_layer, MACRO_COLOUR, False)
add_layer(other_layer, OTHER_COLOUR, True)
for index, (_, _, colour) in enumerate(UNITS):
    add_layer(layers[index], colour, True)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(image_file, 1600, 1100)

# legend for the record
for label, _, colour in UNITS:
    print(f"{label} #{colour:06x}")
