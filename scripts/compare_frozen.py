#!/usr/bin/env python3

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("start", help="stepping A's routed DEF")
parser.add_argument("final", help="stepping B's routed DEF")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--macro", default="RM_IHPSG13_", help="start of every macro master name")
args = parser.parse_args()


class ParseError(Exception):
    pass


def fail(reason):
    print(f"compare_frozen: {reason}")
    sys.exit(2)


# DEF STATEMENTS
# The tokens of each statement up to its ';', by section. A section whose statements
# do not add up to its declared count fails, and reading stops once all are read.
def read_sections(path, wanted, required):
    sections = {}
    declared = {}
    name = None
    statement = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    sections["UNITS"] = words[3]
                if words[0] in wanted:
                    name = words[0]
                    if len(words) < 3 or words[2] != ";" or not words[1].isdigit():
                        raise ParseError(f"{path}:{number}: unreadable section header: {line.strip()}")
                    declared[name] = int(words[1])
                    sections[name] = []
                continue
            if words[:2] == ["END", name]:
                if statement:
                    raise ParseError(f"{path}:{number}: {name} ends inside a statement")
                name = None
                if all(section in sections for section in wanted):
                    break
                continue
            statement.extend(words)
            if statement[-1] == ";":
                if statement[0] != "-":
                    raise ParseError(f"{path}:{number}: {name} statement does not start with '-'")
                sections[name].append((number, statement[1:-1]))
                statement = []
    if name is not None:
        raise ParseError(f"{path}: section {name} has no END")
    for section in wanted:
        if section not in sections and section in required:
            raise ParseError(f"{path}: no {section} section")
        if section in sections and len(sections[section]) != declared[section]:
            raise ParseError(f"{path}: {section} declares {declared[section]} statements, {len(sections[section])} read")
    return sections


# VIA DEFINITIONS
# The layers of a generated via, and its whole definition, so that a via of the same
# name with another cut or enclosure counts as a change.
def read_vias(statements):
    vias = {}
    for number, words in statements:
        layers = None
        if "LAYERS" in words:
            position = words.index("LAYERS")
            layers = tuple(words[position + 1:position + 4])
        vias[words[0]] = (layers, " ".join(words[1:]))
    return vias


# MACROS
def read_macros(path, statements):
    macros = {}
    for number, words in statements:
        if len(words) < 2 or not words[1].startswith(args.macro):
            continue
        place = None
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                if words[position + 1] != "(" or words[position + 4] != ")":
                    raise ParseError(f"{path}:{number}: unreadable place of {words[0]}")
                place = (word, int(words[position + 2]), int(words[position + 3]), words[position + 5])
            elif word == "UNPLACED":
                place = ("UNPLACED", None, None, None)
        if place is None:
            raise ParseError(f"{path}:{number}: macro {words[0]} has no place")
        macros[words[0]] = (words[1],) + place
    return macros


# SPECIAL WIRING
# Every wire segment and via of a net, keyed by its layer (a via by its cut layer).
# A '*' repeats the previous coordinate, so points are stored resolved.
def read_points(words, position, previous):
    end = words.index(")", position)
    values = words[position + 1:end]
    if len(values) not in (2, 3):
        raise ValueError
    resolved = []
    for index, value in enumerate(values[:2]):
        resolved.append(previous[index] if value == "*" else int(value))
    extension = int(values[2]) if len(values) == 3 else None
    return tuple(resolved), extension, end + 1


def read_wiring(path, statements, vias):
    wiring = {}
    for number, words in statements:
        net = words[0]
        items = collections.Counter()
        position = 1
        try:
            while position < len(words) and words[position] == "(":
                position = words.index(")", position) + 1
            while position < len(words):
                if words[position] != "+":
                    raise ValueError
                keyword = words[position + 1]
                position += 2
                if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    if keyword == "SHIELD":
                        position += 1
                    position = read_route(words, position, vias, items)
                elif keyword in ("RECT", "POLYGON"):
                    layer = words[position]
                    position += 1
                    if words[position] == "+" and words[position + 1] == "MASK":
                        position += 3
                    points = []
                    while position < len(words) and words[position] == "(":
                        point, _, position = read_points(words, position, points[-1] if points else (0, 0))
                        points.append(point)
                    items[(layer, keyword.lower(), tuple(points))] += 1
                elif keyword in ("USE", "SOURCE", "PATTERN", "WEIGHT", "VOLTAGE", "ESTCAP", "ORIGINAL", "FIXEDBUMP"):
                    position += 1
                elif keyword == "PROPERTY":
                    while position < len(words) and words[position] != "+":
                        position += 1
                else:
                    raise ValueError
        except (ValueError, IndexError):
            raise ParseError(f"{path}: special net {net} near line {number}: unreadable wiring")
        wiring[net] = items
    return wiring


