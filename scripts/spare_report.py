#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

SPARE_HEADER = ["cluster", "instance", "master", "clock", "x_um", "y_um", "orient"]
DEF_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FW", "MX": "FS", "MXR90": "FE"}
CHAIN_HEADER = ["chain", "clock", "scan_in", "scan_out", "position", "instance"]
USED_HEADER = ["cluster", "instance", "cell", "function", "x_um", "y_um"]
EDIT_HEADER = ["action", "instance", "pin", "net"]
CLOCKS = ("clk", "pclk")
UNITS = [("apb", "u_apb"), ("cdc", "u_cdc"), ("ingest", "u_ingest"), ("scheduler", "u_scheduler"),
         ("compare", "u_compare"), ("fold", "u_fold")]
KINDS = ("register", "gate", "buffer", "tie")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
PWDATA = re.compile(r"^spare_c\d\d_pwdata(\d\d)$")
SWAPPED_ORIENTS = {"E", "W", "FE", "FW"}


class Stop(Exception):
    pass


def stop(message):
    raise Stop(message)


class Report:
    def __init__(self):
        self.lines = []
        self.misses = 0

    def say(self, line):
        print(line)
        self.lines.append(line)

    def fail(self, kind, message):
        self.misses += 1
        self.say("FAIL %s %s" % (kind, message))


def kind_of(master):
    if master.startswith("SDFH"):
        return "register"
    if master.startswith("TIELO"):
        return "tie"
    if BUFFER.match(master):
        return "buffer"
    return "gate"


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            stop("cannot read %s (%s)" % (path, error))
        for name, body in re.findall(r"^\s*MACRO (\S+)(.*?)^\s*END \1(?=\s)", text, re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not size:
                stop("macro %s in %s has no size" % (name, path))
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1(?=\s)", body, re.S | re.M):
                if re.search(r"^\s*USE (POWER|GROUND) ;", pin_body, re.M):
                    continue
                direction = re.search(r"^\s*DIRECTION (\w+) ;", pin_body, re.M)
                if not direction:
                    stop("pin %s of %s in %s has no direction" % (pin, name, path))
                pins[pin] = direction.group(1)
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    if not masters:
        stop("no cells in the LEFs %s" % " ".join(paths))
    return masters


# SPARE LIST AND CHAINS
def read_table(path, header):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop("cannot read %s (%s)" % (path, error))
    if not lines or lines[0].split("\t") != header:
        stop("%s does not start with the header line %s" % (path, "\t".join(header)))
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            stop("%s line %d cannot be parsed: %r" % (path, number, line))
        rows.append((number, fields))
    return rows


def read_spares(path):
    spares = {}
    for number, (cluster, instance, master, clock, x, y, orient) in read_table(path, SPARE_HEADER):
        where = "%s line %d" % (path, number)
        if not re.fullmatch(r"c\d\d", cluster) or not instance.startswith("spare_%s_" % cluster):
            stop("%s puts %s in cluster %s" % (where, instance, cluster))
        if instance in spares:
            stop("%s repeats %s" % (where, instance))
        try:
            location = (float(x), float(y))
        except ValueError:
            stop("%s has no location: %s %s" % (where, x, y))
        if orient not in DEF_ORIENTS:
            stop("%s has no orientation: %s" % (where, orient))
        kind = kind_of(master)
        register = re.fullmatch(r"spare_c\d\d_(clk|pclk)_reg\d+", instance)
        if kind == "register":
            if clock not in CLOCKS or not register or register.group(1) != clock:
                stop("%s gives register %s the clock %s" % (where, instance, clock))
        elif clock != "-" or register:
            stop("%s gives %s (%s) the clock %s" % (where, instance, master, clock))
        spares[instance] = {"cluster": cluster, "master": master, "clock": clock, "kind": kind,
                            "location": location, "orient": DEF_ORIENTS[orient], "name": instance, "used": None}
    if not spares:
        stop("%s lists no spare" % path)
    return spares


def read_chains(path):
    chains = {}
    members = {}
    for number, (chain, clock, scan_in, scan_out, position, instance) in read_table(path, CHAIN_HEADER):
        where = "%s line %d" % (path, number)
        if not chain.isdigit() or not position.isdigit() or clock not in CLOCKS:
            stop("%s cannot be parsed: chain %s, clock %s, position %s" % (where, chain, clock, position))
        chain = int(chain)
        if scan_in != "scan_in[%d]" % chain or scan_out != "scan_out[%d]" % chain:
            stop("%s puts chain %d on %s and %s" % (where, chain, scan_in, scan_out))
        if instance in members:
            stop("%s repeats %s" % (where, instance))
        entry = chains.setdefault(chain, {"clock": clock, "order": {}})
        if entry["clock"] != clock:
            stop("%s moves chain %d to clock %s" % (where, chain, clock))
        entry["order"][int(position)] = instance
        members[instance] = (chain, clock, int(position))
    if not chains:
        stop("%s lists no scan register" % path)
    for chain, entry in chains.items():
        if sorted(entry["order"]) != list(range(len(entry["order"]))):
            stop("%s: chain %d positions are not 0 to %d without gaps" % (path, chain, len(entry["order"]) - 1))
    return chains, members


# ECO LISTS
def read_edits(path):
    renames = {}
    for number, (action, instance, pin, net) in read_table(path, EDIT_HEADER):
        where = "%s line %d" % (path, number)
        if action == "connect":
            continue
        if action != "rename" or pin != "-" or not net or net == instance:
            stop("%s cannot be parsed: %s %s %s %s" % (where, action, instance, pin, net))
        if instance in renames:
            stop("%s renames %s a second time" % (where, instance))
        if net in renames.values():
            stop("%s gives a second instance the name %s" % (where, net))
        renames[instance] = net
    return renames


def read_used(report, path, spares, renames):
    used = {}
    for number, (cluster, instance, cell, function, x, y) in read_table(path, USED_HEADER):
        where = "%s line %d" % (path, number)
        spare = spares.get(instance)
        if spare is None:
            report.fail("used", "%s names %s, which is no spare of the spare list" % (where, instance))
            continue
        if instance in used:
            report.fail("used", "%s lists %s a second time" % (where, instance))
            continue
        used[instance] = function
        try:
            location = (float(x), float(y))
        except ValueError:
            stop("%s has no location: %s %s" % (where, x, y))
        short = spare["master"].split("_ASAP7")[0]
        if cell == "AO32pw" and PWDATA.match(instance):
            short = cell
        if cluster != spare["cluster"] or cell != short or \
                any(abs(value - base) > 0.0005 for value, base in zip(location, spare["location"])):
            report.fail("used", "%s gives %s as %s %s at (%s, %s), the spare list has %s %s at (%.3f, %.3f)" % (
                (where, instance, cluster, cell, x, y, spare["cluster"], short) + spare["location"]))

        # A spare register takes the name of the RTL register that it now holds.
        register = re.fullmatch(r"register (\S+)", function)
        if (spare["kind"] == "register") != bool(register):
            report.fail("used", "%s gives %s (%s) the function %r" % (where, instance, spare["master"], function))
        elif register:
            new = renames.get(instance)
            if new is None:
                report.fail("rename", "%s takes register %s, but the edits do not rename it" % (
                    instance, register.group(1)))
            elif new != register.group(1) and not new.startswith(register.group(1) + "$"):
                report.fail("rename", "%s takes register %s, but the edits rename it to %s" % (
                    instance, register.group(1), new))

    for old, new in renames.items():
        if old in spares and old not in used:
            report.fail("rename", "%s is renamed to %s in the edits, but it is not in the used list" % (old, new))
    for instance, spare in spares.items():
        spare["used"] = used.get(instance)
        spare["name"] = renames.get(instance, instance) if spare["used"] else instance
    return used


# DEF
def plain(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"units": None, "rows": {}, "components": {}, "nets": {}, "ports": {}, "pins": {}}
    expected = {}
    closed = set()
    section = None
    words = []
    skipping = False
    try:
        handle = open(path)
    except OSError as error:
        stop("cannot read %s (%s)" % (path, error))
    with handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    found = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
                    if not found:
                        stop("unparsed units line in %s: %s" % (path, line.strip()))
                    design["units"] = int(found.group(1))
                elif line.startswith("ROW "):
                    add_row(design, path, line)
                elif line.startswith(("COMPONENTS ", "NETS ")):
                    found = re.match(r"^(COMPONENTS|NETS) (\d+) ;", line)
                    if not found:
                        stop("unparsed section line in %s: %s" % (path, line.strip()))
                    section = found.group(1)
                    expected[section] = int(found.group(2))
                continue
            stripped = line.strip()
            if stripped == "END " + section:
                if words or skipping:
                    stop("%s ends its %s inside a statement" % (path, section))
                closed.add(section)
                section = None
                continue
            if section == "COMPONENTS":
                words.extend(stripped.split())
                if words and words[-1] == ";":
                    add_component(design, path, words)
                    words = []
                continue

            # Routing and net properties follow the first '+', so only the connections are kept.
            if skipping and ";" not in line:
                continue
            for word in stripped.split():
                if skipping:
                    if word == ";":
                        skipping = False
                        add_net(design, path, words)
                        words = []
                elif word == "+":
                    skipping = True
                elif word == ";":
                    add_net(design, path, words)
                    words = []
                else:
                    words.append(word)

    if design["units"] is None:
        stop("%s has no UNITS DISTANCE MICRONS line" % path)
    if not design["rows"]:
        stop("%s has no rows" % path)
    for name, table in (("COMPONENTS", "components"), ("NETS", "nets")):
        if name not in closed:
            stop("%s has no complete %s section" % (path, name))
        if len(design[table]) != expected[name]:
            stop("%s announces %d %s and holds %d" % (path, expected[name], name, len(design[table])))
    return design


def add_row(design, path, line):
    found = re.match(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))? ;", line)
    if not found:
        stop("unparsed row in %s: %s" % (path, line.strip()))
    x, y, orient, columns, lines, step_x, step_y = found.groups()
    x, y, columns, lines, step_x, step_y = (int(value or 0) for value in (x, y, columns, lines, step_x, step_y))
    for index in range(lines):
        segment = (x, x + columns * step_x, step_x, orient)
        design["rows"].setdefault(y + index * step_y, []).append(segment)


