#!/usr/bin/env python3
"""Joins the setup path lists of scripts/path_kinds.tcl by endpoint and counts them by kind."""
import argparse
import collections
import sys


def read_paths(path):
    paths = {}
    with open(path) as listing:
        lines = listing.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        sys.exit(f"path_table: {path} has no header")
    for line in lines[2:]:
        fields = line.split()
        if len(fields) != 7:
            sys.exit(f"path_table: {path}: cannot read '{line}'")
        endpoint, slack, kind, unit, start, launch, capture = fields
        paths[endpoint] = dict(slack=float(slack), kind=kind, unit=unit, start=start)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("place")
    parser.add_argument("cts")
    parser.add_argument("route")
    parser.add_argument("--under", type=float, default=0.3)
    parser.add_argument("--rows", type=int, default=20)
    args = parser.parse_args()
    stages = {name: read_paths(getattr(args, name)) for name in ("place", "cts", "route")}

    for name in ("cts", "route"):
        under = [path for path in stages[name].values() if path["slack"] < args.under]
        print(f"{name}: {len(under)} endpoints under {args.under:+.3f} ns")
        counts = collections.Counter((path["unit"], path["kind"]) for path in under)
        for (unit, kind), count in sorted(counts.items(), key=lambda item: -item[1]):
            print(f"  {unit:20s} {kind:12s} {count:5d}")

    print(f"\nworst {args.rows} routed endpoints, slack in ns")
    print(f"{'endpoint':58s} {'kind':12s} {'place':>7s} {'cts':>7s} {'route':>7s}")
    routed = sorted(stages["route"].items(), key=lambda item: item[1]["slack"])
    for endpoint, path in routed[: args.rows]:
        figures = []
        for name in ("place", "cts"):
            earlier = stages[name].get(endpoint)
            figures.append(f"{earlier['slack']:7.3f}" if earlier else "      -")
        print(f"{endpoint:58s} {path['kind']:12s} {figures[0]} {figures[1]} {path['slack']:7.3f}")


if __name__ == "__main__":
    main()
