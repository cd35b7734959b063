#!/usr/bin/env python3

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=3)
args = parser.parse_args()

# FIRST FLOP OF THE CHAIN
first = None
for line in open(args.chains):
    fields = line.split()
    if len(fields) == 5 and int(fields[0]) == args.chain:
        first = fields[3].replace("\\", "")
if first is None:
    sys.exit(f"scan_break: chain {args.chain} not in {args.chains}")

# SCAN FLOPS
text = open(args.netlist).read()
flop = re.compile(r"^ *(sg13g2_sdfrbp\w*) +(\\\S+ |\S+) *\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\((\\\S+ |[^()]*?) *\)")
flops = {}
for match in flop.finditer(text):
    name = match.group(2).strip().lstrip("\\")
    pins = {}
    for connection in pin.finditer(match.group(3)):
        pins[connection.group(1)] = (connection.group(2).strip(), match.start(3) + connection.start(2),
                                     match.start(3) + connection.end(2))
    flops[name] = pins
if first not in flops:
    sys.exit(f"scan_break: flop {first} not in {args.netlist}")

# BYPASS
# The follower's SCD takes the first flop's scan input, so the chain loses one flop.
scan_input = flops[first]["SCD"][0]
followers = [name for name, pins in flops.items() if pins["SCD"][0] == flops[first]["Q"][0]]
if len(followers) != 1:
    sys.exit(f"scan_break: {len(followers)} flops follow {first} directly, expected one")
_, start, end = flops[followers[0]]["SCD"]
text = text[:start] + scan_input + " " + text[end:]
open(args.output, "w").write(text)
print(f"scan_break: chain {args.chain} bypasses {first}, {followers[0]} SCD now {scan_input}")
