#!/usr/bin/env python3
import argparse
import bisect
import csv
import heapq
import math
import re
import sys
import tomllib
from array import array

from rst_table import table

RAILS = ("VDD", "VSS")
AGREEMENT = 0.10                  # path drop against the voltage table
VIA_REACH_UM = 0.5                # merged grid nodes sit up to this far off their cuts
CELL_UM = 4.0

CURRENT_HEADER = ["node0 layer", "node0 x location", "node0 y location",
                  "node1 layer", "node1 x location", "node1 y location", "current"]
VOLTAGE_HEADER = ["instance", "terminal", "layer", "x location", "y location", "voltage"]


class BreakdownError(Exception):
    pass


def metal_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def cut_index(name):
    match = re.fullmatch(r"V(\d+)", name)
    return int(match.group(1)) if match else None


def open_text(path):
    try:
        return open(path, newline="")
    except OSError as error:
        raise BreakdownError("cannot read %s (%s)" % (path, error))


# KIT RESISTANCE
# The kit gives kilohms per micron of minimum-width wire and kilohms per cut. A square is that figure times the
# minimum width.
def read_resistance(rc_path, lef_path):
    widths = {}
    layer = None
    with open_text(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif layer and metal_index(layer) and layer not in widths and words[:1] == ["WIDTH"]:
                if len(words) < 3 or words[2] != ";":
                    raise BreakdownError("%s: cannot read the width of %s: %s" % (lef_path, layer, line.strip()))
                widths[layer] = float(words[1])

    per_square = {}
    per_cut = {}
    with open_text(rc_path) as rc:
        for number, line in enumerate(rc, 1):
            words = line.split()
            if not words or words[0] != "set_layer_rc":
                continue
            options = dict(zip(words[1::2], words[2::2]))
            if "-resistance" not in options:
                continue
            try:
                kohm = float(options["-resistance"])
            except ValueError:
                raise BreakdownError("%s:%d: cannot read the resistance" % (rc_path, number))
            if "-layer" in options:
                name = options["-layer"]
                if name not in widths:
                    raise BreakdownError("%s:%d: %s has no width in %s" % (rc_path, number, name, lef_path))
                per_square[metal_index(name)] = kohm * 1000.0 * widths[name]
            elif "-via" in options:
                per_cut[cut_index(options["-via"])] = kohm * 1000.0
            else:
                raise BreakdownError("%s:%d: neither -layer nor -via" % (rc_path, number))
    return per_square, per_cut


# DEF
def tokens_of(text):
    return re.findall(r"[()]|[^\s()]+", text)


def read_statements(handle, path, end):
    """Statements of one DEF section, each a token list up to its semicolon."""
    pending = []
    for line in handle:
        if line.startswith(end):
            if pending:
                raise BreakdownError("%s: statement without ';' before %s" % (path, end))
            return
        for token in tokens_of(line):
            if token == ";":
                yield pending
                pending = []
            else:
                pending.append(token)
    raise BreakdownError("%s: no %s" % (path, end))


def parse_via(tokens, path):
    name = tokens[1]
    rule = {}
    rects = []
    position = 2
    while position < len(tokens):
        if tokens[position] != "+":
            raise BreakdownError("%s: via %s: cannot read '%s'" % (path, name, tokens[position]))
        keyword = tokens[position + 1]
        if keyword == "RECT":
            layer = tokens[position + 2]
            numbers = tokens[position + 3:position + 11]
            if len(numbers) != 8 or numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                raise BreakdownError("%s: via %s: cannot read its RECT" % (path, name))
            rects.append((layer, int(numbers[1]), int(numbers[2]), int(numbers[5]), int(numbers[6])))
            position += 11
        elif keyword in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                     "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4}[keyword]
            rule[keyword] = tokens[position + 2:position + 2 + count]
            position += 2 + count
        else:
            raise BreakdownError("%s: via %s: %s is not read" % (path, name, keyword))

    if rule:
        for needed in ("CUTSIZE", "LAYERS", "CUTSPACING"):
            if needed not in rule:
                raise BreakdownError("%s: via %s has no %s" % (path, name, needed))
        bottom, cut, top = rule["LAYERS"]
        rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
        size_x, size_y = (int(value) for value in rule["CUTSIZE"])
        space_x, space_y = (int(value) for value in rule["CUTSPACING"])
        origin_x, origin_y = (int(value) for value in rule.get("ORIGIN", ["0", "0"]))
        pitch_x = size_x + space_x
        pitch_y = size_y + space_y
        grid = (origin_x - (columns - 1) * pitch_x / 2.0, pitch_x, columns,
                origin_y - (rows - 1) * pitch_y / 2.0, pitch_y, rows)
        points = None
    else:
        layers = sorted({rect[0] for rect in rects})
        cuts = [layer for layer in layers if cut_index(layer)]
        metals = sorted((metal_index(layer), layer) for layer in layers if metal_index(layer))
        if len(cuts) != 1 or len(metals) != 2:
            raise BreakdownError("%s: via %s has layers %s" % (path, name, " ".join(layers)))
        bottom, top = metals[0][1], metals[1][1]
        cut = cuts[0]
        points = [((rect[1] + rect[3]) / 2.0, (rect[2] + rect[4]) / 2.0) for rect in rects if rect[0] == cut]
        grid = None

    level = cut_index(cut)
    if level is None or metal_index(bottom) != level or metal_index(top) != level + 1:
        raise BreakdownError("%s: via %s joins %s and %s over %s" % (path, name, bottom, top, cut))
    return {"name": name, "level": level, "grid": grid, "points": points}


def wire_rect(start, end, width, extensions):
    half = width / 2.0
    (x1, y1), (x2, y2) = start, end
    if y1 == y2:
        return (min(x1, x2) - extensions[0], y1 - half, max(x1, x2) + extensions[1], y1 + half)
    return (x1 - half, min(y1, y2) - extensions[0], x1 + half, max(y1, y2) + extensions[1])


def parse_special_net(tokens, path, vias):
    """Wires (layer, rect), via placements (definition, x, y) and pins (component or *, pin) of one special net."""
    wires = []
    placed = []
    pins = []
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        close = tokens.index(")", position)
        if close == position + 3 and tokens[position + 1] != "PIN":
            pins.append((tokens[position + 1], tokens[position + 2]))
        position = close + 1

    simple = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "PATTERN": 1, "ESTCAP": 1, "VOLTAGE": 1,
              "ORIGINAL": 1, "FIXEDBUMP": 0}
    while position < len(tokens):
        if tokens[position] != "+":
            raise BreakdownError("%s: net %s: cannot read '%s'" % (path, tokens[1], tokens[position]))
        keyword = tokens[position + 1]
        if keyword in simple:
            position += 2 + simple[keyword]
            continue
        if keyword not in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            raise BreakdownError("%s: net %s: %s is not read" % (path, tokens[1], keyword))
        position += 3 if keyword == "SHIELD" else 2

        # One routed path after another, each after NEW
        while True:
            layer = tokens[position]
            width = int(tokens[position + 1])
            if metal_index(layer) is None:
                raise BreakdownError("%s: net %s: wire on %s" % (path, tokens[1], layer))
            position += 2
            while tokens[position:position + 1] == ["+"] and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
                position += 3
            previous = None
            while position < len(tokens) and tokens[position] not in ("NEW", "+"):
                token = tokens[position]
                if token == "(":
                    close = tokens.index(")", position)
                    values = tokens[position + 1:close]
                    if len(values) not in (2, 3):
                        raise BreakdownError("%s: net %s: point %s" % (path, tokens[1], " ".join(values)))
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) == 3 else 0
                    if previous is not None and width > 0:
                        if previous[0] != x and previous[1] != y:
                            raise BreakdownError("%s: net %s: diagonal wire on %s" % (path, tokens[1], layer))
                        wires.append((metal_index(layer), wire_rect(previous[:2], (x, y), width,
                                                                     (previous[2], extension))))
                    previous = (x, y, extension)
                    position = close + 1
                elif token in vias:
                    if previous is None:
                        raise BreakdownError("%s: net %s: via %s without a point" % (path, tokens[1], token))
                    follower = tokens[position + 1] if position + 1 < len(tokens) else ""
                    if follower in ("N", "S", "E", "W", "FN", "FS", "FE", "FW", "DO"):
                        raise BreakdownError("%s: net %s: via %s %s is not read" % (path, tokens[1], token, follower))
                    definition = vias[token]
                    placed.append((definition, previous[0], previous[1]))
                    level = definition["level"]
                    layer = "M%d" % (level + 1 if metal_index(layer) == level else level)
                    position += 1
                else:
                    raise BreakdownError("%s: net %s: cannot read '%s'" % (path, tokens[1], token))
            if position < len(tokens) and tokens[position] == "NEW":
                position += 1
                continue
            break
    return wires, placed, pins


