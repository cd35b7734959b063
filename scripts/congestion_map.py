#!/usr/bin/env python3

import argparse
import glob
import os
import re
import struct
import zlib

SCALE = 0.4          # pixels per micrometre
BACKGROUND = (16, 16, 32)
MACRO = (150, 190, 90)
CORE_EDGE = (200, 200, 200)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    for name, master, x, y, orient in re.findall(r"- (\S+) (RM_IHPSG13_\S+) \+ \S+ \( (\d+) (\d+) \) (\w+)", text):
        macros.append((master, int(x) / units, int(y) / units, orient))
    return die, macros


def macro_sizes(masters):
    sizes = {}
    folders = [os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")]
    for master in masters:
        for folder in folders:
            for path in glob.glob(os.path.join(folder, master + ".lef")):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(path).read())
                sizes[master] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_congestion(path):
    text = open(path).read()
    pattern = r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    return [(int(c), float(x0), float(y0), float(x1), float(y1)) for c, x0, y0, x1, y1 in re.findall(pattern, text)]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(sum((pixels[y][x] for x in range(width)), ())) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("congestion_report")
    parser.add_argument("png")
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    sizes = macro_sizes({master for master, *_ in macros})
    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour, outline=False):
        left, right = int(x0 * SCALE), min(width - 1, int(x1 * SCALE))
        bottom, top = int(y0 * SCALE), min(height - 1, int(y1 * SCALE))
        for y in range(bottom, top + 1):
            for x in range(left, right + 1):
                if not outline or y in (bottom, top) or x in (left, right):
                    pixels[height - 1 - y][x] = colour

    fill(0, 0, die[2], die[3], CORE_EDGE, outline=True)
    for master, x, y, orient in macros:
        w, h = sizes[master]
        fill(x, y, x + w, y + h, MACRO, outline=True)

    # Overflow per gcell, summed over layers, from yellow (1 track) to red (8 or more).
    cells = {}
    for count, x0, y0, x1, y1 in read_congestion(args.congestion_report):
        key = (x0, y0, x1, y1)
        cells[key] = cells.get(key, 0) + count
    for (x0, y0, x1, y1), count in cells.items():
        share = min(1.0, count / 8.0)
        fill(x0, y0, x1, y1, (255, int(230 * (1 - share)), 0))

    write_png(args.png, width, height, pixels)
    print(f"{len(cells)} overflowed gcells, {sum(cells.values())} tracks over capacity")


if __name__ == "__main__":
    main()
