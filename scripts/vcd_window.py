#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("vcd")
parser.add_argument("start_ns", type=float)
parser.add_argument("end_ns", type=float)
parser.add_argument("signals", nargs="+", help="full names, e.g. anteater_tb.dut.u_gain_interp.start")
parser.add_argument("--clock", default="anteater_tb.clk_core")
parser.add_argument("--bank", default="anteater_tb.dut.u_gain_ram[0]")
args = parser.parse_args()

bank_signals = [f"{args.bank}.{name}" for name in ("wen_q", "addr_q", "wmask_q", "wdata_q")]
wanted = list(args.signals) + bank_signals
codes = {}
scope = []
found = set()
with open(args.vcd) as vcd:
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            name = ".".join(scope + [words[4]])
            if name in wanted or name == args.clock:
                codes.setdefault(words[3], []).append(name)
                found.add(name)
        elif words[0] == "$enddefinitions":
            break
    missing = [name for name in wanted + [args.clock] if name not in found]
    if missing:
        sys.exit(f"vcd_window: not in {args.vcd}: {', '.join(missing)}")

    values = {name: "x" for name in wanted}
    last = None
    time = 0
    start, end = args.start_ns * 1000, args.end_ns * 1000
    for line in vcd:
        if line[0] == "#":
            time = int(line[1:])
            if time > end:
                break
            continue
        if line[0] in "br":
            value, code = line[1:].split()
        else:
            value, code = line[0], line[1:].strip()
        for name in codes.get(code, []):
            if name != args.clock:
                values[name] = format(int(value, 2), "x") if set(value) <= {"0", "1"} else value
            elif value == "1" and time >= start:
                shown = tuple(values[name] for name in args.signals)
                write = values[bank_signals[0]] == "1" and values[bank_signals[1]] == "0"
                if shown != last or write:
                    text = " ".join(f"{name.split('.')[-1]}={values[name]}" for name in args.signals)
                    if write:
                        text += f" bank write to word 0: mask={values[bank_signals[2]]} data={values[bank_signals[3]]}"
                    print(f"{time / 1000:10.1f} {text}")
                last = shown
