import collections
import os
import re

import numpy

out = os.environ["OUT"]
step = os.environ.get("STEP", "fit")

route_run = "R3"
grt_run = "G2"
signoff_run = "F2"
route_db = "build/dint/route/dint.odb"
route_spef = "build/dint/route/dint.spef"
grt_guides = "build/dint/grt/dint.guide"
signoff_facts = "build/dint/signoff/full/timing/func/slow_1p08V_125C/sta.tsv"
rc_file = "flow/dint_rc.tcl"
platform_rc = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/setRC.tcl")

# sign-off scales capacitance only
slow_cap_scale = 1.12

metal_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
cut_layers = ["Via1", "Via2", "Via3", "Via4"]
length_classes = [0, 20, 100, 500, 2000, float("inf")]
big_net_ff = 50.0

report = open(os.path.join(out, f"{step}.txt"), "w")


def say(text=""):
    print(text)
    report.write(text + "\n")


def spef_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    names = {}
    cap = {}
    res = collections.defaultdict(float)
    cap_unit = 1000.0
    res_unit = 1.0
    scales = {"PF": 1000.0, "FF": 1.0, "OHM": 1.0, "KOHM": 1000.0}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                cap_unit = float(words[1]) * scales[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                res_unit = float(words[1]) * scales[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                key = words[1]
                net = names.get(key, spef_name(key))
                cap[net] = float(words[2]) * cap_unit
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) >= 4:
                    res[net] += float(words[3]) * res_unit
            elif net is None and line.startswith("*") and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = spef_name(words[1])
    return cap, res


def nnls(matrix, target, iterations=200):
    # Lawson and Hanson active set
    columns = matrix.shape[1]
    passive = numpy.zeros(columns, dtype=bool)
    solution = numpy.zeros(columns)
    gradient = matrix.T @ (target - matrix @ solution)
    for _ in range(iterations):
        if passive.all() or gradient[~passive].max() <= 1e-12 * abs(gradient).max():
            break
        candidate = numpy.where(~passive, gradient, -numpy.inf).argmax()
        passive[candidate] = True
        while True:
            trial = numpy.zeros(columns)
            trial[passive] = numpy.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            blocked = passive & (trial <= 0)
            step_size = numpy.min(solution[blocked] / (solution[blocked] - trial[blocked]))
            solution = solution + step_size * (trial - solution)
            passive &= solution > 1e-15
            solution[~passive] = 0.0
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def percentile(values, share):
    return float(numpy.percentile(values, share)) if len(values) else float("nan")


def fit_quality(label, predicted, measured, lengths):
    residual = predicted - measured
    total = measured - measured.mean()
    say(f"{label}: rms residual {numpy.sqrt((residual ** 2).mean()):.3f}, "
        f"r2 {1 - (residual ** 2).sum() / (total ** 2).sum():.4f}, "
        f"sum fitted/measured {predicted.sum() / measured.sum():.4f}")
    say(f"  {'routed length um':>18} {'nets':>7} {'median fit/meas':>16} {'p10':>7} {'p90':>7}")
    for low, high in zip(length_classes, length_classes[1:]):
        chosen = (lengths >= low) & (lengths < high) & (measured > 0)
        ratio = predicted[chosen] / measured[chosen]
        say(f"  {f'{low} to {high}':>18} {chosen.sum():7d} {percentile(ratio, 50):16.3f} "
            f"{percentile(ratio, 10):7.3f} {percentile(ratio, 90):7.3f}")


def routed_nets():
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, route_db)
    block = database.getChip().getBlock()
    tech = database.getTech()
    units = block.getDbUnitsPerMicron()
    say(f"cut resistance in {route_run}: " + ", ".join(
        f"{layer.getName()} {layer.getResistance():g}" for layer in tech.getLayers()
        if layer.getType() == "CUT"))

    decoder = odb.dbWireDecoder()
    codes = odb.dbWireDecoder
    path_starts = {codes.PATH, codes.JUNCTION, codes.SHORT, codes.VWIRE}
    via_cuts = {}
    nets = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = collections.Counter()
        vias = collections.Counter()
        previous = None
        decoder.begin(wire)
        while True:
            code = decoder.next()
            if code == codes.END_DECODE:
                break
            if code in path_starts:
                previous = None
                if code == codes.JUNCTION:
                    previous = tuple(wire.getCoord(decoder.getJunctionValue()))
            elif code in (codes.POINT, codes.POINT_EXT):
                point = decoder.getPoint() if code == codes.POINT else decoder.getPoint_ext()[:2]
                point = tuple(point)
                if previous is not None:
                    layer = decoder.getLayer().getName()
                    lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
                previous = point
            elif code in (codes.TECH_VIA, codes.VIA):
                via = decoder.getTechVia() if code == codes.TECH_VIA else decoder.getVia()
                name = via.getName()
                if name not in via_cuts:
                    boxes = [box for box in via.getBoxes()
                             if box.getTechLayer() is not None and box.getTechLayer().getType() == "CUT"]
                    via_cuts[name] = boxes[0].getTechLayer().getName()
                vias[via_cuts[name]] += 1
        nets[spef_name(net.getName())] = (lengths, vias, net.getSigType() == "CLOCK")
    return nets, units