def add_component(design, path, words):
    if len(words) < 4 or words[0] != "-":
        stop("unparsed component in %s: %s" % (path, " ".join(words[:12])))
    name = plain(words[1])
    if name in design["components"]:
        stop("%s repeats component %s" % (path, name))
    component = {"master": words[2], "status": "UNPLACED", "location": None, "orient": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            place = words[index + 1:index + 6]
            if len(place) != 5 or place[0] != "(" or place[3] != ")" or \
                    not all(re.fullmatch(r"-?\d+", value) for value in place[1:3]):
                stop("unparsed placement of %s in %s: %s" % (name, path, " ".join(words)))
            component.update(status=word, location=(int(place[1]), int(place[2])), orient=place[4])
    design["components"][name] = component


def add_net(design, path, words):
    if len(words) < 2 or words[0] != "-" or (len(words) - 2) % 4:
        stop("unparsed net in %s: %s" % (path, " ".join(words[:12])))
    name = plain(words[1])
    if name in design["nets"]:
        stop("%s repeats net %s" % (path, name))
    terminals = []
    for index in range(2, len(words), 4):
        opening, instance, pin, closing = words[index:index + 4]
        if opening != "(" or closing != ")" or instance == "*":
            stop("unparsed connection of net %s in %s: %s" % (name, path, " ".join(words[index:index + 4])))
        if instance == "PIN":
            design["ports"].setdefault(name, []).append(plain(pin))
            continue
        instance = plain(instance)
        terminals.append((instance, pin))
        design["pins"].setdefault(instance, {})[pin] = name
    design["nets"][name] = terminals


# CONNECTIVITY
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.known = {}

    def master_of(self, instance):
        component = self.design["components"].get(instance)
        if component is None:
            stop("net terminal on %s, which is no component" % instance)
        master = self.masters.get(component["master"])
        if master is None:
            stop("cell %s of %s is in no LEF" % (component["master"], instance))
        return component["master"], master

    def net_of(self, instance, pin):
        return self.design["pins"].get(instance, {}).get(pin)

    def drivers(self, net):
        if net in self.known:
            return self.known[net]
        found = []
        for instance, pin in self.design["nets"].get(net, []):
            name, master = self.master_of(instance)
            direction = master["pins"].get(pin)
            if direction is None:
                stop("net %s connects %s pin %s, which %s does not have" % (net, instance, pin, name))
            if direction in ("OUTPUT", "INOUT"):
                found.append((instance, pin))
        self.known[net] = found
        return found

    def source(self, net, inverters):
        # Walks up from a net through buffers (and, if allowed, inverters) to the first port or
        # other driver. Returns (kind, name, pin or master, inversions, cells passed).
        inversions = 0
        passed = []
        seen = set()
        while True:
            if net in seen:
                return ("loop", net, None, inversions, passed)
            seen.add(net)
            ports = self.design["ports"].get(net)
            if ports:
                return ("port", ports[0], None, inversions, passed)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return ("drivers", net, len(drivers), inversions, passed)
            instance, pin = drivers[0]
            master = self.design["components"][instance]["master"]
            through = BUFFER.match(master) or (inverters and INVERTER.match(master))
            if not through:
                return ("cell", instance, pin, inversions, passed)
            if INVERTER.match(master):
                inversions += 1
            passed.append(instance)
            net = self.net_of(instance, "A")
            if net is None:
                return ("drivers", "%s A" % instance, 0, inversions, passed)


def describe(source, netlist):
    kind, name, detail, inversions, passed = source
    if kind == "port":
        text = "port %s" % name
    elif kind == "cell":
        text = "%s %s (%s)" % (name, detail, netlist.design["components"][name]["master"])
    elif kind == "loop":
        text = "a loop at net %s" % name
    else:
        text = "net %s with %d drivers" % (name, detail)
    return "%s through %d cells" % (text, len(passed))


def centre(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in SWAPPED_ORIENTS:
        width, height = height, width
    x, y = component["location"]
    return (x / units + width / 2, y / units + height / 2)


# CHECKS
def check_placement(report, spares, design, masters):
    units = design["units"]
    components = design["components"]
    clusters = sorted({spare["cluster"] for spare in spares.values()})
    ties = {"spare_%s_tie" % cluster: cluster for cluster in clusters}
    present = {}
    for spare_name, spare in spares.items():
        instance = spare["name"]
        if instance != spare_name:
            if spare_name in components:
                report.fail("rename", "%s is still in the DEF under its old name, the edits rename it to %s" % (
                    spare_name, instance))
            if instance not in components:
                report.fail("missing", "%s (%s), used as %s, is not in the DEF" % (
                    spare_name, spare["master"], instance))
                continue
        component = components.get(instance)
        if component is None:
            report.fail("missing", "%s (%s) is not in the DEF" % (instance, spare["master"]))
            continue
        present[spare_name] = spare
        if component["master"] != spare["master"]:
            report.fail("master", "%s is a %s, placed as %s" % (instance, component["master"], spare["master"]))
        if component["location"] is None:
            report.fail("location", "%s is unplaced" % instance)
            continue
        if component["status"] != "FIXED":
            report.fail("status", "%s is %s, not FIXED" % (instance, component["status"]))
        placed = tuple(int(round(value * units)) for value in spare["location"])
        if component["location"] != placed:
            report.fail("location", "%s at (%d, %d), placed at (%d, %d)" % (
                (instance,) + component["location"] + placed))
        row_orient = orient_of_row(design, placed)
        if row_orient is None:
            report.fail("orientation", "%s was placed at (%d, %d), which is on no row" % ((instance,) + placed))
        elif component["orient"] != row_orient:
            report.fail("orientation", "%s is %s, its row is %s" % (instance, component["orient"], row_orient))
        if component["orient"] != spare["orient"]:
            report.fail("orientation", "%s is %s, placed as %s" % (instance, component["orient"], spare["orient"]))

    for tie, cluster in ties.items():
        if tie in spares:
            continue
        component = components.get(tie)
        if component is None:
            report.fail("missing", "%s, the tie of cluster %s, is not in the DEF" % (tie, cluster))
            continue
        if not component["master"].startswith("TIELO"):
            report.fail("master", "%s is a %s, not a TIELO cell" % (tie, component["master"]))
        if component["status"] != "FIXED":
            report.fail("status", "%s is %s, not FIXED" % (tie, component["status"]))
        present[tie] = {"cluster": cluster, "master": component["master"], "clock": "-", "kind": "tie",
                        "location": None, "name": tie, "used": None}

    for name, component in components.items():
        if name.startswith("spare_") and name not in spares and name not in ties:
            report.fail("unlisted", "%s (%s) is not in the spare list" % (name, component["master"]))

    for spare in present.values():
        instance = spare["name"]
        if components[instance]["master"] not in masters:
            report.fail("master", "%s is a %s, which is in no LEF" % (instance, components[instance]["master"]))
            spare["unknown"] = True
    return present


def orient_of_row(design, location):
    x, y = location
    for start, end, step, orient in design["rows"].get(y, []):
        if start <= x < end and (step == 0 or (x - start) % step == 0):
            return orient
    return None


def tie_net_of(netlist, instance):
    master = netlist.masters[netlist.design["components"][instance]["master"]]
    nets = [netlist.net_of(instance, pin) for pin, direction in master["pins"].items() if direction == "OUTPUT"]
    return nets[0] if len(nets) == 1 else None


def check_ties(report, present, netlist):
    tie_nets = {}
    for spare in present.values():
        if spare["kind"] != "tie" or spare.get("unknown"):
            continue
        instance = spare["name"]
        net = tie_net_of(netlist, instance)
        if net is None:
            report.fail("tie", "%s drives no net" % instance)
            continue
        tie_nets[spare["cluster"]] = net
        drivers = [terminal for terminal in netlist.drivers(net) if terminal[0] != instance]
        drivers += [("PIN", port) for port in netlist.design["ports"].get(net, [])]
        for driver, pin in drivers:
            report.fail("tie", "net %s of %s is also driven by %s %s" % (net, instance, driver, pin))
    return tie_nets


def expected_tie(tie_nets, cluster):
    return tie_nets.get(cluster) or "a tie net (cluster %s has none)" % cluster


def check_gates(report, present, netlist, tie_nets):
    for spare_name, spare in present.items():
        if spare["kind"] not in ("gate", "buffer") or spare.get("unknown"):
            continue
        instance = spare["name"]
        tie = expected_tie(tie_nets, spare["cluster"])
        master = netlist.masters[netlist.design["components"][instance]["master"]]
        connected = dict(netlist.design["pins"].get(instance, {}))
        bit = PWDATA.match(spare_name)
        tied = []
        for pin, direction in master["pins"].items():
            net = connected.pop(pin, None)
            if direction != "INPUT":
                if spare["used"] and net is None:
                    report.fail("used", "%s %s is open" % (instance, pin))
                elif spare["used"]:
                    loads = [terminal for terminal in netlist.design["nets"][net] if terminal[0] != instance]
                    if not loads and not netlist.design["ports"].get(net):
                        report.fail("used", "%s %s drives no load on net %s" % (instance, pin, net))
                elif net is not None:
                    report.fail("output", "%s %s is on net %s" % (instance, pin, net))
                continue
            if net is None:
                report.fail("input", "%s %s is open" % (instance, pin))
            elif bit and pin == "A1":
                port = "apb_pwdata[%d]" % int(bit.group(1))
                source = netlist.source(net, inverters=False)
                if source[:2] != ("port", port):
                    report.fail("pwdata", "%s A1 on net %s reaches %s, not port %s" % (
                        instance, net, describe(source, netlist), port))
            elif net == tie:
                tied.append(pin)
            elif not spare["used"]:
                report.fail("input", "%s %s is on net %s, not %s" % (instance, pin, net, tie))
        if spare["used"] and tied and len(tied) == sum(direction == "INPUT" for pin, direction in
                                                       master["pins"].items() if not (bit and pin == "A1")):
            report.fail("used", "%s has every input on tie net %s" % (instance, tie))
        for pin, net in connected.items():
            report.fail("input", "%s pin %s on net %s is not a pin of its cell" % (instance, pin, net))


def check_registers(report, present, netlist, tie_nets, chains, members):
    for spare in present.values():
        if spare["kind"] != "register" or spare.get("unknown"):
            continue
        instance = spare["name"]
        tie = expected_tie(tie_nets, spare["cluster"])
        clock = spare["clock"]
        pins = netlist.design["pins"].get(instance, {})
        for pin in ("D", "CLK", "SE", "SI", "QN"):
            if pin not in pins:
                report.fail("register", "%s %s is not connected" % (instance, pin))
        if "D" in pins and spare["used"] and pins["D"] == tie:
            report.fail("used", "%s D is still on tie net %s" % (instance, tie))
        elif "D" in pins and not spare["used"] and pins["D"] != tie:
            report.fail("register", "%s D is on net %s, not %s" % (instance, pins["D"], tie))
        if "SE" in pins:
            source = netlist.source(pins["SE"], inverters=True)
            if source[:2] != ("port", "scan_en") or source[3] % 2:
                report.fail("register", "%s SE reaches %s with %d inversions, not port scan_en" % (
                    instance, describe(source, netlist), source[3]))

        if "CLK" in pins:
            source = netlist.source(pins["CLK"], inverters=False)
            kind, name = source[:2]
            if kind == "cell" and netlist.design["components"][name]["master"].startswith("ICG"):
                report.fail("clock", "%s CLK passes clock gate %s on its way to %s" % (instance, name, clock))
            elif (kind, name) != ("port", clock):
                report.fail("clock", "%s CLK reaches %s, not port %s" % (instance, describe(source, netlist), clock))

        if instance not in members:
            report.fail("chain", "%s is not in the chains file" % instance)
            continue
        chain, chain_clock, position = members[instance]
        spare["chain"], spare["position"] = chain, position
        if chain_clock != clock:
            report.fail("chain", "%s is on chain %d of %s, its clock is %s" % (instance, chain, chain_clock, clock))
        if "SI" in pins:
            if position == 0:
                expected = ("port", "scan_in[%d]" % chain)
            else:
                expected = ("cell", chains[chain]["order"][position - 1])
            source = netlist.source(pins["SI"], inverters=True)
            # A lockup latch of the stitch passes the bit without inversion where the chain changes clock head.
            while source[0] == "cell" and source[2] == "Q" and source[1].startswith("scan_lockup_") \
                    and netlist.design["components"][source[1]]["master"].startswith("DLL"):
                ahead = netlist.source(netlist.net_of(source[1], "D"), inverters=True)
                source = ahead[:3] + (ahead[3] + source[3], source[4] + [source[1]] + ahead[4])
            if source[:2] != expected or (expected[0] == "cell" and source[2] != "QN") or source[3] % 2:
                report.fail("chain", "%s SI reaches %s with %d inversions, not %s of chain %d position %d" % (
                    instance, describe(source, netlist), source[3], expected[1], chain, position - 1))


def check_distance(report, present, design, masters, members, limit):
    units = design["units"]
    components = design["components"]
    spare_points = {clock: [] for clock in CLOCKS}
    for instance, spare in present.items():
        if spare["kind"] == "register" and not spare.get("unknown") and not spare["used"] \
                and components[instance]["location"]:
            x, y = centre(components[instance], masters, units)
            spare_points[spare["clock"]].append((x, y, instance, spare["cluster"]))

    results = {}
    counts = {unit: 0 for unit, prefix in UNITS}
    for name, component in components.items():
        if not component["master"].startswith("SDFH"):
            continue
        unit = next((unit for unit, prefix in UNITS if name.startswith((prefix + ".", prefix + "/"))), None)
        if unit is None:
            continue
        counts[unit] += 1
        if name not in members:
            report.fail("distance", "%s of unit %s is in no scan chain, so its clock is unknown" % (name, unit))
            continue
        clock = members[name][1]
        if component["location"] is None:
            report.fail("distance", "%s of unit %s is unplaced" % (name, unit))
            continue
        if component["master"] not in masters:
            report.fail("distance", "%s is a %s, which is in no LEF" % (name, component["master"]))
            continue
        if not spare_points[clock]:
            report.fail("distance", "no spare register on %s for %s" % (clock, name))
            continue
        x, y = centre(component, masters, units)
        distance, spare, cluster = min((abs(x - spare_x) + abs(y - spare_y), spare, cluster)
                                       for spare_x, spare_y, spare, cluster in spare_points[clock])
        entry = results.setdefault((unit, clock), {"registers": 0, "worst": -1.0})
        entry["registers"] += 1
        if distance > entry["worst"]:
            entry.update(worst=distance, register=name, spare=spare, cluster=cluster)

    for unit, count in counts.items():
        if not count:
            report.fail("distance", "no register of unit %s (%s)" % (unit, dict(UNITS)[unit]))
    for (unit, clock), entry in sorted(results.items()):
        line = "%s %s: %d registers, worst %.1f um at %s, nearest spare %s in %s, limit %.1f um" % (
            unit, clock, entry["registers"], entry["worst"], entry["register"], entry["spare"], entry["cluster"], limit)
        if entry["worst"] > limit:
            report.fail("distance", line)
        else:
            report.say("PASS distance " + line)
    return results


# OUTPUT
def write_outputs(folder, present, spares, design, masters, results, report, final, eco):
    units = design["units"]
    components = design["components"]
    records = dict(spares)
    records.update(present)
    ordered = sorted(records, key=lambda name: (records[name]["cluster"], records[name]["kind"] != "tie"))
    rows = []
    area = 0.0
    by_master = {}
    by_cluster = {}
    by_kind = {kind: 0 for kind in KINDS}
    for instance in ordered:
        spare = records[instance]
        component = components.get(spare["name"]) if instance in present else None
        master = component["master"] if component else spare["master"]
        if component and component["location"]:
            x, y = ("%.3f" % (value / units) for value in component["location"])
        else:
            x = y = "-"
        chain = spare.get("chain", "-")
        position = spare.get("position", "-")
        rows.append([spare["cluster"], instance, master, spare["kind"], spare["clock"], chain, position, x, y])
        if eco:
            rows[-1].append(spare["used"] or "-")
        if component:
            by_master[master] = by_master.get(master, 0) + 1
            by_cluster[spare["cluster"]] = by_cluster.get(spare["cluster"], 0) + 1
            by_kind[spare["kind"]] += 1
            if master in masters:
                width, height = masters[master]["size"]
                area += width * height

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "spares.tsv"), "w") as handle:
        handle.write("cluster\tinstance\tmaster\tkind\tclock\tchain\tposition\tx_um\ty_um%s\n" % (
            "\tused" if eco else ""))
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    with open(os.path.join(folder, "units.tsv"), "w") as handle:
        handle.write("unit\tclock\tregisters\tworst_um\tfarthest_register\tnearest_spare\tnearest_cluster\n")
        for (unit, clock), entry in sorted(results.items()):
            handle.write("%s\t%s\t%d\t%.2f\t%s\t%s\t%s\n" % (
                unit, clock, entry["registers"], entry["worst"], entry["register"], entry["spare"], entry["cluster"]))
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write("spare cells in the DEF: %d in %d clusters, %.2f um2\n\n" % (
            sum(by_kind.values()), len(by_cluster), area))
        handle.write("kind\tcells\n")
        for kind in KINDS:
            handle.write("%s\t%d\n" % (kind, by_kind[kind]))
        handle.write("\ncell type\tcells\tarea_um2\n")
        for master, count in sorted(by_master.items()):
            width, height = masters[master]["size"] if master in masters else (0.0, 0.0)
            handle.write("%s\t%d\t%.4f\n" % (master, count, count * width * height))
        handle.write("\ncluster\tcells\n")
        for cluster, count in sorted(by_cluster.items()):
            handle.write("%s\t%d\n" % (cluster, count))
        if eco:
            write_left(folder, handle, present, design, masters)
        elif os.path.exists(os.path.join(folder, "left.tsv")):
            os.remove(os.path.join(folder, "left.tsv"))
        handle.write("\n" + "\n".join(report.lines + [final]) + "\n")
    return sum(by_kind.values()), len(by_cluster), area


