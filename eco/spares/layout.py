"""DEF and LEF reading for the spare stage and its coverage check."""

import glob
import os
import re


def cell_sizes(lef_files):
    sizes = {}
    master = None
    for path in lef_files:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "SIZE" and master is not None:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes


def platform_lefs():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    files = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    files += sorted(glob.glob(os.path.join(platform, "fake*.lef")))
    if not files:
        raise SystemExit(f"no cell LEF in {platform}")
    return files


class Layout:
    def __init__(self, path):
        self.rows = []
        self.components = []
        self.straps = {}
        self.dbu = None
        section = None
        pending = ""
        net = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if text.startswith("UNITS DISTANCE MICRONS"):
                    self.dbu = int(text.split()[3])
                elif text.startswith("ROW "):
                    words = text.split()
                    self.rows.append({"x": int(words[3]), "y": int(words[4]), "orient": words[5],
                                      "count": int(words[7]), "step": int(words[11])})
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("SPECIALNETS "):
                    section = "special"
                elif text.startswith("END COMPONENTS") or text.startswith("END SPECIALNETS"):
                    section = None
                elif section == "components":
                    pending += " " + text
                    if text.endswith(";"):
                        self._component(pending)
                        pending = ""
                elif section == "special":
                    if text.startswith("- "):
                        net = text.split()[1]
                    match = re.search(r"(?:ROUTED|NEW) M5 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+) \)$", text)
                    if match and int(match.group(1)) > 0:
                        width, x, y0 = (int(value) for value in match.groups()[:3])
                        if match.group(4) not in ("*", match.group(2)):
                            continue
                        y1 = int(match.group(5))
                        self.straps.setdefault((x, width), []).append((min(y0, y1), max(y0, y1), net))
        if self.dbu is None or not self.rows or not self.components:
            raise SystemExit(f"{path}: no units, rows or components")

    def _component(self, text):
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match is None:
            if "UNPLACED" in text:
                raise SystemExit(f"unplaced component: {text.strip()}")
            raise SystemExit(f"unread component line: {text.strip()}")
        name, master, status, x, y, orient = match.groups()
        self.components.append({"name": name.replace("\\", ""), "raw": name, "master": master, "status": status,
                                "x": int(x), "y": int(y), "orient": orient})


def low_metal(path):
    """M1 and M2 shapes of the routed nets, as (net, clock, x0, y0, x1, y1): wires on M2 and the
    landings of VIA12 and VIA23."""
    boxes = []
    inside = False
    net = None
    clock = False
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("NETS "):
                inside = True
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                net = text.split()[1]
                clock = False
            if "+ USE CLOCK" in text:
                clock = True
            if not inside or not (text.startswith("+ ROUTED") or text.startswith("NEW")):
                continue
            text = text.rstrip(";").strip()
            words = text.replace("+ ROUTED", "NEW").split()
            layer = words[1]
            points = []
            last = (None, None)
            for x, y in point.findall(text):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                points.append((x, y))
                last = (x, y)
            via = words[-1].rstrip(";").strip() if "RECT" not in text else ""
            if via in ("VIA12", "VIA23") and points:
                x, y = points[-1]
                boxes.append((net, clock, x - 40, y - 40, x + 40, y + 40))
            elif layer == "M2" and len(points) == 2:
                (x0, y0), (x1, y1) = points
                boxes.append((net, clock, min(x0, x1) - 40, min(y0, y1) - 9, max(x0, x1) + 40, max(y0, y1) + 9))
    return boxes
