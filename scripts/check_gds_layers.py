#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as kdb
except ImportError as error:
    print("gds layers FAIL: no klayout module in %s (%s)" % (sys.executable, error))
    sys.exit(1)

# V9 joins M9 to the pad layer, so it is held off the GDS with the other vias of M8 and M9.
FORBIDDEN = ("M8", "M9", "V7", "V8", "V9")
ENTRY = re.compile(r"^\s*([A-Za-z][\w]*)(?:\.(\w+))?\s*:\s*(\d+)/(\d+)\s*$")


def fail(message):
    print("gds layers FAIL: " + message)
    sys.exit(1)


def read_layer_map(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("cannot read the layer map %s (%s)" % (path, error))

    # MAP ENTRIES
    # An entry that is not NAME[.PURPOSE] : LAYER/DATATYPE stops the check, since a skipped entry could hide a layer.
    layers = {}
    for element in root.iter("layer-map"):
        text = (element.text or "").strip()
        body = re.fullmatch(r"layer_map\((.*)\)", text, re.S)
        if not body:
            fail("unparsed layer map in %s: %s" % (path, text[:80]))
        for entry in re.findall(r"'([^']*)'", body.group(1)):
            found = ENTRY.match(entry)
            if not found:
                fail("unparsed layer map entry in %s: %s" % (path, entry))
            name, purpose, layer, datatype = found.groups()
            layers.setdefault(name, set()).add((int(layer), int(datatype), purpose or "drawing"))
    if not layers:
        fail("no layer map in %s" % path)
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("layer_map", help="the kit's KLayout technology file (.lyt)")
    arguments = parser.parse_args()

    layers = read_layer_map(arguments.layer_map)
    missing = [name for name in FORBIDDEN if name not in layers]
    if missing:
        fail("%s not in the layer map %s" % (" ".join(missing), arguments.layer_map))

    # Every datatype on a forbidden layer number counts, purposes that the map does not list included, unless
    # another map entry owns that number.
    owners = {}
    for name, entries in layers.items():
        for layer, datatype, purpose in entries:
            owners.setdefault(layer, set()).add(name)
    numbers = {}
    for name in FORBIDDEN:
        for layer, datatype, purpose in layers[name]:
            numbers.setdefault(name, set()).add(layer)
            if owners[layer] != {name}:
                fail("layer %d is shared by %s" % (layer, " ".join(sorted(owners[layer]))))

    # READ
    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except Exception as error:
        fail("cannot read %s (%s)" % (arguments.gds, error))
    tops = layout.top_cells()
    if not tops:
        fail("%s has no top cell" % arguments.gds)

    # COUNT SHAPES AND TEXTS OVER THE HIERARCHY
    # A cell's shapes count once for every placement of it under a top cell.
    counts = {name: 0 for name in FORBIDDEN}
    holders = {name: set() for name in FORBIDDEN}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name in FORBIDDEN:
            if info.layer not in numbers[name]:
                continue
            for top in tops:
                shapes = top.begin_shapes_rec(index)
                while not shapes.at_end():
                    counts[name] += 1
                    holders[name].add(layout.cell(shapes.cell_index()).name)
                    shapes.next()

    # REPORT
    for name in FORBIDDEN:
        pairs = ", ".join("%d/%d" % (layer, datatype)
                          for layer, datatype, purpose in sorted(layers[name]))
        if counts[name]:
            cells = sorted(holders[name])
            shown = " ".join(cells[:5]) + (" ..." if len(cells) > 5 else "")
            print("FAIL %s (%s): %d shapes in %s" % (name, pairs, counts[name], shown))
        else:
            print("PASS %s (%s): no shapes" % (name, pairs))
    top_names = tops[0].name if len(tops) == 1 else "%d top cells" % len(tops)
    bad = [name for name in FORBIDDEN if counts[name]]
    if bad:
        print("gds layers FAIL: %s in %s" % (" ".join(bad), top_names))
        sys.exit(1)
    print("gds layers PASS: nothing on %s in %s" % (" ".join(FORBIDDEN), top_names))


if __name__ == "__main__":
    main()
