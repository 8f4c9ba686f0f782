"""Print the pins of the block's abstract by edge, group and layer.

usage: python3 scripts/pin_table.py LEF

LEF is build/dint/views/dint.lef, which `make views` writes. Each signal pin
is put on the die edge that its shape touches and in the group of the first
pattern below that matches its port name; the script prints, for each edge
and group, the number of pins, their layers and the span of their centres
along the edge, and the supply pins with their layer, width and span. It
stops with an error on a pin that touches no edge or matches no group, and
on a LEF without SIZE or without pins, so that a cut file gives no table.
"""
import fnmatch
import re
import sys

GROUPS = (
    ("west", ("llr_*",)),
    ("east", ("grp_*",)),
    ("north", ("axi_*", "clk_mem")),
    ("south", ("cfg_*", "scan_*")),
    ("south", ("clk_core", "clk_cfg", "rst_*")),
)


def read(path):
    with open(path) as file:
        text = file.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"pin_table: {path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        layer = None
        rects = []
        for line in body.splitlines():
            if found := re.match(r"\s*LAYER\s+(\S+)\s*;", line):
                layer = found.group(1)
            elif found := re.match(r"\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", line):
                rects.append((layer, *map(float, found.groups())))
        if not rects:
            raise SystemExit(f"pin_table: pin {name} has no shape")
        pins.append((name, use.group(1) if use else "SIGNAL", rects))
    if not pins:
        raise SystemExit(f"pin_table: {path} has no pins")
    return width, height, pins


def edge_of(rect, width, height):
    _, x0, y0, x1, y1 = rect
    touching = []
    if x0 <= 0.0:
        touching.append(("west", (y0 + y1) / 2))
    if x1 >= width:
        touching.append(("east", (y0 + y1) / 2))
    if y1 >= height:
        touching.append(("north", (x0 + x1) / 2))
    if y0 <= 0.0:
        touching.append(("south", (x0 + x1) / 2))
    return touching


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    width, height, pins = read(sys.argv[1])
    rows = {}
    supplies = {}
    for name, use, rects in pins:
        port = name.split("[")[0]
        if use in ("POWER", "GROUND"):
            for layer, x0, y0, x1, y1 in rects:
                entry = supplies.setdefault((name, layer), [])
                entry.append((x0, x1 - x0, y0, y1))
            continue
        touching = [place for rect in rects for place in edge_of(rect, width, height)]
        if len(touching) != 1:
            raise SystemExit(f"pin_table: pin {name} touches {len(touching)} die edges")
        edge, position = touching[0]
        group = next((index for index, (side, patterns) in enumerate(GROUPS)
                      if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)), None)
        if group is None:
            raise SystemExit(f"pin_table: pin {name} matches no group")
        key = (edge, group)
        entry = rows.setdefault(key, {"pins": 0, "layers": {}, "low": position, "high": position, "ports": set()})
        entry["pins"] += 1
        layer = rects[0][0]
        entry["layers"][layer] = entry["layers"].get(layer, 0) + 1
        entry["low"] = min(entry["low"], position)
        entry["high"] = max(entry["high"], position)
        entry["ports"].add(port)
    print(f"die {width:.2f} by {height:.2f} um, {sum(r['pins'] for r in rows.values())} signal pins")
    for (edge, group), entry in sorted(rows.items(), key=lambda item: (item[0][0], item[0][1])):
        axis = "y" if edge in ("west", "east") else "x"
        layers = ", ".join(f"{layer} {count}" for layer, count in sorted(entry["layers"].items()))
        ports = " ".join(sorted(entry["ports"]))
        print(f"{edge}: {entry['pins']} pins ({layers}), {axis} = {entry['low']:,.1f} to {entry['high']:,.1f} um: {ports}")
    for (name, layer), shapes in sorted(supplies.items()):
        shapes.sort()
        widths = sorted({round(w, 2) for _, w, _, _ in shapes})
        pitch = sorted({round(b[0] - a[0], 2) for a, b in zip(shapes, shapes[1:])})
        print(f"{name} on {layer}: {len(shapes)} shapes, widths {widths} um, first left edge x = {shapes[0][0]:.2f}, "
              f"pitch {pitch} um, y = {min(s[2] for s in shapes):.2f} to {max(s[3] for s in shapes):.2f} um")


if __name__ == "__main__":
    main()
