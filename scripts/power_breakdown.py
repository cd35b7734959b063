#!/usr/bin/env python3
"""Power of a sign-off run by group, by unit and by register bank."""

import argparse
import collections
import json
import re
import sys

OUTPUT_PINS = {"X", "Y", "GCLK", "Q", "Q_N"}
FLOP = re.compile(r"sg13g2_s?dfr|sg13g2_dll|sg13g2_dfr")
CLOCK_GATE = re.compile(r"slgcp|lgcp")
MACRO = re.compile(r"RM_IHPSG13")


def plain(name):
    return name.replace("\\", "")


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            rows.append((plain(fields["instance"]), fields["cell"], float(fields["total_w"])))
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as script:
        for line in script:
            match = pattern.match(line.strip())
            if match:
                rates[plain(match.group(1))] = float(match.group(2))
            elif line.startswith("set "):
                sys.exit(f"{path}: unread line: {line.strip()}")
    return rates


def read_nets(def_path, cells):
    """Clock-cell output nets: driver instance to its sink instances."""
    loads = {}
    text = open(def_path).read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in section.split(";"):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
        drivers = [plain(inst) for inst, pin in pins
                   if pin in OUTPUT_PINS and is_clock_cell(plain(inst), cells.get(plain(inst), ""))]
        if len(drivers) == 1:
            loads[drivers[0]] = [plain(inst) for inst, pin in pins if plain(inst) != drivers[0] and inst != "PIN"]
    return loads


