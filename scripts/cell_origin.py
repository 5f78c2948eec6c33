#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import statistics
import sys

GENERATOR = "scripts/cell_origin.py"

# NAMES
# The flow's own cells by name: the tree stage, the scan stitch, the
# spares and the port buffers name theirs, and repair names its cells
# by kind with a serial number that runs through a session.
FLOW_NAMES = [
    ("clock tree", "trunk root", r"^clk_trunk_root$"),
    ("clock tree", "trunk buffers", r"^clk_trunk_\d+_\d+$"),
    ("clock tree", "taps", r"^clk_tap_\d+$"),
    ("clock tree", "SRAM clock buffers", r"^clk_sram_\d+$"),
    ("clock tree", "far-register buffers", r"^clkbuf_far_\d+$"),
    ("clock tree", "tree builder buffers", r"^clkbuf_"),
    ("clock delay buffers", "clock delay buffers", r"^clk_delay_\d+$"),
    ("hold buffers", "hold buffers", r"^hold\d+$"),
    ("port buffers", "input port buffers", r"^input\d+$"),
    ("port buffers", "output port buffers", r"^output\d+$"),
    ("port buffers", "write-data pin buffers of the spares", r"^pwdata_buffer\d+$"),
    ("scan", "scan_en tree buffers", r"^scan_en_l\d+_\d+_buffer$"),
    ("scan", "scan_out buffers", r"^scan_out_buffer_\d+$"),
    ("scan", "lockup latches", r"^scan_lockup_\d+_\d+$"),
    ("spares", "spare cells", r"^spare_c\d+_"),
]
REPAIR_NAME = re.compile(r"^(rebuffer|remap|load_slew|split|clone|wire|max_cap|max_length|gate)(\d+)$")
REGISTER = re.compile(r"^(ASYNC_)?(S?DF|DH|DL)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
MASTER = re.compile(r"^(.+?)x(\d+(?:p\d+)?)([a-zA-Z]*)_ASAP7_75t_(L|R|SL)$")
REGISTER_DATA_PINS = ("D",)
SCAN_PIN = "SI"
SRAM_PIN_CLASSES = [("write data", r"^wd_in"), ("address", r"^addr_in"), ("chip enable", r"^ce_in"),
                    ("write enable", r"^we_in")]
LOGIC_DEPTH = 12                   # combinational levels walked past a chain end


class StudyError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def number(value, digits=1):
    return "-" if value is None else "%.*f" % (digits, value)


def write_tsv(path, header, rows, note):
    with open(path + ".new", "w") as handle:
        handle.write("# %s, %s\n" % (GENERATOR, note))
        handle.write("\t".join(header) + "\n")
        for row in rows:
            if len(row) != len(header):
                raise StudyError("row of %d fields for the %d columns of %s" % (len(row), len(header), path))
            handle.write("\t".join(str(field) for field in row) + "\n")
    os.replace(path + ".new", path)


def read_tsv(path, wanted):
    try:
        handle = open(path)
    except OSError as error:
        raise StudyError("cannot read %s (%s)" % (path, error))
    rows = []
    header = None
    with handle:
        for index, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                missing = [name for name in wanted if name not in header]
                if missing:
                    raise StudyError("%s has no column %s" % (path, ", ".join(missing)))
                continue
            if len(fields) != len(header):
                raise StudyError("%s:%d: %d fields for %d columns" % (path, index, len(fields), len(header)))
            rows.append(dict(zip(header, fields)))
    if header is None:
        raise StudyError("%s is empty" % path)
    return rows


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise StudyError("cannot read %s (%s)" % (path, error))
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            kind = re.search(r"^\s*CLASS ([A-Z]+)(?: ([A-Z]+))? ;", body, re.M)
            if not size or not kind:
                raise StudyError("macro %s in %s has no size or class" % (name, path))
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\S+) ;", pin_body)
                pins[pin] = direction.group(1) if direction else "INPUT"
            masters[name] = {
                "class": " ".join(part for part in kind.groups() if part),
                "area": float(size.group(1)) * float(size.group(2)),
                "width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}
    if not masters:
        raise StudyError("no cells in the LEFs")
    return masters


# DEF
def def_units(path):
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
            if found:
                return int(found.group(1))
            if line.startswith("COMPONENTS"):
                break
    raise StudyError("%s has no distance units" % path)


def def_statements(path, section):
    try:
        handle = open(path)
    except OSError as error:
        raise StudyError("cannot read %s (%s)" % (path, error))
    inside = False
    closed = False
    words = []
    skipping = False
    with handle:
        for line in handle:
            if not inside:
                if re.match(r"^%s \d+ ;" % section, line):
                    inside = True
                continue
            if line.startswith("END %s" % section):
                closed = True
                break
            stripped = line.strip()
            if skipping:
                if stripped.endswith(";"):
                    skipping = False
                continue
            parts = stripped.split()
            if section == "NETS" and "+" in parts:
                # Connections come before the first '+'; routing follows.
                words.extend(parts[:parts.index("+")])
                yield words
                words = []
                skipping = not stripped.endswith(";")
                continue
            words.extend(parts)
            if words and words[-1] == ";":
                yield words[:-1]
                words = []
    if not inside or not closed or words:
        raise StudyError("%s has no complete %s section" % (path, section))


def read_components(path):
    components = {}
    for words in def_statements(path, "COMPONENTS"):
        if len(words) < 3 or words[0] != "-":
            raise StudyError("unparsed component in %s: %s" % (path, " ".join(words[:6])))
        name = plain(words[1])
        entry = {"master": words[2], "placed": False, "x": None, "y": None, "source": ""}
        if "SOURCE" in words:
            entry["source"] = words[words.index("SOURCE") + 1]
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                entry.update(placed=True, x=int(words[at + 2]), y=int(words[at + 3]))
        if name in components:
            raise StudyError("%s appears twice in %s" % (name, path))
        components[name] = entry
    if not components:
        raise StudyError("no components in %s" % path)
    return components


def read_nets(path):
    nets = {}
    pin_net = {}
    ports = {}
    for words in def_statements(path, "NETS"):
        if len(words) < 2 or words[0] != "-":
            raise StudyError("unparsed net in %s: %s" % (path, " ".join(words[:6])))
        name = plain(words[1])
        connections = []
        rest = words[2:]
        if len(rest) % 4:
            raise StudyError("unparsed connections of net %s in %s" % (name, path))
        for at in range(0, len(rest), 4):
            opening, inst, pin, closing = rest[at:at + 4]
            if opening != "(" or closing != ")":
                raise StudyError("unparsed connection of net %s in %s" % (name, path))
            inst = plain(inst)
            pin = plain(pin)
            if inst == "PIN":
                ports[pin] = name
            else:
                pin_net[(inst, pin)] = name
            connections.append((inst, pin))
        nets[name] = connections
    return nets, pin_net, ports


def read_pin_directions(path):
    directions = {}
    for words in def_statements(path, "PINS"):
        if len(words) >= 2 and words[0] == "-":
            if "DIRECTION" in words:
                directions[plain(words[1])] = words[words.index("DIRECTION") + 1]
    return directions


# SYNTHESIZED NETLIST
def read_synthesis(path, masters):
    cells = {}
    try:
        handle = open(path)
    except OSError as error:
        raise StudyError("cannot read %s (%s)" % (path, error))
    with handle:
        for line in handle:
            found = re.match(r"^\s+(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\($", line.rstrip())
            if found and found.group(1) in masters:
                name = plain(found.group(2))
                if name.startswith("\\"):
                    name = name[1:]
                cells[name] = found.group(1)
    if not cells:
        raise StudyError("no library cell instances in %s" % path)
    return cells


# CELL KINDS
# Clock inverters and the fast buffers (BUFx6f) do what INV and BUF do,
# so repair's swaps among them count as drive changes.
FAMILIES = {"CKINVDC": "INV"}


def split_master(master):
    found = MASTER.match(master)
    if not found:
        return None
    function, drive, variant, vt = found.groups()
    family = FAMILIES.get(function, function)
    if family != function or variant in ("f", "DC"):
        variant = ""
    return family + "|" + variant, drive + "/" + function, vt


def change_kind(before, after):
    if before == after:
        return "kept"
    old, new = split_master(before), split_master(after)
    if old is None or new is None or old[0] != new[0]:
        return "other cell"
    drive = old[1] != new[1]
    vt = old[2] != new[2]
    return "drive and Vt" if drive and vt else ("drive" if drive else "Vt")


def unit_of(name):
    if name.startswith("spare_c"):
        return "spares"
    return name.split(".", 1)[0] if "." in name else "top"


def block_of(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


class Layout:
    def __init__(self, arguments):
        self.masters = read_lefs(arguments.lef)
        self.units = def_units(arguments.def_file)
        self.cells = read_components(arguments.def_file)
        self.nets, self.pin_net, self.ports = read_nets(arguments.def_file)
        self.port_directions = read_pin_directions(arguments.def_file)
        for name, cell in self.cells.items():
            if cell["master"] not in self.masters:
                raise StudyError("cell %s of %s is in no LEF" % (cell["master"], name))
        self.stage_names = []
        self.stages = {}
        for entry in arguments.stage:
            if "=" not in entry:
                raise StudyError("--stage %s is not NAME=DEF" % entry)
            stage, path = entry.split("=", 1)
            self.stage_names.append(stage)
            self.stages[stage] = {name: cell["master"] for name, cell in read_components(path).items()}
        if not self.stage_names:
            raise StudyError("no stage DEF given")
        self.synthesis = read_synthesis(arguments.synthesis, self.masters)
        self.drivers = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    if self.port_directions.get(pin) == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                elif self.direction(inst, pin) == "OUTPUT":
                    self.drivers[net] = (inst, pin)

    def master(self, name):
        return self.cells[name]["master"]

    def direction(self, inst, pin):
        pins = self.masters[self.cells[inst]["master"]]["pins"]
        if pin not in pins:
            raise StudyError("%s (%s) has no pin %s" % (inst, self.cells[inst]["master"], pin))
        return pins[pin]

    def centre(self, name):
        cell = self.cells[name]
        master = self.masters[cell["master"]]
        return (cell["x"] / self.units + master["width"] / 2, cell["y"] / self.units + master["height"] / 2)

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, [])
                if (self.port_directions.get(pin) == "OUTPUT" if inst == "PIN" else self.direction(inst, pin) != "OUTPUT")]

    def output_nets(self, inst):
        pins = self.masters[self.master(inst)]["pins"]
        return [self.pin_net[(inst, pin)] for pin, direction in pins.items()
                if direction == "OUTPUT" and (inst, pin) in self.pin_net]

    def input_pin_nets(self, inst):
        pins = self.masters[self.master(inst)]["pins"]
        return [(pin, self.pin_net[(inst, pin)]) for pin, direction in pins.items()
                if direction == "INPUT" and (inst, pin) in self.pin_net]

    def kind(self, name):
        lef_class = self.masters[self.master(name)]["class"]
        if lef_class.startswith("BLOCK"):
            return "macro"
        if lef_class == "CORE WELLTAP":
            return "tap"
        if lef_class == "CORE SPACER":
            return "fill"
        return "standard"


