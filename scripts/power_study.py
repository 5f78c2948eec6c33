#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys

from power_breakdown import BreakdownError, read_figures, read_instances, read_macro_power
from rst_table import table

TOLERANCE = 0.005                 # class totals and report figures against the report
SESSION_GAP = 0.05                # the own session's register power against the table
GENERATOR = "scripts/power_study.py"

TREE = "clock tree"
DELAY = "clock delay buffers"
REGISTER_GATES = "clock gates, registers"
SRAM_GATES = "clock gates, SRAMs"
CLOCK_PINS = "register clock pins"
REGISTER_DATA = "register data"
SYNTHESIS = "synthesis logic"
RESIZED = "synthesis logic resized by repair"
SETUP = "setup repair buffers and gates"
SLEW = "slew repair buffers"
HOLD = "hold buffers"
PORTS = "port and scan buffers"
SPARES = "spare cells"
PHYSICAL = "tap, tie and fill"
UNCLASSIFIED = "unclassified"
CLASSES = [TREE, DELAY, REGISTER_GATES, SRAM_GATES, CLOCK_PINS, REGISTER_DATA, SYNTHESIS, RESIZED, SETUP,
           SLEW, HOLD, PORTS, SPARES, PHYSICAL, UNCLASSIFIED]
CLOCK_CLASSES = [TREE, DELAY, REGISTER_GATES, SRAM_GATES]

PHYSICAL_CELLS = ("FILLER", "DECAP", "TAPCELL", "TIEHI", "TIELO")
SEQUENTIAL_CELLS = ("DFF", "SDF", "DHL", "DLL")

# Names that the flow's own scripts and the repair commands give to the cells they add, first match wins.
FLOW_NAMES = [
    ("clk_delay_", DELAY),
    ("clk_trunk_", TREE),
    ("clk_tap_", TREE),
    ("clk_sram_", TREE),
    ("clkbuf_", TREE),
    ("hold", HOLD),
    ("rebuffer", SETUP),
    ("remap", SETUP),
    ("split", SETUP),
    ("load_slew", SLEW),
    ("wire", SLEW),
    ("max_", SLEW),
    ("input", PORTS),
    ("output", PORTS),
    ("scan_en_", PORTS),
    ("scan_out_buffer_", PORTS),
    ("pwdata_buffer", PORTS),
]

VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
VT_GROUPS = ["synthesis cells", "setup repair cells", "clock tree", "hold buffers", "others", "tap, tie and fill"]

SYNTH_LINE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$")
SESSION_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w",
                  "rest_internal_w", "rest_switching_w", "rest_leakage_w", "rest_total_w"]


def read_synthesis(path, macros):
    try:
        handle = open(path)
    except OSError as error:
        raise BreakdownError("cannot read %s (%s)" % (path, error))
    cells = {}
    with handle:
        for line in handle:
            match = SYNTH_LINE.match(line)
            if not match:
                continue
            master, name = match.groups()
            if not (VT_SUFFIX.search(master) or master in macros):
                continue
            cells[name.lstrip("\\")] = master
    if not cells:
        raise BreakdownError("%s holds no instance of a kit cell" % path)
    return cells


