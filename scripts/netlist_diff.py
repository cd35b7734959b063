#!/usr/bin/env python3
"""List the pin connections that differ between two flat netlists of one layout, and fail on any change but spares.

With --revision, the only changes allowed are loads moved between the two ties of a
metal revision bit."""

import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]+)\s*\)")
OUTPUTS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"netlist_diff: cannot read {path}: {error}")
    cells = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(match.group(3))}
        cells[clean(match.group(2))] = (match.group(1), pins)
    if not cells:
        sys.exit(f"netlist_diff: no cells in {path}")
    return cells


def drivers(cells):
    found = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                found[net] = name
    return found


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--revision"]
    global revision_mode
    revision_mode = len(arguments) < len(sys.argv) - 1
    if len(arguments) != 2:
        sys.exit("usage: netlist_diff.py [--revision] OLD.v NEW.v")
    old, new = read(arguments[0]), read(arguments[1])
    new_drivers, old_drivers = drivers(new), drivers(old)
    faults = []

    # CELLS
    for name in sorted(set(old) ^ set(new)):
        faults.append(f"{name} {'added' if name in new else 'removed'}")
    for name in sorted(set(old) & set(new)):
        if old[name][0] != new[name][0]:
            faults.append(f"{name} resized from {old[name][0]} to {new[name][0]}")

    # CONNECTIONS
    rows = defaultdict(list)
    for name in sorted(set(old) & set(new)):
        old_pins, new_pins = old[name][1], new[name][1]
        for pin in sorted(set(old_pins) | set(new_pins)):
            before, after = old_pins.get(pin, "-"), new_pins.get(pin, "-")
            if before == after:
                continue
            spare = ".spare_" in name
            tie = ".spare_" in old_drivers.get(before, "") and "_tie" in old_drivers.get(before, "")
            revision_tie = ".u_metal_revision." in name
            moved_between_ties = (".u_metal_revision." in old_drivers.get(before, "")
                                  and ".u_metal_revision." in new_drivers.get(after, ""))
            if revision_tie and pin in OUTPUTS:
                kind = "revision tie output"
            elif moved_between_ties:
                kind = "load moved between ties"
            elif revision_mode:
                kind = "not a revision change"
                faults.append(f"{name}/{pin} moved from {before} to {after}")
            elif spare and pin in OUTPUTS:
                kind = "spare output joined"
            elif spare and tie:
                kind = "spare input, tie cut"
            elif not spare and ".spare_" in new_drivers.get(after, ""):
                kind = "load moved to a spare"
            else:
                kind = "not a spare change"
                faults.append(f"{name}/{pin} moved from {before} to {after}")
            rows[kind].append(f"{name}/{pin}: {before} -> {after}")

    print(f"netlists: {arguments[0]} ({len(old)} cells) and {arguments[1]} ({len(new)} cells)")
    for kind in ("revision tie output", "load moved between ties", "not a revision change",
                 "spare input, tie cut", "spare output joined", "load moved to a spare", "not a spare change"):
        for row in rows.get(kind, []):
            print(f"{kind:<24} {row}")
    used = sorted({row.split("/")[0] for kind in ("spare input, tie cut", "spare output joined") for row in rows.get(kind, [])})
    print(f"spares used: {len(used)} ({' '.join(used)}), {len(rows.get('spare input, tie cut', []))} ties cut, "
          f"{len(rows.get('load moved to a spare', []))} loads moved, {len(faults)} other changes")
    if faults:
        for fault in faults[:20]:
            print(f"MISS  {fault}")
        return 1
    if revision_mode:
        moved = len(rows.get("load moved between ties", []))
        print(f"revision: {moved} loads moved between the ties of the metal revision bits")
        if not moved:
            print("MISS  no load moved between ties")
            return 1
        print("ok    only loads of the metal revision bits moved between their ties")
        return 0
    if not used:
        print("MISS  no spare was used")
        return 1
    print("ok    only spares, their ties and the loads they drive changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