def write_left(folder, summary, present, design, masters):
    units = design["units"]
    components = design["components"]
    places = {}
    groups = {}
    for spare in present.values():
        component = components[spare["name"]]
        if component["location"] and component["master"] in masters:
            places.setdefault(spare["cluster"], []).append(centre(component, masters, units))
        group = groups.setdefault((spare["cluster"], component["master"], spare["kind"], spare["clock"]), [0, 0])
        group[0] += 1
        group[1] += bool(spare["used"])

    # A cluster stands at the mean centre of its cells.
    centres = {cluster: tuple(sum(values) / len(points) for values in zip(*points))
               for cluster, points in places.items()}
    with open(os.path.join(folder, "left.tsv"), "w") as handle:
        handle.write("cluster\tx_um\ty_um\tmaster\tkind\tclock\tcells\tused\tleft\n")
        for (cluster, master, kind, clock), (cells, used) in sorted(groups.items()):
            x, y = ("%.1f" % value for value in centres[cluster]) if cluster in centres else ("-", "-")
            handle.write("%s\t%s\t%s\t%s\t%s\t%s\t%d\t%d\t%d\n" % (
                cluster, x, y, master, kind, clock, cells, used, cells - used))

    cells = sum(group[0] for group in groups.values())
    used = sum(group[1] for group in groups.values())
    summary.write("\nused in the ECO: %d of %d spare cells, %d left\n" % (used, cells, cells - used))
    for title, key in (("cell type", lambda item: item[1]), ("kind", lambda item: item[2]),
                       ("cluster", lambda item: item[0])):
        table = {}
        for group, (count, taken) in groups.items():
            entry = table.setdefault(key(group), [0, 0])
            entry[0] += count
            entry[1] += taken
        summary.write("\n%s\tcells\tused\tleft\n" % title)
        for name, (count, taken) in sorted(table.items()):
            if title != "cluster" or taken:
                summary.write("%s\t%d\t%d\t%d\n" % (name, count, taken, count - taken))
    untouched = len({group[0] for group in groups} - {group[0] for group, counts in groups.items() if counts[1]})
    summary.write("clusters with no spare used: %d\n" % untouched)


