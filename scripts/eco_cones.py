#!/usr/bin/env python3
"""Input cones of chosen registers in a flat gate netlist, as Tcl data for an ECO.

Usage: eco_cones.py NETLIST REGISTER...

Each REGISTER is a register name without its bit, such as u_frame_ctrl.late_count_q.
The cone of a register's D pin is followed back through combinational cells and cut at
register outputs and input ports. The output lists the registers, the cells with their
pin connections and the cut points, which the ECO script finds in the database by name.
"""
import re
import sys

FLOP = re.compile(r"^sg13g2_s?dfrbpq_\d+$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]']+)\s*\)")
OUTPUTS = {"Q", "X", "Y", "L_HI", "L_LO", "GCLK"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_of(instance):
    match = re.match(r"^(.*)\$_[A-Z_]+_$", instance)
    return match.group(1) if match else None


def tcl_word(text):
    return "{" + text + "}"


def main():
    netlist, wanted = sys.argv[1], sys.argv[2:]
    text = open(netlist).read()
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if direction != "input":
                continue
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)

    cells = {}
    driver = {}
    for master, instance, body in INSTANCE.findall(text):
        instance = clean(instance)
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        cells[instance] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = instance

    targets = []
    for instance, (master, pins) in sorted(cells.items()):
        register = register_of(instance)
        if not FLOP.match(master) or register is None:
            continue
        base = re.sub(r"\[\d+\]$", "", register)
        if base in wanted:
            targets.append((register, instance, master, pins["D"]))
    found = {re.sub(r"\[\d+\]$", "", register) for register, *_ in targets}
    missing = [name for name in wanted if name not in found]
    if missing:
        sys.exit(f"eco_cones: no register {' '.join(missing)} in {netlist}")

    cone = {}
    cuts = {}
    stack = [data for *_, data in targets]
    while stack:
        net = stack.pop()
        if net in cuts or net in cone.values():
            continue
        if net in ports and net not in driver:
            cuts[net] = ("port", net)
            continue
        instance = driver.get(net)
        if instance is None:
            sys.exit(f"eco_cones: net {net} has no driver")
        master, pins = cells[instance]
        if FLOP.match(master):
            register = register_of(instance)
            if register is None:
                sys.exit(f"eco_cones: register {instance} has no register name")
            cuts[net] = ("register", register)
            continue
        if not re.match(r"^sg13g2_(a|o|n|x|inv|buf|mux|tie|and|or|nor|nand|xor|xnor)", master):
            sys.exit(f"eco_cones: cell {instance} ({master}) is not combinational")
        if instance in cone:
            continue
        cone[instance] = net
        for pin, input_net in pins.items():
            if pin not in OUTPUTS:
                stack.append(input_net)

    print(f"# Written by scripts/eco_cones.py from {netlist} for: {' '.join(wanted)}")
    print(f"# {len(targets)} registers, {len(cone)} cells, {len(cuts)} cut points")
    print("set eco_registers {")
    for register, instance, master, data in targets:
        print(f"  {{{tcl_word(register)} {tcl_word(instance)} {master} {tcl_word(data)}}}")
    print("}")
    print("set eco_cells {")
    for instance in sorted(cone):
        master, pins = cells[instance]
        connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
        print(f"  {{{tcl_word(instance)} {master} {{{connections}}}}}")
    print("}")
    print("set eco_cuts {")
    for net in sorted(cuts):
        kind, name = cuts[net]
        print(f"  {{{tcl_word(net)} {kind} {tcl_word(name)}}}")
    print("}")


if __name__ == "__main__":
    main()
