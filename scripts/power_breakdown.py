#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib

from rst_table import table

TOLERANCE = 0.005                 # against the report's power_mw
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

CLASSES = [
    "clock tree",
    "clock gates",
    "sequential",
    "combinational",
    "hold buffers",
    "repair buffers and remapped gates",
    "port and scan buffers",
    "spare cells",
    "fill, decap, tap and tie",
    "SRAM macros, Liberty",
    "SRAM macros, added at full access",
]

PHYSICAL_CELLS = ("FILLER", "DECAP", "TAPCELL", "TIEHI", "TIELO")
SEQUENTIAL_CELLS = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")
CLOCK_NAMES = ("clkbuf_", "clk_")
HOLD_NAMES = ("hold",)
REPAIR_NAMES = ("rebuffer", "remap", "load_slew", "split", "wire", "max_")
PORT_NAMES = ("input", "output", "scan_")


class BreakdownError(Exception):
    pass


def classify(name, cell, macros):
    if cell in macros:
        return "SRAM macros, Liberty"
    if name.startswith("spare_"):
        return "spare cells"
    if cell.startswith(PHYSICAL_CELLS):
        return "fill, decap, tap and tie"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(SEQUENTIAL_CELLS):
        return "sequential"
    if "." not in name:
        if name.startswith(CLOCK_NAMES):
            return "clock tree"
        if name.startswith(HOLD_NAMES):
            return "hold buffers"
        if name.startswith(REPAIR_NAMES):
            return "repair buffers and remapped gates"
        if name.startswith(PORT_NAMES):
            return "port and scan buffers"
    return "combinational"


def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    prefix = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", name)
    return "top: %s" % (prefix.group(0) if prefix else "unnamed")