def check(arguments):
    report = Report()
    try:
        masters = read_lefs(arguments.lef)
        spares = read_spares(arguments.spares)
        chains, members = read_chains(arguments.chains)
        if arguments.used:
            read_used(report, arguments.used, spares, read_edits(arguments.edits))
        design = read_def(arguments.def_file)
        netlist = Netlist(design, masters)
        present = check_placement(report, spares, design, masters)
        tie_nets = check_ties(report, present, netlist)
        check_gates(report, present, netlist, tie_nets)
        check_registers(report, present, netlist, tie_nets, chains, members)
        results = check_distance(report, present, design, masters, members, arguments.max_distance)
    except Stop as error:
        report.fail("read", str(error))
        final = "FAIL spares: the check cannot go on"
        print(final)

        # Tables of an earlier run must not stand beside this verdict.
        if arguments.out:
            os.makedirs(arguments.out, exist_ok=True)
            for name in ("spares.tsv", "units.tsv", "left.tsv"):
                if os.path.exists(os.path.join(arguments.out, name)):
                    os.remove(os.path.join(arguments.out, name))
            with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
                handle.write("\n".join(report.lines + [final]) + "\n")
        return 1

    worst = max(results.items(), key=lambda item: item[1]["worst"], default=None)
    figure = "no distance"
    if worst:
        figure = "worst distance %.1f um (%s %s), limit %.1f um" % (
            worst[1]["worst"], worst[0][0], worst[0][1], arguments.max_distance)
    clusters = len({spare["cluster"] for spare in present.values()})
    cells = "%d cells in %d clusters" % (len(present), clusters)
    if arguments.used:
        used = sum(bool(spare["used"]) for spare in present.values())
        cells += ", %d used, %d left" % (used, len(present) - used)
    if report.misses:
        final = "FAIL spares %d misses, %s, %s" % (report.misses, cells, figure)
    else:
        final = "PASS spares %s, %s" % (cells, figure)
    if arguments.out:
        count, clusters, area = write_outputs(arguments.out, present, spares, design, masters, results, report, final,
                                              bool(arguments.used))
        print("spare cells: %d in %d clusters, %.2f um2, report in %s" % (count, clusters, area, arguments.out))
    print(final)
    return 1 if report.misses else 0


