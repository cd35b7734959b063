#!/usr/bin/env python3
"""Compares a floorplan DEF's die, rows, tracks, pins and grid with those of another."""
import re
import sys

SECTIONS = ("PINS", "SPECIALNETS")
LINES = ("DIEAREA", "ROW", "TRACKS")


def frame(path):
    with open(path) as def_file:
        text = def_file.read()
    parts = {}
    for keyword in LINES:
        parts[keyword] = re.findall(rf"^{keyword} .*$", text, re.M)
    for section in SECTIONS:
        found = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}$", text, re.M | re.S)
        parts[section] = found.group(1).splitlines() if found else []
    return parts


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: frame_compare.py REFERENCE_DEF DEF")
    reference, candidate = (frame(path) for path in sys.argv[1:])
    misses = 0
    for part in LINES + SECTIONS:
        if not reference[part]:
            print(f"MISS  {part}: none in {sys.argv[1]}")
            misses += 1
            continue
        if reference[part] == candidate[part]:
            print(f"ok    {part}: {len(candidate[part])} lines equal")
            continue
        changed = sum(1 for old, new in zip(reference[part], candidate[part]) if old != new)
        changed += abs(len(reference[part]) - len(candidate[part]))
        first = next((index for index, (old, new) in enumerate(zip(reference[part], candidate[part])) if old != new),
                     min(len(reference[part]), len(candidate[part])))
        print(f"MISS  {part}: {changed} of {len(reference[part])} lines differ, first at line {first + 1} of the section")
        misses += 1
    print(f"frame_compare: {misses} misses against {sys.argv[1]}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
