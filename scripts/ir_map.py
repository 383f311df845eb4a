"""Static drop of one rail as a small PNG, with its hot spots listed.

usage: ir_map.py VOLTAGE_CSV SUPPLY_V OUT_PNG [--bumps BUMP_CSV] [--macros UNIT_CSV]
"""
import argparse
import csv
import os
import struct
import sys
import zlib

BIN_UM = 1.0
SCALE = 2
SPOTS = 5
SPOT_SEPARATION_UM = 20.0
BUMP_RADIUS_PX = 6


class InputError(Exception):
    pass


def read_table(path, required, optional=None):
    """Rows of a CSV as dicts, after its '#' lines, with every required column present."""
    try:
        with open(path, newline="") as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not text.endswith("\n"):
        raise InputError(f"{path}: the last line has no end, so the file was cut short")
    numbered = [(line_number, line) for line_number, line in enumerate(text.splitlines(), start=1)
                if line.strip() and not line.startswith("#")]
    if not numbered:
        raise InputError(f"{path}: no header line")
    rows = list(csv.reader(line for _, line in numbered))
    header = [name.strip().lower() for name in rows[0]]
    columns = {}
    for name, test in required.items():
        found = [i for i, column in enumerate(header) if test(column)]
        if not found:
            raise InputError(f"{path}: no column for {name} in the header {','.join(rows[0])}")
        columns[name] = found[0]
    for name, test in (optional or {}).items():
        found = [i for i, column in enumerate(header) if test(column)]
        if found:
            columns[name] = found[0]
    table = []
    for (line_number, _), row in zip(numbered[1:], rows[1:]):
        if len(row) != len(header):
            raise InputError(f"{path}: line {line_number} has {len(row)} fields, the header {len(header)}")
        table.append({name: row[i].strip() for name, i in columns.items()} | {"line": line_number})
    if not table:
        raise InputError(f"{path}: no data lines")
    return table


def number(row, name, path):
    try:
        return float(row[name])
    except ValueError:
        raise InputError(f"{path}: line {row['line']}: {name} '{row[name]}' is not a number")


