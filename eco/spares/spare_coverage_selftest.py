"""Runs the spare coverage check on a generated field that passes and on broken copies that must fail."""

import os
import subprocess
import sys

from spare_kinds import KINDS, PREFIX, TIE, short

SITE = 54
ROW_HEIGHT = 270
SITES = 1850
ROWS = 222
CLUSTER_COLUMNS = 5
CLUSTER_ROWS = 3
LOGIC_CELLS = 9000


def field(skip_kind=None, skip_cluster=None, logic_cells=LOGIC_CELLS, broken_line=False):
    width = SITES * SITE
    height = ROWS * ROW_HEIGHT
    lines = ["VERSION 5.8 ;", "DESIGN selftest ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"]
    for row in range(ROWS):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} site 0 {row * ROW_HEIGHT} {orient} DO {SITES} BY 1 STEP {SITE} 0 ;")
    components = []

    # logic, row by row from the bottom
    for index in range(logic_cells):
        row = index // 60
        x = (index % 60) * 1500
        components.append(f"- logic_{index} SDFHx1_ASAP7_75t_L + PLACED ( {x} {row * ROW_HEIGHT} ) N ;")

    # clusters, each packed into two rows near its grid point
    pitch_x = width // CLUSTER_COLUMNS
    pitch_y = height // CLUSTER_ROWS
    cluster = 0
    for grid_row in range(CLUSTER_ROWS):
        for column in range(CLUSTER_COLUMNS):
            if cluster != skip_cluster:
                x = column * pitch_x + pitch_x // 2 - 3000
                row = (grid_row * pitch_y + pitch_y // 2) // ROW_HEIGHT - 3
                for master, count in KINDS:
                    for index in range(count):
                        name = f"{PREFIX}{cluster}_{short(master)}_{index}"
                        if not (cluster == 0 and master == skip_kind and index == 0):
                            components.append(f"- {name} {master} + PLACED ( {x} {row * ROW_HEIGHT} ) N ;")
                        components.append(f"- {name}_tie {TIE} + PLACED ( {x + 1500} {row * ROW_HEIGHT} ) N ;")
                        x += 2000
                        if x > column * pitch_x + pitch_x // 2 + 3000:
                            x = column * pitch_x + pitch_x // 2 - 3000
                            row += 1
            cluster += 1
    if broken_line:
        components.append("- broken SDFHx1_ASAP7_75t_L + PLACED ( 0 ) N ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def run(folder, name, text):
    path = os.path.join(folder, name + ".def")
    with open(path, "w") as handle:
        handle.write(text)
    result = subprocess.run([sys.executable, "spare_coverage.py", path], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    cases = [
        ("good", field(), 0, "spare coverage: pass"),
        ("kind_missing", field(skip_kind="XOR2xp5_ASAP7_75t_L"), 1, "cluster 0 lacks XOR2xp5"),
        ("cluster_missing", field(skip_cluster=0), 1, "sites lie more than 25.0 um"),
        ("area_over", field(logic_cells=2000), 1, "of the cell area, over 2.0%"),
        ("unread_line", field(broken_line=True), 1, "unread component line"),
    ]
    failed = 0
    for name, text, expected, message in cases:
        code, output = run(folder, name, text)
        good = (code == 0) == (expected == 0) and message in output
        print(f"{'ok' if good else 'WRONG'} {name}: exit {code}, {output.strip().splitlines()[-1] if output.strip() else ''}")
        if not good:
            print(output)
            failed += 1
    if failed:
        sys.exit(f"spare coverage self-test: {failed} of {len(cases)} cases wrong")
    print(f"spare coverage self-test: {len(cases)} cases as expected")


if __name__ == "__main__":
    main()