# DEF orientations of a cell point in a cell of width w and height h
ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


def read_component(statement, path):
    """Cell, location and orientation of one COMPONENTS statement."""
    for position in range(3, len(statement) - 6):
        if statement[position] == "+" and statement[position + 1] in ("PLACED", "FIXED", "COVER"):
            point = statement[position + 2:position + 7]
            if point[0] != "(" or point[3] != ")" or point[4] not in ORIENTATIONS:
                break
            try:
                return statement[2], (int(point[1]), int(point[2])), point[4]
            except ValueError:
                break
    raise BreakdownError("%s: component %s is not placed, or its placement cannot be read" % (path, statement[1]))


def read_def(path, rail, wanted):
    """The rail's wiring, its pins, and the placement of every component that wanted(name, cell) keeps."""
    units = None
    vias = {}
    net = None
    components = {}
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                for statement in read_statements(handle, path, "END COMPONENTS"):
                    if len(statement) < 3 or statement[0] != "-":
                        raise BreakdownError("%s: cannot read component '%s'" % (path, " ".join(statement[:4])))
                    if wanted(statement[1], statement[2]):
                        components[statement[1]] = read_component(statement, path)
            elif words[0] == "VIAS":
                for statement in read_statements(handle, path, "END VIAS"):
                    if len(statement) < 2 or statement[0] != "-":
                        raise BreakdownError("%s: cannot read via '%s'" % (path, " ".join(statement[:4])))
                    try:
                        vias[statement[1]] = parse_via(statement, path)
                    except (IndexError, ValueError):
                        raise BreakdownError("%s: cannot read via %s" % (path, statement[1]))
            elif words[0] == "SPECIALNETS":
                for statement in read_statements(handle, path, "END SPECIALNETS"):
                    if len(statement) < 2 or statement[0] != "-":
                        raise BreakdownError("%s: cannot read special net '%s'" % (path, " ".join(statement[:4])))
                    if statement[1] == rail:
                        net = statement
                break
    if units is None:
        raise BreakdownError("%s has no UNITS" % path)
    if net is None:
        raise BreakdownError("%s has no special net %s" % (path, rail))
    try:
        wires, placed, pins = parse_special_net(net, path, vias)
    except (IndexError, ValueError):
        raise BreakdownError("%s: cannot read the wiring of %s" % (path, rail))
    if not wires:
        raise BreakdownError("%s: %s has no wire" % (path, rail))
    return units, wires, placed, pins, components