# SELF-TEST
class Source:
    # The good DEF as lines, with the line of every component and the lines of every net statement.
    def __init__(self, path):
        self.lines = open(path).read().splitlines(keepends=True)
        self.components = {}
        self.nets = {}
        self.count_line = {}
        section = None
        current = None
        for index, line in enumerate(self.lines):
            stripped = line.strip()
            if stripped.startswith(("COMPONENTS ", "NETS ")):
                section = stripped.split()[0]
                self.count_line[section] = index
            elif stripped.startswith("END "):
                section = None
            elif section == "COMPONENTS" and stripped.startswith("- "):
                self.components[plain(stripped.split()[1])] = index
            elif section == "NETS" and stripped.startswith("- "):
                current = plain(stripped.split()[1])
                self.nets[current] = [index]
            elif section == "NETS" and current:
                self.nets[current].append(index)

    def copy(self):
        return list(self.lines)


def remove_terminal(lines, source, net, instance, pin):
    pattern = re.compile(r"\( %s %s \) ?" % (re.escape(instance), re.escape(pin)))
    for index in source.nets[net]:
        if pattern.search(lines[index]):
            lines[index] = pattern.sub("", lines[index], count=1)
            return
    raise Stop("self-test: no terminal %s %s on net %s" % (instance, pin, net))


