"""Static IR notes of one sign-off run as a reStructuredText fragment.

usage: ir_notes.py SIGNOFF_DIR OUT_RST --run RUN --units UNIT_CSV --channel CHANNEL_CSV
                   --clock-cells CLOCK_CSV --clock-report CLOCK_TXT
"""
import argparse
import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_map  # noqa: E402
from ir_map import InputError, number, read_table  # noqa: E402

RAILS = ("VDD", "VSS")
LIMIT_PCT = 3.0
SCALE = 1.25
NEIGHBOURHOOD_UM = 10.0
UNIT_BIN_UM = 5.0
FEED_HALF_UM = 0.8


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error.msg}, line {error.lineno})")
    figures = report.get("figures", {})
    needed = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "macro_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw"]
    missing = [name for name in needed if name not in figures]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    items = {item["name"]: item["text"] for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    drops = {}
    for rail in RAILS:
        text = items.get(f"drop/{rail}")
        found = re.match(r"([\d.]+) % .*?, ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", text or "")
        if not found:
            raise InputError(f"{path}: no item drop/{rail} of the ir check with a drop and its place")
        drops[rail] = {"pct": float(found[1]), "mv": float(found[2]), "instance": found[3],
                       "x": float(found[4]), "y": float(found[5])}
    return figures, drops


def read_supply(folder):
    path = os.path.join(folder, "ir", "VDD.log")
    found = re.search(r"Supply voltage\s*:\s*([-\d.e+]+) V", read_text(path))
    if not found or float(found[1]) <= 0:
        raise InputError(f"{path}: no supply voltage")
    return float(found[1])


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    text = read_text(path)
    if not text.endswith("\n"):
        raise InputError(f"{path}: the last line has no end, so the file was cut short")
    lines = text.splitlines()
    header = lines[0].split("\t")
    for name in ("instance", "cell", "total_w"):
        if name not in header:
            raise InputError(f"{path}: no column {name}")
    instance, cell, total = (header.index(name) for name in ("instance", "cell", "total_w"))
    table = {}
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            table[fields[instance]] = (fields[cell], float(fields[total]))
        except (IndexError, ValueError):
            raise InputError(f"{path}: line {line_number} can't be read")
    return table


def read_sources(path):
    try:
        sources = tomllib.loads(read_text(path))["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise InputError(f"{path}: no power.sources ({error})")
    return {rail: [(layer, float(x), float(y)) for layer, x, y in sources[rail]] for rail in RAILS if rail in sources}


def read_macro_mw(path):
    try:
        return tomllib.loads(read_text(path))["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise InputError(f"{path}: no power.macro_mw ({error})")


def feed_currents(path, feeds):
    """Current into the grid at each feed point, from the segments that leave its square."""
    # Sign-off feeds a square as wide as the M9 strap (1.6 um) at each point. The sum over all
    # points is checked against the rail's total current, which catches a change of that width.
    squares = {}
    for x, y in feeds:
        squares.setdefault((round(x), round(y)), []).append((x, y))

    def feed_of(layer, x, y):
        if layer != "M9":
            return None
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for feed in squares.get((round(x) + dx, round(y) + dy), []):
                    if abs(x - feed[0]) <= FEED_HALF_UM and abs(y - feed[1]) <= FEED_HALF_UM:
                        return feed
        return None

    currents = {feed: 0.0 for feed in feeds}
    text = read_text(path)
    if not text.endswith("\n"):
        raise InputError(f"{path}: the last line has no end, so the file was cut short")
    lines = text.splitlines()
    if len(lines) < 2 or not lines[0].lower().startswith("node0 layer"):
        raise InputError(f"{path}: not a current file of the ir check")
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        if len(fields) != 7:
            raise InputError(f"{path}: line {line_number} has {len(fields)} fields, not 7")
        if fields[0] != "M9" and fields[3] != "M9":
            continue
        try:
            first = feed_of(fields[0], float(fields[1]), float(fields[2]))
            second = feed_of(fields[3], float(fields[4]), float(fields[5]))
            current = abs(float(fields[6]))
        except ValueError:
            raise InputError(f"{path}: line {line_number} can't be read")
        if first != second:
            for end in (first, second):
                if end is not None:
                    currents[end] += current
    return currents


def box_distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def read_units(path):
    table = read_table(path, {
        "unit": lambda name: name == "unit",
        "name": lambda name: name == "name",
        "x0": lambda name: name == "x0",
        "y0": lambda name: name == "y0",
        "x1": lambda name: name == "x1",
        "y1": lambda name: name == "y1",
    })
    cells = []
    for row in table:
        if row["unit"] in ("macro", "die"):
            continue
        box = [number(row, name, path) for name in ("x0", "y0", "x1", "y1")]
        cells.append((row["unit"], (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, (box[2] - box[0]) * (box[3] - box[1])))
    if not cells:
        raise InputError(f"{path}: no cell lines")
    macros, die = ir_map.read_boxes(path)
    area = {}
    for unit, x, y, size in cells:
        key = (int(x / UNIT_BIN_UM), int(y / UNIT_BIN_UM))
        area.setdefault(key, {}).setdefault(unit, 0.0)
        area[key][unit] += size
    raster = {key: max(units, key=units.get) for key, units in area.items()}
    return cells, raster, macros, die


def read_clock_cells(path):
    table = read_table(path, {
        "name": lambda name: name == "name",
        "master": lambda name: name == "master",
        "kind": lambda name: name == "kind",
        "x": lambda name: name == "x",
        "y": lambda name: name == "y",
    })
    return [(row["name"].replace("\\", ""), row["master"], row["kind"], number(row, "x", path), number(row, "y", path))
            for row in table]


def read_channel(path):
    names = ["layer", "direction", "x0", "y0", "x1", "y1", "tracks", "track_um", "strap_um", "guide_um",
             "gcells", "capacity", "usage", "overflow_gcells"]
    table = read_table(path, {name: (lambda column, name=name: column == name) for name in names})
    rows = []
    for row in table:
        rows.append({name: row[name] if name in ("layer", "direction") else number(row, name, path) for name in names})
    return rows


def read_clock_report(path):
    lines = [line.rstrip() for line in read_text(path).splitlines()
             if re.match(r"(PASS|FAIL)\s+(insertion|skew)/\w+\s+[\d.]+ ps\s+limit", line)]
    if not any("insertion/slow" in line for line in lines):
        raise InputError(f"{path}: no insertion line of the clock check at the slow corner")
    return lines


def table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return out + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def main():
    parser = argparse.ArgumentParser(description="Write the static IR notes of a sign-off run.")
    parser.add_argument("signoff_dir")
    parser.add_argument("out_rst")
    parser.add_argument("--run", required=True, help="run name, for example B-4")
    parser.add_argument("--units", required=True, help="unit map of the final database (scripts/unit_map.tcl)")
    parser.add_argument("--channel", required=True, help="channel track use (scripts/ir_channel.tcl)")
    parser.add_argument("--clock-cells", required=True, help="clock tree cells (scripts/ir_channel.tcl)")
    parser.add_argument("--clock-report", required=True, help="output of scripts/clock_check.tcl")
    parser.add_argument("--bumps", default="flow/bump_map.csv")
    parser.add_argument("--sources", default="signoff/power_sources.toml")
    parser.add_argument("--limits", default="signoff/rdc.limits.toml")
    arguments = parser.parse_args()
    try:
        write_notes(arguments)
    except InputError as error:
        sys.exit(f"ir_notes.py: {error}")


def write_notes(arguments):
    folder = arguments.signoff_dir
    figures, reported = read_report(folder)
    supply = read_supply(folder)
    instances = read_instances(folder)
    bumps = ir_map.read_bumps(arguments.bumps)
    sources = read_sources(arguments.sources)
    macro_mw = read_macro_mw(arguments.limits)
    cells, raster, macros, die = read_units(arguments.units)
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    clock_cells = read_clock_cells(arguments.clock_cells)
    channel = read_channel(arguments.channel)
    clock_lines = read_clock_report(arguments.clock_report)

    rails = {}
    for rail in RAILS:
        path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
        name, points = ir_map.read_points(path, supply)
        # Names in the voltage file keep the escapes of the database, power/instances.tsv has none.
        points = [(instance.replace("\\", ""), x, y, drop) for instance, x, y, drop in points]
        if name != rail:
            raise InputError(f"{path}: pins of {name}, not {rail}")
        worst = max(drop for _, _, _, drop in points)
        if abs(worst * 1e3 - reported[rail]["mv"]) > 0.01:
            raise InputError(f"{path}: worst drop {worst * 1e3:.3f} mV, but report.json gives "
                             f"{reported[rail]['mv']} mV for {rail}")
        if rail not in sources:
            raise InputError(f"{arguments.sources}: no feed points for {rail}")
        bins = ir_map.bin_drops(points)
        rails[rail] = {"points": points, "worst": worst, "spots": ir_map.hot_spots(bins),
                       "feeds": feed_currents(os.path.join(folder, "ir", f"{rail}.current.csv"),
                                              [(x, y) for _, x, y in sources[rail]])}

    macro_power = {}
    for name, _ in macros:
        if name not in instances:
            raise InputError(f"power/instances.tsv: no macro {name}")
        master, watts = instances[name]
        if master not in macro_mw:
            raise InputError(f"{arguments.limits}: no macro_mw for {master}")
        macro_power[name] = watts * 1e3 + macro_mw[master]
    if abs(sum(macro_power.values()) - figures["macro_power_mw"]) > 0.01:
        raise InputError(f"macro power {sum(macro_power.values()):.3f} mW from power/instances.tsv and "
                         f"{arguments.limits}, against {figures['macro_power_mw']:.3f} mW in report.json")

    watts = {name: value for name, (_, value) in instances.items()}
    watts.update({name: value / 1e3 for name, value in macro_power.items()})

    power = figures["power_mw"]
    limit_mv = LIMIT_PCT / 100 * supply * 1e3
    command = " ".join(["python3", "scripts/ir_notes.py"] + sys.argv[1:])
    out = heading(f"Static IR drop, run {arguments.run}", "=")
    out += [f"Generated by ``{command}`` from the sign-off run in ``{folder}`` (``report.json``, ``ir/`` "
            f"and ``power/``), with the bump map ``{arguments.bumps}``, the feed points of ``{arguments.sources}`` "
            f"and the unit map ``{arguments.units}``. Every figure is sign-off's unless the text names "
            "another script.", ""]

    # drop per rail
    out += heading("Drop per rail", "-")
    out += [f"The power-virus workload drew {power:.1f} mW in sign-off's power check, at the supply of "
            f"{supply:.2f} V that its ir check used. The static drop is linear in the load current, so the "
            f"drop at {SCALE} times that power is {SCALE} times the drop that sign-off reports. The "
            f"specification allows {LIMIT_PCT:.0f}% per rail ({limit_mv:.1f} mV) at {SCALE} times the "
            "power-virus power.", ""]
    rows = []
    for rail in RAILS:
        drop = reported[rail]
        scaled = drop["mv"] * SCALE
        rows.append([rail, f"{drop['mv']:.2f} mV, {drop['pct']:.2f}%", f"{scaled:.2f} mV, {100 * scaled / (supply * 1e3):.2f}%",
                     f"{100 * scaled / limit_mv:.0f}%", f"``{drop['instance']}`` ({drop['x']:.1f}, {drop['y']:.1f})"])
    out += table(["Rail", f"Worst drop at {power:.1f} mW", f"At {SCALE * power:.1f} mW", "Share of the limit",
                  "Worst pin (um)"], rows)

    # power split
    out += heading("Power", "-")
    parts = [("Clock network", "clock_power_mw"), ("Sequential", "sequential_power_mw"),
             ("Combinational", "combinational_power_mw"), ("Macros", "macro_power_mw")]
    rest = power - sum(figures[key] for _, key in parts)
    out += ["Sign-off's power check gives the split below in ``report.json``. The macro figure is the stated "
            "access power of every macro plus what its Liberty view charges."]
    if abs(rest) <= 0.01:
        out[-1] += " The four groups add up to the total, so the leakage is part of them."
    out.append("")
    rows = []
    for label, key in parts:
        rows.append([label, f"{figures[key]:.2f}", f"{100 * figures[key] / power:.1f}%"])
    if abs(rest) > 0.01:
        rows.append(["Not in a group", f"{rest:.2f}", f"{100 * rest / power:.1f}%"])
    rows.append(["Total", f"{power:.2f}", "100%"])
    rows.append(["Leakage, included above", f"{figures['leakage_power_mw']:.2f}",
                 f"{100 * figures['leakage_power_mw'] / power:.1f}%"])
    out += table(["Part", "Power (mW)", "Share"], rows)

    # feed points
    out += heading("Feed points", "-")
    out += ["Sign-off feeds each rail at its points on the M9 straps inside every landing of that rail. The "
            "current of a bump is the sum of the segment currents in ``ir/RAIL.current.csv`` that leave its "
            "feed points.", ""]
    rows = []
    for rail in RAILS:
        currents = rails[rail]["feeds"]
        total = sum(currents.values())
        if abs(total * supply * 1e3 - power) > 0.01 * power:
            raise InputError(f"{rail}: the feed points carry {total * 1e3:.2f} mA, not the "
                             f"{power / supply:.2f} mA of {power:.1f} mW at {supply:.2f} V")
        placed = 0
        for bump in (bump for bump in bumps if bump["net"] == rail):
            half = bump["landing"] / 2
            feeds = [feed for feed in currents if abs(feed[0] - bump["x"]) <= half and abs(feed[1] - bump["y"]) <= half]
            placed += len(feeds)
            current = sum(currents[feed] for feed in feeds)
            rows.append([f"{bump['bump']} ({rail})", f"({bump['x']:.1f}, {bump['y']:.1f})", str(len(feeds)),
                         f"{current * 1e3:.2f}", f"{100 * current / total:.1f}%"])
        if placed != len(currents):
            raise InputError(f"{arguments.sources}: {len(currents) - placed} feed points of {rail} lie in no landing")
        rails[rail]["current"] = total
    out += table(["Bump", "Centre (um)", "Feed points", "Current (mA)", "Share of the rail"], rows)
    out += [f"The feed points carry {rails['VDD']['current'] * 1e3:.1f} mA on VDD and "
            f"{rails['VSS']['current'] * 1e3:.1f} mA on VSS, against {power / supply:.1f} mA for "
            f"{power:.1f} mW at {supply:.2f} V.", ""]

    # hot spots
    clock_positions = [(x, y, kind) for _, _, kind, x, y in clock_cells]
    out += heading("Hot spots", "-")
    out += [f"A hot spot is the worst 1 um bin of ``scripts/ir_map.py``, at least {ir_map.SPOT_SEPARATION_UM:.0f} um "
            f"from a worse one. Its neighbourhood is the disc of {NEIGHBOURHOOD_UM:.0f} um around it, over which "
            "the cell current (from ``power/instances.tsv``) and the clock tree's buffers and gates are counted. "
            "The unit is the one with the most cell area nearby, from the unit map.", ""]
    for rail in RAILS:
        points = rails[rail]["points"]
        own = [bump for bump in bumps if bump["net"] == rail]
        rows = []
        for x, y, drop in rails[rail]["spots"]:
            nearest_bump = min(own, key=lambda bump: math.hypot(bump["x"] - x, bump["y"] - y))
            macro, box = min(macros, key=lambda item: box_distance(x, y, item[1]))
            near = [(name, px, py) for name, px, py, _ in points if math.hypot(px - x, py - y) <= NEIGHBOURHOOD_UM]
            current = sum(watts.get(name, 0.0) for name, _, _ in near) / supply
            buffers = sum(1 for cx, cy, kind in clock_positions
                          if kind != "gate" and math.hypot(cx - x, cy - y) <= NEIGHBOURHOOD_UM)
            gates = sum(1 for cx, cy, kind in clock_positions
                        if kind == "gate" and math.hypot(cx - x, cy - y) <= NEIGHBOURHOOD_UM)
            area = {}
            for unit, cx, cy, size in cells:
                if math.hypot(cx - x, cy - y) <= NEIGHBOURHOOD_UM:
                    area[unit] = area.get(unit, 0.0) + size
            unit = max(area, key=area.get) if area else "none"
            if box_distance(x, y, box) == 0.0:
                unit = macro.removesuffix(".u_macro")
            rows.append([f"({x:.0f}, {y:.0f})", f"{drop * 1e3:.2f} mV, {100 * drop / supply:.2f}%", unit,
                         f"{nearest_bump['bump']}, {math.hypot(nearest_bump['x'] - x, nearest_bump['y'] - y):.0f} um",
                         f"``{macro}``, {box_distance(x, y, box):.1f} um, {macro_power[macro] / supply:.2f} mA",
                         f"{current * 1e3:.2f}", f"{buffers}" + (f" and {gates} gate" + "s" * (gates > 1) if gates else "")])
        out += [f"{rail}:", ""]
        out += table(["Place (um)", "Drop", "Unit", f"Nearest {rail} bump", "Nearest macro, distance, current",
                      "Cell current nearby (mA)", "Clock buffers nearby"], rows)

    # risk: straps against the crossbar's tracks
    box = channel[0]
    out += heading("Supply straps in the crossbar channel", "-")
    out += [f"The channel between the band-buffer pages spans x {box['x0']:.1f} to {box['x1']:.1f} um and "
            f"y {box['y0']:.1f} to {box['y1']:.1f} um. ``scripts/ir_channel.tcl`` measures its tracks from the "
            "global routing kept in the database. A track counts as taken by the supply where a minimum-width signal wire "
            "would break the layer's minimum spacing to a strap, followpin or via pad. Signal guides count one "
            "track each over their length. The global-route use is the router's own usage against capacity, "
            "which includes the straps and the layer adjustments.", ""]
    rows = []
    for row in channel:
        rows.append([row["layer"], row["direction"], f"{row['tracks']:.0f}",
                     f"{100 * row['strap_um'] / row['track_um']:.1f}%", f"{100 * row['guide_um'] / row['track_um']:.1f}%",
                     f"{100 * row['usage'] / row['capacity']:.1f}%", f"{row['overflow_gcells']:.0f}"])
    out += table(["Layer", "Direction", "Tracks", "Taken by supply", "Signal guides", "Global-route use",
                  "Cells over capacity"], rows)
    for rail in RAILS:
        inside = [drop for _, px, py, drop in rails[rail]["points"]
                  if box["x0"] <= px <= box["x1"] and box["y0"] <= py <= box["y1"]]
        if inside:
            out.append(f"The worst {rail} drop inside the channel is {max(inside) * 1e3:.2f} mV, against "
                       f"{rails[rail]['worst'] * 1e3:.2f} mV over the die.")
    out.append("")

    # risk: clock buffers in hot spots
    out += heading("Clock buffers in the hot spots", "-")
    by_name = {name: kind for name, _, kind, _, _ in clock_cells}
    buffers = sum(1 for kind in by_name.values() if kind != "gate")
    average = buffers * math.pi * NEIGHBOURHOOD_UM ** 2 / die_area
    out += [f"The core clock tree has {buffers} buffers and inverters and {len(by_name) - buffers} clock gates "
            f"(``scripts/ir_channel.tcl``). The last column of the hot-spot tables counts those within "
            f"{NEIGHBOURHOOD_UM:.0f} um of each hot spot, against {average:.1f} in a disc of that size on average.", ""]
    for rail in RAILS:
        on_clock = [(drop, name) for name, _, _, drop in rails[rail]["points"] if name in by_name]
        if on_clock:
            drop, name = max(on_clock)
            out.append(f"The worst {rail} drop on a clock cell is {drop * 1e3:.2f} mV at ``{name}``.")
    out += ["", f"Insertion delay and skew from ``scripts/clock_check.tcl`` (``{arguments.clock_report}``), against "
            "the specification's 350 ps and 80 ps:", "", ".. code-block:: text", ""]
    out += [f"   {line}" for line in clock_lines] + [""]
    if "clock_latency_ns" in figures:
        out += [f"Sign-off's mean clock arrival at the registers is {figures['clock_latency_ns'] * 1e3:.1f} ps "
                f"and its skew {figures.get('clock_skew_ns', float('nan')) * 1e3:.1f} ps.", ""]

    # risk: the VST at the east edge
    out += heading("Drop by unit", "-")
    out += [f"Each {UNIT_BIN_UM:.0f} um bin belongs to the unit with the most cell area in it. The table gives the "
            "area and centre of each unit's bins and the worst and the mean drop of the pins in them. The VST "
            "is the unit ``vst``.", ""]
    stats = {}
    for rail in RAILS:
        for _, px, py, drop in rails[rail]["points"]:
            unit = raster.get((int(px / UNIT_BIN_UM), int(py / UNIT_BIN_UM)))
            if unit is None:
                continue
            entry = stats.setdefault(unit, {}).setdefault(rail, [0.0, 0.0, 0])
            entry[0] = max(entry[0], drop)
            entry[1] += drop
            entry[2] += 1
    extent = {}
    for (column, row), unit in raster.items():
        extent.setdefault(unit, []).append(((column + 0.5) * UNIT_BIN_UM, (row + 0.5) * UNIT_BIN_UM))
    rows = []
    for unit in sorted(stats, key=lambda unit: -max(entry[0] for entry in stats[unit].values())):
        row = [unit, f"{sum(1 for value in raster.values() if value == unit) * UNIT_BIN_UM ** 2:.0f}",
               "({:.0f}, {:.0f})".format(*(sum(axis) / len(extent[unit]) for axis in zip(*extent[unit])))]
        for rail in RAILS:
            worst, total, count = stats[unit].get(rail, [0.0, 0.0, 0])
            row.append(f"{worst * 1e3:.2f} / {total / count * 1e3:.2f}" if count else "none")
        rows.append(row)
    out += table(["Unit", "Area (um2)", "Centre (um)", "VDD worst / mean (mV)", "VSS worst / mean (mV)"], rows)
    if "vst" in stats:
        for rail in RAILS:
            rest = max(entry[rail][0] for unit, entry in stats.items() if unit != "vst" and rail in entry)
            vst = stats["vst"][rail][0]
            rank = 1 + sum(1 for unit, entry in stats.items() if unit != "vst" and entry.get(rail, [0])[0] > vst)
            out.append(f"On {rail} the VST's worst drop is {vst * 1e3:.2f} mV against {rest * 1e3:.2f} mV "
                       f"in the rest of the die, and it ranks {rank} of {len(stats)} units.")
        out.append("")
    else:
        out += ["The unit map has no VST cells.", ""]

    try:
        with open(arguments.out_rst, "w") as handle:
            handle.write("\n".join(out))
    except OSError as error:
        raise InputError(f"{arguments.out_rst}: {error.strerror}")
    for rail in RAILS:
        print(f"{rail}: {reported[rail]['mv']:.2f} mV at {power:.1f} mW, {reported[rail]['mv'] * SCALE:.2f} mV "
              f"at {SCALE} times, limit {limit_mv:.1f} mV")
    print(f"notes: {arguments.out_rst}")


if __name__ == "__main__":
    main()
