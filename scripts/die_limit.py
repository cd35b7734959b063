#!/usr/bin/env python3

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--limit", type=float, required=True, help="largest die area, um2")
args = parser.parse_args()

try:
    text = open(args.def_file).read()
except OSError as error:
    raise SystemExit(f"die_limit: cannot read {args.def_file}: {error.strerror}")
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not units or not die:
    raise SystemExit(f"die_limit: no units or rectangular DIEAREA in {args.def_file}")

scale = float(units.group(1))
x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
area = (x1 - x0) * (y1 - y0)
verdict = "ok  " if area <= args.limit else "MISS"
print(f"{verdict}  die: {x1 - x0:.2f} x {y1 - y0:.2f} um, {area:.0f} um2, limit {args.limit:.0f} um2")
if area > args.limit:
    raise SystemExit(1)
