#!/usr/bin/env python3
import argparse
import os
import re
import sys

HEADER = ["chain", "clock", "scan_in", "scan_out", "position", "instance"]
LOCKUP_HEADER = ["chain", "after_position", "instance", "clock_net"]
CLOCKS = ("clk", "pclk")
LOCKUP_MASTER = re.compile(r"DLL")
OUTPUT_PINS = ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L")
PASSING = re.compile(r"(BUF|HB|INV|CKINV)")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print("scan chains FAIL: " + message)
    sys.exit(1)


def read_chains(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error))
    if not lines or lines[0].split("\t") != HEADER:
        fail("%s does not start with the header line" % path)

    chains = {}
    instances = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[0].isdigit() or not fields[4].isdigit():
            fail("%s line %d cannot be parsed: %r" % (path, number, line))
        chain, clock, scan_in, scan_out, position, instance = fields
        chain = int(chain)
        if clock not in CLOCKS:
            fail("%s line %d has unknown clock %s" % (path, number, clock))
        if scan_in != "scan_in[%d]" % chain or scan_out != "scan_out[%d]" % chain:
            fail("%s line %d puts chain %d on %s and %s" % (path, number, chain, scan_in, scan_out))
        if instance in instances:
            fail("%s line %d repeats instance %s" % (path, number, instance))
        instances.add(instance)
        entry = chains.setdefault(chain, {"clock": clock, "positions": [], "instances": []})
        if entry["clock"] != clock:
            fail("%s line %d moves chain %d to clock %s" % (path, number, chain, clock))
        entry["positions"].append(int(position))
        entry["instances"].append(instance)

    if not chains:
        fail("%s lists no scan flop" % path)
    if sorted(chains) != list(range(len(chains))):
        fail("chain numbers %s are not 0 to %d" % (sorted(chains), len(chains) - 1))
    for chain, entry in chains.items():
        if sorted(entry["positions"]) != list(range(len(entry["positions"]))):
            fail("chain %d positions are not 0 to %d without gaps" % (chain, len(entry["positions"]) - 1))
    return chains, instances


# A lockup latch sits on the link from the register at after_position to the
# next one. It is not a stage, so it changes neither length nor parity.
def read_lockups(path, chains, instances):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error))
    if not lines or lines[0].split("\t") != LOCKUP_HEADER:
        fail("%s does not start with the header line" % path)

    counts = {chain: 0 for chain in chains}
    names = set()
    links = set()
    lockups = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(LOCKUP_HEADER) or not fields[0].isdigit() or not fields[1].isdigit() \
                or not fields[2] or not fields[3]:
            fail("%s line %d cannot be parsed: %r" % (path, number, line))
        chain, after, instance = int(fields[0]), int(fields[1]), fields[2]
        if chain not in chains:
            fail("%s line %d names chain %d, which the chains file does not hold" % (path, number, chain))
        length = len(chains[chain]["positions"])
        if after >= length - 1:
            fail("%s line %d puts %s after position %d of chain %d, which has positions 0 to %d" % (
                path, number, instance, after, chain, length - 1))
        if instance in instances:
            fail("%s line %d names %s, which is a stage of the chains file" % (path, number, instance))
        if instance in names:
            fail("%s line %d repeats instance %s" % (path, number, instance))
        if (chain, after) in links:
            fail("%s line %d is a second latch after position %d of chain %d" % (path, number, after, chain))
        names.add(instance)
        links.add((chain, after))
        counts[chain] += 1
        lockups.append((chain, after, instance))
    return counts, lockups


# Each cell of a netlist from the layout flow, by instance, with its master
# and its nets by pin.
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error))
    cells = {}
    for master, name, body in CELL.findall(text):
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        if pins:
            cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail("%s holds no cell" % path)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return cells, drivers


# Walks up from a net through buffers and inverters to the first other
# driver, or to the net itself where nothing drives it (a port).
def source(net, cells, drivers):
    inversions = 0
    while net in drivers:
        name, pin = drivers[net]
        master, pins = cells[name]
        if not PASSING.match(master) or "A" not in pins:
            return name, pin, inversions
        inversions += master.startswith(("INV", "CKINV"))
        net = pins["A"]
    return net, None, inversions


