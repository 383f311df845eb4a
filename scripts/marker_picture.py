"""Sign-off routing and DRC markers over the die outline and macros, as a small PNG.

usage: marker_picture.py SIGNOFF_DIR DEF OUT_PNG

SIGNOFF_DIR is a sign-off run's output folder (report.json, routing/violations.txt,
drc/violations.txt). Only the DRC rules that the run judged are drawn. Macro sizes come from
$FLOW_HOME/platforms/asap7/lef/MASTER.lef.
"""
import json
import os
import re
import sys

from ir_map import write_png

PIXELS_PER_UM = 4
DOT = 1
MARGIN = 8
PALETTE = [(220, 30, 30), (30, 90, 220), (20, 160, 60), (230, 140, 0), (150, 40, 190),
           (0, 170, 190), (200, 0, 120), (120, 90, 30), (90, 90, 90), (160, 200, 0)]

# 5 x 7 glyphs, one hex digit pair a row, bit 4 on the left
GLYPHS = {
    " ": "00000000000000", ".": "0000000000000c", "/": "01010204081010", "_": "0000000000001f",
    "-": "0000000e000000", "(": "02040808080402", ")": "08040202020408", ",": "00000000000408",
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "06081e1111110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c", "A": "0e11111f111111", "B": "1e11111e11111e",
    "C": "0e11101010110e", "D": "1c12111111121c", "E": "1f10101e10101f", "F": "1f10101e101010",
    "G": "0e11101713110f", "H": "1111111f111111", "I": "0e04040404040e", "J": "0702020202120c",
    "K": "11121418141211", "L": "1010101010101f", "M": "111b1515111111", "N": "11191513111111",
    "O": "0e11111111110e", "P": "1e11111e101010", "Q": "0e11111115120d", "R": "1e11111e141211",
    "S": "0f10100e01011e", "T": "1f040404040404", "U": "1111111111110e", "V": "11111111110a04",
    "W": "11111115151b11", "X": "11110a040a1111", "Y": "11110a04040404", "Z": "1f01020408101f",
}


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.rows = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.rows[y][3 * x:3 * x + 3] = bytes(rgb)

    def fill(self, x0, y0, x1, y1, rgb):
        for y in range(max(y0, 0), min(y1, self.height - 1) + 1):
            for x in range(max(x0, 0), min(x1, self.width - 1) + 1):
                self.put(x, y, rgb)

    def frame(self, x0, y0, x1, y1, rgb):
        self.fill(x0, y0, x1, y0, rgb)
        self.fill(x0, y1, x1, y1, rgb)
        self.fill(x0, y0, x0, y1, rgb)
        self.fill(x1, y0, x1, y1, rgb)

    def text(self, x, y, string, rgb):
        for character in string.upper():
            glyph = GLYPHS.get(character, GLYPHS[" "])
            for row in range(7):
                bits = int(glyph[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.put(x + column, y + row, rgb)
            x += 6


def fail(message):
    sys.exit(f"marker_picture: {message}")


def lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path}: {error}")


def read_routing(path):
    pattern = re.compile(r"^(.+)/(M\d+): .* at (-?[\d.]+) (-?[\d.]+) um$")
    markers = []
    for number, line in enumerate(lines(path), 1):
        match = pattern.match(line.strip())
        if not match:
            fail(f"{path}:{number}: not a routing marker: {line.strip()!r}")
        rule, _, x, y = match.groups()
        markers.append((f"route {rule}", float(x), float(y)))
    return markers


def read_drc(path, judged):
    markers = []
    for number, line in enumerate(lines(path), 1):
        fields = line.split()
        try:
            if len(fields) != 5:
                raise ValueError
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
        except ValueError:
            fail(f"{path}:{number}: not a DRC marker: {line.strip()!r}")
        if fields[0] in judged:
            markers.append((f"drc {fields[0]}", (x0 + x1) / 2, (y0 + y1) / 2))
    return markers


def judged_drc_rules(report):
    try:
        items = report["checks"]["drc"]["items"]
    except (KeyError, TypeError):
        fail("report.json has no drc items")
    return {item["name"][len("rule/"):] for item in items
            if item["name"].startswith("rule/") and item["status"] == "fail"}


def macro_size(master, cache):
    if master not in cache:
        path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                            master + ".lef")
        size = None
        if os.path.exists(path):
            with open(path) as handle:
                match = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
            if not match:
                fail(f"{path}: no SIZE")
            size = (float(match.group(1)), float(match.group(2)))
        cache[master] = size
    return cache[master]


def read_def(path):
    units = None
    die = None
    macros = []
    sizes = {}
    placed = re.compile(r"^-\s+\S+\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    with handle:
        for line in handle:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.startswith("-"):
                match = placed.match(line)
                if not match:
                    continue
                master, x, y, orient = match.groups()
                size = macro_size(master, sizes)
                if size:
                    width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
                    macros.append((float(x) / units, float(y) / units, width, height))
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    return tuple(value / units for value in die), macros


def main():
    if len(sys.argv) != 4:
        fail("usage: marker_picture.py SIGNOFF_DIR DEF OUT_PNG")
    folder, def_path, out = sys.argv[1:]
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"report.json: {error}")
    markers = read_routing(os.path.join(folder, "routing", "violations.txt"))
    markers += read_drc(os.path.join(folder, "drc", "violations.txt"), judged_drc_rules(report))
    (die_x0, die_y0, die_x1, die_y1), macros = read_def(def_path)

    counts = {}
    for name, _, _ in markers:
        counts[name] = counts.get(name, 0) + 1
    classes = sorted(counts, key=lambda name: -counts[name])
    if len(classes) > len(PALETTE):
        fail(f"{len(classes)} marker classes, {len(PALETTE)} colours")
    colours = dict(zip(classes, PALETTE))

    plot_width = round((die_x1 - die_x0) * PIXELS_PER_UM)
    plot_height = round((die_y1 - die_y0) * PIXELS_PER_UM)
    legend_height = 10 * len(classes) + MARGIN
    canvas = Canvas(plot_width + 2 * MARGIN, plot_height + 2 * MARGIN + legend_height)

    def pixel(x, y):
        return (MARGIN + round((x - die_x0) * PIXELS_PER_UM),
                MARGIN + plot_height - round((y - die_y0) * PIXELS_PER_UM))

    for x, y, width, height in macros:
        left, top = pixel(x, y + height)
        right, bottom = pixel(x + width, y)
        canvas.fill(left, top, right, bottom, (225, 225, 225))
        canvas.frame(left, top, right, bottom, (150, 150, 150))
    canvas.frame(MARGIN, MARGIN, MARGIN + plot_width, MARGIN + plot_height, (0, 0, 0))

    # the largest class is drawn first, so that rare classes stay visible on top
    for name in classes:
        for marker, x, y in markers:
            if marker == name:
                column, row = pixel(x, y)
                canvas.fill(column - DOT, row - DOT, column + DOT, row + DOT, colours[name])

    row = 2 * MARGIN + plot_height
    for name in classes:
        canvas.fill(MARGIN, row, MARGIN + 6, row + 6, colours[name])
        canvas.text(MARGIN + 12, row, f"{name} {counts[name]}", (0, 0, 0))
        row += 10

    write_png(out, canvas.width, canvas.height, [bytes(line) for line in canvas.rows])
    print(f"{out}: {len(markers)} markers in {len(classes)} classes, {len(macros)} macros")
    for name in classes:
        print(f"  {name}: {counts[name]}")


if __name__ == "__main__":
    main()
