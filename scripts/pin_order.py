#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap

# Pin sides of the plan: the ingest stream faces the north neighbour, and
# the verdict stream, APB, test, clocks and resets face the south one.
SIDES = {
    "north": ["s_axis_tdata[0:255]", "s_axis_tvalid", "s_axis_tlast", "s_axis_tready"],
    "south": ["verdict_data[0:31]", "verdict_valid", "verdict_ready",
              "apb_paddr[0:11]", "apb_psel", "apb_penable", "apb_pwrite", "apb_pwdata[0:31]",
              "apb_prdata[0:31]", "apb_pready", "apb_pslverr",
              "scan_in[0:7]", "scan_out[0:7]", "scan_en", "scan_mode",
              "clk", "rst_n", "pclk", "presetn"],
}
SUPPLIES = ("VDD", "VSS")
NEIGHBOURS = {"north": "opening-reduction block", "south": "aggregator"}


def expand(entries):
    names = []
    for entry in entries:
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", entry)
        if bus:
            names += ["%s[%d]" % (bus.group(1), bit) for bit in range(int(bus.group(2)), int(bus.group(3)) + 1)]
        else:
            names.append(entry)
    return names


def read_def(path):
    units = die = None
    pins = {}
    current = None
    inside = False
    ended = False
    try:
        source = open(path)
    except OSError as error:
        print("FAIL cannot read %s (%s)" % (path, error))
        sys.exit(1)
    with source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                ended = True
                break
            elif inside:
                start = re.match(r"\s*- (\S+) ", line)
                if start:
                    current = start.group(1)
                    pins[current] = {"direction": None, "shapes": [], "placed": []}
                elif current is None:
                    print("FAIL cannot read the line %r" % line.strip())
                    sys.exit(1)
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                if direction:
                    pins[current]["direction"] = direction.group(1).lower()
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if layer:
                    pins[current]["shapes"].append((layer.group(1), [int(layer.group(k)) for k in range(2, 6)]))
                place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if place:
                    pins[current]["placed"].append((int(place.group(1)), int(place.group(2)), place.group(3)))
    if units is None or die is None or len(die) != 4 or not ended:
        print("FAIL %s has no units, die area or complete PINS section" % path)
        sys.exit(1)
    return units, die, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    units, die, pins = read_def(arguments.def_file)
    expected = {name: side for side, entries in SIDES.items() for name in expand(entries)}
    failures = []
    rows = {side: [] for side in SIDES}
    layers = set()
    sizes = set()

    for name in sorted(set(pins) - set(expected) - set(SUPPLIES)):
        failures.append("%s is not in the plan's pin list" % name)
    for name, side in expected.items():
        pin = pins.get(name)
        if pin is None:
            failures.append("%s is missing" % name)
            continue
        if len(pin["placed"]) != 1 or len(pin["shapes"]) != 1:
            failures.append("%s is not placed as one shape (%d shapes, %d placements)"
                            % (name, len(pin["shapes"]), len(pin["placed"])))
            continue
        x, y, orientation = pin["placed"][0]
        layer, box = pin["shapes"][0]
        if orientation != "N":
            failures.append("%s has orientation %s" % (name, orientation))
            continue
        box = [box[0] + x, box[1] + y, box[2] + x, box[3] + y]
        found = [edge for edge, touches in (("north", box[3] == die[3]), ("south", box[1] == die[1]),
                                            ("west", box[0] == die[0]), ("east", box[2] == die[2])) if touches]
        if found != [side]:
            failures.append("%s is on the %s edge, the plan puts it on the %s edge"
                            % (name, "+".join(found) or "no", side))
            continue
        if pin["direction"] not in ("input", "output"):
            failures.append("%s has direction %s" % (name, pin["direction"]))
            continue
        layers.add(layer)
        sizes.add((box[2] - box[0], box[3] - box[1]))
        rows[side].append(((box[0] + box[2]) / 2.0 / units, name, pin["direction"], layer))

    for line in failures:
        print("FAIL " + line)
    if failures:
        print("pin order FAIL: %d problems in %s" % (len(failures), arguments.def_file))
        sys.exit(1)

    # TABLES
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    size = ", ".join("%.3f x %.3f um" % (w / units, h / units) for w, h in sorted(sizes))
    paragraph = ("The tables are generated by ``scripts/pin_order.py`` from the final DEF, in block "
                 "coordinates on a die of %.3f x %.3f um. Every pin is one %s shape on %s that touches "
                 "the die edge, and x is the centre of the shape. Pins are listed from west to east."
                 % (width, height, size, " and ".join(sorted(layers))))
    text = [".. Generated by scripts/pin_order.py from %s; make pin-order writes it again."
            % os.path.basename(arguments.def_file), ""] + textwrap.wrap(paragraph, 78)
    for side in SIDES:
        ordered = sorted(rows[side])
        edge_y = die[3] / units if side == "north" else die[1] / units
        title = "%s edge" % side.capitalize()
        text += ["", title, "~" * len(title), "",
                 "%d pins at y = %.3f um, facing the %s." % (len(ordered), edge_y, NEIGHBOURS[side]), ""]
        name_width = max(len("pin"), max(len(row[1]) for row in ordered))
        columns = [5, name_width, 9, 5, 8]
        rule = "  ".join("=" * width for width in columns)
        text += [rule, "  ".join(title.ljust(width) for title, width in
                                 zip(["order", "pin", "direction", "layer", "x (um)"], columns)).rstrip(), rule]
        for index, (x, name, direction, layer) in enumerate(ordered, start=1):
            text.append("  ".join([str(index).ljust(5), name.ljust(name_width), direction.ljust(9),
                                   layer.ljust(5), "%8.3f" % x]).rstrip())
        text.append(rule)
    with open(arguments.out, "w") as target:
        target.write("\n".join(text) + "\n")
    print("pin order PASS: %d north and %d south pins written to %s"
          % (len(rows["north"]), len(rows["south"]), arguments.out))


if __name__ == "__main__":
    main()
