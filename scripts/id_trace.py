#!/usr/bin/env python3
"""Trace the ID register's read-data bits on a routed netlist and weigh candidate values."""

import argparse
import random
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
BLOCK_ID = 0x464C4101
VECTORS = 4096
SEQUENTIAL = ("sg13g2_sdf", "sg13g2_df", "sg13g2_dl", "sg13g2_slgcp", "sg13g2_lgcp", "RM_")
PASSING = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
SPARE_KINDS = ("nand2_1", "nor2_1", "inv_1", "a21oi_1", "a22oi_1", "o21ai_1", "xnor2_1", "mux2_1", "buf_2")


def clean(name):
    name = name.strip()
    name = name[1:] if name.startswith("\\") else name
    return name.replace("\\", "")


# LIBERTY
def liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n  cell \((\w+)\) \{", text):
        name = match.group(1)
        end = text.find("\n  cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        pins = {}
        for pin in re.finditer(r"\n    pin \((\w+)\) \{", body):
            stop = body.find("\n    pin (", pin.end())
            block = body[pin.end():stop if stop > 0 else len(body)]
            direction = re.search(r'direction : "?(\w+)', block).group(1)
            function = re.search(r'function : "([^"]+)"', block)
            capacitance = re.search(r"\n      capacitance : ([\d.]+)", block)
            tables = []
            for kind in ("rise_transition", "fall_transition"):
                for table in re.finditer(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                                         r"\s*values \((.*?)\);", block, re.S):
                    slews = [float(v) for v in table.group(1).split(",")]
                    loads = [float(v) for v in table.group(2).split(",")]
                    rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', table.group(3))]
                    tables.append((slews, loads, rows))
            pins[pin.group(1)] = {"direction": direction, "function": function.group(1) if function else None,
                                  "capacitance": float(capacitance.group(1)) if capacitance else 0.0,
                                  "transition": tables}
        cells[name] = pins
    return cells


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        for index in range(len(axis) - 2):
            if value < axis[index + 1]:
                return index
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    fx = (slew - slews[i]) / (slews[i + 1] - slews[i])
    fy = (load - loads[j]) / (loads[j + 1] - loads[j])
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * fy
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * fy
    return low + (high - low) * fx


def transition(cells, master, slew, load):
    for pin in cells[master].values():
        if pin["direction"] == "output" and pin["transition"]:
            return max(lookup(table, slew, load) for table in pin["transition"])
    raise SystemExit(f"id_trace: no transition table for {master}")


def evaluate(function, values, mask):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"(\w+)'", r"~\1", expression)
    for name in sorted(set(re.findall(r"[A-Za-z_]\w*", expression)), key=len, reverse=True):
        expression = re.sub(rf"\b{name}\b", f"values['{name}']", expression)
    return eval(expression) & mask


# NETLIST
def netlist(path):
    text = open(path).read()
    instances = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(match.group(3))}
        instances[clean(match.group(2))] = (match.group(1), pins)
    if not instances:
        raise SystemExit(f"id_trace: no cells in {path}")
    return instances


