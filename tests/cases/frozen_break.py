#!/usr/bin/env python3

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("--case", choices=["macro", "strap", "cut"], required=True)
parser.add_argument("--macro", default=r"u_hist_ram\[1\].u_macro")
parser.add_argument("--net", default="VSS")
parser.add_argument("--layer", default="Metal5")
parser.add_argument("--shift", type=int, default=4800, help="macro move in x, DEF units")
args = parser.parse_args()

place = re.compile(rf"^(\s+- {re.escape(args.macro)} \S+ \+ (?:PLACED|FIXED) \( )(\d+)( \d+ \).*)$")
strap = re.compile(rf"^\s+NEW {args.layer} \d+ \+ SHAPE STRIPE \( \S+ \S+ \) \( \S+ \S+ \)\s*$")

section = None
net = None
done = None
with open(args.def_file) as source, open(args.output, "w") as copy:
    for line in source:
        words = line.split()
        if words and words[0] in ("COMPONENTS", "SPECIALNETS"):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section == "SPECIALNETS" and words[:1] == ["-"]:
            net = words[1]

        # ONE MACRO MOVED
        if args.case == "macro" and section == "COMPONENTS" and not done:
            match = place.match(line)
            if match:
                line = f"{match.group(1)}{int(match.group(2)) + args.shift}{match.group(3)}\n"
                done = f"{args.macro} moved by {args.shift} in x"

        # ONE STRAP REMOVED
        if args.case == "strap" and section == "SPECIALNETS" and net == args.net and not done:
            if strap.match(line):
                done = f"{args.net} {args.layer} strap removed: {line.strip()}"
                continue

        # SECTION CUT SHORT
        if args.case == "cut" and section == "SPECIALNETS" and net == args.net and not done:
            done = f"copy ends inside {args.net} of SPECIALNETS"
            break
        copy.write(line)

if not done:
    sys.exit(f"frozen_break: nothing to change for case {args.case} in {args.def_file}")
print(f"frozen_break: {done}")
