import os
import re
import sys
import traceback

import pya

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RATIO_TAGS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
SUM_TAGS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
              + [f"Ant.{rule}_{layer}" for layer in LAYERS for rule in "be"]
              + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"])

# gate to pin connectivity inside a master, with the pin labels of its top
CONDUCTORS = [(6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0)]
LABELS = {(8, 0): (8, 25), (10, 0): (10, 25), (30, 0): (30, 25), (50, 0): (50, 25), (67, 0): (67, 25)}
POLY = (5, 0)


def fail(reason):
    print(f"fail antenna_probe {reason}")
    sys.exit(1)


class Master:
    def __init__(self, layout, cell):
        self.l2n = pya.LayoutToNetlist(pya.RecursiveShapeIterator(layout, cell, []))
        self.poly = self.l2n.make_polygon_layer(layout.layer(*POLY), "poly")
        self.l2n.connect(self.poly)
        previous = self.poly
        for number in CONDUCTORS:
            region = self.l2n.make_polygon_layer(layout.layer(*number), "layer_%d_%d" % number)
            self.l2n.connect(region)
            self.l2n.connect(previous, region)
            if number in LABELS:
                text = layout.find_layer(*LABELS[number])
                if text is not None:
                    labels = self.l2n.make_text_layer(text, "label_%d_%d" % LABELS[number])
                    self.l2n.connect(region, labels)
            previous = region
        self.l2n.extract_netlist()

    def pin(self, point):
        path = []
        net = self.l2n.probe_net(self.poly, point, path)
        if net is None:
            return None
        # climb from the circuit that holds the gate to the master's top
        for subcircuit in reversed(path):
            outer = None
            for reference in net.each_pin():
                outer = subcircuit.net_for_pin(reference.pin().id())
                if outer is not None:
                    break
            if outer is None:
                return None
            net = outer
        if not net.name or net.name.startswith("$"):
            return None
        return net.name.split(",")[0].replace("<", "[").replace(">", "]")


def inside_point(polygon, dbu):
    center = polygon.bbox().center()
    if polygon.inside(center):
        return center
    for part in pya.Region(polygon.to_itype(dbu)).decompose_trapezoids_to_region().each():
        return part.bbox().center().to_dtype(dbu)
    return center


def def_connections(path, wanted):
    found = {}
    in_nets = False
    net = None
    listing = False
    with open(path) as file:
        for line in file:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1].replace("\\", "")
                listing = True
            elif not stripped.startswith("("):
                listing = False
            if not listing:
                continue
            text = stripped.split(" + ")[0]
            for instance, pin in re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", text):
                instance = instance.replace("\\", "")
                if (instance, pin) in wanted:
                    found[(instance, pin)] = net
            if " + " in stripped or stripped.endswith(";"):
                listing = False
    return found


def main():
    gds = os.environ.get("ANTENNA_GDS", "")
    def_file = os.environ.get("ANTENNA_DEF", "")
    report = os.environ.get("ANTENNA_REPORT", "")
    top_name = os.environ.get("ANTENNA_TOP", "")
    for label, path in (("GDS", gds), ("DEF", def_file), ("report", report)):
        if not path or not os.path.isfile(path):
            fail(f"no {label} file {path}")

    # report of the strict deck, every rule present
    database = pya.ReportDatabase("antenna")
    database.load(report)
    categories = {}
    for category in database.each_category():
        categories[category.rdb_id()] = category.name()
    missing = [name for name in CATEGORIES if name not in categories.values()]
    if missing:
        fail(f"report lacks {len(missing)} rule categories ({' '.join(missing[:4])}), the deck did not finish")

    # markers by gate, with the lowest layer that breaks the limit
    gates = {}
    for item in database.each_item():
        rule = categories[item.category_id()]
        shape = None
        values = {}
        for value in item.each_value():
            if value.is_polygon():
                shape = value.polygon()
            elif value.is_box():
                shape = pya.DPolygon(value.box())
            elif value.is_float() and value.tag_id != 0:
                values[database.tag_name(value.tag_id)] = value.float()
        if shape is None:
            fail(f"report item of {rule} has no shape")
        key = str(shape)
        layer = rule.split("_", 1)[1] if "_" in rule else ""
        order = LAYERS.index(layer) if layer in LAYERS else len(LAYERS)
        if key not in gates or order < gates[key]["order"]:
            gates[key] = {"rule": rule, "layer": layer, "order": order, "shape": shape, "values": values}
    if not gates:
        print("pass antenna_probe 0 markers")
        return

    # each gate to its instance and pin
    layout = pya.Layout()
    layout.read(gds)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        fail(f"GDS has no cell {top_name}")
    poly = layout.find_layer(*POLY)
    masters = {}
    for gate in gates.values():
        gate["instance"] = None
        gate["master"] = None
        gate["pin"] = None
        box = gate["shape"].bbox().to_itype(layout.dbu)
        shapes = pya.RecursiveShapeIterator(layout, top, poly, box, True)
        if shapes.at_end() or not shapes.path():
            continue
        element = shapes.path()[0]
        instance = element.inst()
        cell = layout.cell(instance.cell_index)
        names = dict(layout.properties(instance.prop_id)) if instance.prop_id else {}
        gate["instance"] = names.get(1, f"unnamed {cell.name}")
        gate["master"] = cell.name
        if cell.cell_index() not in masters:
            masters[cell.cell_index()] = Master(layout, cell)
        to_master = element.specific_cplx_trans().inverted()
        point = (to_master * inside_point(gate["shape"], layout.dbu).to_itype(layout.dbu)).to_dtype(layout.dbu)
        gate["pin"] = masters[cell.cell_index()].pin(point)

    # pins to nets
    wanted = {(gate["instance"], gate["pin"]) for gate in gates.values() if gate["pin"]}
    nets = def_connections(def_file, wanted)

    # one line for each net and pin
    groups = {}
    for gate in gates.values():
        net = nets.get((gate["instance"], gate["pin"]), "untraced")
        key = (net, gate["instance"], gate["pin"], gate["rule"])
        groups.setdefault(key, []).append(gate)
    summary = []
    for (net, instance, pin, rule), members in sorted(groups.items(), key=lambda entry: str(entry[0])):
        first = members[0]
        box = pya.DBox()
        for member in members:
            box += member["shape"].bbox()
        ratio = ""
        order = first["order"]
        if order < len(LAYERS) and SUM_TAGS[order] in first["values"]:
            layers = " ".join(f"{LAYERS[index]} {first['values'].get(RATIO_TAGS[index], 0.0):.1f}" for index in range(order + 1))
            ratio = f" ratio {first['values'][SUM_TAGS[order]]:.1f} ({layers})"
        where = f"{instance}/{pin} ({first['master']})" if pin else f"{instance or 'no instance'} ({first['master'] or 'top'}), pin not traced"
        print(f"marker {rule} net {net} gates {len(members)} at {where}{ratio} x {box.left:.1f} to {box.right:.1f} y {box.bottom:.1f} to {box.top:.1f}")
        summary.append(f"{net} {first['layer'] or rule}{ratio.split(' (')[0]}")
    fail(f"{len(gates)} gates on {len(groups)} nets: " + ", ".join(summary))


try:
    main()
except SystemExit:
    raise
except Exception as error:
    traceback.print_exc()
    fail(f"crashed: {error}")
