"""Layer-by-layer XOR of two GDS files, and the records in which their bytes differ."""

import argparse
import struct
import sys

import klayout.db as db

RECORDS = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x05: "BGNSTR", 0x06: "STRNAME"}


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            raise SystemExit(f"{path}: bad record length {length} at byte {position}")
        yield position, kind, data[position:position + length]
        position += length


def byte_differences(first, second):
    counts = {}
    for (position, kind, one), (_, other_kind, two) in zip(records(first), records(second)):
        if kind != other_kind or len(one) != len(two):
            raise SystemExit(f"record structure differs at byte {position}")
        if one != two:
            name = RECORDS.get(kind, f"0x{kind:02x}")
            counts[name] = counts.get(name, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    tops = [layout.top_cell() for layout in layouts]
    if tops[0].name != tops[1].name:
        print(f"FAIL top cells {tops[0].name} and {tops[1].name}")
        sys.exit(1)

    layers = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    differing = 0
    store = db.DeepShapeStore()
    store.threads = args.threads
    for layer, datatype in sorted(layers):
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        shapes = [region.count() for region in regions]
        print(f"layer {layer}/{datatype}: {shapes[0]} and {shapes[1]} shapes, {count} differ")
        if count:
            differing += 1

    cells = [sorted(cell.name for cell in layout.each_cell()) for layout in layouts]
    print(f"cells: {len(cells[0])} and {len(cells[1])}, {'same names' if cells[0] == cells[1] else 'names differ'}")
    if differing or cells[0] != cells[1]:
        print(f"FAIL geometry differs on {differing} layers")
        sys.exit(1)
    counts = byte_differences(args.first, args.second)
    print("records with other bytes: " + (", ".join(f"{name} {count}" for name, count in sorted(counts.items())) or "none"))
    print("gds xor: geometry identical on every layer")


if __name__ == "__main__":
    main()