# CELL LEF
def read_cells(paths):
    """Class, size and pin rectangles (layer name, x1, y1, x2, y2 in microns) of every MACRO in the LEFs."""
    cells = {}
    for path in paths:
        with open_text(path) as lef:
            name = cell = pin = section = layer = None
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                where = "%s:%d" % (path, number)

                if section == "PROPERTYDEFINITIONS":
                    if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                        section = None
                elif cell is None:
                    if words[0] == "PROPERTYDEFINITIONS":
                        section = words[0]
                    elif words[0] == "MACRO" and len(words) == 2:
                        name = words[1]
                        if name in cells:
                            raise BreakdownError("%s: MACRO %s is defined again (first in %s)" % (
                                where, name, cells[name]["file"]))
                        cell = cells[name] = {"file": path, "class": "", "size": None, "origin": (0.0, 0.0),
                                              "pins": {}}
                elif section == "OBS":
                    if words == ["END"]:
                        section = None
                elif section == "PORT":
                    if words == ["END"]:
                        section = None
                    elif words[0] == "LAYER" and len(words) >= 2:
                        layer = words[1]
                    elif words[0] == "RECT" and layer:
                        numbers = words[3:] if words[1:2] == ["MASK"] else words[1:]
                        try:
                            if len(numbers) != 5 or numbers[4] != ";":
                                raise ValueError()
                            x1, y1, x2, y2 = (float(value) for value in numbers[:4])
                        except ValueError:
                            raise BreakdownError("%s: cannot read %s" % (where, line.strip()))
                        pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    else:
                        pin["unread"] = "%s: %s" % (where, words[0])
                elif pin is not None:
                    if words[0] == "PORT":
                        section = "PORT"
                        layer = None
                    elif words[0] == "END" and words[1:2] == [pin["name"]]:
                        pin = None
                elif words[0] == "PIN" and len(words) == 2:
                    pin = cell["pins"][words[1]] = {"name": words[1], "shapes": [], "unread": None}
                elif words[0] == "OBS":
                    section = "OBS"
                elif words[0] == "CLASS" and len(words) >= 2:
                    cell["class"] = words[1]
                elif words[0] in ("SIZE", "ORIGIN"):
                    try:
                        if words[0] == "SIZE":
                            if len(words) != 5 or words[2] != "BY":
                                raise ValueError()
                            cell["size"] = (float(words[1]), float(words[3]))
                        else:
                            cell["origin"] = (float(words[1]), float(words[2]))
                    except (IndexError, ValueError):
                        raise BreakdownError("%s: cannot read %s" % (where, line.strip()))
                elif words[0] == "END" and words[1:2] == [name]:
                    cell = None
            if cell is not None or section is not None:
                raise BreakdownError("%s ends inside MACRO %s" % (path, name))
    return cells


def pin_shapes(cells, instance, component, pin_name, scale):
    """Rectangles (layer name, x1, y1, x2, y2 in database units) of one pin of a placed component."""
    cell_name, (x, y), orientation = component
    cell = cells.get(cell_name)
    if cell is None:
        raise BreakdownError("cell %s of %s is in none of the LEFs given" % (cell_name, instance))
    pin = cell["pins"].get(pin_name)
    if pin is None or not pin["shapes"]:
        raise BreakdownError("cell %s (%s) has no pin shape of %s" % (cell_name, cell["file"], pin_name))
    if pin["unread"]:
        raise BreakdownError("pin %s of %s: %s is not read" % (pin_name, cell_name, pin["unread"]))
    if cell["size"] is None or cell["origin"] != (0.0, 0.0):
        raise BreakdownError("cell %s (%s) has no SIZE, or an ORIGIN other than 0 0" % (cell_name, cell["file"]))
    width, height = (round(value * scale) for value in cell["size"])
    shapes = []
    for layer, *corners in pin["shapes"]:
        x1, y1, x2, y2 = (round(value * scale) for value in corners)
        a = ORIENTATIONS[orientation](x1, y1, width, height)
        b = ORIENTATIONS[orientation](x2, y2, width, height)
        shapes.append((layer, x + min(a[0], b[0]), y + min(a[1], b[1]), x + max(a[0], b[0]), y + max(a[1], b[1])))
    return shapes


# SPATIAL INDEX
class Buckets:
    def __init__(self, cell):
        self.cell = cell
        self.table = {}

    def add(self, rect, value):
        for column in range(math.floor(rect[0] / self.cell), math.floor(rect[2] / self.cell) + 1):
            for row in range(math.floor(rect[1] / self.cell), math.floor(rect[3] / self.cell) + 1):
                self.table.setdefault((column, row), []).append(value)

    def near(self, x, y):
        return self.table.get((math.floor(x / self.cell), math.floor(y / self.cell)), ())

    def within(self, rect, grid):
        found = set()
        for column in range(math.floor(rect[0] / self.cell), math.floor(rect[2] / self.cell) + 1):
            for row in range(math.floor(rect[1] / self.cell), math.floor(rect[3] / self.cell) + 1):
                for node in self.table.get((column, row), ()):
                    if inside(rect, grid.x[node], grid.y[node]):
                        found.add(node)
        return found