# CLOCK TREES
# Each register and macro clock pin gets its leaf (the net at the pin),
# the cells above it, and its head: the nearest tap, clock gate or SRAM
# clock buffer above it.
def is_head(name, master):
    return bool(re.match(r"^clk_tap_\d+$", name) or re.match(r"^clk_sram_\d+$", name) or CLOCK_GATE.match(master))


def walk_clock(layout, port):
    sinks = {}
    if port not in layout.ports:
        raise StudyError("no net on port %s" % port)
    queue = [(layout.ports[port], [])]
    seen = set()
    while queue:
        net, above = queue.pop()
        for inst, pin in layout.loads(net):
            if inst == "PIN":
                raise StudyError("port %s hangs on the %s tree" % (pin, port))
            master = layout.master(inst)
            if REGISTER.match(master) and pin == "CLK" or layout.kind(inst) == "macro":
                sinks[inst] = {"leaf": net, "above": above, "clock": port}
                continue
            if CLOCK_GATE.match(master) and pin == "CLK" or (BUFFER.match(master) or INVERTER.match(master)):
                if inst in seen:
                    raise StudyError("%s is reached twice from %s" % (inst, port))
                seen.add(inst)
                for output in layout.output_nets(inst):
                    queue.append((output, above + [inst]))
                continue
            raise StudyError("%s/%s (%s) loads the %s tree" % (inst, pin, master, port))
    for entry in sinks.values():
        heads = [cell for cell in entry["above"] if is_head(cell, layout.master(cell))]
        entry["head"] = heads[-1] if heads else port
        entry["driver"] = entry["above"][-1] if entry["above"] else port
    return sinks, seen


def head_kind(layout, head):
    if head.startswith("clk_tap_"):
        return "tap"
    if head.startswith("clk_sram_"):
        return "SRAM buffer"
    if head in layout.cells and CLOCK_GATE.match(layout.master(head)):
        macros = [inst for net in layout.output_nets(head) for inst, pin in layout.loads(net)
                  if inst != "PIN" and layout.kind(inst) == "macro"]
        return "SRAM gate" if macros else "gate"
    return "root"


HEAD_PAIRS = {("gate", "gate"): "two gates", ("tap", "tap"): "two taps", ("gate", "tap"): "gate and tap",
              ("SRAM gate", "tap"): "tap and SRAM gate", ("SRAM gate", "gate"): "gate and SRAM gate"}


def relation(layout, launch, capture):
    # Leaf: the same net at both clock pins. Head: the same nearest tap or
    # clock gate above both, or else the kinds of the two heads. Root: the
    # same clock gate, or no gate above either.
    if launch is None or capture is None:
        return "-", "-", "-"
    if launch["clock"] != capture["clock"]:
        return "other clock", "other clock", "other clock"
    leaf = "same leaf net" if launch["leaf"] == capture["leaf"] else "other leaf net"
    kinds = tuple(sorted([head_kind(layout, launch["head"]), head_kind(layout, capture["head"])]))
    if launch["head"] == capture["head"]:
        head = "same head"
    else:
        head = HEAD_PAIRS.get(kinds, " and ".join(kinds))
    root = "same gate or both ungated" if head == "same head" or kinds == ("tap", "tap") else "other gate"
    return leaf, head, root


# CLASSIFICATION
def first_stage(layout, name):
    for stage in layout.stage_names:
        if name in layout.stages[stage]:
            return stage
    return "final"


