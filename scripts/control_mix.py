#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_(?:L|R|SL)\s+\\?(\S+)\s*\(")


def main():
    parser = argparse.ArgumentParser(description="library cells of the control units in a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--units", nargs="+", required=True, help="instance prefixes of the control units")
    parser.add_argument("--top", type=int, default=16)
    args = parser.parse_args()

    counts = collections.Counter()
    units = collections.Counter()
    try:
        lines = open(args.netlist)
    except OSError as error:
        print("control mix FAIL: cannot read %s (%s)" % (args.netlist, error))
        return 1
    for line in lines:
        match = CELL.match(line)
        if not match:
            continue
        cell, name = match.groups()
        unit = re.split(r"[./]", name)[0]
        if unit in args.units:
            counts[cell] += 1
            units[unit] += 1
    total = sum(counts.values())
    missing = [unit for unit in args.units if not units[unit]]
    if not total or missing:
        print("control mix FAIL: no cells of %s in %s" % (" ".join(missing or args.units), args.netlist))
        return 1

    print("cell\tcount\tshare")
    for cell, count in counts.most_common(args.top):
        print("%s\t%d\t%.1f%%" % (cell, count, 100.0 * count / total))
    print("all\t%d\t100.0%%" % total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