def inside(rect, x, y, slack=0.0):
    return rect[0] - slack <= x <= rect[2] + slack and rect[1] - slack <= y <= rect[3] + slack


def gap(rect, x, y):
    return math.hypot(max(rect[0] - x, 0.0, x - rect[2]), max(rect[1] - y, 0.0, y - rect[3]))


# GRID FROM THE CURRENT TABLE
class Grid:
    def __init__(self):
        self.ids = {}
        self.layer = array("b")
        self.x = array("i")
        self.y = array("i")
        self.node0 = array("i")
        self.node1 = array("i")
        self.current = array("d")
        self.ohms = array("d")

    def node(self, layer, x, y):
        key = (layer, x, y)
        index = self.ids.get(key)
        if index is None:
            index = len(self.layer)
            self.ids[key] = index
            self.layer.append(layer)
            self.x.append(x)
            self.y.append(y)
        return index

    def link(self):
        counts = array("i", [0]) * (len(self.layer) + 1)
        for edge in range(len(self.node0)):
            counts[self.node0[edge] + 1] += 1
            counts[self.node1[edge] + 1] += 1
        for index in range(1, len(counts)):
            counts[index] += counts[index - 1]
        self.start = counts
        self.edges = array("i", [0]) * counts[-1]
        fill = array("i", counts[:-1])
        for edge in range(len(self.node0)):
            for end in (self.node0[edge], self.node1[edge]):
                self.edges[fill[end]] = edge
                fill[end] += 1

    def around(self, node):
        return self.edges[self.start[node]:self.start[node + 1]]

    def other(self, edge, node):
        return self.node1[edge] if self.node0[edge] == node else self.node0[edge]


