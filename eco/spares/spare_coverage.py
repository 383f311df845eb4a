"""Spare-cell coverage and area of a placed DEF."""

import argparse
import collections
import json
import re
import sys

import numpy

from layout import Layout, cell_sizes, platform_lefs
from spare_kinds import KINDS, PREFIX, TIE

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def measure(layout, sizes, reach_um, area_pct, used=()):
    dbu = layout.dbu
    spare_name = re.compile(re.escape(PREFIX) + r"(\d+)_")
    clusters = collections.defaultdict(list)
    spare_area = 0.0
    cell_area = 0.0
    for component in layout.components:
        master = component["master"]
        if master.startswith(PHYSICAL) or master.startswith("fake"):
            continue
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        width, height = sizes[master]
        match = spare_name.match(component["name"])
        if match and component["raw"] in used:
            cell_area += width * height
        elif match:
            clusters[int(match.group(1))].append(component)
            spare_area += width * height
        else:
            cell_area += width * height

    # complete clusters and their centres
    failures = []
    centres = []
    wanted = dict(KINDS)
    for cluster, members in sorted(clusters.items()):
        counts = collections.Counter(member["master"] for member in members)
        missing = [master for master, count in wanted.items() if counts[master] < count]
        spares = sum(count for master, count in counts.items() if master != TIE)
        if counts[TIE] < spares:
            missing.append(f"{spares - counts[TIE]} x {TIE}")
        if missing:
            failures.append(f"cluster {cluster} lacks {', '.join(missing)}")
            continue
        left = min(member["x"] for member in members)
        right = max(member["x"] + sizes[member["master"]][0] * dbu for member in members)
        bottom = min(member["y"] for member in members)
        top = max(member["y"] + sizes[member["master"]][1] * dbu for member in members)
        centres.append(((left + right) / 2 / dbu, (bottom + top) / 2 / dbu))
    if not centres:
        failures.append("no complete cluster")
        return failures, {"clusters": len(clusters), "complete": 0}

    # distance from every site centre to its nearest complete cluster
    centre_x = numpy.array([centre[0] for centre in centres])
    centre_y = numpy.array([centre[1] for centre in centres])
    site_height = sizes[TIE][1]
    worst = (0.0, None)
    sites = 0
    uncovered = 0
    for row in layout.rows:
        step = row["step"] / dbu
        x = row["x"] / dbu + step * (numpy.arange(row["count"]) + 0.5)
        y = row["y"] / dbu + site_height / 2
        distance = numpy.abs(x[:, None] - centre_x[None, :]) + numpy.abs(y - centre_y)[None, :]
        nearest = distance.min(axis=1)
        sites += len(nearest)
        uncovered += int((nearest > reach_um).sum())
        index = int(nearest.argmax())
        if nearest[index] > worst[0]:
            worst = (float(nearest[index]), (float(x[index]), y))
    if uncovered:
        failures.append(f"{uncovered} of {sites} sites lie more than {reach_um} um from a complete cluster, "
                        f"the farthest {worst[0]:.2f} um at {worst[1][0]:.2f} {worst[1][1]:.2f}")
    share = 100.0 * spare_area / cell_area
    if share > area_pct:
        failures.append(f"spares take {share:.2f}% of the cell area, over {area_pct}%")
    figures = {"clusters": len(clusters), "complete": len(centres), "sites": sites,
               "farthest_um": worst[0], "farthest_at": worst[1], "spare_area_um2": spare_area,
               "cell_area_um2": cell_area, "spare_pct": share}
    return failures, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--reach-um", type=float, default=25.0)
    parser.add_argument("--area-pct", type=float, default=2.0)
    parser.add_argument("--used", help="an edit summary whose spares count as logic")
    args = parser.parse_args()

    layout = Layout(args.def_file)
    sizes = cell_sizes(platform_lefs())
    used = set(json.load(open(args.used))["spares"]) if args.used else set()
    failures, figures = measure(layout, sizes, args.reach_um, args.area_pct, used)
    if "sites" in figures:
        print(f"spare coverage: {figures['complete']} of {figures['clusters']} clusters complete, "
              f"{figures['sites']} sites, farthest {figures['farthest_um']:.2f} um from a complete cluster "
              f"at {figures['farthest_at'][0]:.2f} {figures['farthest_at'][1]:.2f}")
        print(f"spare area: {figures['spare_area_um2']:.1f} um2 of {figures['cell_area_um2']:.1f} um2 of cells, "
              f"{figures['spare_pct']:.2f}%")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("spare coverage: pass")


if __name__ == "__main__":
    main()