def read_points(path, supply):
    """(instance, x, y, drop) of every pin in a sign-off voltage file, and the rail's name."""
    required = {
        "x": lambda name: name.startswith("x"),
        "y": lambda name: name.startswith("y"),
        "voltage": lambda name: name.startswith("voltage"),
    }
    table = read_table(path, required, {"instance": lambda name: name == "instance",
                                        "terminal": lambda name: name == "terminal"})
    rail = os.path.basename(path).split(".")[0]
    if "terminal" in table[0]:
        terminals = {row["terminal"] for row in table}
        if len(terminals) != 1:
            raise InputError(f"{path}: pins of more than one rail ({', '.join(sorted(terminals))})")
        rail = terminals.pop()
    points = [(row.get("instance", ""), number(row, "x", path), number(row, "y", path),
               number(row, "voltage", path)) for row in table]
    # A ground rail sits near 0 V and its drop is the rise above it.
    ground = sorted(voltage for _, _, _, voltage in points)[len(points) // 2] < supply / 2
    return rail, [(name, x, y, voltage if ground else supply - voltage) for name, x, y, voltage in points]


def read_bumps(path):
    table = read_table(path, {
        "bump": lambda name: name == "bump",
        "net": lambda name: name == "net",
        "x": lambda name: name == "x_um",
        "y": lambda name: name == "y_um",
        "landing": lambda name: name == "landing_um",
    })
    return [{"bump": row["bump"], "net": row["net"], "x": number(row, "x", path),
             "y": number(row, "y", path), "landing": number(row, "landing", path)} for row in table]


def read_boxes(path):
    """Macro boxes and the die box of a unit map."""
    table = read_table(path, {
        "unit": lambda name: name == "unit",
        "name": lambda name: name == "name",
        "x0": lambda name: name == "x0",
        "y0": lambda name: name == "y0",
        "x1": lambda name: name == "x1",
        "y1": lambda name: name == "y1",
    })
    macros = []
    die = None
    for row in table:
        if row["unit"] not in ("macro", "die"):
            continue
        box = tuple(number(row, name, path) for name in ("x0", "y0", "x1", "y1"))
        if row["unit"] == "die":
            die = box
        else:
            macros.append((row["name"], box))
    if die is None:
        raise InputError(f"{path}: no die line")
    if not macros:
        raise InputError(f"{path}: no macro lines")
    return macros, die


def bin_drops(points):
    bins = {}
    for _, x, y, drop in points:
        key = (int(x / BIN_UM), int(y / BIN_UM))
        bins[key] = max(bins.get(key, 0.0), drop)
    return bins


def hot_spots(bins, count=SPOTS):
    spots = []
    for (column, row), drop in sorted(bins.items(), key=lambda item: -item[1]):
        x, y = (column + 0.5) * BIN_UM, (row + 0.5) * BIN_UM
        if all((x - a) ** 2 + (y - b) ** 2 >= SPOT_SEPARATION_UM ** 2 for a, b, _ in spots):
            spots.append((x, y, drop))
        if len(spots) == count:
            break
    return spots


def colour(fraction):
    # blue through green and yellow to red
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return bytes(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return bytes(stops[-1][1])


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, columns, rows):
        self.width = columns * SCALE
        self.height = rows * SCALE
        self.pixels = [bytearray(b"\xff" * 3 * self.width) for _ in range(self.height)]

    def point(self, x_um, y_um):
        return int(x_um / BIN_UM * SCALE), self.height - 1 - int(y_um / BIN_UM * SCALE)

    def set(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = rgb

    def outline(self, box, rgb):
        left, top = self.point(box[0], box[3])
        right, bottom = self.point(box[2], box[1])
        for x in range(left, right + 1):
            self.set(x, top, rgb)
            self.set(x, bottom, rgb)
        for y in range(top, bottom + 1):
            self.set(left, y, rgb)
            self.set(right, y, rgb)

    def disc(self, x_um, y_um, filled):
        centre_x, centre_y = self.point(x_um, y_um)
        for dy in range(-BUMP_RADIUS_PX - 1, BUMP_RADIUS_PX + 2):
            for dx in range(-BUMP_RADIUS_PX - 1, BUMP_RADIUS_PX + 2):
                distance = (dx * dx + dy * dy) ** 0.5
                if distance <= BUMP_RADIUS_PX - 2 and filled:
                    self.set(centre_x + dx, centre_y + dy, b"\x00\x00\x00")
                elif BUMP_RADIUS_PX - 2 < distance <= BUMP_RADIUS_PX:
                    self.set(centre_x + dx, centre_y + dy, b"\x00\x00\x00")
                elif BUMP_RADIUS_PX < distance <= BUMP_RADIUS_PX + 1:
                    self.set(centre_x + dx, centre_y + dy, b"\xff\xff\xff")


def main():
    parser = argparse.ArgumentParser(description="Draw the static drop of one rail.")
    parser.add_argument("voltage_csv")
    parser.add_argument("supply", type=float)
    parser.add_argument("out_png")
    parser.add_argument("--bumps", help="bump map, bump,net,x_um,y_um,landing_um")
    parser.add_argument("--macros", help="unit map with macro and die lines, unit,name,x0,y0,x1,y1")
    arguments = parser.parse_args()

    try:
        rail, points = read_points(arguments.voltage_csv, arguments.supply)
        bumps = read_bumps(arguments.bumps) if arguments.bumps else []
        macros, die = read_boxes(arguments.macros) if arguments.macros else ([], None)
    except InputError as error:
        sys.exit(f"ir_map.py: {error}")
    if bumps and rail not in {bump["net"] for bump in bumps}:
        sys.exit(f"ir_map.py: {arguments.bumps} has no bump of the rail {rail}")

    bins = bin_drops(points)
    worst = max(bins.values())
    if die:
        columns, rows = int(die[2] / BIN_UM) + 1, int(die[3] / BIN_UM) + 1
    else:
        columns, rows = max(key[0] for key in bins) + 1, max(key[1] for key in bins) + 1

    canvas = Canvas(columns, rows)
    for (column, row), drop in bins.items():
        rgb = colour(drop / worst) if worst > 0 else colour(0.0)
        for dy in range(SCALE):
            for dx in range(SCALE):
                canvas.set(column * SCALE + dx, canvas.height - 1 - (row * SCALE + dy), rgb)
    for _, box in macros:
        canvas.outline(box, b"\x00\x00\x00")
    for bump in bumps:
        canvas.disc(bump["x"], bump["y"], bump["net"] == rail)
    write_png(arguments.out_png, canvas.width, canvas.height, canvas.pixels)

    supply = arguments.supply
    print(f"{arguments.voltage_csv}: {rail} worst drop {worst * 1e3:.1f} mV "
          f"({100 * worst / supply:.2f}% of {supply} V), map {arguments.out_png}")
    if bumps:
        own = sum(bump["net"] == rail for bump in bumps)
        print(f"  bumps: {own} of {rail} filled, {len(bumps) - own} of the other rail as rings")
    if macros:
        print(f"  {len(macros)} macro outlines")
    for x, y, drop in hot_spots(bins):
        print(f"  hot spot at ({x:.0f}, {y:.0f}) um: {drop * 1e3:.1f} mV ({100 * drop / supply:.2f}%)")


if __name__ == "__main__":
    main()