def read_currents(path, scale):
    grid = Grid()
    with open_text(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [name.strip().lower() for name in header] != CURRENT_HEADER:
            raise BreakdownError("%s: header is not %s" % (path, ",".join(CURRENT_HEADER)))
        for row in rows:
            try:
                if len(row) != 7:
                    raise ValueError("%d columns" % len(row))
                layer0 = metal_index(row[0])
                layer1 = metal_index(row[3])
                if layer0 is None or layer1 is None:
                    raise ValueError("layer")
                end0 = grid.node(layer0, round(float(row[1]) * scale), round(float(row[2]) * scale))
                end1 = grid.node(layer1, round(float(row[4]) * scale), round(float(row[5]) * scale))
                current = abs(float(row[6]))
                if not math.isfinite(current) or abs(layer0 - layer1) > 1:
                    raise ValueError("value")
            except ValueError:
                raise BreakdownError("%s:%d: cannot read %s" % (path, rows.line_num, ",".join(row)))
            if grid.layer[end0] > grid.layer[end1]:
                end0, end1 = end1, end0
            grid.node0.append(end0)
            grid.node1.append(end1)
            grid.current.append(current)
    if not grid.node0:
        raise BreakdownError("%s has no segment" % path)
    return grid


def check_complete(path):
    try:
        with open(path, "rb") as handle:
            handle.seek(0, 2)
            if handle.tell() == 0:
                raise BreakdownError("%s is empty" % path)
            handle.seek(-1, 2)
            last = handle.read(1)
    except OSError as error:
        raise BreakdownError("cannot read %s (%s)" % (path, error))
    if last != b"\n":
        raise BreakdownError("%s ends inside a line, so it is cut short" % path)


def read_voltages(path, rail):
    worst = None
    count = 0
    with open_text(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [name.strip().lower() for name in header] != VOLTAGE_HEADER:
            raise BreakdownError("%s: header is not %s" % (path, ",".join(VOLTAGE_HEADER)))
        for row in rows:
            try:
                if len(row) != 6 or metal_index(row[2]) is None:
                    raise ValueError()
                entry = (float(row[5]), row[0], float(row[3]), float(row[4]), metal_index(row[2]), row[1])
                if not math.isfinite(entry[0]):
                    raise ValueError()
            except ValueError:
                raise BreakdownError("%s:%d: cannot read %s" % (path, rows.line_num, ",".join(row)))
            count += 1
            if worst is None or (entry[0] < worst[0] if rail == "VDD" else entry[0] > worst[0]):
                worst = entry
    if worst is None:
        raise BreakdownError("%s has no terminal" % path)
    return worst, count


# SEGMENT RESISTANCE
def metal_resistance(grid, wires, per_square, scale):
    buckets = {}
    for number, (layer, rect) in enumerate(wires):
        buckets.setdefault(layer, Buckets(CELL_UM * scale)).add(rect, number)
    missing = {}
    for edge in range(len(grid.node0)):
        end0, end1 = grid.node0[edge], grid.node1[edge]
        layer = grid.layer[end0]
        if layer != grid.layer[end1]:
            continue
        x0, y0, x1, y1 = grid.x[end0], grid.y[end0], grid.x[end1], grid.y[end1]
        across_x = abs(x1 - x0) > abs(y1 - y0)
        width = 0.0
        for number in buckets[layer].near(x0, y0) if layer in buckets else ():
            rect = wires[number][1]
            if inside(rect, x0, y0, 1) and inside(rect, x1, y1, 1):
                width = max(width, rect[3] - rect[1] if across_x else rect[2] - rect[0])
        if width <= 0 or layer not in per_square:
            missing[layer] = missing.get(layer, 0) + 1
            continue
        length = max(abs(x1 - x0), abs(y1 - y0))
        grid.ohms[edge] = per_square[layer] * length / width
    return missing


def cuts_in(start, pitch, count, low, high):
    """Number of k in [0, count) with low <= start + k * pitch < high."""
    first = max(0, math.ceil((low - start) / pitch - 1e-9))
    last = min(count, math.ceil((high - start) / pitch - 1e-9))
    return max(0, last - first)


def closest(values, target):
    index = bisect.bisect_left(values, target)
    return min(values[max(0, index - 1):index + 1], key=lambda value: abs(value - target))


def share_cuts(definition, origin, segments, grid, tally):
    """Give each cut of a placed via to the segment between its nearest lower and upper nodes."""
    pairs = {}
    middles = []
    for edge in segments:
        end0, end1 = grid.node0[edge], grid.node1[edge]
        pairs[((grid.x[end0], grid.y[end0]), (grid.x[end1], grid.y[end1]))] = edge
        middles.append(((grid.x[end0] + grid.x[end1]) / 2.0, (grid.y[end0] + grid.y[end1]) / 2.0, edge))

    def nearest_middle(x, y):
        return min(middles, key=lambda item: (item[0] - x) ** 2 + (item[1] - y) ** 2)[2]

    grid_form = definition["grid"]
    if grid_form and (grid_form[2] == 1 or grid_form[5] == 1) and grid_form[2] * grid_form[5] > 64:
        # Long one-line arrays (rail vias) are shared by intervals along the line.
        along_x = grid_form[5] == 1
        axis = 0 if along_x else 1
        start = (grid_form[0] + origin[0]) if along_x else (grid_form[3] + origin[1])
        pitch = grid_form[1] if along_x else grid_form[4]
        count = grid_form[2] if along_x else grid_form[5]
        lower = sorted({point[0][axis] for point in pairs})
        upper = sorted({point[1][axis] for point in pairs})
        along = {(low_point[axis], high_point[axis]): edge for (low_point, high_point), edge in pairs.items()}
        bounds = sorted({(a + b) / 2.0 for a, b in zip(lower, lower[1:])}
                        | {(a + b) / 2.0 for a, b in zip(upper, upper[1:])})
        limits = [start - pitch] + bounds + [start + count * pitch]
        for low, high in zip(limits, limits[1:]):
            number = cuts_in(start, pitch, count, low, high)
            if number == 0:
                continue
            centre = (low + high) / 2.0
            edge = along.get((closest(lower, centre), closest(upper, centre)))
            if edge is None:
                edge = nearest_middle(centre, origin[1]) if along_x else nearest_middle(origin[0], centre)
            tally[edge] = tally.get(edge, 0) + number
        return

    if grid_form:
        points = [(grid_form[0] + origin[0] + column * grid_form[1], grid_form[3] + origin[1] + row * grid_form[4])
                  for column in range(grid_form[2]) for row in range(grid_form[5])]
    else:
        points = [(x + origin[0], y + origin[1]) for x, y in definition["points"]]
    lower = list({point[0] for point in pairs})
    upper = list({point[1] for point in pairs})
    for x, y in points:
        near_lower = min(lower, key=lambda p: (p[0] - x) ** 2 + (p[1] - y) ** 2)
        near_upper = min(upper, key=lambda p: (p[0] - x) ** 2 + (p[1] - y) ** 2)
        edge = pairs.get((near_lower, near_upper))
        if edge is None:
            edge = nearest_middle(x, y)
        tally[edge] = tally.get(edge, 0) + 1


def cut_box(definition, x, y):
    grid_form = definition["grid"]
    if grid_form:
        xs = (grid_form[0], grid_form[0] + (grid_form[2] - 1) * grid_form[1])
        ys = (grid_form[3], grid_form[3] + (grid_form[5] - 1) * grid_form[4])
    else:
        xs = [point[0] for point in definition["points"]]
        ys = [point[1] for point in definition["points"]]
    return (min(xs) + x, min(ys) + y, max(xs) + x, max(ys) + y)


def via_resistance(grid, placed, per_cut, scale):
    reach = VIA_REACH_UM * scale
    buckets = {}
    boxes = []
    for number, (definition, x, y) in enumerate(placed):
        box = cut_box(definition, x, y)
        boxes.append(box)
        buckets.setdefault(definition["level"], Buckets(CELL_UM * scale)).add(
            (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach), number)

    members = {}
    unplaced = {}
    for edge in range(len(grid.node0)):
        end0, end1 = grid.node0[edge], grid.node1[edge]
        level = grid.layer[end0]
        if level == grid.layer[end1]:
            continue
        x = (grid.x[end0] + grid.x[end1]) / 2.0
        y = (grid.y[end0] + grid.y[end1]) / 2.0
        best = None
        for number in buckets[level].near(x, y) if level in buckets else ():
            box = boxes[number]
            if inside(box, grid.x[end0], grid.y[end0], reach) and inside(box, grid.x[end1], grid.y[end1], reach):
                distance = gap(box, x, y)
                if best is None or distance < best[0]:
                    best = (distance, number)
        if best is None:
            unplaced[level] = unplaced.get(level, 0) + 1
            continue
        members.setdefault(best[1], []).append(edge)

    tally = {}
    for number, segments in members.items():
        definition, x, y = placed[number]
        share_cuts(definition, (x, y), segments, grid, tally)

    uncut = {}
    for segments in members.values():
        for edge in segments:
            cuts = tally.get(edge, 0)
            if cuts == 0:
                level = grid.layer[grid.node0[edge]]
                uncut[level] = uncut.get(level, 0) + 1
                cuts = 1
            grid.ohms[edge] = per_cut[grid.layer[grid.node0[edge]]] / cuts
    return unplaced, uncut


# DROP
def spread_drop(grid, feeds):
    """Node drops as shortest I*R distances from the feeds; exact where every segment's current is known."""
    drop = array("d", [math.inf]) * len(grid.layer)
    queue = []
    for node in feeds:
        drop[node] = 0.0
        queue.append((0.0, node))
    heapq.heapify(queue)
    while queue:
        value, node = heapq.heappop(queue)
        if value > drop[node]:
            continue
        for edge in grid.around(node):
            ohms = grid.ohms[edge]
            if ohms < 0:
                continue
            other = grid.other(edge, node)
            candidate = value + grid.current[edge] * ohms
            if candidate < drop[other]:
                drop[other] = candidate
                heapq.heappush(queue, (candidate, other))
    return drop


def steepest_path(grid, drop, start, feeds, scale):
    path = []
    node = start
    while node not in feeds:
        best = None
        for edge in grid.around(node):
            if grid.ohms[edge] < 0:
                continue
            other = grid.other(edge, node)
            if drop[other] < drop[node] and (best is None or grid.current[edge] > grid.current[best]):
                best = edge
        if best is None:
            raise BreakdownError("no segment leads upstream of node %s" % describe(grid, node, scale))
        path.append((best, node))
        node = grid.other(best, node)
    path.reverse()
    return path, node


def signed(value):
    return "%+.1f" % value if round(value, 1) != 0 else "0.0"


def describe(grid, node, scale):
    return "M%d (%.3f, %.3f)" % (grid.layer[node], grid.x[node] / scale, grid.y[node] / scale)


def classify(grid, edge, landings):
    end0, end1 = grid.node0[edge], grid.node1[edge]
    layer = grid.layer[end0]
    if layer != grid.layer[end1]:
        return "V%d" % layer
    if layer == 7 and any(inside(rect, grid.x[end0], grid.y[end0], 1) and inside(rect, grid.x[end1], grid.y[end1], 1)
                          for rect in landings):
        return "landing M7"
    return "M%d" % layer


CLASS_ORDER = ["landing M7", "M7", "V6", "M6", "V5", "M5", "V4", "M4", "V3", "M3", "V2", "M2", "V1", "M1"]


# REPORT
def analyse(rail, folder, def_path, config, cells, per_square, per_cut, supply):
    current_path = "%s/ir/%s.current.csv" % (folder, rail)
    voltage_path = "%s/ir/%s.voltage.csv" % (folder, rail)
    for path in (current_path, voltage_path):
        check_complete(path)

    (worst_volts, worst_name, worst_x, worst_y, worst_layer, worst_pin), terminals = read_voltages(voltage_path, rail)
    worst_plain = worst_name.replace("\\", "")
    blocks = {name for name, cell in cells.items() if cell["class"] == "BLOCK"}
    scale, wires, placed, pins, components = read_def(
        def_path, rail, lambda name, cell: cell in blocks or name.replace("\\", "") == worst_plain)
    grid = read_currents(current_path, scale)
    grid.ohms = array("d", [-1.0]) * len(grid.node0)
    grid.link()

    # Pins of blocks as wires
    block_shapes = {}
    for instance, component in sorted(components.items()):
        if component[0] not in blocks:
            continue
        for target, pin_name in pins:
            if target in ("*", instance) and pin_name in cells[component[0]]["pins"]:
                for layer, *rect in pin_shapes(cells, instance, component, pin_name, scale):
                    if metal_index(layer):
                        wires.append((metal_index(layer), tuple(rect)))
                        block_shapes.setdefault(layer, []).append(instance)

    missing_metal = metal_resistance(grid, wires, per_square, scale)
    unplaced, uncut = via_resistance(grid, placed, per_cut, scale)

    # Feeds are squares of the landing's width on the configured M7 points.
    sources = config.get("power", {}).get("sources", {}).get(rail)
    if not sources:
        raise BreakdownError("the sign-off configuration has no power.sources.%s" % rail)
    top_nodes = Buckets(CELL_UM * scale)
    for node in range(len(grid.layer)):
        if grid.layer[node] == 7:
            top_nodes.add((grid.x[node], grid.y[node], grid.x[node], grid.y[node]), node)
    feed_sites = []
    landings = []
    for source in sources:
        if len(source) != 3 or metal_index(str(source[0])) != 7:
            raise BreakdownError("power.sources.%s entry %s is not an M7 point" % (rail, source))
        x, y = round(source[1] * scale), round(source[2] * scale)
        holders = [rect for layer, rect in wires if layer == 7 and inside(rect, x, y)]
        if not holders:
            raise BreakdownError("%s feed (%.3f, %.3f) is on no M7 wire of the DEF" % (rail, source[1], source[2]))
        landing = min(holders, key=lambda rect: (rect[2] - rect[0]) * (rect[3] - rect[1]))
        landings.append(landing)
        half = min(landing[2] - landing[0], landing[3] - landing[1]) / 2.0
        nodes = top_nodes.within((x - half, y - half, x + half, y + half), grid)
        if not nodes:
            raise BreakdownError("%s feed (%.3f, %.3f) has no grid node" % (rail, source[1], source[2]))
        current = sum(grid.current[edge] for node in nodes for edge in grid.around(node)
                      if grid.other(edge, node) not in nodes)
        feed_sites.append((source[1], source[2], nodes, current, landing))
    feeds = set().union(*(site[2] for site in feed_sites))

    drop = spread_drop(grid, feeds)

    # WORST TERMINAL
    # The voltage table puts a terminal on the solver's own node for it, on M1 at the mean of its pin shapes' centres,
    # tied to each shape by a link that the current table leaves out. So the shapes come from the cell's LEF and must
    # average to exactly the table's point, and each enters the grid at the node on its layer inside it nearest its
    # centre. The links hold all shapes at one voltage, and a drop estimate (the least sum of I*R over the paths to a
    # node) is never below the node's drop, so the path starts at the shape with the smallest estimate.
    owner = next((name for name in components if name.replace("\\", "") == worst_plain), None)
    if owner is None:
        raise BreakdownError("%s: worst terminal %s is no placed component of %s" % (rail, worst_name, def_path))
    shapes = pin_shapes(cells, worst_name, components[owner], worst_pin, scale)
    mean = (int(sum(shape[1] + shape[3] for shape in shapes) / (2.0 * len(shapes))),
            int(sum(shape[2] + shape[4] for shape in shapes) / (2.0 * len(shapes))))
    target = (round(worst_x * scale), round(worst_y * scale))
    if worst_layer != 1 or mean != target:
        raise BreakdownError("%s: the %d pin shapes of %s/%s average to (%.3f, %.3f), but the voltage table has it "
                             "on M%d at (%.3f, %.3f)" % (rail, len(shapes), worst_name, worst_pin, mean[0] / scale,
                                                        mean[1] / scale, worst_layer, worst_x, worst_y))
    pin_nodes = {metal_index(shape[0]): Buckets(CELL_UM * scale) for shape in shapes if metal_index(shape[0])}
    for node in range(len(grid.layer)):
        if grid.layer[node] in pin_nodes:
            pin_nodes[grid.layer[node]].add((grid.x[node], grid.y[node], grid.x[node], grid.y[node]), node)
    entries = []
    for layer, *rect in shapes:
        if metal_index(layer) is None:
            continue
        held = pin_nodes[metal_index(layer)].within(rect, grid)
        if held:
            centre = ((rect[0] + rect[2]) / 2.0, (rect[1] + rect[3]) / 2.0)
            entries.append(min(held, key=lambda node: (
                math.hypot(grid.x[node] - centre[0], grid.y[node] - centre[1]), node)))
    if not entries:
        raise BreakdownError("%s: no grid node lies on any of the %d pin shapes of %s/%s" % (
            rail, len(shapes), worst_name, worst_pin))
    reached = [node for node in entries if not math.isinf(drop[node])]
    if not reached:
        raise BreakdownError("%s: no pin shape of %s/%s is reached from any feed" % (rail, worst_name, worst_pin))
    start = min(reached, key=lambda node: (drop[node], node))

    path, feed = steepest_path(grid, drop, start, feeds, scale)
    table_drop = (supply - worst_volts) if rail == "VDD" else worst_volts
    if table_drop <= 0:
        raise BreakdownError("%s: worst terminal %s shows no drop (%.6f V)" % (rail, worst_name, worst_volts))

    # OUTPUT
    print(rail)
    print("-" * len(rail))
    print()
    print("The grid holds %d nodes and %d segments, and %d terminals are in the voltage table." % (
        len(grid.layer), len(grid.node0), terminals))
    for layer, owners in sorted(block_shapes.items()):
        blocks_named = "%d block%s" % (len(set(owners)), "" if len(set(owners)) == 1 else "s")
        print("- %d %s pin shapes of %s count as wires of the rail." % (len(owners), layer, blocks_named))
    for layer, count in sorted(missing_metal.items()):
        print("- %d M%d segments lie on no wire of the DEF and are left out of the path search." % (count, layer))
    for level, count in sorted(unplaced.items()):
        print("- %d V%d segments lie on no via of the DEF and are left out of the path search." % (count, level))
    for level, count in sorted(uncut.items()):
        print("- %d V%d segments drew no cut of their via and count as one cut." % (count, level))
    print()
    print("Worst terminal: %s/%s at (%.3f, %.3f) um, %.6f V, a drop of %.2f mV (%.2f %% of %.3f V)." % (
        worst_name, worst_pin, worst_x, worst_y, worst_volts, table_drop * 1e3, 100 * table_drop / supply, supply))
    layers = " and ".join(sorted({shape[0] for shape in shapes}))
    if len(shapes) == 1:
        print("Its pin shape (%s, on %s) is centred on that point, and the path starts at its grid node, %s." % (
            components[owner][0], layers, describe(grid, start, scale)))
    else:
        print("Its %d pin shapes (%s, on %s) average to that point, %d of them hold%s a grid node, and the path "
              "starts at the one with the smallest drop estimate, %s." % (
                  len(shapes), components[owner][0], layers, len(entries), "s" if len(entries) == 1 else "",
                  describe(grid, start, scale)))

    by_class = {name: [0, 0.0, 0.0] for name in CLASS_ORDER}
    runs = []
    total = 0.0
    for edge, node in path:
        name = classify(grid, edge, landings)
        volts = grid.current[edge] * grid.ohms[edge]
        total += volts
        entry = by_class.setdefault(name, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += volts
        end0, end1 = grid.node0[edge], grid.node1[edge]
        if name[0] != "V":
            entry[2] += max(abs(grid.x[end1] - grid.x[end0]), abs(grid.y[end1] - grid.y[end0])) / scale
        upstream = grid.other(edge, node)
        if runs and runs[-1][0] == name:
            runs[-1][2] = node
            runs[-1][3] += 1
            runs[-1][4] += volts
            runs[-1][5] = max(runs[-1][5], grid.current[edge])
        else:
            runs.append([name, upstream, node, 1, volts, grid.current[edge]])
    print("Path: %d segments from the feed at %s, with a summed drop of %.2f mV against %.2f mV in the voltage "
          "table (%s %%). The node drop estimate from all segments is %.2f mV." % (
              len(path), describe(grid, feed, scale), total * 1e3, table_drop * 1e3,
              signed(100 * (total - table_drop) / table_drop), drop[start] * 1e3))
    print()

    rows = []
    for name in CLASS_ORDER:
        count, volts, length = by_class[name]
        if count == 0:
            rows.append([name, count, "", "", ""])
            continue
        rows.append([name, count, "%.2f" % length if name[0] != "V" else "",
                     "%.3f" % (volts * 1e3), "%.1f" % (100 * volts / total)])
    rows.append(["total", len(path), "", "%.3f" % (total * 1e3), "100.0"])
    print(table(["layer", "segments", "length (um)", "drop (mV)", "share (%)"], rows))
    print()

    rows = []
    for name, upstream, downstream, count, volts, peak in runs:
        rows.append([name, "(%.3f, %.3f)" % (grid.x[upstream] / scale, grid.y[upstream] / scale),
                     "(%.3f, %.3f)" % (grid.x[downstream] / scale, grid.y[downstream] / scale),
                     count, "%.3f" % (peak * 1e3), "%.3f" % (volts * 1e3)])
    print(table(["run", "from (um)", "to (um)", "segments", "peak current (mA)", "drop (mV)"], rows))
    print()

    feed_total = sum(site[3] for site in feed_sites)
    rows = []
    for x, y, nodes, current, landing in sorted(feed_sites):
        # Lowest drop at an M6 node under the landing, so the feed, landing and V6 together
        below = [drop[grid.other(edge, node)] for node in top_nodes.within(landing, grid)
                 for edge in grid.around(node) if grid.layer[grid.other(edge, node)] == 6]
        rows.append(["(%.1f, %.1f)" % (x, y), len(nodes), "%.3f" % (current * 1e3),
                     "%.1f" % (100 * current / feed_total if feed_total else 0.0),
                     "%.3f" % (min(below) * 1e3) if below else "no V6"])
    rows.append(["total", sum(len(site[2]) for site in feed_sites), "%.3f" % (feed_total * 1e3), "100.0", ""])
    print(table(["feed (um)", "nodes", "current (mA)", "share (%)", "drop to M6 (mV)"], rows))
    print()

    if feed_total <= 0:
        raise BreakdownError("%s: no current leaves the feeds" % rail)
    if abs(total - table_drop) > AGREEMENT * table_drop:
        raise BreakdownError("%s: path drop %.3f mV and table drop %.3f mV differ by %.1f %%, more than %.0f %%" % (
            rail, total * 1e3, table_drop * 1e3, 100 * abs(total - table_drop) / table_drop, 100 * AGREEMENT))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with power.sources")
    parser.add_argument("--rc", required=True, help="the kit's set_layer_rc script")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="a LEF of standard cells or macros")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts at the sign-off corner")
    parser.add_argument("--rail", action="append", choices=RAILS)
    arguments = parser.parse_args()

    failures = []
    try:
        with open(arguments.config, "rb") as handle:
            config = tomllib.load(handle)
        per_square, per_cut = read_resistance(arguments.rc, arguments.tech_lef)
        for layer in range(1, 8):
            if layer not in per_square:
                raise BreakdownError("%s gives no resistance for M%d" % (arguments.rc, layer))
        for level in range(1, 7):
            if level not in per_cut:
                raise BreakdownError("%s gives no resistance for V%d" % (arguments.rc, level))
        cells = read_cells(arguments.lef)
    except (OSError, tomllib.TOMLDecodeError, BreakdownError) as error:
        print("ir_breakdown FAIL: %s" % error)
        return 1

    print(table(["layer", "ohm per square", "via", "ohm per cut"],
                [["M%d" % layer, "%.3f" % per_square[layer],
                  "V%d" % layer if layer in per_cut else "", "%.1f" % per_cut[layer] if layer in per_cut else ""]
                 for layer in range(1, 8)]))
    print()

    for rail in arguments.rail or RAILS:
        try:
            analyse(rail, arguments.signoff_dir, arguments.def_path, config, cells, per_square, per_cut,
                    arguments.supply)
        except BreakdownError as error:
            print("ir_breakdown FAIL: %s" % error)
            print()
            failures.append(rail)
        sys.stdout.flush()
    if failures:
        return 1
    print("ir_breakdown PASS: path drops agree with the voltage tables within %.0f %%" % (100 * AGREEMENT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
