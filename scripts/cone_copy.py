#!/usr/bin/env python3
"""usage: cone_copy.py NETLIST LIBERTY REGISTERS OUT

Writes the fan-in cones of the registers listed in REGISTERS, as the
synthesized NETLIST has them, for flow/functional_eco.tcl:

    root REGISTER PIN NET        a changed register's data pin and its new net
    cell NAME MASTER PIN=NET...  a combinational cell of a cone
    leaf NET register INST PIN   a cone input driven by a register output
    leaf NET port NAME           a cone input driven by an input port

A cone stops at register outputs and input ports. Any other boundary (a
macro output, a tie cell, a net without a driver) stops the script, since
the database has no like-named object to join it to.
"""

import re
import sys


def liberty_cells(path):
    """direction of each pin and whether the cell is sequential"""
    cells = {}
    cell = None
    pin = None
    with open(path) as file:
        for line in file:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match.group(1), {"pins": {}, "sequential": False})
                continue
            if cell is None:
                continue
            if re.match(r'\s*(ff|latch|statetable)\s*\(', line):
                cell["sequential"] = True
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin is not None:
                cell["pins"][pin] = match.group(1)
                pin = None
    return cells


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path):
    """instances and input ports of a flat write_verilog netlist"""
    source = open(path).read()
    inputs = set()
    for match in re.finditer(r'^\s*input\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;', source, re.M):
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{match.group(4)}[{bit}]")
        else:
            inputs.add(match.group(4))
    instances = {}
    pattern = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.M | re.S)
    for match in pattern.finditer(source):
        pins = {}
        for pin in re.finditer(r'\.(\w+)\(([^()]*)\)', match.group(3)):
            if pin.group(2).strip():
                pins[pin.group(1)] = net_name(pin.group(2))
        instances[net_name(match.group(2))] = (match.group(1), pins)
    return instances, inputs


def main():
    netlist, liberty, registers, out = sys.argv[1:5]
    cells = liberty_cells(liberty)
    instances, inputs = read_netlist(netlist)

    # drivers of every net
    drivers = {}
    for name, (master, pins) in instances.items():
        directions = cells.get(master, {"pins": {}})["pins"]
        for pin, net in pins.items():
            if directions.get(pin) == "output":
                drivers[net] = (name, pin)

    roots = []
    with open(registers) as file:
        for line in file:
            line = line.split("#", 1)[0].strip()
            if line:
                roots.append(line)

    lines = []
    copied = {}
    leaves = {}
    for register in roots:
        if register not in instances:
            sys.exit(f"cone_copy: register {register} is not in {netlist}")
        master, pins = instances[register]
        if not cells.get(master, {}).get("sequential"):
            sys.exit(f"cone_copy: {register} is a {master}, not a register")
        lines.append(f"root {register} D {pins['D']}")

        # walk back from the data pin
        pending = [pins["D"]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in inputs:
                leaves[net] = f"leaf {net} port {net}"
                continue
            if net not in drivers:
                sys.exit(f"cone_copy: net {net} has no driver in {netlist}")
            driver, pin = drivers[net]
            driver_master, driver_pins = instances[driver]
            if cells[driver_master]["sequential"]:
                leaves[net] = f"leaf {net} register {driver} {pin}"
                continue
            if driver_master.startswith(("RM_", "sg13g2_tie")):
                sys.exit(f"cone_copy: net {net} comes from {driver_master} {driver}")
            if driver not in copied:
                copied[driver] = driver_master
                directions = cells[driver_master]["pins"]
                for input_pin, input_net in driver_pins.items():
                    if directions.get(input_pin) == "input":
                        pending.append(input_net)

    for name, master in copied.items():
        connections = " ".join(f"{pin}={net}" for pin, net in instances[name][1].items())
        lines.append(f"cell {name} {master} {connections}")
    lines.extend(leaves[net] for net in sorted(leaves))

    with open(out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"cone_copy: {len(roots)} registers, {len(copied)} cells, {len(leaves)} inputs")


if __name__ == "__main__":
    main()