def read_route(words, position, vias, items):
    while True:
        layer = words[position]
        width = words[position + 1]
        position += 2
        shape = ""
        while words[position] == "+":
            if words[position + 1] == "SHAPE":
                shape = words[position + 2]
            elif words[position + 1] not in ("STYLE", "MASK"):
                break
            position += 3
        previous = None
        while position < len(words) and words[position] not in ("NEW", "+"):
            if words[position] == "(":
                point, extension, position = read_points(words, position, previous or (0, 0))
                if previous is not None and previous_layer == layer:
                    items[(layer, "wire", width, shape, previous, previous_extension, point, extension)] += 1
                previous, previous_extension, previous_layer = point, extension, layer
                continue
            if words[position] == "MASK":
                position += 2
                continue
            name = words[position]
            position += 1
            if previous is None:
                raise ValueError
            orient = ""
            if position < len(words) and words[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                orient = words[position]
                position += 1
            array = ()
            if position < len(words) and words[position] == "DO":
                array = tuple(words[position + 1:position + 8])
                position += 8
            # A via of the LEF has no layers here, so it goes by its own name.
            layers = vias.get(name, (None, ""))[0] or (layer, f"via {name}", layer)
            items[(layers[1], "via", name, shape, previous, orient, array)] += 1
            layer = layers[2] if layer == layers[0] else layers[0]
            previous_layer = layer
        if position < len(words) and words[position] == "NEW":
            position += 1
            continue
        return position


def describe(item):
    layer, kind = item[0], item[1]
    if kind == "wire":
        return f"{item[3] or 'wire'} width {item[2]} {item[4]} to {item[6]}"
    if kind == "via":
        return f"{item[2]} at {item[4]}"
    return f"{kind} {item[2]}"


# READ BOTH DEFS
designs = {}
for role, path in (("A", args.start), ("B", args.final)):
    try:
        sections = read_sections(path, ["VIAS", "COMPONENTS", "SPECIALNETS"], ["COMPONENTS", "SPECIALNETS"])
        vias = read_vias(sections.get("VIAS", []))
        designs[role] = {
            "units": sections.get("UNITS"),
            "vias": vias,
            "macros": read_macros(path, sections["COMPONENTS"]),
            "wiring": read_wiring(path, sections["SPECIALNETS"], vias),
        }
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except ParseError as error:
        fail(str(error))
start, final = designs["A"], designs["B"]
if not start["macros"]:
    fail(f"no {args.macro}* macro in {args.start}")
for net in args.nets:
    if not start["wiring"].get(net):
        fail(f"no special wiring of {net} in {args.start}")

misses = 0


def verdict(ok, what, detail):
    global misses
    print(f"{'ok   ' if ok else 'MISS '} {what}: {detail}")
    misses += not ok


verdict(start["units"] == final["units"], "units", f"{start['units']} and {final['units']} per um")

# MACRO PLACES
for name in sorted(set(start["macros"]) | set(final["macros"])):
    before = start["macros"].get(name)
    after = final["macros"].get(name)
    if before is None or after is None:
        verdict(False, f"macro {name}", f"only in {'B' if before is None else 'A'}")
        continue
    master, status, x, y, orient = before
    text = f"{master} {status} ( {x} {y} ) {orient}"
    if before == after:
        verdict(True, f"macro {name}", text)
    else:
        verdict(False, f"macro {name}", f"{text} in A, {after[0]} {after[1]} ( {after[2]} {after[3]} ) {after[4]} in B")

# SUPPLY WIRING
for net in args.nets:
    before = start["wiring"].get(net, collections.Counter())
    after = final["wiring"].get(net)
    if after is None:
        verdict(False, f"{net}", f"no special wiring in {args.final}")
        continue
    layers = sorted({item[0] for item in before} | {item[0] for item in after})
    for layer in layers:
        for kind in ("wire", "via", "rect", "polygon"):
            old = collections.Counter({item: count for item, count in before.items() if item[:2] == (layer, kind)})
            new = collections.Counter({item: count for item, count in after.items() if item[:2] == (layer, kind)})
            if not old and not new:
                continue
            lost = old - new
            gained = new - old
            counts = f"{sum(old.values())} {kind}s in A, {sum(new.values())} in B"
            if not lost and not gained:
                verdict(True, f"{net} {layer}", counts)
                continue
            first = next(iter(lost or gained))
            verdict(False, f"{net} {layer}", f"{counts}, {sum(lost.values())} only in A, {sum(gained.values())} only in B"
                    f" (first: {describe(first)} in {'A' if lost else 'B'})")
    used = {item[2] for item in before if item[1] == "via"}
    changed = sorted(name for name in used if name in final["vias"] and start["vias"].get(name) != final["vias"][name])
    if changed:
        verdict(False, f"{net} via definitions", f"{', '.join(changed)} differ")

if misses:
    print(f"compare_frozen: {misses} misses")
    sys.exit(1)
print(f"compare_frozen: {len(start['macros'])} macros and the {' and '.join(args.nets)} wiring are unchanged")
