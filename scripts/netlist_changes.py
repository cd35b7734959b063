#!/usr/bin/env python3
"""List the cells and nets that differ between two flat gate-level netlists, by unit."""

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(")
WIRE = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\S+)\s*;")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def unit(name):
    return name.split(".")[0] if "." in name else "top level and repair"


def read(path):
    cells = {}
    nets = set()
    try:
        with open(path) as netlist:
            for line in netlist:
                match = INSTANCE.match(line)
                if match:
                    cells[clean(match.group(2))] = match.group(1)
                    continue
                match = WIRE.match(line)
                if match:
                    nets.add(clean(match.group(1)))
    except OSError as error:
        sys.exit(f"netlist_changes: cannot read {path}: {error}")
    if not cells:
        sys.exit(f"netlist_changes: no cells in {path}")
    return cells, nets


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: netlist_changes.py OLD.v NEW.v")
    old_cells, old_nets = read(sys.argv[1])
    new_cells, new_nets = read(sys.argv[2])

    added = sorted(set(new_cells) - set(old_cells))
    removed = sorted(set(old_cells) - set(new_cells))
    resized = sorted(name for name in set(old_cells) & set(new_cells) if old_cells[name] != new_cells[name])
    nets_added = sorted(new_nets - old_nets)
    nets_removed = sorted(old_nets - new_nets)

    print(f"netlists: {sys.argv[1]} ({len(old_cells)} cells, {len(old_nets)} nets) "
          f"and {sys.argv[2]} ({len(new_cells)} cells, {len(new_nets)} nets)")
    rows = Counter()
    for kind, names in (("cells added", added), ("cells removed", removed), ("cells resized", resized),
                        ("nets added", nets_added), ("nets removed", nets_removed)):
        for name in names:
            rows[(unit(name), kind)] += 1
    print(f"{'unit':<24} {'kind':<14} {'count':>6}")
    for (name, kind), count in sorted(rows.items()):
        print(f"{name:<24} {kind:<14} {count:>6}")
    print(f"{'total':<24} {'cells':<14} +{len(added)} -{len(removed)} ~{len(resized)}")
    print(f"{'total':<24} {'nets':<14} +{len(nets_added)} -{len(nets_removed)}")

    print()
    print("registers added: " + (" ".join(name for name in added if "$_" in name and not name.endswith("_tie")) or "none"))
    print("registers removed: " + (" ".join(name for name in removed if "$_" in name) or "none"))
    for name in added:
        if "." in name:
            print(f"added   {new_cells[name]:<18} {name}")
    for name in removed:
        print(f"removed {old_cells[name]:<18} {name}")


if __name__ == "__main__":
    main()