def classify_cells(layout, arguments):
    last_places = {}
    for words in def_statements(arguments.stage[-1].split("=", 1)[1], "COMPONENTS"):
        name = plain(words[1])
        if name in layout.cells:
            continue
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                last_places[(words[2], int(words[at + 2]), int(words[at + 3]))] = name
    renames = {}
    for name, cell in layout.cells.items():
        if first_stage(layout, name) != "final":
            continue
        key = (cell["master"], cell["x"], cell["y"])
        if key in last_places:
            renames[name] = last_places[key]

    # The first port buffer bounds what timing-driven placement left
    # behind in the placement stage, ahead of port buffering and repair.
    port_serials = [int(re.match(r"^(input|output)(\d+)$", name).group(2))
                    for name in layout.cells if re.match(r"^(input|output)\d+$", name)]
    first_port_serial = min(port_serials) if port_serials else None
    port_stage = None
    for name in layout.cells:
        if re.match(r"^input\d+$", name):
            port_stage = first_stage(layout, name)
            break

    floorplan = layout.stage_names[0]
    rows = []
    for name, cell in layout.cells.items():
        kind = layout.kind(name)
        master = cell["master"]
        origin_name = renames.get(name, name)
        stage = first_stage(layout, origin_name)
        entry = {"name": name, "master": master, "area": layout.masters[master]["area"], "stage": stage,
                 "origin": origin_name, "renamed": name != origin_name, "change": "-", "change_stage": "-",
                 "resized_later": stage in layout.stages and layout.stages[stage].get(origin_name) != master}
        rows.append(entry)
        if kind == "macro":
            entry.update(group="excluded", klass="SRAM macros")
            continue
        if kind == "tap":
            entry.update(group="excluded", klass="tap cells")
            continue
        if kind == "fill":
            entry.update(group="excluded", klass="fill and decap cells")
            continue
        if not cell["placed"]:
            entry.update(group="unclassified", klass="not placed")
            continue
        for group, klass, pattern in FLOW_NAMES:
            if re.match(pattern, origin_name):
                entry.update(group=group, klass=klass)
                break
        else:
            found = REPAIR_NAME.match(origin_name)
            if origin_name in layout.synthesis:
                synthesized = layout.synthesis[origin_name]
                base = layout.stages[floorplan].get(origin_name, synthesized)
                entry["change"] = change_kind(base, master)
                if entry["change"] != "kept":
                    for stage_name in layout.stage_names:
                        if layout.stages[stage_name].get(origin_name, base) != base:
                            entry["change_stage"] = stage_name
                            break
                    else:
                        entry["change_stage"] = "final"
                if CLOCK_GATE.match(master):
                    entry.update(group="synthesis", klass="clock gates")
                elif TIE.match(master):
                    entry.update(group="tie cells", klass="tie cells from synthesis")
                elif entry["change"] == "kept":
                    entry.update(group="synthesis", klass="as synthesized")
                elif entry["change"] == "other cell":
                    entry.update(group="synthesis", klass="other cell from repair")
                else:
                    entry.update(group="repair, resized", klass="resized by %s" % entry["change"])
            elif TIE.match(master) and stage != floorplan:
                entry.update(group="tie cells", klass="tie cells added by repair")
            elif found:
                prefix, serial = found.group(1), int(found.group(2))
                if prefix == "hold":
                    entry.update(group="hold buffers", klass="hold buffers")
                elif prefix == "remap":
                    entry.update(group="repair, inserted", klass="setup repair, rebuilt logic (remap)")
                elif prefix == "load_slew":
                    entry.update(group="repair, inserted", klass="slew and load repair buffers (load_slew)")
                elif (prefix == "rebuffer" and stage == port_stage and first_port_serial is not None
                      and serial < first_port_serial):
                    entry.update(group="repair, inserted", klass="timing-driven placement buffers (rebuffer)")
                else:
                    entry.update(group="repair, inserted", klass="setup repair buffers (%s)" % prefix)
            else:
                entry.update(group="unclassified", klass="unknown name")
    return rows, renames


def area_sum(rows):
    return sum(row["area"] for row in rows)


def spare_in_use(layout, name):
    # A spare register is taken once its D leaves the tie net (its QN
    # always feeds the chain), and a spare gate once its output has a load.
    master = layout.master(name)
    if TIE.match(master):
        return False
    if REGISTER.match(master):
        net = layout.pin_net.get((name, "D"))
        driver = layout.drivers.get(net)
        return driver is None or driver[0] == "PIN" or not TIE.match(layout.master(driver[0]))
    return any(layout.loads(net) for net in layout.output_nets(name))


# HOLD BUFFER CHAINS
def hold_chains(layout, hold_names):
    # A chain is the hold buffers that one net feeds, and the cells they
    # feed in turn, up to the first cell that is no hold buffer.
    heads_of_chain = {}
    for name in hold_names:
        source = name
        seen = set()
        while True:
            pins = layout.input_pin_nets(source)
            if len(pins) != 1:
                raise StudyError("hold buffer %s has %d connected inputs" % (source, len(pins)))
            driver = layout.drivers.get(pins[0][1])
            if driver is None:
                raise StudyError("the net into hold buffer %s has no driver" % source)
            if driver[0] == "PIN" or driver[0] not in hold_names or driver[0] in seen:
                break
            seen.add(source)
            source = driver[0]
        heads_of_chain.setdefault(source, set()).add(name)
    chains = []
    for first in sorted(heads_of_chain):
        members = []
        ends = []
        parent = {first: None}
        queue = [first]
        while queue:
            name = queue.pop()
            members.append(name)
            outputs = layout.output_nets(name)
            if len(outputs) != 1:
                raise StudyError("hold buffer %s drives %d nets" % (name, len(outputs)))
            loads = layout.loads(outputs[0])
            if not loads:
                raise StudyError("hold buffer %s ends nowhere: its output net %s has no load" % (name, outputs[0]))
            for inst, pin in loads:
                if inst != "PIN" and inst in hold_names:
                    parent[inst] = name
                    queue.append(inst)
                else:
                    ends.append((name, inst, pin))
        chains.append({"first": first, "members": members, "ends": ends, "parent": parent})
    counted = sum(len(chain["members"]) for chain in chains)
    if counted != len(hold_names):
        raise StudyError("the chains hold %d of %d hold buffers" % (counted, len(hold_names)))
    return chains


def chain_source(layout, first):
    # Back from the chain through buffers and inverters to a port, a
    # register, a macro or a logic gate.
    net = layout.input_pin_nets(first)[0][1]
    path = []
    for _ in range(64):
        driver = layout.drivers.get(net)
        if driver is None:
            raise StudyError("net %s ahead of hold buffer %s has no driver" % (net, first))
        inst, pin = driver
        if inst == "PIN":
            return "port", pin, path
        master = layout.master(inst)
        if REGISTER.match(master):
            return "register", inst, path
        if layout.kind(inst) == "macro":
            return "macro", inst, path
        if (BUFFER.match(master) or INVERTER.match(master)) and not CLOCK_GATE.match(master):
            path.append(inst)
            net = layout.input_pin_nets(inst)[0][1]
            continue
        if TIE.match(master):
            return "tie", inst, path
        return "logic", inst, path
    raise StudyError("no source within 64 buffers ahead of hold buffer %s" % first)


def sink_kind(layout, inst, pin):
    if inst == "PIN":
        return "output port", pin
    master = layout.master(inst)
    if layout.kind(inst) == "macro":
        for label, pattern in SRAM_PIN_CLASSES:
            if re.match(pattern, pin):
                return "SRAM " + label, pin
        return "SRAM other pin", pin
    if REGISTER.match(master):
        if pin == SCAN_PIN:
            return "scan input", pin
        if pin in REGISTER_DATA_PINS:
            return "register data", pin
        return "register %s" % pin, pin
    if CLOCK_GATE.match(master):
        return "clock gate enable", pin
    return "logic", pin


