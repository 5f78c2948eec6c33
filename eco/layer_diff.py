#!/usr/bin/env python3
"""Shapes that a metal-only change adds and removes on each layer, from the DEFs and the GDS files."""

import argparse
import collections
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
FROZEN = ["M5", "M6", "M7", "V4", "V5", "V6"]


# DEF

def via_layers(lines):
    """Cut layer of every via that the DEF defines."""
    layers = {}
    inside = False
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
            continue
        if line.startswith("END VIAS"):
            break
        if inside:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
            cut = re.search(r"\b(V\d)\b", line)
            if cut and name not in layers:
                layers[name] = cut.group(1)
    return layers


def cut_layer(name, defined):
    if name in defined:
        return defined[name]
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    if match:
        return "V" + match.group(1)
    raise ValueError(f"via {name} has no known cut layer")


def def_shapes(path):
    """Layer to a multiset of the wire segments, patches and vias of every net, special nets too."""
    with open(path) as channel:
        lines = channel.readlines()
    defined = via_layers(lines)
    shapes = collections.defaultdict(collections.Counter)
    section = None
    statement = []
    for line in lines:
        if line.startswith(("NETS ", "SPECIALNETS ")):
            section = line.split()[0]
            continue
        if line.startswith(("END NETS", "END SPECIALNETS")):
            section = None
            continue
        if section is None:
            continue
        statement.append(line)
        if line.rstrip().endswith(";"):
            add_statement(" ".join(statement), defined, shapes)
            statement = []
    return shapes


def add_statement(text, defined, shapes):
    name = re.match(r"\s*- (\S+)", text).group(1)
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b|\bNEW\b", text)[1:]
    for element in routing:
        tokens = re.findall(r"\(|\)|[^\s()]+", element)
        if not tokens:
            continue
        layer = tokens[0]
        width = tokens[1] if len(tokens) > 1 and tokens[1].isdigit() else "-"
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                index = close + 1
                if point is not None and len(values) >= 2:
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                else:
                    x, y = int(values[0]), int(values[1])
                if point is not None and (x, y) != point:
                    ends = tuple(sorted([point, (x, y)]))
                    shapes[layer][(name, "wire", width, ends)] += 1
                point = (x, y)
            elif token == "RECT":
                close = tokens.index(")", index)
                values = tuple(int(value) for value in tokens[index + 2:close])
                shapes[layer][(name, "patch", point, values)] += 1
                index = close + 1
            elif token == "+":
                # SHAPE, MASK and STYLE qualify the wire; any other keyword ends the wiring.
                if index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
                    index += 3
                else:
                    break
            elif token in ("TAPER", ";") or token.isdigit():
                index += 1
            elif token == "TAPERRULE":
                index += 2
            elif token == "VIRTUAL":
                # The path jumps to the next point without wire.
                point = None
                index += 1
            elif re.fullmatch(r"[A-Za-z_][\w\[\]\\.$]*", token):
                array = []
                following = index + 1
                if following < len(tokens) and tokens[following] == "DO":
                    array = tokens[following:following + 7]
                    following += 7
                shapes[cut_layer(token, defined)][(name, "via", token, point, tuple(array))] += 1
                index = following
            else:
                index += 1


# GDS

def gds_shapes(path, top_name, numbers):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"no cell {top_name} in {path}")
    shapes = collections.defaultdict(collections.Counter)
    for name in LAYERS:
        if name not in numbers:
            continue
        index = layout.find_layer(*numbers[name])
        if index is None:
            continue
        for shape in top.shapes(index).each():
            shapes[name][str(shape)] += 1
    # Vias, cells and fill are instances of the top cell: each counts on the layers of its cell.
    layers_of = {}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.cell_index() not in layers_of:
            found = []
            for name in LAYERS:
                index = layout.find_layer(*numbers[name]) if name in numbers else None
                if index is not None and not cell.bbox_per_layer(index).empty():
                    found.append(name)
            layers_of[cell.cell_index()] = found
        key = (cell.name, str(instance.trans), instance.na, instance.nb, str(instance.da), str(instance.db))
        for name in layers_of[cell.cell_index()]:
            shapes[name][key] += 1
    return shapes


def layer_numbers(path):
    numbers = {}
    with open(path) as channel:
        for line in channel:
            name, _, spec = line.partition(":")
            if spec and "." not in name:
                layer, datatype = spec.strip().split("/")
                numbers[name.strip()] = (int(layer), int(datatype))
    return numbers


def compare(before, after):
    rows = []
    for layer in LAYERS:
        old = before.get(layer, collections.Counter())
        new = after.get(layer, collections.Counter())
        removed = sum((old - new).values())
        added = sum((new - old).values())
        rows.append((layer, sum(old.values()), removed, added))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def-base")
    parser.add_argument("--def-eco")
    parser.add_argument("--gds-base")
    parser.add_argument("--gds-eco")
    parser.add_argument("--map", help="layer map, NAME : layer/datatype")
    parser.add_argument("--top", default="fqv_slice")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tables = []
    if args.def_base and args.def_eco:
        tables.append(("DEF", compare(def_shapes(args.def_base), def_shapes(args.def_eco))))
    if args.gds_base and args.gds_eco:
        numbers = layer_numbers(args.map)
        tables.append(("GDS", compare(gds_shapes(args.gds_base, args.top, numbers),
                                      gds_shapes(args.gds_eco, args.top, numbers))))
    if not tables:
        print("layer_diff: give two DEFs, two GDS files or both")
        return 1

    failed = 0
    with open(args.out, "w") as channel:
        channel.write("source\tlayer\tbase_shapes\tremoved\tadded\n")
        for source, rows in tables:
            for layer, count, removed, added in rows:
                channel.write(f"{source}\t{layer}\t{count}\t{removed}\t{added}\n")
                print(f"{source:4} {layer:3} base {count:9d} removed {removed:6d} added {added:6d}")
                if layer in FROZEN and (removed or added):
                    failed += 1
            if not any(count for _, count, _, _ in rows):
                print(f"layer_diff: the {source} files hold no shapes on the routing layers")
                failed += 1
    if failed:
        print(f"layer_diff FAIL: {failed} frozen layers differ or nothing was read")
        return 1
    print("layer_diff PASS: M5 to M7 and V4 to V6 are unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
