#!/usr/bin/env python3
"""Checks that a netlist holds both ties of every metal revision bit and that the loads read the value given."""
import re
import sys

CELL = re.compile(r"^\s*(sg13g2_tie(?:hi|lo))\s+\\?(\S*u_metal_revision\.g_bit\[(\d)\]\.u_tie_(?:high|low))\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(L_HI|L_LO)\((\\\S+ |[^()\s]+)\s*\)")
USE = re.compile(r"\.\w+\((\\\S+ |[^()\s]+)\s*\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: revision_ties.py NETLIST REVISION")
    path, revision = sys.argv[1], int(sys.argv[2], 0)
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"revision_ties: cannot read {path}: {error}")
    uses = {}
    for net in USE.findall(text):
        uses[net.strip()] = uses.get(net.strip(), 0) + 1
    ties = {}
    for master, name, bit, pins in CELL.findall(text):
        found = PIN.search(pins)
        net = found.group(2).strip() if found else None
        ties[(int(bit), master)] = (name, net, uses.get(net, 0) - 1 if net else 0)
    misses = 0
    value = 0
    for bit in range(8):
        high = ties.get((bit, "sg13g2_tiehi"))
        low = ties.get((bit, "sg13g2_tielo"))
        if not high or not low:
            print(f"MISS  bit {bit}: tie-high {'kept' if high else 'missing'}, tie-low {'kept' if low else 'missing'}")
            misses += 1
            continue
        high_loads, low_loads = high[2], low[2]
        if (high_loads > 0) == (low_loads > 0):
            print(f"MISS  bit {bit}: {high_loads} loads on the tie-high, {low_loads} on the tie-low")
            misses += 1
            continue
        value |= (high_loads > 0) << bit
        print(f"ok    bit {bit}: reads {int(high_loads > 0)}, {max(high_loads, low_loads)} loads")
    if not misses and value != revision:
        print(f"MISS  revision: the ties read 0x{value:02X}, expected 0x{revision:02X}")
        misses += 1
    print(f"revision_ties: {len(ties)} ties, {misses} misses in {path}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