def endpoints_behind(layout, start_net):
    # Timing endpoints that a net reaches through buffers and inverters,
    # and through other gates within the depth limit. Each comes with the
    # way it was reached: straight, through inverters or through logic.
    found = {}
    frontier = [(start_net, "straight")]
    seen = set()
    for _ in range(LOGIC_DEPTH):
        next_frontier = []
        for net, way in frontier:
            for load, pin in layout.loads(net):
                kind, _ = sink_kind(layout, load, pin)
                if kind != "logic":
                    found.setdefault((load, pin), (kind, way))
                    continue
                if load in seen:
                    continue
                seen.add(load)
                master = layout.master(load)
                if BUFFER.match(master) or INVERTER.match(master):
                    step = way if way == "through logic" or BUFFER.match(master) else "through inverters"
                else:
                    step = "through logic"
                for output in layout.output_nets(load):
                    next_frontier.append((output, step))
        frontier = next_frontier
        if not frontier:
            return found, True
    return found, False


ORDER = ["scan link", "SRAM write data", "SRAM address", "SRAM chip enable", "SRAM write enable", "port input",
         "register to register", "other"]


def classify_chain(layout, chain):
    # The class goes by the port a chain starts from, or else by the
    # first of the sinks that it reaches in the order of ORDER.
    source_kind, source, through = chain_source(layout, chain["first"])
    ends = []
    complete = True
    for buffer, inst, pin in chain["ends"]:
        kind, _ = sink_kind(layout, inst, pin)
        if kind != "logic":
            ends.append({"buffer": buffer, "inst": inst, "pin": pin, "kind": kind, "way": "straight"})
            continue
        found, whole = endpoints_behind(layout, layout.pin_net[(inst, pin)])
        complete = complete and whole
        for (sink, sink_pin), (sink_kind_name, way) in sorted(found.items()):
            ends.append({"buffer": buffer, "inst": sink, "pin": sink_pin, "kind": sink_kind_name, "way": way})
    if not ends:
        raise StudyError("hold buffer chain from %s reaches no endpoint" % chain["first"])
    kinds = {end["kind"] for end in ends}
    klass = "other"
    if source_kind == "port" and layout.port_directions.get(source) == "INPUT":
        klass = "port input"
    elif "scan input" in kinds:
        klass = "scan link"
    else:
        for label in ORDER[1:5]:
            if label in kinds:
                klass = label
                break
        else:
            if "register data" in kinds:
                klass = "register to register"
    return {"source_kind": source_kind, "source": source, "through": through, "ends": ends, "class": klass,
            "kinds": ",".join(sorted(kinds)), "ways": ",".join(sorted({end["way"] for end in ends})),
            "complete": complete}


