#!/usr/bin/env python3
import argparse
import re
import sys

TOP_METAL = 7
BLOCKED_LAYERS = ["M%d" % index for index in range(1, TOP_METAL + 1)]
RAILS = {"VDD": "POWER", "VSS": "GROUND"}
NM = 1000


class Problems:
    def __init__(self):
        self.count = 0

    def add(self, kind, message):
        self.count += 1
        print("FAIL %s %s" % (kind, message))


def stop(kind, message):
    print("FAIL %s %s" % (kind, message))
    print("abstract FAIL: the check cannot go on")
    sys.exit(1)


def to_nm(value):
    return int(round(float(value) * NM))


# PIN ORDER AND SETTINGS
def expand(entries):
    names = []
    for entry in entries:
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", entry)
        if bus:
            first, last = int(bus.group(2)), int(bus.group(3))
            step = 1 if last >= first else -1
            names += ["%s[%d]" % (bus.group(1), bit) for bit in range(first, last + step, step)]
        else:
            names.append(entry)
    return names


def read_pin_order(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop("read", "cannot read %s (%s)" % (path, error))
    order = {}
    for edge in ("north", "south"):
        found = re.search(r"set pin_order_%s \{(.*?)\n\}" % edge, text, re.S)
        if not found:
            stop("read", "%s has no pin_order_%s" % (path, edge))
        order[edge] = expand(found.group(1).split())
    return order


def read_settings(path, names):
    try:
        text = open(path).read()
    except OSError as error:
        stop("read", "cannot read %s (%s)" % (path, error))
    values = {}
    for name in names:
        found = re.search(r"^set %s (\S+)" % name, text, re.M)
        if not found:
            stop("read", "%s does not set %s" % (path, name))
        values[name] = found.group(1)
    return values


# DEF HEADER AND PINS
def read_def(path):
    units = None
    die = None
    pins = {}
    current = None
    offset = None
    shapes = []
    inside = False
    try:
        source = open(path)
    except OSError as error:
        stop("read", "cannot read %s (%s)" % (path, error))
    with source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                start = re.match(r"\s*- (\S+) ", line)
                if start:
                    current = start.group(1)
                    pins[current] = {"direction": None, "rects": []}
                    shapes = []
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                if direction and current:
                    pins[current]["direction"] = direction.group(1)
                if "+ PORT" in line:
                    shapes = []
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if layer:
                    shapes.append((layer.group(1), [int(layer.group(k)) for k in range(2, 6)]))
                place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if place and current:
                    if place.group(3) != "N":
                        stop("read", "DEF pin %s has orientation %s" % (current, place.group(3)))
                    x, y = int(place.group(1)), int(place.group(2))
                    for layer_name, box in shapes:
                        pins[current]["rects"].append(
                            (layer_name, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
                    shapes = []
    if units is None or die is None or len(die) != 4 or not pins:
        stop("read", "%s has no units, die area or pins" % path)
    scale = NM / units
    for pin in pins.values():
        pin["rects"] = [(layer, tuple(int(round(v * scale)) for v in box)) for layer, box in pin["rects"]]
    return [int(round(v * scale)) for v in die], pins


# LEF
def read_lef(path, problems):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop("read", "cannot read %s (%s)" % (path, error))
    macro = {"name": None, "class": None, "size": None, "origin": (0, 0), "foreign": None,
             "pins": {}, "obs": {}, "layers": set()}
    state = "top"
    pin = None
    layer = None
    ended = False
    for number, raw in enumerate(lines, start=1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ;").split()
        head = words[0]
        if state == "top":
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if head == "UNITS":
                state = "units"
            elif head == "MACRO" and len(words) == 2:
                macro["name"] = words[1]
                state = "macro"
            elif line == "END LIBRARY":
                ended = True
            else:
                stop("read", "line %d not understood: %s" % (number, raw.strip()))
        elif state == "units":
            if line == "END UNITS":
                state = "top"
            elif head != "DATABASE":
                stop("read", "line %d not understood: %s" % (number, raw.strip()))
        elif state == "macro":
            if head == "CLASS":
                macro["class"] = words[1]
            elif head == "FOREIGN":
                macro["foreign"] = words[1:-1]
            elif head == "ORIGIN":
                macro["origin"] = (to_nm(words[1]), to_nm(words[2]))
            elif head == "SIZE" and len(words) == 5 and words[2] == "BY":
                macro["size"] = (to_nm(words[1]), to_nm(words[3]))
            elif head in ("SYMMETRY", "SITE"):
                continue
            elif head == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
                if pin["name"] in macro["pins"]:
                    problems.add("pins", "%s is declared twice" % pin["name"])
                macro["pins"][pin["name"]] = pin
                state = "pin"
            elif head == "OBS":
                state = "obs"
                layer = None
            elif head == "END" and len(words) == 2 and words[1] == macro["name"]:
                state = "top"
            else:
                stop("read", "line %d not understood in the macro: %s" % (number, raw.strip()))
        elif state == "pin":
            if head == "DIRECTION":
                pin["direction"] = words[1]
            elif head == "USE":
                pin["use"] = words[1]
            elif head == "SHAPE":
                continue
            elif head == "PORT":
                state = "port"
                layer = None
            elif head == "END" and len(words) == 2 and words[1] == pin["name"]:
                state = "macro"
            else:
                stop("read", "line %d not understood in pin %s: %s" % (number, pin["name"], raw.strip()))
        elif state in ("port", "obs"):
            if head == "LAYER":
                layer = words[1]
                macro["layers"].add(layer)
            elif head == "RECT" and len(words) == 6 and layer:
                box = tuple(to_nm(value) for value in words[1:5])
                if state == "port":
                    pin["rects"].append((layer, box))
                else:
                    macro["obs"].setdefault(layer, []).append(box)
            elif line == "END":
                state = "pin" if state == "port" else "macro"
            else:
                stop("read", "line %d not understood: %s" % (number, raw.strip()))
    if not ended or state != "top":
        stop("read", "%s ends before END LIBRARY" % path)
    if macro["name"] is None:
        stop("read", "%s has no macro" % path)
    return macro


# AREAS
def overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


def union_area(rects):
    events = sorted({x for rect in rects for x in (rect[0], rect[2])})
    ordered = sorted(rects)
    area = 0
    for left, right in zip(events, events[1:]):
        spans = sorted((rect[1], rect[3]) for rect in ordered if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(rect, box):
    return (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True, help="the layout's pin order script")
    parser.add_argument("--settings", required=True, help="the layout's settings script")
    parser.add_argument("--opening", type=float, default=0.2,
                        help="um around a pin that its layer's blockage may leave open")
    arguments = parser.parse_args()

    problems = Problems()
    order = read_pin_order(arguments.pins)
    settings = read_settings(arguments.settings,
                             ["pin_layer", "pin_pitch", "feed_layer", "feed_pitch", "feed_offset"])
    die, def_pins = read_def(arguments.def_file)
    macro = read_lef(arguments.lef, problems)

    # OUTLINE
    width, height = die[2] - die[0], die[3] - die[1]
    if die[0] != 0 or die[1] != 0:
        problems.add("outline", "the DEF die does not start at (0, 0)")
    if macro["class"] != "BLOCK":
        problems.add("outline", "class %s, not BLOCK" % macro["class"])
    if macro["size"] != (width, height):
        problems.add("outline", "size %s against the die %.3f x %.3f um" % (
            "missing" if macro["size"] is None else "%.3f x %.3f um" % tuple(v / NM for v in macro["size"]),
            width / NM, height / NM))
    if macro["origin"] != (0, 0) or macro["foreign"] not in (None, [macro["name"], "0", "0"]):
        problems.add("outline", "origin or foreign point is not (0, 0)")
    die_box = (0, 0, width, height)

    # LAYERS ABOVE THE STACK
    for layer in sorted(macro["layers"]):
        level = re.fullmatch(r"[MV](\d+)", layer)
        if layer.upper() == "PAD" or (level and (int(level.group(1)) > TOP_METAL
                                                 or (layer[0] == "V" and int(level.group(1)) >= TOP_METAL))):
            problems.add("layers", "%s is above the seven-layer stack" % layer)

    # SIGNAL PINS
    pin_layer = settings["pin_layer"]
    pitch = to_nm(settings["pin_pitch"])
    expected = {name: edge for edge in order for name in order[edge] if name != "-"}
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(expected) - set(signals)):
        problems.add("pins", "%s is in the pin order but not in the abstract" % name)
    for name in sorted(set(signals) - set(expected)):
        problems.add("pins", "%s is in the abstract but not in the pin order" % name)
    for edge, names in order.items():
        previous = None
        for slot, name in enumerate(names):
            if name == "-" or name not in signals:
                continue
            pin = signals[name]
            if len(pin["rects"]) != 1:
                problems.add("pin %s" % name, "has %d shapes, not one" % len(pin["rects"]))
                continue
            layer, box = pin["rects"][0]
            if layer != pin_layer:
                problems.add("pin %s" % name, "is on %s, not %s" % (layer, pin_layer))
            if edge == "north" and box[3] != height:
                problems.add("pin %s" % name, "is not on the north edge (top at %.3f um)" % (box[3] / NM))
            if edge == "south" and box[1] != 0:
                problems.add("pin %s" % name, "is not on the south edge (bottom at %.3f um)" % (box[1] / NM))
            centre = (box[0] + box[2]) // 2
            if previous is not None:
                gap = centre - previous[1]
                if abs(gap - (slot - previous[0]) * pitch) > 1:
                    problems.add("pin %s" % name, "is %.3f um east of %s, the order wants %.3f um" % (
                        gap / NM, names[previous[0]], (slot - previous[0]) * pitch / NM))
            previous = (slot, centre)
            if name not in def_pins:
                problems.add("pin %s" % name, "is not in the DEF")
            else:
                if sorted(def_pins[name]["rects"]) != sorted(pin["rects"]):
                    problems.add("pin %s" % name, "differs from the DEF's shape")
                if def_pins[name]["direction"] != pin["direction"]:
                    problems.add("pin %s" % name, "is %s, the DEF has %s" % (
                        pin["direction"], def_pins[name]["direction"]))

    # SUPPLY PINS ON THE FEED LATTICE
    feed_layer = settings["feed_layer"]
    feed_pitch = to_nm(settings["feed_pitch"])
    feed_offset = to_nm(settings["feed_offset"])
    sites = {}
    for rail, use in RAILS.items():
        pin = macro["pins"].get(rail)
        if pin is None:
            problems.add("supply", "%s has no pin" % rail)
            continue
        if pin["use"] != use:
            problems.add("supply", "%s is used as %s" % (rail, pin["use"]))
        for layer, box in pin["rects"]:
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            steps = [(value - feed_offset) / feed_pitch for value in centre]
            if layer != feed_layer:
                problems.add("supply", "%s has a shape on %s" % (rail, layer))
            elif any(abs(step - round(step)) * feed_pitch > 1 for step in steps):
                problems.add("supply", "%s landing at (%.3f, %.3f) um is off the lattice" % (
                    rail, centre[0] / NM, centre[1] / NM))
            else:
                site = tuple(int(round(step)) for step in steps)
                wanted = "VDD" if sum(site) % 2 == 0 else "VSS"
                if rail != wanted:
                    problems.add("supply", "%s landing on the %s site (%.0f, %.0f) um" % (
                        rail, wanted, centre[0] / NM, centre[1] / NM))
                sites.setdefault(site, []).append(rail)
        if rail in def_pins and sorted(def_pins[rail]["rects"]) != sorted(pin["rects"]):
            problems.add("supply", "%s landings differ from the DEF's" % rail)
    columns = range(0, (width - feed_offset) // feed_pitch + 1)
    rows = range(0, (height - feed_offset) // feed_pitch + 1)
    for i in columns:
        for j in rows:
            if len(sites.get((i, j), [])) != 1:
                problems.add("supply", "site (%d, %d) um has %d landings" % (
                    (feed_offset + feed_pitch * i) / NM, (feed_offset + feed_pitch * j) / NM, len(sites.get((i, j), []))))

    # BLOCKAGES
    opening = to_nm(arguments.opening)
    pin_shapes = {}
    for name, pin in macro["pins"].items():
        for layer, box in pin["rects"]:
            pin_shapes.setdefault(layer, []).append((name, box))
    for layer in BLOCKED_LAYERS:
        blockage = [clip(box, die_box) for box in macro["obs"].get(layer, [])]
        blockage = [box for box in blockage if box[2] > box[0] and box[3] > box[1]]
        if not blockage:
            problems.add("blockage %s" % layer, "is missing")
            continue
        covered = [name for name, box in pin_shapes.get(layer, []) if any(overlap(box, b) for b in blockage)]
        if covered:
            problems.add("blockage %s covers" % layer, "%d pins, such as %s" % (len(covered), covered[0]))
        openings = [clip((box[0] - opening, box[1] - opening, box[2] + opening, box[3] + opening), die_box)
                    for name, box in pin_shapes.get(layer, [])]
        left_open = width * height - union_area(blockage + openings)
        if left_open > 0:
            problems.add("blockage %s" % layer, "leaves %.3f um2 open away from the pins" % (left_open / NM / NM))

    pins = len(signals)
    if problems.count:
        print("abstract FAIL: %d problems in %s" % (problems.count, arguments.lef))
        sys.exit(1)
    print("abstract PASS: %s, %.3f x %.3f um, %d signal pins on %s, %d landings on %s, blockages on %s to %s"
          % (macro["name"], width / NM, height / NM, pins, pin_layer, len(sites), feed_layer,
             BLOCKED_LAYERS[0], BLOCKED_LAYERS[-1]))


if __name__ == "__main__":
    main()