def guide_lengths(units):
    boxes = collections.defaultdict(list)
    net = None
    with open(grt_guides) as guides:
        for line in guides:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = spef_name(words[0])
            elif len(words) == 5:
                boxes[net].append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    sides = collections.Counter()
    for net_boxes in list(boxes.values())[:2000]:
        for x1, y1, x2, y2, _ in net_boxes:
            sides[min(x2 - x1, y2 - y1)] += 1
    gcell = sides.most_common(1)[0][0]
    lengths = {}
    for net, net_boxes in boxes.items():
        per_layer = collections.Counter()
        for x1, y1, x2, y2, layer in net_boxes:
            per_layer[layer] += (max(x2 - x1, y2 - y1) - gcell) / units
        lengths[net] = per_layer
    return lengths, gcell / units


def fit():
    nets, units = routed_nets()
    cap, res = read_spef(route_spef)
    names = sorted(name for name in nets if name in cap and cap[name] > 0)
    say(f"{len(nets)} routed signal and clock nets in {route_run}, {len(names)} of them in its extraction")

    length = numpy.array([[nets[name][0][layer] for layer in metal_layers] for name in names])
    vias = numpy.array([[nets[name][1][layer] for layer in cut_layers] for name in names], dtype=float)
    clock = numpy.array([nets[name][2] for name in names])
    measured_cap = numpy.array([cap[name] for name in names]) * slow_cap_scale
    measured_res = numpy.array([res[name] for name in names])
    total_length = length.sum(axis=1)
    say("routed length um: " + ", ".join(f"{layer} {length[:, index].sum():.0f}"
                                        for index, layer in enumerate(metal_layers)))
    say("vias: " + ", ".join(f"{layer} {vias[:, index].sum():.0f}" for index, layer in enumerate(cut_layers)))

    # capacitance in fF/um, resistance in ohm/um and ohm per via
    cap_fit = nnls(length, measured_cap)
    res_fit = nnls(numpy.hstack([length, vias]), measured_res)
    say()
    fit_quality("capacitance fF, least squares", length @ cap_fit, measured_cap, total_length)

    # The per-net capacitance is skewed (isolated wires come out far below
    # the fit), so least squares leaves the typical long net short. The
    # capacitances are scaled so that the median net over 50 fF is met.
    big = measured_cap > big_net_ff
    cap_scale = float(numpy.median(measured_cap[big] / (length[big] @ cap_fit)))
    cap_fit = cap_fit * cap_scale
    say(f"capacitance scaled by {cap_scale:.4f}, the median extracted/fitted of the {big.sum()} nets over {big_net_ff:.0f} fF")
    fit_quality("capacitance fF, scaled", length @ cap_fit, measured_cap, total_length)
    fit_quality("resistance ohm", numpy.hstack([length, vias]) @ res_fit, measured_res, total_length)

    platform = {}
    with open(platform_rc) as commands:
        for line in commands:
            found = re.match(r"set_layer_rc -(?:layer|via) (\S+) -resistance (\S+)(?: -capacitance (\S+))?", line)
            if found:
                platform[found.group(1)] = (float(found.group(2)), float(found.group(3) or 0.0))
    say()
    say(f"{'layer':8} {'R platform':>11} {'R fitted':>11} {'C platform':>11} {'C fitted':>11}  (kohm/um or kohm, pF/um)")
    layer_rc = {}
    for index, layer in enumerate(metal_layers):
        layer_rc[layer] = (res_fit[index] * 1e-3, cap_fit[index] * 1e-3)
    for index, layer in enumerate(cut_layers):
        layer_rc[layer] = (res_fit[len(metal_layers) + index] * 1e-3, 0.0)
    for layer, (resistance, capacitance) in layer_rc.items():
        if layer == "Metal1":
            continue
        old = platform[layer]
        say(f"{layer:8} {old[0]:11.4e} {resistance:11.4e} {old[1]:11.4e} {capacitance:11.4e}")

    # placement values weighted by layer use
    wire_rc = {}
    for kind, chosen in (("signal", ~clock), ("clock", clock)):
        use = length[chosen].sum(axis=0)
        use = use / use.sum()
        wire_rc[kind] = (float(use @ res_fit[:len(metal_layers)]) * 1e-3, float(use @ cap_fit) * 1e-3)
        say(f"{kind} layer use: " + ", ".join(f"{layer} {share:.3f}" for layer, share in zip(metal_layers, use)))

    # global against detailed route
    say()
    global_length, gcell = guide_lengths(units)
    say(f"global route of {grt_run} from its guides, gcell {gcell:.2f} um, lengths from gcell centre to centre")
    routed_layer = length.sum(axis=0)
    global_layer = numpy.array([sum(global_length.get(name, {}).get(layer, 0.0) for name in names)
                                for layer in metal_layers])
    say(f"{'layer':8} {'global um':>11} {'detailed um':>12} {'ratio':>7}")
    for index, layer in enumerate(metal_layers):
        ratio = routed_layer[index] / global_layer[index] if global_layer[index] else float("nan")
        say(f"{layer:8} {global_layer[index]:11.0f} {routed_layer[index]:12.0f} {ratio:7.3f}")
    global_total = numpy.array([sum(global_length.get(name, {}).values()) for name in names])
    detour = (total_length > 1.25 * global_total + 20.0)
    say(f"nets routed over 1.25 times their global length plus 20 um: {detour.sum()}, "
        f"extra {(total_length - global_total)[detour].sum():.0f} um")
    say(f"of the {big.sum()} nets over {big_net_ff:.0f} fF: {(detour & big).sum()} such detours")
    stretch = total_length[big] / numpy.maximum(global_total[big], 1.0)
    say(f"detailed/global length of nets over {big_net_ff:.0f} fF: median {numpy.median(stretch):.3f}, "
        f"p10 {percentile(stretch, 10):.3f}, p90 {percentile(stretch, 90):.3f}")
    order = numpy.argsort(-(total_length - global_total) * detour)[:10]
    for index in order:
        if detour[index]:
            say(f"  {names[index]} global {global_total[index]:.0f} um, detailed {total_length[index]:.0f} um, "
                f"{measured_cap[index]:.1f} fF")
    say("per layer use of nets over 50 fF, global against detailed: " + ", ".join(
        f"{layer} {sum(global_length.get(names[i], {}).get(layer, 0.0) for i in numpy.flatnonzero(big)):.0f}"
        f"/{length[big, index].sum():.0f}" for index, layer in enumerate(metal_layers)))

    with open(os.path.join(out, "nets.tsv"), "w") as table:
        table.write("net\tclock\tcap_ff\tres_ohm\t" + "\t".join(metal_layers) + "\t"
                    + "\t".join(cut_layers) + "\tglobal_um\n")
        for index, name in enumerate(names):
            table.write(f"{name}\t{int(clock[index])}\t{measured_cap[index]:.3f}\t{measured_res[index]:.2f}\t"
                        + "\t".join(f"{value:.2f}" for value in length[index]) + "\t"
                        + "\t".join(f"{value:.0f}" for value in vias[index]) + f"\t{global_total[index]:.2f}\n")

    # Metal1 carries no routed wire in this design, so the platform's Metal1
    # values stay in force and only the layers with data are written.
    with open(rc_file, "w") as rc:
        rc.write(f"# generated by scripts/fit_parasitics.py from run {route_run} ({route_db} and its extraction)\n")
        rc.write(f"# Slow corner values (capacitance x{slow_cap_scale}) come first and serve alone in a session that\n")
        rc.write("# defines only the slow corner, where set_layer_rc -corner fails.\n")
        for layer in metal_layers[1:]:
            resistance, capacitance = layer_rc[layer]
            rc.write(f"set_layer_rc -layer {layer} -resistance {resistance:.5e} -capacitance {capacitance:.5e}\n")
        for layer in cut_layers:
            rc.write(f"set_layer_rc -via {layer} -resistance {layer_rc[layer][0]:.5e}\n")
        for kind in ("signal", "clock"):
            resistance, capacitance = wire_rc[kind]
            rc.write(f"set_wire_rc -{kind} -resistance {resistance:.5e} -capacitance {capacitance:.5e}\n")
        rc.write("\n# typical and fast corners, in sessions that load them\n")
        for corner, cap_scale in (("typical", 1.0), ("fast", 0.88)):
            ratio = cap_scale / slow_cap_scale
            rc.write(f"if {{[lsearch $::corners {corner}] >= 0 && [llength $::corners] > 1}} {{\n")
            for layer in metal_layers[1:]:
                resistance, capacitance = layer_rc[layer]
                rc.write(f"  set_layer_rc -corner {corner} -layer {layer} -resistance {resistance:.5e} -capacitance {capacitance * ratio:.5e}\n")
            for layer in cut_layers:
                rc.write(f"  set_layer_rc -corner {corner} -via {layer} -resistance {layer_rc[layer][0]:.5e}\n")
            for kind in ("signal", "clock"):
                resistance, capacitance = wire_rc[kind]
                rc.write(f"  set_wire_rc -corner {corner} -{kind} -resistance {resistance:.5e} -capacitance {capacitance * ratio:.5e}\n")
            rc.write("}\n")
    say(f"wrote {rc_file}")