def add_terminal(lines, source, net, instance, pin):
    index = source.nets[net][0]
    raw = lines[index].split()[1]
    head = "- %s " % raw
    if head not in lines[index]:
        raise Stop("self-test: cannot add to net %s" % net)
    lines[index] = lines[index].replace(head, "%s( %s %s ) " % (head, instance, pin), 1)


def move_component(lines, source, instance, x=None, y=None, master=None):
    index = source.components[instance]
    found = re.match(r"^(\s*- \S+ )(\S+)(.*\( )(-?\d+) (-?\d+)( \).*)$", lines[index], re.S)
    if not found:
        raise Stop("self-test: cannot edit component %s" % instance)
    head, old_master, middle, old_x, old_y, tail = found.groups()
    x = int(old_x) if x is None else x
    y = int(old_y) if y is None else y
    lines[index] = "%s%s%s%d %d%s" % (head, master or old_master, middle, x, y, tail)


def set_count(lines, source, section, change):
    index = source.count_line[section]
    count = int(lines[index].split()[1])
    lines[index] = "%s %d ;\n" % (section, count + change)


def selftest(arguments):
    masters = read_lefs(arguments.lef)
    spares = read_spares(arguments.spares)
    chains, members = read_chains(arguments.chains)
    design = read_def(arguments.def_file)
    netlist = Netlist(design, masters)
    source = Source(arguments.def_file)
    units = design["units"]
    components = design["components"]
    chain_lines = open(arguments.chains).read().splitlines(keepends=True)
    spare_lines = open(arguments.spares).read().splitlines(keepends=True)

    # VICTIMS
    # Gates and registers come from the last cluster, away from the write-data gates of the APB cluster.
    last = max(spare["cluster"] for spare in spares.values())
    gates = [name for name, spare in spares.items()
             if spare["kind"] == "gate" and spare["cluster"] == last and not PWDATA.match(name)]
    registers = [name for name, spare in spares.items()
                 if spare["kind"] == "register" and spare["cluster"] == last and spare["clock"] == "clk"]
    pwdata = [name for name in spares if PWDATA.match(name)]
    if len(gates) < 4 or not registers or len(pwdata) < 2:
        raise Stop("self-test: the spare list holds too few gates, registers or write-data gates")
    gate, removed = gates[0], gates[1]
    register = registers[0]
    gate_master = masters[spares[gate]["master"]]
    gate_input = next(pin for pin, direction in gate_master["pins"].items() if direction == "INPUT")
    gate_output = next(pin for pin, direction in gate_master["pins"].items() if direction == "OUTPUT")
    removed_output = next(pin for pin, direction in masters[spares[removed]["master"]]["pins"].items()
                          if direction == "OUTPUT")
    tie = tie_net_of(netlist, "spare_%s_tie" % spares[gate]["cluster"])
    register_tie = tie_net_of(netlist, "spare_%s_tie" % spares[register]["cluster"])
    if tie is None or register_tie is None:
        raise Stop("self-test: the tie cell of cluster %s drives no net" % spares[gate]["cluster"])
    other = next(name for name, terminals in design["nets"].items()
                 if len(terminals) > 1 and name not in design["ports"]
                 and not any(instance.startswith("spare_") for instance, pin in terminals))

    # The gate is resized to the nearest area among the masters of its function and threshold.
    original = spares[gate]["master"]
    stem, suffix = original.split("x")[0], original.split("_", 1)[1]
    area = gate_master["size"][0] * gate_master["size"][1]
    resized = sorted((abs(master["size"][0] * master["size"][1] - area), other_name)
                     for other_name, master in masters.items()
                     if other_name != original and other_name.split("x")[0] == stem
                     and other_name.endswith("_" + suffix) and master["pins"] == gate_master["pins"])
    if not resized:
        raise Stop("self-test: no other master for %s" % original)
    resized = resized[0][1]

    x, y = components[gate]["location"]
    step = next(segment[2] for segment in design["rows"][y] if segment[0] <= x < segment[1])

    gated = next((name for name, component in components.items() if component["master"].startswith("ICG")
                  and netlist.net_of(name, "GCLK")), None)
    if gated is None:
        raise Stop("self-test: the DEF holds no clock gate with a GCLK net")

    control = next((name for name, component in components.items() if component["master"].startswith("SDFH")
                    and name in members and any(name.startswith(prefix + ".") for unit, prefix in UNITS)), None)
    if control is None:
        raise Stop("self-test: no control register in a chain")
    far_y = max(components[name]["location"][1] for name in spares if name in components) + 100 * units

    first, second = pwdata[0], pwdata[1]
    first_net, second_net = netlist.net_of(first, "A1"), netlist.net_of(second, "A1")

    # CASES
    def case_moved(lines):
        move_component(lines, source, gate, x=x + step)

    def case_master(lines):
        move_component(lines, source, gate, master=resized)

    def case_removed(lines):
        del_index = source.components[removed]
        for pin, net in design["pins"].get(removed, {}).items():
            remove_terminal(lines, source, net, removed, pin)
        lines[del_index] = ""
        set_count(lines, source, "COMPONENTS", -1)

    def case_unlisted(lines):
        index = source.components[gate]
        lines[index] = lines[index] + lines[index].replace("- %s " % gate, "- %s_extra " % gate, 1)
        set_count(lines, source, "COMPONENTS", 1)

    def case_output(lines):
        add_terminal(lines, source, other, gate, gate_output)

    def case_input(lines):
        remove_terminal(lines, source, tie, gate, gate_input)
        add_terminal(lines, source, other, gate, gate_input)

    def case_pwdata(lines):
        remove_terminal(lines, source, first_net, first, "A1")
        add_terminal(lines, source, second_net, first, "A1")

    def case_data(lines):
        remove_terminal(lines, source, register_tie, register, "D")
        add_terminal(lines, source, other, register, "D")

    def case_tie(lines):
        add_terminal(lines, source, tie, removed, removed_output)

    def case_enable(lines):
        remove_terminal(lines, source, netlist.net_of(register, "SE"), register, "SE")

    def case_gated(lines):
        remove_terminal(lines, source, netlist.net_of(register, "CLK"), register, "CLK")
        add_terminal(lines, source, netlist.net_of(gated, "GCLK"), register, "CLK")

    def case_distance(lines):
        move_component(lines, source, control, y=far_y)

    def case_cut(lines):
        del lines[len(lines) // 2:]

    def without(lines, member):
        fields = next(line.rstrip("\n").split("\t") for line in lines if line.rstrip("\n").endswith("\t" + member))
        chain, position = fields[0], int(fields[4])
        kept = []
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[-1] == member:
                continue
            if fields[0] == chain and int(fields[4]) > position:
                fields[4] = str(int(fields[4]) - 1)
            kept.append("\t".join(fields) + "\n")
        return kept

    dropped = without(chain_lines, register)

    # ECO CASES
    # One spare gate of the last cluster drives the D input of a spare register there, which is renamed
    # as an ECO names the register that it takes.
    eco_gate, idle_gate = gates[2], gates[3]
    eco_name = "eco_selftest_q"
    eco_net = "eco_selftest_net"
    eco_pins = masters[spares[eco_gate]["master"]]["pins"]
    eco_input = next(pin for pin, direction in eco_pins.items() if direction == "INPUT")
    eco_output = next(pin for pin, direction in eco_pins.items() if direction == "OUTPUT")

    def rename(lines, old, new, moved):
        for pin, net in design["pins"].get(old, {}).items():
            if pin in moved:
                continue
            terminal = "( %s %s )" % (old, pin)
            index = next((index for index in source.nets[net] if terminal in lines[index]), None)
            if index is None:
                raise Stop("self-test: no terminal %s %s on net %s" % (old, pin, net))
            lines[index] = lines[index].replace(terminal, "( %s %s )" % (new, pin), 1)
        index = source.components[old]
        lines[index] = lines[index].replace("- %s " % old, "- %s " % new, 1)

    def case_eco(lines, data=True):
        remove_terminal(lines, source, tie, eco_gate, eco_input)
        add_terminal(lines, source, other, eco_gate, eco_input)
        if data:
            remove_terminal(lines, source, register_tie, register, "D")
        rename(lines, register, eco_name, ["D"] if data else [])
        loads = "( %s D ) " % eco_name if data else ""
        index = source.count_line["NETS"]
        count = int(lines[index].split()[1])
        lines[index] = "NETS %d ;\n    - %s ( %s %s ) %s+ USE SIGNAL ;\n" % (
            count + 1, eco_net, eco_gate, eco_output, loads)

    def case_eco_unused(lines):
        case_eco(lines)
        case_input(lines)

    def used_row(instance, function):
        spare = spares[instance]
        return "%s\t%s\t%s\t%s\t%.3f\t%.3f\n" % (
            (spare["cluster"], instance, spare["master"].split("_ASAP7")[0], function) + spare["location"])

    def function_of(instance):
        return spares[instance]["master"].split("x")[0]

    eco_chains = [line.replace("\t%s\n" % register, "\t%s\n" % eco_name) for line in chain_lines]
    used = ["\t".join(USED_HEADER) + "\n", used_row(eco_gate, function_of(eco_gate)),
            used_row(register, "register " + eco_name)]
    edits = ["\t".join(EDIT_HEADER) + "\n", "rename\t%s\t-\t%s\n" % (register, eco_name),
             "connect\t%s\t%s\t%s\n" % (eco_gate, eco_input, other),
             "connect\t%s\t%s\t%s\n" % (eco_gate, eco_output, eco_net),
             "connect\t%s\tD\t%s\n" % (eco_name, eco_net)]
    eco = (used, edits)
    stranger = "spare_%s_selftest" % last
    unknown = (used + [used_row(eco_gate, "AND2").replace("\t%s\t" % eco_gate, "\t%s\t" % stranger)], edits)
    idle = (used + [used_row(idle_gate, function_of(idle_gate))], edits)

    cases = [
        ("good", None, None, None, None),
        ("moved", case_moved, None, None, r"^FAIL location %s at " % gate),
        ("master", case_master, None, None, r"^FAIL master %s is a %s" % (gate, resized)),
        ("removed", case_removed, None, None, r"^FAIL missing %s " % removed),
        ("unlisted", case_unlisted, None, None, r"^FAIL unlisted %s_extra " % gate),
        ("output", case_output, None, None, r"^FAIL output %s %s is on net" % (gate, gate_output)),
        ("input", case_input, None, None, r"^FAIL input %s %s is on net" % (gate, gate_input)),
        ("pwdata", case_pwdata, None, None, r"^FAIL pwdata %s A1 " % first),
        ("data", case_data, None, None, r"^FAIL register %s D is on net" % register),
        ("tie", case_tie, None, None, r"^FAIL tie net %s of \S+ is also driven by %s " % (tie, removed)),
        ("enable", case_enable, None, None, r"^FAIL register %s SE is not connected" % register),
        ("chains", None, None, dropped, r"^FAIL chain %s is not in the chains file" % register),
        ("gated", case_gated, None, None, r"^FAIL clock %s CLK passes clock gate %s" % (register, re.escape(gated))),
        ("distance", case_distance, None, None,
         r"^FAIL distance \w+ %s: .* at %s," % (members[control][1], re.escape(control))),
        ("cut", case_cut, None, None, r"^FAIL read .*(no complete|ends its|unparsed)"),
        ("empty", None, spare_lines[:1], None, r"^FAIL read .* lists no spare"),
    ]
    cases = [case + (None,) for case in cases] + [
        ("eco_good", case_eco, None, eco_chains, None, eco),
        ("eco_old_name", None, None, eco_chains,
         r"^FAIL rename %s is still in the DEF under its old name" % register, eco),
        ("eco_unknown", case_eco, None, eco_chains, r"^FAIL used .* names %s, which is no spare" % stranger, unknown),
        ("eco_chains", case_eco, None, without(eco_chains, eco_name),
         r"^FAIL chain %s is not in the chains file" % eco_name, eco),
        ("eco_idle", case_eco, None, eco_chains, r"^FAIL used %s %s is open" % (idle_gate, eco_output), idle),
        ("eco_data", lambda lines: case_eco(lines, data=False), None, eco_chains,
         r"^FAIL used %s D is still on tie net" % eco_name, eco),
        ("eco_unused", case_eco_unused, None, eco_chains, r"^FAIL input %s %s is on net" % (gate, gate_input), eco),
    ]

    failures = 0
    os.makedirs(arguments.out, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=arguments.out) as work:
        for name, edit, spare_text, chain_text, pattern, eco_text in cases:
            def_file, spare_file, chain_file = arguments.def_file, arguments.spares, arguments.chains
            if edit:
                lines = source.copy()
                edit(lines)
                def_file = os.path.join(work, "%s.def" % name)
                open(def_file, "w").writelines(lines)
            if spare_text is not None:
                spare_file = os.path.join(work, "%s.spares.tsv" % name)
                open(spare_file, "w").writelines(spare_text)
            if chain_text is not None:
                chain_file = os.path.join(work, "%s.chains" % name)
                open(chain_file, "w").writelines(chain_text)
            command = [sys.executable, os.path.abspath(__file__), def_file, spare_file, chain_file,
                       "--lef"] + arguments.lef + ["--max-distance", str(arguments.max_distance),
                                                   "--out", os.path.join(arguments.out, name)]
            if eco_text is not None:
                for option, text in zip(("--used", "--edits"), eco_text):
                    option_file = os.path.join(work, "%s.%s.tsv" % (name, option[2:]))
                    open(option_file, "w").writelines(text)
                    command += [option, option_file]
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            with open(os.path.join(arguments.out, "%s.log" % name), "w") as log:
                log.write(result.stdout)
            lines = result.stdout.splitlines()
            last = lines[-1] if lines else ""
            if pattern is None:
                ok = result.returncode == 0 and last.startswith("PASS spares")
                print("%s %s: %s" % ("PASS" if ok else "FAIL", name, last))
            else:
                hits = [line for line in lines if re.search(pattern, line)]
                ok = result.returncode == 1 and last.startswith("FAIL spares") and hits
                if ok:
                    print("PASS %s failed, as it must: %s" % (name, hits[0]))
                elif result.returncode == 0:
                    print("FAIL %s passed: %s" % (name, last))
                else:
                    print("FAIL %s failed, but not on %s (exit %d): %s" % (name, pattern, result.returncode, last))
            if def_file != arguments.def_file:
                os.remove(def_file)
            failures += not ok
    if failures:
        print("spare-report-selftest FAIL: %d of %d cases, logs in %s" % (failures, len(cases), arguments.out))
        return 1
    print("spare-report-selftest PASS: %d cases, logs in %s" % (len(cases), arguments.out))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spares", help="spares.tsv of the placement stage")
    parser.add_argument("chains", help="chains file of the placement stage")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for sizes and pin directions")
    parser.add_argument("--max-distance", type=float, required=True,
                        help="um, Manhattan, from a control register to the nearest spare register of its clock")
    parser.add_argument("--out", help="report folder")
    parser.add_argument("--used", help="spares_used.tsv of an ECO on this base")
    parser.add_argument("--edits", help="edits.tsv of the same ECO, for the renamed spares")
    parser.add_argument("--selftest", action="store_true",
                        help="build bad copies of the inputs and require each to fail")
    arguments = parser.parse_args()
    if bool(arguments.used) != bool(arguments.edits):
        parser.error("--used and --edits go together")
    if arguments.selftest and arguments.used:
        parser.error("the self-test builds its own ECO from the placed inputs, so it takes no --used")
    if arguments.selftest:
        if not arguments.out:
            parser.error("--selftest needs --out")
        try:
            sys.exit(selftest(arguments))
        except (Stop, OSError, StopIteration, KeyError) as error:
            print("spare-report-selftest FAIL: %s" % (error or type(error).__name__))
            sys.exit(1)
    sys.exit(check(arguments))


if __name__ == "__main__":
    main()
