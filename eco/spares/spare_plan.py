"""Places the spare clusters into free sites of a routed DEF and writes the placement as Tcl."""

import argparse
import bisect
import sys

from layout import Layout, cell_sizes, low_metal, platform_lefs
from spare_kinds import KINDS, PREFIX, TIE, short

COLUMNS = 9
ROWS = 6
HALO_UM = 2.16
STRAP_MARGIN_SITES = 1
ROW_REACH = 20
SEARCH = 15000


def fill_master(master):
    return master.startswith(("FILLER", "DECAP"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--clusters", required=True)
    args = parser.parse_args()

    layout = Layout(args.def_file)
    sizes = cell_sizes(platform_lefs())
    dbu = layout.dbu
    site = layout.rows[0]["step"]
    height = round(sizes[TIE][1] * dbu)

    # rows by height, each a list of site spans
    rows = {}
    for row in layout.rows:
        rows.setdefault(row["y"], []).append(row)
    core_left = min(row["x"] for row in layout.rows)
    core_right = max(row["x"] + row["count"] * row["step"] for row in layout.rows)
    core_bottom = min(rows)
    core_top = max(rows) + height
    row_heights = sorted(rows)

    # occupied spans per row, fill aside
    occupied = {y: [] for y in rows}
    fill = {y: [] for y in rows}
    macros = []
    for component in layout.components:
        master = component["master"]
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        width = round(sizes[master][0] * dbu)
        if master.startswith("fake"):
            depth = round(sizes[master][1] * dbu)
            if component["orient"] not in ("N", "FN", "S", "FS"):
                sys.exit(f"macro {component['name']} turned by 90 degrees")
            macros.append((component["x"], component["y"], component["x"] + width, component["y"] + depth))
            continue
        if component["y"] not in rows:
            sys.exit(f"{component['name']} is off the rows")
        if round(sizes[master][1] * dbu) != height:
            sys.exit(f"{component['name']} is not one row high")
        span = (component["x"], component["x"] + width, component["name"])
        (fill if fill_master(master) else occupied)[component["y"]].append(span)

    # keep-out of every M5 strap's via column
    keepout = []
    margin = STRAP_MARGIN_SITES * site
    for (x, width) in layout.straps:
        keepout.append((x - width // 2 - margin, x + width // 2 + margin))
    for y in rows:
        occupied[y].extend((left, right, "") for left, right in keepout)

    # clock wires and via landings
    # Clock nets keep their routes, so their low-metal shapes are kept out of like cells.
    routed = low_metal(args.def_file)
    for net, clock, x0, y0, x1, y1 in routed:
        if not clock:
            continue
        first = bisect.bisect_right(row_heights, y0 - height)
        for y in row_heights[first:]:
            if y > y1:
                break
            occupied[y].append((x0, x1, net))

    # merged spans per row
    for y in rows:
        merged = []
        for left, right, _ in sorted(occupied[y]):
            if merged and left <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], right)
            else:
                merged.append([left, right])
        occupied[y] = merged
        fill[y].sort()

    # cluster centres
    halo = round(HALO_UM * dbu)
    blocked = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in macros]

    def inside(x, y):
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in blocked)

    pitch_x = (core_right - core_left) / COLUMNS
    pitch_y = (core_top - core_bottom) / ROWS
    centres = []
    for row_index in range(ROWS):
        for column in range(COLUMNS):
            x = round(core_left + (column + 0.5) * pitch_x)
            y = round(core_bottom + (row_index + 0.5) * pitch_y)
            if inside(x, y):
                # nearest point outside the macro and its halo, along one axis
                options = []
                for x0, y0, x1, y1 in blocked:
                    if x0 <= x <= x1 and y0 <= y <= y1:
                        options += [(x - x0 + site, x0 - site, y), (x1 - x + site, x1 + site, y),
                                    (y - y0 + site, x, y0 - site), (y1 - y + site, x, y1 + site)]
                options = [option for option in sorted(options)
                           if core_left <= option[1] <= core_right and core_bottom <= option[2] <= core_top
                           and not inside(option[1], option[2])]
                if not options:
                    sys.exit(f"no place for the cluster at {x / dbu:.2f} {y / dbu:.2f}")
                x, y = options[0][1], options[0][2]
            centres.append((x, y))

    # packing
    cells = []
    for master, count in KINDS:
        for index in range(count):
            cells.append((master, index))
    tie_width = round(sizes[TIE][0] * dbu)

    def free_spot(y, width, centre_x, search):
        """Site-aligned x nearest centre_x where [x, x + width) meets no occupied span."""
        spans = occupied[y]
        lefts = [span[0] for span in spans]
        best = None
        for row in rows[y]:
            start = row["x"]
            end = row["x"] + row["count"] * row["step"]
            low = max(start, centre_x - search)
            high = min(end, centre_x + search)
            if low >= high:
                continue
            index = max(0, bisect.bisect_right(lefts, low) - 1)
            cursor = low
            gaps = []
            while index < len(spans) and spans[index][0] < high:
                left, right = spans[index]
                if right > cursor:
                    if left > cursor:
                        gaps.append((cursor, left))
                    cursor = right
                index += 1
            if cursor < high:
                gaps.append((cursor, high))
            for left, right in gaps:
                left = start + -(-(left - start) // site) * site
                if right - left < width:
                    continue
                x = min(max(centre_x - width // 2, left), right - width)
                x = start + ((x - start) // site) * site
                if x < left:
                    x += site
                if x + width > right:
                    continue
                distance = abs(x + width // 2 - centre_x)
                if best is None or distance < best[0]:
                    best = (distance, x)
        return best

    placements = []
    removed_fill = set()
    cluster_lines = []
    for cluster, (centre_x, centre_y) in enumerate(centres):
        centre_row = min(row_heights, key=lambda y: abs(y + height // 2 - centre_y))
        position = bisect.bisect_left(row_heights, centre_row)
        for master, index in cells:
            width = round(sizes[master][0] * dbu) + tie_width
            best = None

            # a crowded spot widens the search twice before the plan gives up
            for scale in (1, 2, 4):
                reach = ROW_REACH * scale
                near_rows = row_heights[max(0, position - reach):position + reach + 1]
                for y in near_rows:
                    spot = free_spot(y, width, centre_x, SEARCH * scale)
                    if spot is None:
                        continue
                    cost = spot[0] + abs(y + height // 2 - centre_y)
                    if best is None or cost < best[0]:
                        best = (cost, spot[1], y)
                if best is not None:
                    break
            if best is None:
                sys.exit(f"cluster {cluster}: no free span for {master}")
            _, x, y = best
            orient = {"N": "R0", "FS": "MX"}[rows[y][0]["orient"]]
            name = f"{PREFIX}{cluster}_{short(master)}_{index}"
            placements.append((name, master, x, y, orient))
            placements.append((f"{name}_tie", TIE, x + width - tie_width, y, orient))
            bisect.insort(occupied[y], [x, x + width])
            for left, right, fill_name in fill[y]:
                if left < x + width and right > x:
                    removed_fill.add(fill_name)
        members = [entry for entry in placements if entry[0].startswith(f"{PREFIX}{cluster}_")]
        cluster_lines.append(f"{cluster},{centre_x / dbu:.3f},{centre_y / dbu:.3f},{len(members)}")

    # nets whose M2 wires or via landings cross a spare
    # Their wires are removed and routed again with the tie nets, since the incremental router
    # moves an old wire off a new pin only slowly.
    boxes = {}
    for name, master, x, y, orient in placements:
        boxes.setdefault(y, []).append((x, x + round(sizes[master][0] * dbu)))
    for y in boxes:
        boxes[y].sort()
    box_lefts = {y: [box[0] for box in spans] for y, spans in boxes.items()}
    ripped = set()
    widest = max(round(sizes[master][0] * dbu) for master, _ in KINDS) + tie_width
    for net, clock, x0, y0, x1, y1 in routed:
        first = bisect.bisect_right(row_heights, y0 - height)
        for y in row_heights[first:]:
            if y > y1:
                break
            if y not in boxes:
                continue
            index = bisect.bisect_left(box_lefts[y], x0 - widest)
            for left, right in boxes[y][index:]:
                if left >= x1:
                    break
                if right > x0:
                    ripped.add(net)
                    break

    with open(args.tcl, "w") as handle:
        handle.write(f"# generated by eco/spares/spare_plan.py from {args.def_file}\n")
        handle.write("set spare_fill {\n")
        for name in sorted(removed_fill):
            handle.write(f"  {{{name}}}\n")
        handle.write("}\n")
        handle.write("set spare_ripped {\n")
        for name in sorted(ripped):
            handle.write(f"  {{{name}}}\n")
        handle.write("}\n")
        handle.write("set spare_cells {\n")
        for name, master, x, y, orient in placements:
            handle.write(f"  {{{name} {master} {x} {y} {orient}}}\n")
        handle.write("}\n")
    with open(args.clusters, "w") as handle:
        handle.write("cluster,x_um,y_um,cells\n")
        handle.write("\n".join(cluster_lines) + "\n")
    print(f"spare plan: {len(centres)} clusters, {len(placements)} cells, {len(removed_fill)} fill cells covered, "
          f"{len(ripped)} nets cross a spare")


if __name__ == "__main__":
    main()