def read_session(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise BreakdownError("cannot read %s (%s)" % (path, error))
    with handle:
        lines = handle.read().split("\n")
    if lines[-1] != "":
        raise BreakdownError("%s ends inside a line, so it is cut short" % path)
    if lines[0].split("\t") != SESSION_HEADER:
        raise BreakdownError("%s: header is not %s" % (path, " ".join(SESSION_HEADER)))
    registers = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(SESSION_HEADER):
                raise ValueError()
            values = [float(value) for value in fields[2:]]
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise ValueError()
        except ValueError:
            raise BreakdownError("%s:%d: cannot read '%s'" % (path, number, line))
        if fields[0] in registers:
            raise BreakdownError("%s:%d: %s is listed twice" % (path, number, fields[0]))
        registers[fields[0]] = (fields[1], values)
    if not registers:
        raise BreakdownError("%s lists no register" % path)
    return registers


def read_clock_group(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise BreakdownError("cannot read %s (%s)" % (path, error))
    if "SCRIPT FINISHED" not in lines:
        raise BreakdownError("%s did not finish" % path)
    groups = {"clock": set(), "sequential": set()}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in groups:
            groups[fields[1]].add(fields[2])
    for kind, names in groups.items():
        if not names:
            raise BreakdownError("%s names no instance of the %s group" % (path, kind))
    return groups


def read_spares_used(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise BreakdownError("cannot read %s (%s)" % (path, error))
    if not rows or "instance" not in rows[0]:
        raise BreakdownError("%s lists no instance column" % path)
    return {row["instance"] for row in rows}


def classify(name, cell, synthesis, macro_names):
    if name.startswith("spare_"):
        return SPARES
    if cell.startswith(PHYSICAL_CELLS):
        return PHYSICAL
    if cell.startswith("ICG"):
        if name.endswith(".u_icg") and name[:-len("u_icg")] + "u_macro" in macro_names:
            return SRAM_GATES
        return REGISTER_GATES
    if cell.startswith(SEQUENTIAL_CELLS):
        return REGISTER_DATA
    if name in synthesis:
        return SYNTHESIS if synthesis[name] == cell else RESIZED
    if "." not in name:
        for prefix, kind in FLOW_NAMES:
            if name.startswith(prefix):
                return kind
    return UNCLASSIFIED


def register_origin(name, cell, synthesis):
    source = synthesis.get(name)
    if source is None:
        return "not in synthesis"
    match = FLOP.match(source)
    twin = "SDFHx%s_ASAP7_75t_%s" % match.groups() if match else None
    return "scan twin" if cell == twin else "resized"


# Parts of the clock network by the names that flow/cts.tcl and the tree builder give
CLOCK_PARTS = [
    ("clk_trunk_", "trunk, root and taps"),
    ("clk_tap_", "trunk, root and taps"),
    ("clkbuf_leaf_", "tree builder's leaves"),
    ("clkbuf_far_", "buffers of far registers"),
    ("clkbuf_", "tree builder's branches"),
    ("clk_sram_", "SRAM clock buffers"),
]


def clock_part(name, kind):
    if kind != TREE:
        return kind
    for prefix, part in CLOCK_PARTS:
        if name.startswith(prefix):
            return part
    return "other tree cells"


def vt_group(kind, origin):
    if kind in (SYNTHESIS,) or (kind == REGISTER_DATA and origin == "scan twin"):
        return "synthesis cells"
    if kind in (SETUP, RESIZED) or (kind == REGISTER_DATA and origin == "resized"):
        return "setup repair cells"
    if kind in CLOCK_CLASSES:
        return "clock tree"
    if kind == HOLD:
        return "hold buffers"
    if kind == PHYSICAL:
        return PHYSICAL
    return "others"


def mw(watts, digits=4):
    return "%.*f" % (digits, watts * 1e3)


def percent(part, whole):
    return "%.2f" % (100.0 * part / whole) if whole else "-"


def write_tsv(path, sources, headers, rows):
    with open(path, "w") as handle:
        handle.write("# generated by %s from %s\n" % (GENERATOR, ", ".join(sources)))
        handle.write("\t".join(headers) + "\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--clocks", required=True, help="sign-off's power/clocks.log, which names its clock group")
    parser.add_argument("--limits", required=True, help="targets with [power] macro_mw")
    parser.add_argument("--synthesis", required=True, help="the synthesized netlist whose names the layout keeps")
    parser.add_argument("--session", required=True, help="registers.tsv of flow/power_study.tcl")
    parser.add_argument("--spares-used", help="spares that an ECO took")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    sources = [arguments.table, arguments.report, arguments.clocks, arguments.synthesis, arguments.session]

    failures = []
    try:
        instances = read_instances(arguments.table)
        figures = read_figures(arguments.report)
        macro_mw = read_macro_power(arguments.limits)
        groups = read_clock_group(arguments.clocks)
        synthesis = read_synthesis(arguments.synthesis, macro_mw)
        session = read_session(arguments.session)
        taken = read_spares_used(arguments.spares_used) if arguments.spares_used else set()
    except BreakdownError as error:
        print("power_study FAIL: %s" % error)
        return 1
    os.makedirs(arguments.out, exist_ok=True)

    # CLASSES
    macro_names = {name for name, cell, *_ in instances if cell in macro_mw}
    classes = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind in CLASSES}
    macros = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    registers = {}
    spare_registers = {}
    taken_gates = [0, 0.0]
    assigned = []
    for name, cell, internal, switching, leakage, total in instances:
        if cell in macro_mw:
            macros[0] += 1
            for index, value in enumerate((internal, switching, leakage, total), 1):
                macros[index] += value
            macros[5] += macro_mw[cell] * 1e-3
            assigned.append((name, cell, "SRAM macros", "", "", total))
            continue
        kind = classify(name, cell, synthesis, macro_names)
        origin = register_origin(name, cell, synthesis) if kind == REGISTER_DATA else ""
        if kind == REGISTER_DATA:
            registers[name] = (cell, internal, switching, leakage, total)
        if kind == SPARES and cell.startswith(SEQUENTIAL_CELLS):
            spare_registers[name] = (cell, internal, switching, leakage, total)
        if kind == SPARES and name in taken:
            taken_gates[0] += 1
            taken_gates[1] += total
        entry = classes[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        vt = VT_SUFFIX.search(cell)
        assigned.append((name, cell, kind, origin, VT_NAMES[vt.group(1)] if vt else "", total))

    unclassified = [row for row in assigned if row[2] == UNCLASSIFIED]
    if unclassified:
        failures.append("%d instances are unclassified, such as %s" % (
            len(unclassified), ", ".join(row[0] for row in unclassified[:3])))
    no_vt = [row for row in assigned if row[2] != "SRAM macros" and not row[4]]
    if no_vt:
        failures.append("%d standard cells have no R, L or SL suffix, such as %s" % (
            len(no_vt), ", ".join(row[0] for row in no_vt[:3])))

    # REGISTER CLOCK PINS
    # The session's internal power with the data at rest is the clock pins' share; the rest of each
    # register's power in the table is its data's.
    table_registers = dict(registers, **spare_registers)
    missing = sorted(set(table_registers) - set(session))
    extra = sorted(set(session) - set(table_registers))
    if missing:
        failures.append("%d registers of the table have no session figure, such as %s" % (
            len(missing), ", ".join(missing[:3])))
    if extra:
        failures.append("%d registers of the session are no register in the table, such as %s" % (
            len(extra), ", ".join(extra[:3])))
    wrong_cell = sorted(name for name in set(table_registers) & set(session)
                        if table_registers[name][0] != session[name][0])
    if wrong_cell:
        failures.append("%d registers have another cell in the session, such as %s" % (
            len(wrong_cell), wrong_cell[0]))

    def register_sums(names):
        sums = {"count": 0, "table": [0.0] * 4, "workload": [0.0] * 4, "rest": [0.0] * 4, "worst": 0.0,
                "over_1pct": 0}
        for name in names:
            if name not in session:
                continue
            sums["count"] += 1
            values = session[name][1]
            for index in range(4):
                sums["table"][index] += table_registers[name][index + 1]
                sums["workload"][index] += values[index]
                sums["rest"][index] += values[index + 4]
            gap = abs(values[3] - table_registers[name][4]) / max(table_registers[name][4], 1e-15)
            sums["worst"] = max(sums["worst"], gap)
            sums["over_1pct"] += gap > 0.01
        return sums

    gap_rows = []
    for name in sorted(set(table_registers) & set(session)):
        table_total = table_registers[name][4]
        values = session[name][1]
        if abs(values[3] - table_total) > 0.01 * max(table_total, 1e-15):
            gap_rows.append([name, table_registers[name][0], "%.6e" % table_total, "%.6e" % values[3],
                             "%.6e" % (table_registers[name][3]), "%.6e" % values[2],
                             percent(values[3] - table_total, table_total)])

    functional = register_sums(registers)
    spare = register_sums(spare_registers)
    clock_pins = functional["rest"][0]
    classes[CLOCK_PINS] = [classes[REGISTER_DATA][0], clock_pins, 0.0, 0.0, clock_pins]
    data = classes[REGISTER_DATA]
    data[1] -= clock_pins
    data[4] -= clock_pins
    if data[1] < 0:
        failures.append("the clock pins' %.4f mW exceed the registers' internal power in the table" % (
            clock_pins * 1e3))
    if functional["rest"][1] > 1e-3 * max(functional["workload"][1], 1e-15):
        failures.append("the registers still switch %.6f mW with their data at rest" % (functional["rest"][1] * 1e3))

    # AGAINST THE REPORT
    standard = [sum(classes[kind][index] for kind in CLASSES) for index in range(5)]
    standard[0] -= classes[CLOCK_PINS][0]
    total = standard[4] + macros[4] + macros[5]
    clock_total = sum(classes[kind][4] for kind in CLOCK_CLASSES)
    sequential = classes[CLOCK_PINS][4] + classes[REGISTER_DATA][4] + sum(entry[4] for entry in spare_registers.values())
    pairs = [
        ("power_mw", total, "every class and the macros, with macro_mw added to each macro"),
        ("macro_power_mw", macros[4] + macros[5], "SRAM macros, Liberty and added"),
        ("clock_power_mw", clock_total, " + ".join(CLOCK_CLASSES)),
        ("sequential_power_mw", sequential, "register clock pins + register data + spare registers"),
        ("combinational_power_mw", standard[4] - clock_total - sequential, "every other standard cell"),
        ("internal_power_mw", standard[1] + macros[1], "standard cells and macros"),
        ("switching_power_mw", standard[2] + macros[2], "standard cells and macros"),
        ("leakage_power_mw", standard[3] + macros[3], "standard cells and macros"),
    ]
    report_rows = []
    for key, ours, makeup in pairs:
        theirs = figures.get(key)
        if not isinstance(theirs, (int, float)):
            failures.append("report has no figures.%s" % key)
            report_rows.append([key, "absent", mw(ours), "-", makeup])
            continue
        gap = (ours * 1e3 - theirs) / theirs if theirs else 0.0
        if abs(gap) > TOLERANCE:
            failures.append("%s: the classes give %.4f mW against the report's %.4f mW (%+.2f %%, more than %.1f %%)"
                            % (key, ours * 1e3, theirs, 100 * gap, 100 * TOLERANCE))
        report_rows.append([key, "%.4f" % theirs, mw(ours), "%+.3f" % (100 * gap), makeup])

    # Sign-off's clock group is every cell with an output that carries a clock, and its sequential group
    # every register, the macros among them.
    study_groups = {"clock": {row[0] for row in assigned if row[2] in CLOCK_CLASSES},
                    "sequential": set(table_registers) | macro_names}
    for kind, names in study_groups.items():
        outside = sorted(groups[kind] - names)
        left_out = sorted(names - groups[kind])
        if outside:
            failures.append("%d cells of sign-off's %s group are not in the study's, such as %s" % (
                len(outside), kind, ", ".join(outside[:3])))
        if left_out:
            failures.append("%d cells of the study's %s classes are not in sign-off's group, such as %s" % (
                len(left_out), kind, ", ".join(left_out[:3])))

    # CLOCK NETWORK
    by_name = {name: (internal, switching, leak) for name, cell, internal, switching, leak, _ in instances}
    parts = {}
    for name, cell, kind, origin, vt, power in assigned:
        if kind not in CLOCK_CLASSES:
            continue
        internal, switching, leak = by_name[name]
        entry = parts.setdefault(clock_part(name, kind), [0, set(), 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1].add(cell)
        entry[2] += internal
        entry[3] += switching
        entry[4] += leak
        entry[5] += power
    part_rows = [[part, count, " ".join(sorted(cells)), mw(internal), mw(switching), mw(leak), mw(power)]
                 for part, (count, cells, internal, switching, leak, power) in parts.items()]
    part_rows.sort(key=lambda row: -float(row[6]))
    part_rows.append(["clock network", sum(entry[0] for entry in parts.values()), "",
                      mw(sum(entry[2] for entry in parts.values())), mw(sum(entry[3] for entry in parts.values())),
                      mw(sum(entry[4] for entry in parts.values())), mw(sum(entry[5] for entry in parts.values()))])

    # LEAKAGE BY THRESHOLD VOLTAGE
    leakage = {}
    for name, cell, kind, origin, vt, _ in assigned:
        if kind == "SRAM macros" or not vt:
            continue
        entry = leakage.setdefault((vt_group(kind, origin), vt), [0, 0.0])
        entry[0] += 1
        entry[1] += by_name[name][2]
    leakage_by_class = {}
    for name, cell, kind, origin, vt, _ in assigned:
        if kind == "SRAM macros" or not vt:
            continue
        entry = leakage_by_class.setdefault((kind, vt), [0, 0.0])
        entry[0] += 1
        entry[1] += by_name[name][2]

    # TABLES
    std_total = standard[4]
    class_rows = []
    for kind in CLASSES:
        count, internal, switching, leak, power = classes[kind]
        class_rows.append([kind, count, mw(internal), mw(switching), mw(leak), mw(power), percent(power, std_total)])
    class_rows.append(["standard cells", standard[0], mw(standard[1]), mw(standard[2]), mw(standard[3]),
                       mw(standard[4]), "100.00"])
    class_rows.append(["SRAM macros, Liberty", macros[0], mw(macros[1]), mw(macros[2]), mw(macros[3]),
                       mw(macros[4]), ""])
    class_rows.append(["SRAM macros, added at full access", macros[0], "", "", "", mw(macros[5]), ""])
    class_rows.append(["block", standard[0] + macros[0], mw(standard[1] + macros[1]), mw(standard[2] + macros[2]),
                       mw(standard[3] + macros[3]), mw(total), ""])
    class_headers = ["class", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_of_cells_pct"]
    write_tsv(os.path.join(arguments.out, "classes.tsv"), sources, class_headers, class_rows)

    register_rows = []
    for label, sums in (("functional registers", functional), ("spare registers", spare)):
        table_sum, workload, rest = sums["table"], sums["workload"], sums["rest"]
        register_rows.append([label, sums["count"], mw(table_sum[0]), mw(table_sum[1]), mw(table_sum[2]),
                              mw(table_sum[3]), mw(workload[0]), mw(workload[1]), mw(workload[2]),
                              mw(workload[3]), percent(workload[3] - table_sum[3], table_sum[3]), mw(rest[0]),
                              mw(table_sum[0] - rest[0]), percent(rest[0], table_sum[3]), sums["over_1pct"],
                              "%.2f" % (100 * sums["worst"])])
    register_headers = ["registers", "count", "table_internal_mw", "table_switching_mw", "table_leakage_mw",
                        "table_total_mw", "session_internal_mw", "session_switching_mw", "session_leakage_mw",
                        "session_total_mw", "session_gap_pct", "clock_pin_internal_mw", "data_internal_mw",
                        "clock_pin_share_pct", "registers_over_1pct", "worst_register_gap_pct"]
    write_tsv(os.path.join(arguments.out, "register_split.tsv"), sources, register_headers, register_rows)

    vt_rows = []
    for group in VT_GROUPS + ["all standard cells"]:
        row = [group]
        for vt in ("RVT", "LVT", "SLVT"):
            if group == "all standard cells":
                count = sum(entry[0] for (_, key), entry in leakage.items() if key == vt)
                leak = sum(entry[1] for (_, key), entry in leakage.items() if key == vt)
            else:
                count, leak = leakage.get((group, vt), [0, 0.0])
            row += [count, mw(leak)]
        row += [sum(row[1::2]), mw(sum(float(value) for value in row[2::2]) * 1e-3)]
        vt_rows.append(row)
    vt_headers = ["group", "rvt_cells", "rvt_leakage_mw", "lvt_cells", "lvt_leakage_mw", "slvt_cells",
                  "slvt_leakage_mw", "cells", "leakage_mw"]
    write_tsv(os.path.join(arguments.out, "leakage_vt.tsv"), sources, vt_headers, vt_rows)

    vt_class_rows = []
    for kind in CLASSES:
        group = {REGISTER_DATA: "by origin", CLOCK_PINS: "", UNCLASSIFIED: "others"}.get(kind)
        row = [kind, group if group is not None else vt_group(kind, "scan twin")]
        for vt in ("RVT", "LVT", "SLVT"):
            count, leak = leakage_by_class.get((kind, vt), [0, 0.0])
            row += [count, mw(leak)]
        vt_class_rows.append(row)
    write_tsv(os.path.join(arguments.out, "leakage_vt_by_class.tsv"), sources,
              ["class", "group", "rvt_cells", "rvt_leakage_mw", "lvt_cells", "lvt_leakage_mw", "slvt_cells",
               "slvt_leakage_mw"], vt_class_rows)

    write_tsv(os.path.join(arguments.out, "register_gaps.tsv"), sources,
              ["instance", "cell", "table_total_w", "session_total_w", "table_leakage_w", "session_leakage_w",
               "gap_pct"], gap_rows)
    write_tsv(os.path.join(arguments.out, "clock_network.tsv"), sources,
              ["part", "cells", "masters", "internal_mw", "switching_mw", "leakage_mw", "total_mw"], part_rows)
    write_tsv(os.path.join(arguments.out, "report_figures.tsv"), sources,
              ["figure", "report_mw", "study_mw", "gap_pct", "made_of"], report_rows)
    write_tsv(os.path.join(arguments.out, "instance_classes.tsv"), sources,
              ["instance", "cell", "class", "register_origin", "vt", "total_w"], assigned)
    write_tsv(os.path.join(arguments.out, "unclassified.tsv"), sources,
              ["instance", "cell", "class", "register_origin", "vt", "total_w"], unclassified)

    # SUMMARY
    lines = ["Power by class at SS on the workload, %s" % GENERATOR, "",
             "Inputs: %s" % ", ".join(sources + [arguments.limits] + ([arguments.spares_used] if taken else [])), ""]
    lines.append(table(["class", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)",
                        "share of cells (%)"], class_rows))
    lines.append("")
    lines.append("Register clock pins and data (own session against the table)")
    lines.append("")
    lines.append(table(["registers", "count", "table (mW)", "session (mW)", "gap (%)", "internal, workload (mW)",
                        "internal, data at rest (mW)", "clock pin share (%)", "over 1 %", "worst (%)"],
                       [[row[0], row[1], row[5], row[9], row[10], row[6], row[11], row[13], row[14], row[15]]
                        for row in register_rows]))
    lines.append("")
    origins = {}
    for row in assigned:
        if row[2] == REGISTER_DATA:
            origins[row[3]] = origins.get(row[3], 0) + 1
    lines.append("Functional registers by origin: %s" % ", ".join(
        "%d %s" % (count, origin) for origin, count in sorted(origins.items())))
    lines.append("Registers more than 1 %% off the table: %d (listed in register_gaps.tsv)" % len(gap_rows))
    lines.append("")
    for label, sums in (("functional registers", functional), ("spare registers", spare)):
        gap = (sums["workload"][3] - sums["table"][3]) / sums["table"][3] if sums["table"][3] else 0.0
        if abs(gap) > SESSION_GAP:
            lines.append("note: the session reads the %s %+.1f %% off the table, more than %.0f %%" % (
                label, 100 * gap, 100 * SESSION_GAP))
    lines.append("Clock network (sign-off's clock group)")
    lines.append("")
    lines.append(table(["part", "cells", "masters", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)"],
                       part_rows))
    lines.append("")
    lines.append("Leakage by threshold voltage")
    lines.append("")
    lines.append(table(["group", "RVT", "RVT (mW)", "LVT", "LVT (mW)", "SLVT", "SLVT (mW)", "cells", "mW"],
                       vt_rows))
    lines.append("")
    lines.append(table(["class", "group", "RVT", "RVT (mW)", "LVT", "LVT (mW)", "SLVT", "SLVT (mW)"],
                       [row for row in vt_class_rows if any(row[2::2])]))
    lines.append("")
    logic = [row for row in assigned if row[2] not in ("SRAM macros", PHYSICAL)]
    slvt = sum(1 for row in logic if row[4] == "SLVT")
    lines.append("SLVT share of the standard cells other than tap, tie and fill: %d of %d, %s %%" % (
        slvt, len(logic), percent(slvt, len(logic))))
    lines.append("")
    lines.append("Against the report")
    lines.append("")
    lines.append(table(["figure", "report (mW)", "study (mW)", "gap (%)", "made of"], report_rows))
    lines.append("")
    if taken:
        lines.append("Spare cells taken by the ECO and still named as spares: %d, %.3f uW" % (
            taken_gates[0], taken_gates[1] * 1e6))
    lines.append("Unclassified instances: %d (listed in unclassified.tsv)" % len(unclassified))
    lines.append("")
    verdict = "power_study %s" % ("FAIL: " + "; ".join(failures) if failures else "PASS: %.4f mW against power_mw "
                                  "%.4f mW" % (total * 1e3, figures["power_mw"]))
    lines.append(verdict)
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