def is_clock_cell(name, cell):
    return bool(CLOCK_GATE.search(cell)) or name.startswith("clkbuf_") or "_sram_" in name \
        or name.endswith(("_root_delay", "_sram_tap", "_sram_delay")) or name.startswith("clkload")


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def bank_of(name):
    stem = name.split("$")[0]
    return re.sub(r"\[\d+\]", "", stem).rstrip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("def_file", help="routed DEF of the run's layout")
    parser.add_argument("--banks", type=int, default=40, help="banks listed, largest first")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    rows = read_instances(f"{args.run}/power/instances.tsv")
    cells = {name: cell for name, cell, _ in rows}
    power = {name: watts for name, _, watts in rows}
    rates = read_activity(f"{args.run}/activity/activity.tcl")
    if not rates:
        sys.exit("activity: no pin read")
    loads = read_nets(args.def_file, cells)

    # Groups
    group = {}
    for name, cell, _ in rows:
        if MACRO.search(cell):
            group[name] = "macro"
        elif is_clock_cell(name, cell):
            group[name] = "clock"
        elif FLOP.search(cell):
            group[name] = "register"
        else:
            group[name] = "logic"
    totals = collections.Counter()
    for name, watts in power.items():
        totals[group[name]] += watts

    # Clock cells by the units of the registers and macros below them
    below = {}

    def sinks(name, seen=()):
        if name in below:
            return below[name]
        count = collections.Counter()
        for load in loads.get(name, []):
            if load in seen:
                continue
            if group.get(load) == "clock":
                count.update(sinks(load, seen + (name,)))
            elif group.get(load) in ("register", "macro"):
                count[unit_of(load)] += 1
        below[name] = count
        return count

    units = collections.defaultdict(collections.Counter)
    unattributed = 0.0
    for name, watts in power.items():
        kind = group[name]
        if kind == "clock":
            count = sinks(name)
            total = sum(count.values())
            if total == 0:
                unattributed += watts
                units["(no sink)"]["clock"] += watts
                continue
            for unit, share in count.items():
                units[unit]["clock"] += watts * share / total
        else:
            units[unit_of(name)][kind] += watts

    # Register banks
    # A gated flop's clock runs in the share of its domain's cycles in which its gate
    # opens. Its domain's rate is that of the gate's own clock pin.
    gate_of = {}

    def mark(gate, driver, depth=0):
        for load in loads.get(driver, []):
            if group.get(load) == "register":
                gate_of[load] = gate
            elif group.get(load) == "clock" and not CLOCK_GATE.search(cells[load]) and depth < 20:
                mark(gate, load, depth + 1)

    for name, cell in cells.items():
        if CLOCK_GATE.search(cell):
            mark(name, name)
    banks = collections.defaultdict(lambda: {"flops": 0, "watts": 0.0, "changed": [], "open": [], "kind": set()})
    missing = []
    for name, cell in cells.items():
        if group[name] != "register":
            continue
        bank = banks[bank_of(name)]
        bank["flops"] += 1
        bank["watts"] += power[name]
        clock = rates.get(f"{name}.CLK")
        output = rates.get(f"{name}.Q")
        gate = gate_of.get(name)
        domain = rates.get(f"{gate}.CLK") if gate else clock
        if clock is None or output is None or not domain:
            missing.append(name)
            continue
        bank["kind"].add("gated" if gate else "enable" if re.search(r"\$_S?DFFS?R?E_", name) else "every cycle")
        bank["changed"].append(output / domain)
        bank["open"].append(clock / domain)
    if missing:
        sys.exit(f"activity: {len(missing)} registers without clock or output rate, such as {missing[0]}")

    figures = json.load(open(f"{args.run}/report.json"))["figures"]
    clock_power = totals["clock"]
    total = sum(totals.values())
    print(f"Generated by scripts/power_breakdown.py from {args.run} and {args.def_file}")
    print()
    print(f"Power by group{args.label} (mW), from the instances and as sign-off groups it")
    print()
    signoff_groups = {"register": "sequential_power_mw", "clock": "clock_power_mw", "macro": "macro_power_mw",
                      "logic": "combinational_power_mw"}
    for kind, key in signoff_groups.items():
        print(f"  {kind:10s} {1e3 * totals[kind]:8.2f} {figures[key]:8.2f}")
    print(f"  {'total':10s} {1e3 * total:8.2f} {figures['power_mw']:8.2f}")
    print()
    print(f"Power by unit{args.label} (mW); the clock column shares each tree cell among the units of the")
    print("registers and macros below it, by their count")
    print()
    print(f"  {'unit':22s} {'registers':>9s} {'clock':>7s} {'macro':>7s} {'logic':>7s} {'total':>7s}")
    for unit, parts in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        print(f"  {unit:22s} {1e3 * parts['register']:9.2f} {1e3 * parts['clock']:7.2f} {1e3 * parts['macro']:7.2f}"
              f" {1e3 * parts['logic']:7.2f} {1e3 * sum(parts.values()):7.2f}")
    print()
    print(f"Register banks{args.label}, the {args.banks} with the most power. Changed is the share of its")
    print("clock domain's cycles in which the bank's busiest bit changes, a lower bound on the share in")
    print("which it loads; clocked is the share in which its clock pins see an edge (below 100% only")
    print("behind a gate)")
    print()
    print(f"  {'bank':44s} {'flops':>5s} {'clocking':>12s} {'mW':>6s} {'changed':>8s} {'clocked':>8s}")
    listed = sorted(banks.items(), key=lambda item: -item[1]["watts"])
    for bank, figures in listed[:args.banks]:
        changed = max(figures["changed"])
        clocked = max(figures["open"])
        kind = "/".join(sorted(figures["kind"]))
        print(f"  {bank:44s} {figures['flops']:5d} {kind:>12s} {1e3 * figures['watts']:6.2f}"
              f" {100 * changed:7.1f}% {100 * clocked:7.1f}%")
    flops = sum(figures["flops"] for figures in banks.values())
    print()
    for kind in ("every cycle", "enable", "gated"):
        members = [figures for figures in banks.values() if figures["kind"] == {kind}]
        count = sum(figures["flops"] for figures in members)
        watts = sum(figures["watts"] for figures in members)
        print(f"  {kind:12s} {count:6d} flops {1e3 * watts:7.2f} mW")
    print(f"  {'all':12s} {flops:6d} flops, {len(banks)} banks, clock tree {1e3 * clock_power:.2f} mW")
    print()
    print("Banks clocked in every cycle, by the share of cycles in which they change")
    print()
    bands = [(0.0, 0.05), (0.05, 0.25), (0.25, 0.5), (0.5, 1.01)]
    for low, high in bands:
        members = [figures for figures in banks.values() if "gated" not in figures["kind"]
                   and low <= max(figures["changed"]) < high]
        count = sum(figures["flops"] for figures in members)
        watts = sum(figures["watts"] for figures in members)
        print(f"  {100 * low:3.0f}% to {min(100, 100 * high):3.0f}%  {len(members):4d} banks {count:6d} flops {1e3 * watts:7.2f} mW")


if __name__ == "__main__":
    main()