def read_slack(path):
    slack = {}
    with open(path) as table:
        for line in table:
            pin, value = line.split("\t")[:2]
            slack[pin] = float(value)
    return slack


def compare():
    extracted = read_slack(os.path.join(out, "slack_extracted.tsv"))
    platform = read_slack(os.path.join(out, "slack_platform.tsv"))
    fitted = read_slack(os.path.join(out, "slack_fitted.tsv"))
    signoff = {}
    with open(signoff_facts) as facts:
        for line in facts:
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack" and words[1] == "max":
                pin = words[5]
                signoff[pin] = min(signoff.get(pin, float("inf")), float(words[4]))
    signoff_worst = min(signoff, key=signoff.get)

    say(f"setup slack ns, slow corner, func mode: {grt_run} estimate with the platform's and the fitted RC, "
        f"{route_run} extraction (C x{slow_cap_scale}), {signoff_run} sign-off")
    say(f"{'endpoint':60} {'platform':>9} {'fitted':>9} {'extract':>9} {'signoff':>9}")
    pins = [pin for pin in extracted if pin != "__worst__"]
    if signoff_worst not in pins:
        pins.append(signoff_worst)
    gaps = {"platform": [], "fitted": []}
    for pin in pins:
        row = [platform.get(pin), fitted.get(pin), extracted.get(pin), signoff.get(pin)]
        say(f"{pin[-60:]:60} " + " ".join(f"{value:9.3f}" if value is not None else f"{'-':>9}" for value in row))
        if row[2] is not None:
            gaps["platform"].append(row[0] - row[2])
            gaps["fitted"].append(row[1] - row[2])
    say(f"{'worst of the design':60} {platform['__worst__']:9.3f} {fitted['__worst__']:9.3f} "
        f"{extracted['__worst__']:9.3f} {signoff[signoff_worst]:9.3f}")
    for kind, gap in gaps.items():
        gap = numpy.array(gap)
        say(f"{kind} estimate minus extraction over {len(gap)} endpoints: mean {gap.mean():+.3f} ns, "
            f"largest {gap[abs(gap).argmax()]:+.3f} ns, within 0.2 ns {int((abs(gap) <= 0.2).sum())}")

    # nets over 50 fF
    extracted_cap, _ = read_spef(route_spef)
    say()
    for kind in ("platform", "fitted"):
        estimate_cap, _ = read_spef(os.path.join(out, f"estimate_{kind}.spef"))
        shortfall = []
        ratios = []
        for net, value in extracted_cap.items():
            value *= slow_cap_scale
            if value > big_net_ff and net in estimate_cap:
                ratios.append(estimate_cap[net] / value)
                if estimate_cap[net] < value:
                    shortfall.append(value - estimate_cap[net])
        ratios = numpy.array(ratios)
        shortfall = numpy.array(shortfall) if shortfall else numpy.zeros(1)
        say(f"{kind}: {len(ratios)} nets over {big_net_ff:.0f} fF extracted, {int((ratios < 1).sum())} underestimated, "
            f"estimate/extracted median {numpy.median(ratios):.3f} (p10 {percentile(ratios, 10):.3f}, "
            f"p90 {percentile(ratios, 90):.3f}), shortfall median {numpy.median(shortfall):.1f} fF, "
            f"largest {shortfall.max():.1f} fF")


if step == "fit":
    fit()
else:
    compare()
report.close()
