#!/usr/bin/env python3
import argparse
import re
import sys

SLVT_SUFFIX = "_ASAP7_75t_SL"
REGISTER = re.compile(r"^(ASYNC_)?(S?DF|DH|DL)")
KINDS = ("logic", "registers", "clock gates", "clock buffers", "hold buffers", "timing repair",
         "taps", "fill", "macros")


def fail(message):
    print("cells FAIL: " + message)
    sys.exit(1)


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail("cannot read %s (%s)" % (path, error))
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE) (\S+)(.*?)^\s*END \2\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not size:
                fail("%s %s in %s has no size" % (kind, name, path))
            dimensions = (float(size.group(1)), float(size.group(2)))
            if kind == "SITE":
                sites[name] = dimensions
                continue
            found = re.search(r"^\s*CLASS ([A-Z]+)(?: ([A-Z]+))? ;", body, re.M)
            if not found:
                fail("macro %s in %s has no class" % (name, path))
            masters[name] = (" ".join(part for part in found.groups() if part), dimensions)
    if not masters:
        fail("no cells in the LEFs")
    return masters, sites


def statements(path, section):
    # Yields the statements between SECTION and END SECTION, each as its words.
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error))
    inside = False
    closed = False
    words = []
    with handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if re.match(r"^%s \d+ ;" % section, stripped):
                    inside = True
                continue
            if stripped == "END %s" % section:
                closed = True
                break
            words.extend(stripped.split())
            if words and words[-1] == ";":
                yield words
                words = []
    if not inside or not closed or words:
        fail("%s has no complete %s section" % (path, section))


def read_header(path):
    units = None
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error))
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            found = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))? ;", line)
            if found:
                site, x, y, columns, lines, step_x, step_y = found.groups()
                rows.append((site, int(x), int(y), int(columns), int(lines), int(step_x or 0), int(step_y or 0)))
            elif line.startswith("ROW "):
                fail("unparsed row in %s: %s" % (path, line.strip()))
    if not units:
        fail("%s has no distance units" % path)
    if not rows:
        fail("%s has no rows" % path)
    return units, rows


def kind_of(name, master, lef_class, source):
    if lef_class.startswith("BLOCK"):
        return "macros"
    if lef_class == "CORE WELLTAP":
        return "taps"
    if lef_class == "CORE SPACER":
        return "fill"
    if master.startswith("ICG"):
        return "clock gates"
    if REGISTER.match(master):
        return "registers"
    if name.startswith(("clkbuf", "clkload", "clkinv")):
        return "clock buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if source == "TIMING":
        return "timing repair"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--utilization", type=float, default=0.60,
                        help="largest cell and macro area over the core area")
    parser.add_argument("--slvt", type=float, default=0.35,
                        help="largest SLVT share of the standard cells")
    arguments = parser.parse_args()

    masters, sites = read_lefs(arguments.lefs)
    units, rows = read_header(arguments.def_file)

    # CORE FROM THE ROWS
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, columns, lines, step_x, step_y in rows:
        if site not in sites:
            fail("row site %s is in no LEF" % site)
        width, height = (value * units for value in sites[site])
        left = min(left, x)
        bottom = min(bottom, y)
        right = max(right, x + (columns - 1) * step_x + width)
        top = max(top, y + (lines - 1) * step_y + height)
    core_area = (right - left) * (top - bottom) / units ** 2

    # COMPONENTS
    counts = {kind: 0 for kind in KINDS}
    area = {kind: 0.0 for kind in KINDS}
    unplaced = 0
    standard = 0
    slvt = 0
    excluded = {}
    for words in statements(arguments.def_file, "COMPONENTS"):
        if words[0] != "-" or len(words) < 4:
            fail("unparsed component: %s" % " ".join(words[:8]))
        name, master = words[1], words[2]
        if master not in masters:
            fail("cell %s of %s is in no LEF" % (master, name))
        lef_class, (width, height) = masters[master]
        source = words[words.index("SOURCE") + 1] if "SOURCE" in words else ""
        kind = kind_of(name, master, lef_class, source)
        if not {"PLACED", "FIXED", "COVER"} & set(words):
            unplaced += 1
            continue
        counts[kind] += 1
        area[kind] += width * height
        if kind in ("taps", "fill"):
            excluded[master] = excluded.get(master, 0) + 1
        elif kind != "macros":
            standard += 1
            if master.endswith(SLVT_SUFFIX):
                slvt += 1

    # REPORT
    failures = 0
    print("core %.2f x %.2f um, %.1f um2, from %d rows" % (
        (right - left) / units, (top - bottom) / units, core_area, len(rows)))
    print("%-14s %8s %12s" % ("kind", "placed", "area um2"))
    for kind in KINDS:
        print("%-14s %8d %12.1f" % (kind, counts[kind], area[kind]))
    if unplaced:
        print("unplaced       %8d (counted nowhere)" % unplaced)
    if not standard:
        fail("no standard cells placed in %s" % arguments.def_file)

    share = slvt / standard
    print("left out of the SLVT share: %s" % (
        ", ".join("%d %s" % (count, master) for master, count in sorted(excluded.items())) or "nothing"))
    ok = share <= arguments.slvt
    failures += not ok
    print("%s slvt: %d of %d standard cells, %.1f%%, limit %.0f%% (taps and fill left out)" % (
        "PASS" if ok else "FAIL", slvt, standard, 100 * share, 100 * arguments.slvt))

    used = sum(area[kind] for kind in KINDS if kind != "fill")
    utilization = used / core_area
    ok = utilization <= arguments.utilization
    failures += not ok
    print("%s utilization: %.1f%% (%.1f um2 of cells, taps and macros, fill left out), limit %.1f%%" % (
        "PASS" if ok else "FAIL", 100 * utilization, used, 100 * arguments.utilization))

    if failures:
        print("cells FAIL: %d of 2 figures over their limits" % failures)
        sys.exit(1)
    print("cells PASS")


if __name__ == "__main__":
    main()