# Each latch must be a DLL between the QN of the register at after_position
# and the SI of the next, with its clock from the launching register's
# source (a clock gate, or the port through the tree), and every DLL of the
# netlist must be listed.
def check_lockups(path, chains, lockups, cells, drivers):
    stages = {}
    for chain, entry in chains.items():
        for position, instance in zip(entry["positions"], entry["instances"]):
            stages[(chain, position)] = instance

    def pins_of(instance):
        if instance not in cells:
            fail("%s: %s is not in the netlist" % (path, instance))
        return cells[instance][1]

    for chain, after, instance in lockups:
        launch = stages[(chain, after)]
        capture = stages[(chain, after + 1)]
        latch, launching, capturing = pins_of(instance), pins_of(launch), pins_of(capture)
        master = cells[instance][0]
        if not LOCKUP_MASTER.match(master):
            fail("%s: latch %s after position %d of chain %d is %s, not a DLL" % (
                path, instance, after, chain, master))
        found = source(latch.get("D", ""), cells, drivers)
        if found[:2] != (launch, "QN") or found[2] % 2:
            fail("%s: %s D comes from %s %s with %d inversions, not %s QN" % (
                path, instance, found[0], found[1], found[2], launch))
        found = source(capturing.get("SI", ""), cells, drivers)
        if found[:2] != (instance, "Q") or found[2] % 2:
            fail("%s: %s SI comes from %s %s with %d inversions, not %s Q" % (
                path, capture, found[0], found[1], found[2], instance))
        latch_clock = " ".join(filter(None, source(latch.get("CLK", ""), cells, drivers)[:2]))
        launch_clock = " ".join(filter(None, source(launching.get("CLK", ""), cells, drivers)[:2]))
        if latch_clock != launch_clock:
            fail("%s: %s is clocked from %s, its launching register %s from %s" % (
                path, instance, latch_clock, launch, launch_clock))

    listed = {instance for chain, after, instance in lockups}
    for name, (master, pins) in cells.items():
        if LOCKUP_MASTER.match(master) and name not in listed:
            fail("%s: latch %s is in no row of the lockups file" % (path, name))


def sv_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("include")
    parser.add_argument("--lockups", help="lockup latches of the chains, checked and counted")
    parser.add_argument("--netlist", help="netlist in which each listed latch is checked")
    arguments = parser.parse_args()
    if arguments.netlist and not arguments.lockups:
        parser.error("--netlist needs --lockups")

    chains, instances = read_chains(arguments.chains)
    counts = None
    if arguments.lockups:
        counts, rows = read_lockups(arguments.lockups, chains, instances)
        if arguments.netlist:
            check_lockups(arguments.netlist, chains, rows, *read_netlist(arguments.netlist))
    count = len(chains)
    lengths = [len(chains[chain]["positions"]) for chain in range(count)]

    # Every stage is an SDFH, which drives only QN, so a chain inverts once
    # per flop and its parity is that of its length.
    inverts = [length % 2 for length in lengths]
    on_pclk = [int(chains[chain]["clock"] == "pclk") for chain in range(count)]

    text = [
        "// Generated by scripts/scan_chains.py from %s, do not edit." % os.path.basename(arguments.chains),
        "localparam int CHAIN_COUNT = %d;" % count,
        "localparam int LONGEST_CHAIN = %d;" % max(lengths),
        "localparam int CHAIN_LENGTH [CHAIN_COUNT] = %s;" % sv_list(lengths),
        "localparam bit CHAIN_INVERTS [CHAIN_COUNT] = %s;" % sv_list(inverts),
        "localparam bit CHAIN_ON_PCLK [CHAIN_COUNT] = %s;" % sv_list(on_pclk),
        "",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.include)), exist_ok=True)
    with open(arguments.include, "w") as include:
        include.write("\n".join(text))

    for chain in range(count):
        line = "chain %d  %-4s  length %4d  inverts %d" % (
            chain, chains[chain]["clock"], lengths[chain], inverts[chain])
        if counts is not None:
            line += "  lockups %d" % counts[chain]
        print(line)


if __name__ == "__main__":
    main()
