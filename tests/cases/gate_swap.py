#!/usr/bin/env python3

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--cell", default="sg13g2_nand2_1")
parser.add_argument("--into", default="sg13g2_nor2_1")
args = parser.parse_args()

# FIRST GATE OF THE CELL
# Both cells have pins A, B and Y, so only the function of the gate changes.
text = open(args.netlist).read()
gate = re.compile(rf"^ {re.escape(args.cell)} (\S+) \(", re.M)
match = gate.search(text)
if match is None:
    sys.exit(f"gate_swap: no {args.cell} in {args.netlist}")
text = text[:match.start()] + f" {args.into} {match.group(1)} (" + text[match.end():]
open(args.output, "w").write(text)
print(f"gate_swap: {match.group(1)} is now {args.into} instead of {args.cell}")
