"""Print the clock and port tables of the integration notes from the views.

usage: python3 scripts/integration_tables.py CLOCKS [RUN]

CLOCKS is build/dint/views/clocks.txt, which `make views` writes from the
final database, one session for each mode and corner (flow/views.tcl). RUN
names the run in the table titles. The script prints three reStructuredText
tables: the insertion delay of each clock pin by corner, the worst slack
between clk_core and clk_cfg with the skew the two pins can take, and the
worst slack of each port group by mode. It stops with an error on a line it
cannot read and on a mode, corner, clock or port group that the file lacks,
so that a cut file never gives a table with holes.
"""
import re
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
CLOCKS = ("clk_core", "clk_cfg", "clk_mem")

# port groups in the order of flow/views.tcl, with the pin count and the
# functional delay of constraints/dint_func.sdc
GROUPS = (
    ("llr_*", "input", "``llr_*``, inputs", 58, "clk_core", "4.4"),
    ("grp_ready", "input", "``grp_ready``, input", 1, "clk_core", "5.5"),
    ("grp_*", "output", "``grp_*``, outputs", 251, "clk_core", "5.0"),
    ("axi_*", "input", "``axi_*``, inputs", 42, "clk_mem", "3.4"),
    ("axi_*", "output", "``axi_*``, outputs", 132, "clk_mem", "3.4"),
    ("cfg_*", "input", "``cfg_*``, inputs", 65, "clk_cfg", "12.2"),
    ("cfg_*", "output", "``cfg_*``, outputs", 41, "clk_cfg", "12.2"),
    ("scan_in", "input", "``scan_in``", 8, "clk_core", "4.4"),
    ("scan_out", "output", "``scan_out``", 8, "clk_core", "4.4"),
    ("rst_*", "input", "``rst_*``", 3, "own clock", "one period, hold cut"),
)

SINKS = re.compile(r"(\w+) (\w+) (\w+) (register|sram) sinks (\d+) min (-?[\d.]+) mean (-?[\d.]+) max (-?[\d.]+)$")
PORT = re.compile(r"(\w+) (\w+) port (\S+) (input|output) setup (\S+) hold (\S+)$")
PAIR = re.compile(r"(\w+) (\w+) pair (\w+) (\w+) (setup|hold) slack (\S+)$")


def read(path):
    sinks, ports, pairs = {}, {}, {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line:
                continue
            if match := SINKS.match(line):
                mode, corner, clock, kind, count, low, mean, high = match.groups()
                sinks[mode, corner, clock, kind] = (int(count), float(low), float(mean), float(high))
            elif match := PORT.match(line):
                mode, corner, pattern, direction, setup, hold = match.groups()
                ports[mode, corner, pattern, direction] = (setup, hold)
            elif match := PAIR.match(line):
                mode, corner, launch, capture, check, slack = match.groups()
                pairs[corner, launch, capture, check] = float(slack)
            else:
                raise SystemExit(f"integration_tables: line {number} of {path} is not read: {line}")
    return sinks, ports, pairs


def need(table, key, path):
    if key not in table:
        raise SystemExit(f"integration_tables: {path} has no figure for {' '.join(key)}")
    return table[key]


def signed(text):
    if text in ("none", "cut"):
        return text
    return f"{float(text):+.3f}"


def table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    path = sys.argv[1]
    run = sys.argv[2] if len(sys.argv) == 3 else "views"
    sinks, ports, pairs = read(path)

    rows = []
    for clock in CLOCKS:
        cells = []
        for corner in CORNERS:
            _, low, mean, high = need(sinks, ("func", corner, clock, "register"), path)
            cells.append(f"{mean:.3f} ({low:.3f} to {high:.3f})")
        rows.append([f"``{clock}``"] + cells)
    print(table(f"Insertion delay in ns, mean (least to greatest) over the register clock pins ({run})",
                (16, 28, 28, 28), ["pin", "slow", "typical", "fast"], rows))
    print()

    lines = []
    for corner in CORNERS:
        spread = {}
        for mode in MODES:
            means = [need(sinks, (mode, corner, clock, "register"), path)[2] for clock in CLOCKS]
            spread[mode] = max(means) - min(means)
        srams = []
        for clock in ("clk_core", "clk_mem"):
            if (key := ("func", corner, clock, "sram")) in sinks:
                count, _, mean, _ = sinks[key]
                srams.append(f"{count} {clock} SRAM clock pins at a mean of {mean:.3f} ns")
        lines.append(f"{corner}: register means of the three trees within {spread['func']:.3f} ns (func) "
                     f"and {spread['shift']:.3f} ns (shift); " + ", ".join(srams))
    print("\n".join(lines))
    print()

    rows = []
    for launch, capture in (("clk_core", "clk_cfg"), ("clk_cfg", "clk_core")):
        cells = []
        for corner in CORNERS:
            setup = need(pairs, (corner, launch, capture, "setup"), path)
            hold = need(pairs, (corner, launch, capture, "hold"), path)
            cells.append(f"{setup:+.3f} / {hold:+.3f}")
        rows.append([f"{launch} to {capture}, setup / hold"] + cells)
    print(table(f"Worst slack in ns between clk_core and clk_cfg ({run})", (28, 24, 24, 24),
                ["paths", "slow", "typical", "fast"], rows))
    # A late clk_cfg edge takes from clk_cfg to clk_core setup and from
    # clk_core to clk_cfg hold; an early one from the other two.
    lag = min(min(pairs[corner, "clk_cfg", "clk_core", "setup"], pairs[corner, "clk_core", "clk_cfg", "hold"])
              for corner in CORNERS)
    lead = min(min(pairs[corner, "clk_core", "clk_cfg", "setup"], pairs[corner, "clk_cfg", "clk_core", "hold"])
               for corner in CORNERS)
    print()
    print(f"clk_cfg may lag clk_core at the pins by at most {lag:.3f} ns and lead it by at most {lead:.3f} ns")
    print()

    rows = []
    for pattern, direction, label, pins, clock, delay in GROUPS:
        cells = [label, str(pins), clock, delay]
        for mode in MODES:
            worst_setup = min((need(ports, (mode, corner, pattern, direction), path)[0] for corner in CORNERS),
                              key=lambda text: float("inf") if text == "none" else float(text))
            worst_hold = min((need(ports, (mode, corner, pattern, direction), path)[1] for corner in CORNERS),
                             key=lambda text: float("inf") if text == "none" else float(text))
            # the reset pins' hold check is cut in the functional mode
            if pattern == "rst_*" and worst_hold == "none":
                worst_hold = "cut"
            cells += [signed(worst_setup), signed(worst_hold)]
        rows.append(cells)
    print(table(f"Port budgets and worst slack in ns over the three corners ({run})", (20, 8, 12, 16, 11, 11, 11, 11),
                ["ports", "pins", "clock", "delay, functional", "functional setup", "functional hold",
                 "shift setup", "shift hold"], rows))
    print()
    for mode in MODES:
        for check, index in (("setup", 0), ("hold", 1)):
            corners = []
            for pattern, direction, *_ in GROUPS:
                values = {corner: ports[mode, corner, pattern, direction][index] for corner in CORNERS}
                numbers = {corner: float(value) for corner, value in values.items() if value != "none"}
                if numbers:
                    corners.append(min(numbers, key=numbers.get))
            print(f"{mode} {check}: worst corner by group " + " ".join(corners))


if __name__ == "__main__":
    main()