def places(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return {clean(name): (int(x) / units, int(y) / units) for name, master, x, y in COMPONENT.findall(text)}


def wire_capacitance(spef, instances, place, cells):
    drivers, loads = {}, defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if cells.get(master, {}).get(pin, {}).get("direction") == "output":
                drivers[net] = name
            elif pin in cells.get(master, {}):
                loads[net].append((name, cells[master][pin]["capacitance"]))
    names, totals = {}, {}
    with open(spef) as lines:
        for line in lines:
            if line.startswith("*") and line[1:2].isdigit() and " " in line and not totals:
                key, value = line.split(None, 1)
                names[key] = clean(value)
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                totals[names.get(key, clean(key))] = float(total)
    ratios = []
    for net, total in totals.items():
        if net not in drivers or len(loads[net]) != 1:
            continue
        a, b = place.get(drivers[net]), place.get(loads[net][0][0])
        if not a or not b:
            continue
        length = abs(a[0] - b[0]) + abs(a[1] - b[1])
        if length > 50:
            ratios.append((total - loads[net][0][1]) / length)
    if len(ratios) < 100:
        raise SystemExit(f"id_trace: only {len(ratios)} two-pin nets found in {spef}")
    ratios.sort()
    return ratios[len(ratios) // 2], len(ratios)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("spef")
    parser.add_argument("spares")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--candidates", nargs="+", required=True, help="value:meaning, e.g. 0x464C4301:ascii")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plan", help="chosen value, whose change is written to --plan-tcl")
    parser.add_argument("--plan-tcl")
    args = parser.parse_args()

    cells = liberty(args.lib)
    instances = netlist(args.netlist)
    place = places(args.def_file)
    drivers, readers = {}, defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            direction = cells.get(master, {}).get(pin, {}).get("direction", "output" if master.startswith("RM_") and pin.startswith(("A_DOUT", "B_DOUT")) else "input")
            if direction == "output":
                drivers[net] = (name, pin)
            else:
                readers[net].append((name, pin))

    # SIGNATURES
    random.seed(args.seed)
    mask = (1 << VECTORS) - 1
    selected = 0
    for bit in range(VECTORS):
        if random.random() < 0.5:
            selected |= 1 << bit
    control = {"u_ahb_regs.data_window": 0}
    control.update({f"u_ahb_regs.data_address[{bit}]": 0 for bit in range(2, 7)})
    memo = {}

    def signature(net):
        if net in memo:
            return memo[net]
        if net in ("1'b0",):
            return 0
        if net in ("1'b1",):
            return mask
        source = drivers.get(net)
        master = instances[source[0]][0] if source else None
        if source is None or master.startswith(SEQUENTIAL):
            value = random.getrandbits(VECTORS)
            if net in control:
                value &= ~selected & mask
            memo[net] = value
            return value
        pins = instances[source[0]][1]
        values = {pin: signature(pins[pin]) for pin, info in cells[master].items()
                  if info["direction"] == "input" and pin in pins}
        memo[net] = evaluate(cells[master][source[1]]["function"], values, mask)
        return memo[net]

    window = signature("u_ahb_regs.data_window")
    index_zero = mask
    for bit in range(2, 7):
        index_zero &= ~signature(f"u_ahb_regs.data_address[{bit}]")
    select = index_zero & ~window & mask

    # BITS
    capacitance_per_um, samples = wire_capacitance(args.spef, instances, place, cells)
    print(f"wire: {capacitance_per_um * 1000:.3f} fF/um, median of {samples} two-pin nets of sign-off's parasitics")
    bits = {}
    for bit in range(16):
        port_net = f"ahb_hrdata[{bit}]"
        chain = []
        net = port_net
        while True:
            name, pin = drivers[net]
            master, pins = instances[name]
            chain.append((name, master, net))
            if not master.startswith(PASSING) or name.startswith("u_"):
                break
            net = pins["A"]
        head_name, head_master, head_net = chain[-1]
        value = signature(head_net)
        inverted = sum(1 for _, master, _ in chain[:-1] if master.startswith("sg13g2_inv_")) % 2
        shown = (~value if inverted else value) & mask
        id_bit = (BLOCK_ID >> bit) & 1
        if (shown & select) != (select if id_bit else 0):
            raise SystemExit(f"id_trace: bit {bit} does not read {id_bit} under the ID select")
        bits[bit] = {"chain": chain, "head": head_name, "head_net": head_net, "inverted": inverted}
        x, y = place[head_name]
        print(f"bit {bit:2d} reads {id_bit}: head {head_name} {head_master} ({x:.1f}, {y:.1f}) net {head_net}, "
              f"{len(chain) - 1} stages to the port, polarity {'inverted' if inverted else 'true'}")
        for name, master, net in chain[:-1]:
            x, y = place[name]
            print(f"       {name} {master} ({x:.1f}, {y:.1f}) drives {net}")

    # SELECT NETS
    found = []
    for net, value in memo.items():
        if net in drivers and value in (select, ~select & mask):
            name = drivers[net][0]
            found.append((net, name, instances[name][0], "true" if value == select else "inverted"))
    print(f"select nets (data_window low and data_address[6:2] zero): {len(found)}")
    for net, name, master, polarity in found:
        x, y = place[name]
        print(f"       {net} {polarity} from {name} {master} ({x:.1f}, {y:.1f}), {len(readers[net])} loads")
    if not found:
        print("       none: a changed bit also needs the select built from the index and window bits")

    # PARTIAL SELECT NETS
    literals = {"data_window": ~window & mask}
    literals.update({f"a{bit}": ~signature(f"u_ahb_regs.data_address[{bit}]") & mask for bit in range(2, 7)})
    names = sorted(literals)
    products = {}
    for subset in range(1, 1 << len(names)):
        chosen = [names[i] for i in range(len(names)) if subset >> i & 1]
        if len(chosen) < 2:
            continue
        value = mask
        for name in chosen:
            value &= literals[name]
        products[value] = ("&".join("~" + name for name in chosen), "true")
        products[~value & mask] = ("&".join("~" + name for name in chosen), "inverted")
    partial = [(net, products[value]) for net, value in memo.items() if net in drivers and value in products]
    print(f"partial select nets: {len(partial)}")
    for net, (term, polarity) in sorted(partial, key=lambda item: -item[1][0].count("&")):
        name = drivers[net][0]
        x, y = place[name]
        print(f"       {net} = {term} {polarity} from {name} {instances[name][0]} ({x:.1f}, {y:.1f}), {len(readers[net])} loads")

    # SPARES
    groups = defaultdict(list)
    with open(args.spares) as rows:
        next(rows)
        for row in rows:
            unit, group, cell, master, x, y = row.split()
            groups[(unit, int(group))].append((cell, master, float(x), float(y)))
    centres = {key: (sum(m[2] for m in members) / len(members), sum(m[3] for m in members) / len(members))
               for key, members in groups.items()}

    # EXISTING LOADS
    totals, names = {}, {}
    with open(args.spef) as lines:
        for line in lines:
            if line.startswith("*") and line[1:2].isdigit() and not totals:
                key, value = line.split(None, 1)
                names[key] = clean(value)
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                totals[names.get(key, clean(key))] = float(total)

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def estimate(net, added_um, added_pf, moved_away=0.0):
        master = instances[drivers[net][0]][0]
        load = totals.get(net, 0.0) - moved_away + added_um * capacitance_per_um + added_pf
        return master, load, transition(cells, master, 0.3, load)

    # PLANS
    # The select is the index decode and the window term, both found above. A bit whose
    # head is true takes a21oi (head, decode, window) and an inverter; an inverted head
    # takes nand2 (decode, window), nand2 (head, that) and an inverter. The inverter drives
    # the first cell of the old chain.
    decode = next((net for net, (term, polarity) in partial if term.count("&") == 4 and polarity == "true"), None)
    window_term = next((net for net, (term, polarity) in partial
                        if term == "~a6&~data_window" and polarity == "true"), None)

    def plan(bit):
        info = bits[bit]
        head = place[info["head"]]
        first = readers[info["head_net"]][0][0]
        first_place = place[first]
        first_pin = cells[instances[first][0]]["A"]["capacitance"]
        best = None
        for key, centre in centres.items():
            legs = [(info["head_net"], distance(place[drivers[info["head_net"]][0]], centre))]
            legs += [(net, distance(place[drivers[net][0]], centre)) for net in (decode, window_term)]
            out_leg = distance(centre, first_place)
            total = sum(leg for _, leg in legs) + out_leg
            if best is None or total < best[0]:
                best = (total, key, legs, out_leg)
        total, key, legs, out_leg = best
        kinds = ["a21oi_1", "inv_1"] if not info["inverted"] else ["nand2_1", "nand2_1", "inv_1"]
        print(f"     bit {bit:2d} from group {key[0]} {key[1]} ({' '.join(kinds)}), {total:.0f} um of new legs")
        for net, leg in legs:
            moved = distance(head, first_place) * capacitance_per_um + first_pin if net == info["head_net"] else 0.0
            master, load, slew = estimate(net, leg, 0.005, moved)
            print(f"        {net} ({master}) gains {leg:.0f} um: {load * 1000:.1f} fF, transition about {slew:.3f} ns")
        load = out_leg * capacitance_per_um + first_pin
        slew = transition(cells, "sg13g2_inv_1", 0.3, load)
        print(f"        spare inv_1 to {first} over {out_leg:.0f} um: {load * 1000:.1f} fF, transition about {slew:.3f} ns")
        return len(kinds), total, key, first

    # CANDIDATES
    print("candidates:")
    for candidate in args.candidates:
        text, meaning = candidate.split(":", 1)
        value = int(text, 16)
        if value >> 16 != BLOCK_ID >> 16:
            raise SystemExit(f"id_trace: {text} changes the block code")
        changed = [bit for bit in range(16) if ((value ^ BLOCK_ID) >> bit) & 1]
        print(f"  {value >> 16:04X}_{value & 0xFFFF:04X} ({meaning}): bits {' '.join(map(str, changed))} change")
        count, length = 0, 0.0
        for bit in changed:
            if (value >> bit) & 1:
                cells_used, legs, _, _ = plan(bit)
                count += cells_used
                length += legs
            else:
                print(f"     bit {bit:2d} 1 to 0: the decode term in its cone is cut to a tie, or three gates as above")
                count += 3
        print(f"     total: about {count} spare gates, {length:.0f} um of new legs on the 0-to-1 bits")

    # CHOSEN CHANGE
    # Only a bit set from 0 to 1 with a true head is written out, the one kind the
    # change script makes.
    if args.plan:
        value = int(args.plan, 16)
        changed = [bit for bit in range(16) if ((value ^ BLOCK_ID) >> bit) & 1]
        if len(changed) != 1 or not (value >> changed[0]) & 1 or bits[changed[0]]["inverted"]:
            raise SystemExit(f"id_trace: {args.plan} is not one bit set from 0 to 1 with a true head")
        bit = changed[0]
        print(f"plan {value >> 16:04X}_{value & 0xFFFF:04X}:")
        _, _, (unit, group), first = plan(bit)
        with open(args.plan_tcl, "w") as out:
            out.write(f"# Generated by scripts/id_trace.py from {args.netlist} for {args.plan}.\n")
            out.write(f"set id_value {args.plan}\nset id_bit {bit}\n")
            out.write(f"set id_head_net {{{bits[bit]['head_net']}}}\nset id_first_load {{{first}}}\n")
            out.write(f"set id_decode_net {{{decode}}}\nset id_window_net {{{window_term}}}\n")
            out.write(f"set id_spare_unit {unit}\nset id_spare_group {group}\n")

if __name__ == "__main__":
    sys.exit(main())
