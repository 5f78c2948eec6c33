"""Merge the routed DEF with the cell GDS into the block's GDS."""

import argparse
import fnmatch
import sys

import klayout.db as kdb

ROUTED_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]


def fail(message):
    print(f"stream: {message}", file=sys.stderr)
    sys.exit(1)


def layer_numbers(map_path):
    numbers = {}
    with open(map_path) as handle:
        for line in handle:
            name, _, spec = line.partition(":")
            if spec:
                layer, datatype = spec.strip().split("/")
                numbers[name.strip()] = (int(layer), int(datatype))
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--map", required=True, help="layer map of the stack, NAME : layer/datatype")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", nargs="*", default=[], help="cells that may stay empty")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF WITH ITS LEFS
    # The LEFs are named by absolute path, because the technology's own LEF
    # paths count from the DEF's folder and a missing one only warns.
    technology = kdb.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = kdb.Layout()
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.def_path}")

    # CELLS FROM THEIR GDS
    # The DEF reader draws each cell from its LEF abstract. Those cells are
    # emptied and filled from the cell libraries; vias stay as the DEF made them.
    placed = set()
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name.startswith("VIA") or cell.name.endswith("_DEF_FILL"):
            continue
        placed.add(cell.name)
        cell.clear()
    for path in args.gds:
        layout.read(path)

    # TOP TREE ONLY
    result = kdb.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(layout.cell(args.top))
    empty = []
    for cell in result.each_cell():
        if cell.name in placed and cell.is_empty():
            if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
                empty.append(cell.name)
    if empty:
        fail(f"{len(empty)} placed cells have no layout, such as {', '.join(sorted(empty)[:5])}")

    # ROUTING PRESENT
    numbers = layer_numbers(args.map)
    top_cell = result.cell(args.top)
    for name in ROUTED_LAYERS:
        if name not in numbers:
            fail(f"layer {name} is not in {args.map}")
        index = result.find_layer(*numbers[name])
        if index is None or top_cell.begin_shapes_rec(index).at_end():
            fail(f"no shape on {name}: the routing or its vias were lost")

    # No time stamps, so that the same layout streams to the same bytes and
    # a released base can be pinned by its checksum.
    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    result.write(args.out, save)
    print(f"stream: wrote {args.out}, {len(placed)} cell kinds, {len(empty)} empty")


if __name__ == "__main__":
    main()