def read_instances(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise BreakdownError("cannot read %s (%s)" % (path, error))
    instances = []
    seen = set()
    with handle:
        text = handle.read()
    if not text:
        raise BreakdownError("%s is empty" % path)
    if not text.endswith("\n"):
        raise BreakdownError("%s ends inside a line, so it is cut short" % path)
    lines = text.split("\n")[:-1]
    if lines[0].split("\t") != HEADER:
        raise BreakdownError("%s: header is not %s" % (path, " ".join(HEADER)))
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError()
            internal, switching, leakage, total = (float(value) for value in fields[2:])
            if not all(math.isfinite(value) and value >= 0 for value in (internal, switching, leakage, total)):
                raise ValueError()
        except ValueError:
            raise BreakdownError("%s:%d: cannot read '%s'" % (path, number, line))
        if abs(internal + switching + leakage - total) > 1e-6 * max(total, 1e-12) + 1e-15:
            raise BreakdownError("%s:%d: %s parts do not add up to its total" % (path, number, fields[0]))
        if fields[0] in seen:
            raise BreakdownError("%s:%d: %s is listed twice" % (path, number, fields[0]))
        seen.add(fields[0])
        instances.append((fields[0], fields[1], internal, switching, leakage, total))
    if not instances:
        raise BreakdownError("%s lists no instance" % path)
    return instances


def read_figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise BreakdownError("cannot read %s (%s)" % (path, error))
    figures = report.get("figures")
    if not isinstance(figures, dict) or not isinstance(figures.get("power_mw"), (int, float)):
        raise BreakdownError("%s has no figures.power_mw" % path)
    if figures["power_mw"] <= 0:
        raise BreakdownError("%s gives power_mw %s" % (path, figures["power_mw"]))
    return figures


def read_macro_power(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise BreakdownError("cannot read %s (%s)" % (path, error))
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not macro_mw:
        raise BreakdownError("%s has no [power] macro_mw" % path)
    for cell, value in macro_mw.items():
        if not isinstance(value, (int, float)) or value < 0:
            raise BreakdownError("%s: macro_mw.%s is %s" % (path, cell, value))
    return macro_mw


def mw(watts):
    return "%.3f" % (watts * 1e3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("--limits", required=True, help="targets with [power] macro_mw")
    arguments = parser.parse_args()

    try:
        instances = read_instances("%s/power/instances.tsv" % arguments.signoff_dir)
        figures = read_figures("%s/report.json" % arguments.signoff_dir)
        macro_mw = read_macro_power(arguments.limits)
        used = {cell for _, cell, *_ in instances}
        for cell in macro_mw:
            if cell not in used:
                raise BreakdownError("macro_mw names %s, which no instance uses" % cell)

        # BY CLASS
        classes = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}
        units = {}
        macro_cells = {}
        for name, cell, internal, switching, leakage, total in instances:
            added = macro_mw.get(cell, 0.0) * 1e-3
            entry = classes[classify(name, cell, macro_mw)]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += total
            if cell in macro_mw:
                extra = classes["SRAM macros, added at full access"]
                extra[0] += 1
                extra[4] += added
                group = macro_cells.setdefault(cell, [0, 0.0, 0.0, 0.0])
                group[0] += 1
                group[1] += internal + switching
                group[2] += leakage
                group[3] += added
            unit = units.setdefault(unit_of(name), [0, 0.0, 0.0, 0.0, 0.0])
            unit[0] += 1
            unit[1] += internal + switching
            unit[2] += leakage
            unit[3] += added
            unit[4] += total + added

        grand = sum(entry[4] for entry in classes.values())
        reported = figures["power_mw"] * 1e-3
        if grand <= 0:
            raise BreakdownError("the instances draw no power")
    except BreakdownError as error:
        print("power_breakdown FAIL: %s" % error)
        return 1

    print("Power by class")
    print("--------------")
    print()
    rows = []
    for name in CLASSES:
        count, internal, switching, leakage, total = classes[name]
        parts = [mw(internal), mw(switching), mw(leakage)] if name != CLASSES[-1] else ["", "", ""]
        rows.append([name, count] + parts + [mw(total), "%.1f" % (100 * total / grand)])
    rows.append(["total", sum(entry[0] for entry in classes.values()) - classes[CLASSES[-1]][0],
                 mw(sum(entry[1] for entry in classes.values())), mw(sum(entry[2] for entry in classes.values())),
                 mw(sum(entry[3] for entry in classes.values())), mw(grand), "100.0"])
    print(table(["class", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)", "share (%)"],
                rows))
    print()
    print("The added row is macro_mw of each macro cell, charged once for each instance on top of its own "
          "Liberty power.")
    print()

    print("SRAM macros")
    print("-----------")
    print()
    rows = []
    for cell, (count, dynamic, leakage, added) in sorted(macro_cells.items()):
        rows.append([cell, count, mw(dynamic / count), mw(leakage / count), mw(added / count),
                     mw((dynamic + leakage + added) / count), mw(dynamic + leakage + added)])
    print(table(["cell", "instances", "dynamic each (mW)", "leakage each (mW)", "added each (mW)",
                 "total each (mW)", "all (mW)"], rows))
    print()

    print("Power by unit")
    print("-------------")
    print()
    rows = []
    for unit, (count, dynamic, leakage, added, total) in sorted(units.items(), key=lambda item: -item[1][4]):
        rows.append([unit, count, mw(dynamic), mw(leakage), mw(added), mw(total), "%.1f" % (100 * total / grand)])
    rows.append(["total", len(instances), mw(sum(unit[1] for unit in units.values())),
                 mw(sum(unit[2] for unit in units.values())), mw(sum(unit[3] for unit in units.values())),
                 mw(grand), "100.0"])
    print(table(["unit", "cells", "dynamic (mW)", "leakage (mW)", "macro added (mW)", "total (mW)", "share (%)"],
                rows))
    print()

    print("Against the report")
    print("------------------")
    print()
    sram = classes["SRAM macros, Liberty"][4] + classes["SRAM macros, added at full access"][4]
    pairs = [("power_mw", grand),
             ("macro_power_mw", sram),
             ("clock_power_mw", classes["clock tree"][4] + classes["clock gates"][4]),
             ("sequential_power_mw", classes["sequential"][4]),
             ("combinational_power_mw", sum(classes[name][4] for name in CLASSES[3:8])),
             ("leakage_power_mw", sum(entry[3] for entry in classes.values()))]
    rows = []
    for key, ours in pairs:
        theirs = figures.get(key)
        rows.append([key, "%.3f" % theirs if isinstance(theirs, (int, float)) else "absent", mw(ours)])
    print(table(["figure", "report (mW)", "breakdown (mW)"], rows))
    print()
    print("The breakdown's clock figure is the clock tree and its gates, and its combinational figure is every "
          "other logic cell, buffers included.")
    print()

    difference = (grand - reported) / reported
    if abs(difference) > TOLERANCE:
        print("power_breakdown FAIL: the classes add up to %.3f mW against power_mw %.3f mW (%+.2f %%, "
              "more than %.1f %%)" % (grand * 1e3, reported * 1e3, 100 * difference, 100 * TOLERANCE))
        return 1
    print("power_breakdown PASS: %.3f mW against power_mw %.3f mW (%+.3f %%)" % (
        grand * 1e3, reported * 1e3, 100 * difference))
    return 0


if __name__ == "__main__":
    sys.exit(main())