# REPORT HELPERS
def quantiles(values):
    if not values:
        return "-", "-", "-", "-", "-"
    ordered = sorted(values)

    def at(share):
        return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]
    return tuple("%.1f" % value for value in (ordered[0], at(0.25), statistics.median(ordered), at(0.75), ordered[-1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["cells", "holds"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--stage", action="append", default=[], help="NAME=DEF in flow order")
    parser.add_argument("--synthesis", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--power", help="sign-off's instance power table")
    parser.add_argument("--timing", action="append", default=[], help="LABEL=TSV of the timing sessions")
    parser.add_argument("--clocks", action="append", default=[], help="LABEL=TSV of SRAM clock arrivals")
    parser.add_argument("--sdc", help="the constraints whose derates the clock split takes")
    parser.add_argument("--settings", help="the flow's settings, for the hold repair margins")
    parser.add_argument("--label", default="", help="names the layout in the tables")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        os.makedirs(arguments.out, exist_ok=True)
        run(arguments)
    except StudyError as error:
        print("cell origin FAIL: %s" % error)
        sys.exit(1)


def run(arguments):
    layout = Layout(arguments)
    label = arguments.label or arguments.def_file
    rows, renames = classify_cells(layout, arguments)
    out = arguments.out
    unclassified = [[row["name"], row["master"], row["stage"]] for row in rows if row["group"] == "unclassified"]
    write_tsv(os.path.join(out, "cells_unclassified.tsv"), ["instance", "master", "first_stage"], unclassified,
              "cells of %s that no rule takes" % label)
    if unclassified:
        raise StudyError("%d cells of %s fit no class, such as %s (%s); see cells_unclassified.tsv"
                         % (len(unclassified), label, unclassified[0][0], unclassified[0][1]))

    power = {}
    if arguments.power:
        for row in read_tsv(arguments.power, ["instance", "total_w", "leakage_w"]):
            power[plain(row["instance"])] = (float(row["total_w"]), float(row["leakage_w"]))
        missing = [row["name"] for row in rows if row["name"] not in power]
        if missing:
            raise StudyError("%d cells have no row in %s, such as %s" % (len(missing), arguments.power, missing[0]))

    # Spares split by use
    for row in rows:
        if row["group"] == "spares":
            row["klass"] = "spare cells, taken by the ECO" if spare_in_use(layout, row["name"]) else "spare cells, free"

    # Tree cells by clock
    clk_sinks, clk_cells = walk_clock(layout, "clk")
    pclk_sinks, pclk_cells = walk_clock(layout, "pclk")
    for row in rows:
        if row["group"] == "clock tree" and row["klass"] == "tree builder buffers":
            if row["name"] in pclk_cells:
                row["klass"] = "tree builder buffers, pclk"
            elif row["name"] in clk_cells:
                row["klass"] = "tree builder buffers, clk"
            else:
                row["klass"] = "tree builder buffers, on no clock tree"
    scan_tree = set()
    if "scan_en" in layout.ports:
        queue = [layout.ports["scan_en"]]
        while queue:
            net = queue.pop()
            for inst, pin in layout.loads(net):
                if inst != "PIN" and (BUFFER.match(layout.master(inst)) or INVERTER.match(layout.master(inst))):
                    if inst not in scan_tree:
                        scan_tree.add(inst)
                        queue.extend(layout.output_nets(inst))

    if arguments.command == "cells":
        write_cells(layout, rows, renames, power, scan_tree, label, out)
    holds(layout, rows, clk_sinks, pclk_sinks, power, arguments, label, out)


def write_cells(layout, rows, renames, power, scan_tree, label, out):
    groups = collections.OrderedDict()
    order = ["synthesis", "repair, resized", "tie cells", "clock tree", "clock delay buffers", "hold buffers",
             "repair, inserted", "port buffers", "scan", "spares", "unclassified", "excluded"]
    for group in order:
        groups[group] = collections.OrderedDict()
    for row in rows:
        if row["group"] not in groups:
            raise StudyError("class group %s is not in the table order" % row["group"])
        groups[row["group"]].setdefault(row["klass"], []).append(row)

    counted = [row for row in rows if row["group"] != "excluded"]
    table = []
    for group, classes in groups.items():
        for klass, members in sorted(classes.items()):
            total = sum(power[row["name"]][0] for row in members) * 1e3 if power else None
            leakage = sum(power[row["name"]][1] for row in members) * 1e3 if power else None
            later = sum(1 for row in members if row["group"] not in ("synthesis", "repair, resized")
                        and row["resized_later"])
            table.append([group, klass, len(members), "%.2f" % area_sum(members),
                          number(total, 3), number(leakage, 4), later])
    table.append(["all placed standard cells", "-", len(counted), "%.2f" % area_sum(counted),
                  number(sum(power[row["name"]][0] for row in counted) * 1e3 if power else None, 3),
                  number(sum(power[row["name"]][1] for row in counted) * 1e3 if power else None, 4), "-"])
    write_tsv(os.path.join(out, "cells_by_origin.tsv"),
              ["group", "class", "cells", "area_um2", "power_mw", "leakage_mw", "resized_later"], table,
              "placed cells of %s by origin; power from sign-off's instance table; resized_later counts inserted "
              "cells whose cell changed after the stage that put them in" % label)

    # Stage of each inserted or changed cell
    stage_table = collections.Counter()
    for row in counted:
        stage = row["change_stage"] if row["group"] == "repair, resized" else row["stage"]
        stage_table[(row["group"], row["klass"], stage)] += 1
    stages = ["synth"] + layout.stage_names + ["final"]
    by_stage = []
    for (group, klass) in sorted({(key[0], key[1]) for key in stage_table}, key=lambda key: (order.index(key[0]), key[1])):
        by_stage.append([group, klass] + [stage_table.get((group, klass, stage), 0) for stage in layout.stage_names + ["final"]])
    write_tsv(os.path.join(out, "cells_by_stage.tsv"), ["group", "class"] + layout.stage_names + ["final"], by_stage,
              "first stage DEF that holds each cell of %s (for resized cells the stage whose DEF first shows the "
              "new cell)" % label)

    write_tsv(os.path.join(out, "cells_renamed.tsv"), ["instance", "earlier_name", "class"],
              [[name, origin, next(row["klass"] for row in rows if row["name"] == name)]
               for name, origin in sorted(renames.items())],
              "cells of %s that no stage DEF holds, matched by cell and place to a cell of the last stage" % label)

    # Scan enable tree by class, a check on where repair buffered it
    scan_rows = collections.Counter()
    for row in rows:
        if row["name"] in scan_tree:
            scan_rows[(row["group"], row["klass"])] += 1
    write_tsv(os.path.join(out, "scan_en_tree.tsv"), ["group", "class", "cells"],
              [[group, klass, count] for (group, klass), count in sorted(scan_rows.items())],
              "buffers and inverters reached from scan_en in %s" % label)

    synthesized = len([name for name in layout.synthesis if layout.masters[layout.synthesis[name]]["class"].startswith("CORE")])
    origins = {row["origin"] for row in rows}
    gone = [name for name in layout.synthesis if name not in origins
            and not layout.masters[layout.synthesis[name]]["class"].startswith("BLOCK")]
    gone_kinds = collections.Counter(re.sub(r"x\d.*", "", layout.synthesis[name]) for name in gone)
    with open(os.path.join(out, "cells_summary.txt"), "w") as handle:
        handle.write("# %s, placed cells of %s\n" % (GENERATOR, label))
        handle.write("placed standard cells: %d (%.2f um2), taps, fill, decap and macros left out\n"
                     % (len(counted), area_sum(counted)))
        for klass in ("tap cells", "fill and decap cells", "SRAM macros"):
            members = groups["excluded"].get(klass, [])
            handle.write("left out: %d %s (%.2f um2)\n" % (len(members), klass, area_sum(members)))
        handle.write("standard cells in the synthesized netlist: %d; %d of them are gone from the layout "
                     "(%s)\n" % (synthesized, len(gone), ", ".join("%d %s" % (count, kind)
                                                                   for kind, count in gone_kinds.most_common(8))))
        twins = [row for row in rows if row["origin"] in layout.synthesis and REGISTER.match(row["master"])
                 and layout.synthesis[row["origin"]] != layout.stages[layout.stage_names[0]].get(row["origin"])]
        synthesized_area = sum(layout.masters[layout.synthesis[row["origin"]]]["area"] for row in twins)
        floorplan_area = sum(layout.masters[layout.stages[layout.stage_names[0]][row["origin"]]]["area"]
                             for row in twins)
        handle.write("scan twins: %d registers of the synthesis take %.2f um2 as scan registers after the floorplan, "
                     "against %.2f um2 as synthesized\n" % (len(twins), floorplan_area, synthesized_area))
        handle.write("unclassified: none\n")
    print("cell origin: %d placed standard cells of %s in %d classes" % (len(counted), label, len(table) - 1))


def read_timing(arguments):
    timing = {}
    for entry in arguments.timing:
        if "=" not in entry:
            raise StudyError("--timing %s is not LABEL=TSV" % entry)
        key, path = entry.split("=", 1)
        rows = read_tsv(path, ["buffer", "sink", "slack", "startpoint", "launch_clock", "capture_clock", "crpr",
                               "library_hold", "data_arrival", "hold_delay", "hold_cells", "common_pin",
                               "shared_early", "shared_late"])
        timing[key] = {(row["buffer"], row["sink"]): row for row in rows}
    return timing


def holds(layout, rows, clk_sinks, pclk_sinks, power, arguments, label, out):
    sinks = dict(clk_sinks)
    sinks.update(pclk_sinks)
    hold_names = {row["name"] for row in rows if row["group"] == "hold buffers"}
    chains = hold_chains(layout, hold_names)
    previous = {}
    for row in read_tsv(arguments.chains, ["chain", "position", "instance"]):
        previous.setdefault(row["chain"], []).append(plain(row["instance"]))
    predecessor = {}
    for members in previous.values():
        for before, after in zip(members, members[1:]):
            predecessor[after] = before

    endpoints = []
    for chain in chains:
        chain.update(classify_chain(layout, chain))
        for end in chain["ends"]:
            endpoints.append([end["buffer"], end["inst"], end["pin"], end["kind"], chain["class"], chain["first"]])
    cut = sum(1 for chain in chains if not chain["complete"])
    if cut:
        print("cell origin: %d hold buffer chains reach logic deeper than %d levels, whose far endpoints are left out"
              % (cut, LOGIC_DEPTH))
    if arguments.command == "cells":
        write_tsv(os.path.join(out, "hold_endpoints.tsv"),
                  ["buffer", "instance", "pin", "kind", "class", "chain"], endpoints,
                  "the cell pins that the hold buffer chains of %s feed" % label)
        write_structure(layout, chains, sinks, predecessor, label, out)
        return
    write_holds(layout, chains, sinks, predecessor, read_timing(arguments), power, arguments, label, out)


def write_structure(layout, chains, sinks, predecessor, label, out):
    rows = []
    for chain in chains:
        for name in chain["members"]:
            rows.append([name, layout.master(name), chain["first"], chain["class"], chain["kinds"], chain["ways"],
                         chain["source_kind"], chain["source"], len(chain["members"]), len(chain["ends"])])
    write_tsv(os.path.join(out, "hold_chains.tsv"),
              ["buffer", "master", "chain", "class", "sink_kinds", "ways", "source_kind", "source", "chain_cells",
               "chain_ends"], rows, "every hold buffer of %s with its chain's class from the netlist alone" % label)
    mismatch = 0
    for chain in chains:
        if chain["class"] != "scan link" or chain["source_kind"] != "register":
            continue
        for end in chain["ends"]:
            if end["kind"] == "scan input" and predecessor.get(end["inst"]) != chain["source"]:
                mismatch += 1
    counts = collections.Counter()
    for chain in chains:
        counts[chain["class"]] += len(chain["members"])
    print("cell origin: %d hold buffers in %d chains of %s: %s" % (
        sum(counts.values()), len(chains), label, ", ".join("%d %s" % (counts[klass], klass) for klass in ORDER)))
    if mismatch:
        raise StudyError("%d scan links run between registers that the chain file does not put in a row" % mismatch)


# REPAIR ROUNDS
# What each stage's hold repair timed, from flow/cts.tcl, flow/groute.tcl,
# flow/eco.tcl and flow/layout.mk; the margins come from the settings.
ROUNDS = {
    "5_cts": ("clock tree", "func", "SS only", "placement estimate", "hold_margin", "every endpoint under the margin"),
    "6_groute": ("global route", "func", "SS and FF", "global route estimate", "route_hold_margin",
                 "every endpoint under the margin"),
    "8_eco": ("ECO, func round", "func", "SS and FF", "extracted (route stage SPEF)", "eco_hold_margin",
              "missed endpoints only"),
    "8_eco_shift": ("ECO, shift round", "shift", "SS and FF", "extracted (func ECO SPEF)", "eco_hold_margin",
                    "missed endpoints only"),
}


def read_margins(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise StudyError("cannot read %s (%s)" % (path, error))
    margins = {}
    for stage, round_entry in ROUNDS.items():
        found = re.search(r"^set %s ([0-9.]+)\b" % round_entry[4], text, re.M)
        if not found:
            raise StudyError("%s sets no %s" % (path, round_entry[4]))
        margins[stage] = float(found.group(1))
    return margins


def endpoint_class(end, start):
    if start == "PIN":
        return "port input"
    kind = end["kind"]
    if kind == "scan input":
        return "scan link"
    if kind.startswith("SRAM ") and kind[5:] in ("write data", "address", "chip enable", "write enable"):
        return kind
    if kind == "register data":
        return "register to register"
    return "other"


def as_float(value):
    return None if value in ("-", "") else float(value)


def distance(layout, first, second):
    (x0, y0), (x1, y1) = layout.centre(first), layout.centre(second)
    return abs(x0 - x1) + abs(y0 - y1)


def histogram(values, edges):
    counts = []
    low = 0.0
    for high in edges + [math.inf]:
        counts.append(sum(1 for value in values if low <= value < high))
        low = high
    return counts


def read_derates(path):
    # The derates that the constraints set on every cell and net.
    found = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise StudyError("cannot read %s (%s)" % (path, error))
    for side, kind, value in re.findall(r"^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$",
                                        text, re.M):
        found[(side, kind)] = float(value)
    for side in ("early", "late"):
        if (side, "cell") not in found or found[(side, "cell")] != found.get((side, "net")):
            raise StudyError("%s sets no single %s derate on every cell and net" % (path, side))
    return found[("late", "cell")], found[("early", "cell")]


def split_clock(entry, late, early):
    # The skew term of a hold check is the capture clock's late arrival
    # less the launch clock's early one, less the credit. Its derated
    # part is what the derates add on the clock paths below the last
    # shared pin; the rest is the nominal skew.
    skew = entry["capture_clock"] - entry["launch_clock"] - entry["crpr"]
    if entry["start"] == "PIN":
        # A port's budget hangs on a reference pin, whose clock path the
        # timer credits nothing of.
        launch_alone, capture_alone = entry["launch_clock"], entry["capture_clock"]
    elif entry["shared_early"] is None:
        return skew, None, None, None
    else:
        launch_alone = entry["launch_clock"] - entry["shared_early"]
        capture_alone = entry["capture_clock"] - entry["shared_late"]
    derated = capture_alone * (1 - 1 / late) + launch_alone * (1 / early - 1)
    return skew, skew - derated, derated, launch_alone / early + capture_alone / late


def mean_text(values):
    return "%.1f" % statistics.mean(values) if values else "-"


def write_holds(layout, chains, sinks, predecessor, timing, power, arguments, label, out):
    if not timing:
        raise StudyError("the hold report needs at least one --timing table")
    if not arguments.sdc:
        raise StudyError("the hold report needs --sdc for the derates")
    late, early = read_derates(arguments.sdc)
    if not arguments.settings:
        raise StudyError("the hold report needs --settings for the repair margins")
    margins = read_margins(arguments.settings)
    reference = list(timing)[0]

    # ENDPOINTS
    # Every sink of every chain, with its path in the reference session.
    endpoint_rows = []
    per_buffer = collections.defaultdict(list)
    missing = 0
    for chain in chains:
        for end in chain["ends"]:
            sink = end["pin"] if end["inst"] == "PIN" else "%s/%s" % (end["inst"], end["pin"])
            key = (end["buffer"], sink)
            entry = {"end": end, "chain": chain, "sink": sink, "sessions": {}}
            for session, table in timing.items():
                if key not in table:
                    raise StudyError("timing session %s has no row for %s through %s" % (session, sink, end["buffer"]))
                entry["sessions"][session] = table[key]
            row = entry["sessions"][reference]
            if row["slack"] == "-":
                missing += 1
                start = "PIN" if chain["source_kind"] == "port" else (
                    chain["source"] if chain["source_kind"] == "register" else "-")
            else:
                start = row["startpoint"]
                entry.update(slack=float(row["slack"]), launch_clock=as_float(row["launch_clock"]),
                             capture_clock=as_float(row["capture_clock"]), crpr=float(row["crpr"]),
                             hold_delay=float(row["hold_delay"]), hold_cells=int(row["hold_cells"]),
                             library=as_float(row["library_hold"]), arrival=as_float(row["data_arrival"]),
                             shared_early=as_float(row["shared_early"]), shared_late=as_float(row["shared_late"]))
            entry["start"] = start
            entry["class"] = endpoint_class(end, start)
            entry["launch"] = start if start in sinks else None
            entry["capture"] = end["inst"] if end["inst"] in sinks else None
            entry["leaf"], entry["head"], entry["root"] = relation(layout, sinks.get(entry["launch"]),
                                                                    sinks.get(entry["capture"]))
            endpoint_rows.append(entry)
            buffer = end["buffer"]
            while buffer is not None:
                per_buffer[buffer].append(entry)
                buffer = chain["parent"][buffer]

    # BUFFERS
    # Each buffer takes the first class of ORDER among the endpoints behind
    # it, and the worst of those endpoints stands for it.
    buffers = []
    for chain in chains:
        for name in chain["members"]:
            entries = per_buffer[name]
            if not entries:
                raise StudyError("hold buffer %s serves no endpoint" % name)
            klass = min((entry["class"] for entry in entries), key=ORDER.index)
            chosen = sorted((entry for entry in entries if entry["class"] == klass),
                            key=lambda entry: entry.get("slack", math.inf))
            buffers.append({"name": name, "class": klass, "entry": chosen[0], "served": chosen, "chain": chain,
                            "stage": first_stage(layout, name), "area": layout.masters[layout.master(name)]["area"]})
    served = collections.defaultdict(dict)
    for buffer in buffers:
        for entry in buffer["served"]:
            served[buffer["class"]][entry["sink"]] = entry

    # REMEDY ESTIMATE
    # An endpoint keeps the hold buffers that the margin of the round that
    # put them in still needs, in every session: their cell delays come
    # off its slack, and the kept ones each give back the mean delay of
    # one. Once as the clocks stand, once with the skew term (capture late
    # less launch early less the credit) gone. A chain keeps as many as
    # its neediest endpoint, and what it frees is shared out over its
    # buffers' classes.
    def kept(entry, with_skew):
        counts = []
        margin = margins.get(first_stage(layout, entry["end"]["buffer"]), margins["8_eco"])
        for row in entry["sessions"].values():
            if row["slack"] == "-" or row["hold_cells"] == "0":
                continue
            slack, delay, cells = float(row["slack"]), float(row["hold_delay"]), int(row["hold_cells"])
            bare = slack - delay
            if with_skew:
                if row["launch_clock"] == "-" or row["capture_clock"] == "-":
                    return None
                bare += float(row["capture_clock"]) - float(row["launch_clock"]) - float(row["crpr"])
            if bare >= margin or delay <= 0:
                counts.append(0)
            else:
                counts.append(min(cells, int(math.ceil((margin - bare) / (delay / cells)))))
        return max(counts) if counts else None

    chain_ends = collections.defaultdict(list)
    for entry in endpoint_rows:
        chain_ends[id(entry["chain"])].append(entry)
    freed = {True: collections.Counter(), False: collections.Counter()}
    freed_stage = {True: collections.Counter(), False: collections.Counter()}
    unknown = collections.Counter()
    for chain in chains:
        members = [buffer for buffer in buffers if buffer["chain"] is chain]
        for with_skew in (False, True):
            counts = [kept(entry, with_skew) for entry in chain_ends[id(chain)]]
            if None in counts:
                if with_skew:
                    for buffer in members:
                        unknown[buffer["class"]] += 1
                continue
            free = max(0, len(chain["members"]) - max(counts))
            for buffer in members:
                freed[with_skew][buffer["class"]] += free / len(members)
                freed_stage[with_skew][buffer["stage"]] += free / len(members)
    no_buffer = collections.Counter()
    for klass, entries in served.items():
        no_buffer[klass] = sum(1 for entry in entries.values() if kept(entry, True) == 0)

    # BY CLASS AND STAGE
    stages = [stage for stage in layout.stage_names if stage in ROUNDS]
    table = []
    for klass in ORDER + ["all"]:
        members = [buffer for buffer in buffers if klass in (buffer["class"], "all")]
        classes = ORDER if klass == "all" else [klass]
        endpoints = {buffer["entry"]["sink"] for buffer in members}
        now = sum(freed[False][name] for name in classes)
        without = sum(freed[True][name] for name in classes)
        watts = sum(power[buffer["name"]][0] for buffer in members) * 1e3 if power else None
        table.append([klass, len(members), "%.2f" % sum(buffer["area"] for buffer in members), number(watts, 4)] +
                     [sum(1 for buffer in members if buffer["stage"] == stage) for stage in stages] +
                     [sum(len(served[name]) for name in classes), sum(no_buffer[name] for name in classes),
                      "%.0f" % now, "%.0f" % without, "%.0f" % (without - now), sum(unknown[name] for name in classes)])
    write_tsv(os.path.join(out, "hold_by_class.tsv"),
              ["class", "buffers", "area_um2", "power_mw"] + ["from_%s" % stage for stage in stages] +
              ["endpoints", "endpoints_needing_none_without_skew", "removable_as_clocks_stand",
               "removable_without_skew", "removable_by_skew_alone", "not_estimated"], table,
              "hold buffers of %s by the endpoint they serve and the stage that put them in; the estimates take "
              "the worst of the sessions %s" % (label, ", ".join(timing)))
    write_tsv(os.path.join(out, "hold_rounds.tsv"),
              ["stage", "round", "mode", "corners", "parasitics", "margin_ps", "endpoints_repaired", "buffers_kept",
               "removable_as_clocks_stand", "removable_without_skew"],
              [[stage] + list(ROUNDS[stage][:4]) + ["%.1f" % margins[stage], ROUNDS[stage][5],
                                                     sum(1 for buffer in buffers if buffer["stage"] == stage),
                                                     "%.0f" % freed_stage[False][stage],
                                                     "%.0f" % freed_stage[True][stage]]
               for stage in stages],
              "hold repair rounds of the flow, read from flow/cts.tcl, flow/groute.tcl, flow/eco.tcl and "
              "flow/layout.mk, margins from %s; removable counts as in hold_by_class.tsv" % arguments.settings)

    # HEADS
    head_rows = []
    for klass in ORDER:
        members = [buffer for buffer in buffers if buffer["class"] == klass]
        for field in ("leaf", "head", "root"):
            counter = collections.Counter(buffer["entry"][field] for buffer in members)
            ends = {buffer["entry"]["sink"]: buffer["entry"][field] for buffer in members}
            end_counter = collections.Counter(ends.values())
            for value in sorted(counter):
                head_rows.append([klass, field, value, counter[value], end_counter[value]])
    write_tsv(os.path.join(out, "hold_heads.tsv"), ["class", "split", "relation", "buffers", "endpoints"], head_rows,
              "launch and capture clock pins of each hold buffer's endpoint in %s: leaf is the net at the clock pin, "
              "head the nearest tap or clock gate above it (for a macro its own gate), root the clock gate above it "
              "or none" % label)

    # SCAN LINKS
    scan = [buffer for buffer in buffers if buffer["class"] == "scan link"]
    links = {}
    link_cells = collections.Counter()
    for buffer in scan:
        links.setdefault(buffer["entry"]["sink"], buffer["entry"])
        link_cells[buffer["entry"]["sink"]] += 1
    link_rows = []
    lengths = []
    cross = collections.Counter()
    for sink, entry in sorted(links.items()):
        launch, capture = entry["launch"], entry["capture"]
        if launch is None or capture is None:
            raise StudyError("scan link into %s has no register at its start (%s)" % (sink, entry["start"]))
        if predecessor.get(capture) != launch:
            raise StudyError("scan link into %s starts at %s, not at the register ahead of it on its chain"
                             % (sink, launch))
        length = distance(layout, launch, capture)
        lengths.append(length)
        cross["unit"] += unit_of(launch) != unit_of(capture)
        cross["block"] += block_of(launch) != block_of(capture)
        link_rows.append([launch, capture, unit_of(launch), unit_of(capture), "%.2f" % length, entry["leaf"],
                          entry["head"], entry["root"], link_cells[sink], number(entry.get("slack"), 2)])
    write_tsv(os.path.join(out, "scan_links.tsv"),
              ["launch", "capture", "launch_unit", "capture_unit", "manhattan_um", "leaf", "head", "root", "hold_buffers",
               "slack_ps"], link_rows, "scan links of %s that hold buffers serve, %s timing" % (label, reference))
    buffered = set(link_cells)
    every_link = []
    for capture, launch in predecessor.items():
        if launch in sinks and capture in sinks:
            sink = capture + "/" + SCAN_PIN
            every_link.append((sink in buffered, relation(layout, sinks[launch], sinks[capture]),
                               distance(layout, launch, capture), unit_of(launch) != unit_of(capture)))
    edges = [5.0, 10.0, 20.0, 50.0, 100.0]
    length_rows = []
    for title, members in (("buffered", [link for link in every_link if link[0]]),
                           ("unbuffered", [link for link in every_link if not link[0]])):
        values = [link[2] for link in members]
        length_rows.append([title, len(values)] + list(quantiles(values)) + histogram(values, edges) +
                           [sum(1 for link in members if link[3])])
    write_tsv(os.path.join(out, "scan_link_lengths.tsv"),
              ["links", "count", "min_um", "quartile1_um", "median_um", "quartile3_um", "max_um", "under_5",
               "5_to_10", "10_to_20", "20_to_50", "50_to_100", "over_100", "between_units"], length_rows,
              "Manhattan distance between the two registers of every scan link of %s, with and without hold "
              "buffers" % label)
    relation_rows = collections.Counter(link[1] + (link[0],) for link in every_link)
    write_tsv(os.path.join(out, "scan_link_heads.tsv"), ["leaf", "head", "root", "buffered", "links"],
              [[leaf, head, root, "yes" if flag else "no", count]
               for (leaf, head, root, flag), count in sorted(relation_rows.items())],
              "every scan link of %s by the clock of its two registers" % label)

    # PORTS
    port_rows = collections.defaultdict(lambda: [0, set()])
    for buffer in buffers:
        if buffer["class"] != "port input":
            continue
        source = buffer["chain"]["source"] if buffer["chain"]["source_kind"] == "port" else None
        if source is None:
            source = port_behind(layout, buffer["chain"]["first"])
        group = re.sub(r"\[\d+\]$", "[*]", source)
        port_rows[group][0] += 1
        port_rows[group][1].add(source)
    write_tsv(os.path.join(out, "hold_ports.tsv"), ["ports", "buffers", "bits"],
              [[group, count, len(bits)] for group, (count, bits) in sorted(port_rows.items())],
              "hold buffers of %s on paths from input ports" % label)

    # SRAM INPUTS BY MACRO
    sram_rows = collections.defaultdict(lambda: [0, set(), []])
    for buffer in buffers:
        if not buffer["class"].startswith("SRAM "):
            continue
        entry = buffer["entry"]
        record = sram_rows[(entry["end"]["inst"], layout.master(entry["end"]["inst"]), buffer["class"])]
        record[0] += 1
        if entry["sink"] not in record[1] and "slack" in entry and entry["launch_clock"] is not None:
            record[2].append(entry["capture_clock"] - entry["launch_clock"] - entry["crpr"])
        record[1].add(entry["sink"])
    write_tsv(os.path.join(out, "hold_srams.tsv"), ["macro", "cell", "class", "buffers", "pins", "mean_skew_term_ps"],
              [[macro, cell, klass, count, len(pins), mean_text(skews)]
               for (macro, cell, klass), (count, pins, skews) in sorted(sram_rows.items())],
              "hold buffers of %s on macro inputs, %s timing" % (label, reference))

    # CAUSES
    cause_rows = []
    for klass in ORDER:
        values = [entry for entry in served[klass].values()
                  if "slack" in entry and entry["launch_clock"] is not None and entry["capture_clock"] is not None]
        if not values:
            continue
        splits = [split_clock(entry, late, early) for entry in values]
        libraries = [entry["library"] for entry in values if entry["library"] is not None]
        cause_rows.append([
            klass, len(values), mean_text([split[0] for split in splits]),
            mean_text([split[1] for split in splits if split[1] is not None]),
            mean_text([split[2] for split in splits if split[2] is not None]),
            mean_text([split[3] for split in splits if split[3] is not None]),
            mean_text(libraries), mean_text([entry["arrival"] - entry["launch_clock"] - entry["hold_delay"]
                                             for entry in values]),
            mean_text([entry["hold_delay"] for entry in values]), mean_text([entry["slack"] for entry in values]),
            mean_text([entry["slack"] - entry["hold_delay"] for entry in values])])
    write_tsv(os.path.join(out, "hold_causes.tsv"),
              ["class", "endpoints", "skew_term_ps", "nominal_skew_ps", "derate_ps", "unshared_clock_ps",
               "library_hold_ps", "data_path_ps", "hold_buffer_delay_ps", "slack_ps", "slack_without_buffers_ps"],
              cause_rows,
              "means over the endpoints of each class in %s, %s timing: the skew term is the capture clock's late "
              "arrival less the launch clock's early one less the reconvergence credit, split into the derates' "
              "part below the last shared clock pin and the nominal rest; the unshared clock is the nominal delay "
              "of both clock paths below that pin; the data path leaves out the hold buffers' cell delays"
              % (label, reference))

    # SRAM CLOCKS
    clock_rows = []
    clock_summary = []
    for argument in arguments.clocks:
        if "=" not in argument:
            raise StudyError("--clocks %s is not LABEL=TSV" % argument)
        session, path = argument.split("=", 1)
        arrivals = read_tsv(path, ["macro", "pin_class", "clock_late", "clock_early", "register", "register_late",
                                   "register_early"])
        groups = collections.defaultdict(list)
        for row in arrivals:
            groups[(row["macro"], row["pin_class"])].append(row)
        by_class = collections.defaultdict(list)
        for (macro, pin_class), members in sorted(groups.items()):
            register_late = statistics.mean(float(row["register_late"]) for row in members)
            register_early = statistics.mean(float(row["register_early"]) for row in members)
            macro_late = float(members[0]["clock_late"])
            macro_early = float(members[0]["clock_early"])
            heads = collections.Counter(sinks[plain(row["register"])]["head"] if plain(row["register"]) in sinks
                                        else "-" for row in members)
            clock_rows.append([session, macro, pin_class, len(members), "%.1f" % macro_late, "%.1f" % macro_early,
                               "%.1f" % register_late, "%.1f" % register_early,
                               "%.1f" % (macro_late - register_early),
                               " ".join("%s:%d" % item for item in heads.most_common(3))])
            by_class[pin_class].append((macro_late, macro_early, register_late, register_early))
        for pin_class, values in sorted(by_class.items()):
            clock_summary.append([session, pin_class, len(values)] +
                                 ["%.1f" % statistics.mean(value[index] for value in values) for index in range(4)] +
                                 ["%.1f" % statistics.mean(value[0] - value[3] for value in values)])
    if clock_rows:
        write_tsv(os.path.join(out, "sram_clocks.tsv"),
                  ["session", "macro", "pin_class", "registers", "macro_late_ps", "macro_early_ps",
                   "registers_late_ps", "registers_early_ps", "hold_skew_ps", "register_heads"], clock_rows,
                  "rising clock arrival at each macro's clock pin and the mean at the registers that launch into each "
                  "class of its inputs, in %s; the hold skew is the macro's late arrival less the registers' early "
                  "one" % label)
        write_tsv(os.path.join(out, "sram_clocks_mean.tsv"),
                  ["session", "pin_class", "macros", "macro_late_ps", "macro_early_ps", "registers_late_ps",
                   "registers_early_ps", "hold_skew_ps"], clock_summary,
                  "means over the 14 macros of sram_clocks.tsv, in %s" % label)

    # EVERY BUFFER
    buffer_rows = []
    for buffer in buffers:
        entry = buffer["entry"]
        buffer_rows.append([buffer["name"], layout.master(buffer["name"]), buffer["stage"], buffer["class"],
                            entry["sink"], entry["start"], entry["leaf"], entry["head"], entry["root"],
                            number(entry.get("slack"), 2), len(buffer["chain"]["members"])])
    write_tsv(os.path.join(out, "hold_buffers.tsv"),
              ["buffer", "master", "stage", "class", "endpoint", "startpoint", "leaf", "head", "root", "slack_ps",
               "chain_cells"], buffer_rows,
              "every hold buffer of %s with the endpoint that sets its class, %s timing" % (label, reference))

    # SUMMARY
    with open(os.path.join(out, "hold_summary.txt"), "w") as handle:
        handle.write("# %s, hold buffers of %s, %s timing\n" % (GENERATOR, label, reference))
        handle.write("%d hold buffers in %d chains serve %d sink pins; %d of them have no hold path in %s\n"
                     % (len(buffers), len(chains), len(endpoint_rows), missing, reference))
        for row in table:
            handle.write("%-22s %5d buffers, %8s um2, %4d endpoints; removable as the clocks stand about %s, "
                         "without skew about %s (%s endpoints need none)\n"
                         % (row[0], row[1], row[2], row[-6], row[-4], row[-3], row[-5]))
        if lengths:
            handle.write("scan links with hold buffers: %d, %d between two units and %d between two blocks; "
                         "median %.1f um\n" % (len(lengths), cross["unit"], cross["block"], statistics.median(lengths)))
        for row in clock_summary:
            handle.write("SRAM %s at %s: macro clock %s ps late, its registers %s ps early, hold skew %s ps\n"
                         % (row[1], row[0], row[3], row[6], row[7]))
    print("cell origin: %d hold buffers of %s by endpoint, %d sink pins, %d without a hold path in %s"
          % (len(buffers), label, len(endpoint_rows), missing, reference))


def port_behind(layout, first):
    # The input port that a chain's source gate reads, through its fan-in
    # of buffers and gates, nearest first.
    net = layout.input_pin_nets(first)[0][1]
    frontier = [net]
    seen = set()
    for _ in range(LOGIC_DEPTH):
        next_frontier = []
        for net in frontier:
            driver = layout.drivers.get(net)
            if driver is None or driver in seen:
                continue
            seen.add(driver)
            if driver[0] == "PIN":
                return driver[1]
            if REGISTER.match(layout.master(driver[0])) or layout.kind(driver[0]) == "macro":
                continue
            next_frontier.extend(net_in for pin, net_in in layout.input_pin_nets(driver[0]))
        frontier = next_frontier
    return "-"


if __name__ == "__main__":
    main()
