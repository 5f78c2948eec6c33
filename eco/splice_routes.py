#!/usr/bin/env python3
"""Put the wiring of the changed nets, routed in a session of their own, into the patched DEF."""

import argparse
import re
import sys


def net_statements(path):
    """Name to the text of every statement of the NETS section, and the file's lines."""
    statements = {}
    with open(path) as channel:
        lines = channel.readlines()
    inside = False
    current = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"    - (\S+)", line)
        if match:
            current = match.group(1).replace("\\", "")
            statements[current] = [index, index]
        if current is not None:
            statements[current][1] = index
            if line.rstrip().endswith(";"):
                current = None
    return statements, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF with the new connections")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the changed nets")
    parser.add_argument("--nets", required=True, help="table of the changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as channel:
        channel.readline()
        names = [line.split("\t")[0] for line in channel if line.strip()]
    patched, lines = net_statements(args.patched)
    routed, routed_lines = net_statements(args.routed)

    replacements = {}
    for name in names:
        if name not in patched or name not in routed:
            print(f"splice: net {name} is missing from {'the patched' if name not in patched else 'the routed'} DEF")
            return 1
        first, last = routed[name]
        text = routed_lines[first:last + 1]
        header = re.sub(r"\s+\+ ROUTED.*", "", "".join(text), flags=re.S)
        old_first, old_last = patched[name]
        old_header = re.sub(r"\s+\+ ROUTED.*", "", "".join(lines[old_first:old_last + 1]), flags=re.S)
        # The connections must agree, so that only wiring moves across.
        if set(re.findall(r"\( [^()]* \)", header)) != set(re.findall(r"\( [^()]* \)", old_header)):
            print(f"splice: net {name} connects other pins in the routed DEF")
            return 1
        if "ROUTED" not in "".join(text) and len(re.findall(r"\( [^()]* \)", header)) > 1:
            print(f"splice: net {name} has no wiring in the routed DEF")
            return 1
        replacements[old_first] = (old_last, text)

    with open(args.out, "w") as channel:
        index = 0
        while index < len(lines):
            if index in replacements:
                last, text = replacements[index]
                channel.writelines(text)
                index = last + 1
            else:
                channel.write(lines[index])
                index += 1
    print(f"splice: wiring of {len(replacements)} nets taken into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
