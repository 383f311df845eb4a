# klayout -zz -r scripts/stream_gds.py -rd in_def=DEF -rd tech_file=LYT -rd in_files=GDS... -rd out_file=GDS
#   -rd design_name=TOP -rd def2stream=$FLOW_HOME/util/def2stream.py [-rd layer_map=MAP -rd seal_file=GDS]
import importlib.util
import os
import sys

import pya

# KLayout's DEF reader joins a wire whose end segment is shorter than half its width into one
# path, and so drops the extension at the inner point that OpenROAD's few-nm end segments rely on
# (six M2 wire ends lost in run B-3). Each routed segment is therefore written as its own statement.

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def lef_routing_layers_and_vias(lef_files):
    routing = set()
    vias = {}
    for name in lef_files:
        block = None
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2 and block is None:
                    block = ("layer", words[1])
                elif words[0] == "VIA" and len(words) >= 2 and block is None:
                    block = ("via", words[1])
                    vias[words[1]] = []
                elif words[0] == "END" and block is not None and words[1:] == [block[1]]:
                    block = None
                elif block is not None and block[0] == "layer" and words[:2] == ["TYPE", "ROUTING"]:
                    routing.add(block[1])
                elif block is not None and block[0] == "via" and words[0] == "LAYER":
                    vias[block[1]].append(words[1])
    return routing, vias


def def_vias(lines):
    vias = {}
    for line in lines:
        words = line.split()
        if words[:1] != ["-"]:
            continue
        layers = []
        for index, word in enumerate(words):
            if word in ("RECT", "POLYGON"):
                layers.append(words[index + 1])
            elif word == "LAYERS":
                layers.extend(words[index + 1:index + 4])
        vias[words[1]] = layers
    return vias


class WireSplitter:
    def __init__(self, via_layers):
        self.via_layers = via_layers
        self.splits = 0
        self.layer = None
        self.rule = []
        self.last = None
        self.run = 0

    def point_tokens(self, point):
        x, y, extension = point
        return ["(", x, y] + ([extension] if extension is not None else []) + [")"]

    def start(self, point):
        self.splits += 1
        return ["NEW", self.layer] + self.rule + self.point_tokens(point)

    def rewrite(self, tokens):
        out = []
        index = 0
        wiring = False
        while index < len(tokens):
            token = tokens[index]

            # a wiring statement: layer, rule, then points and vias
            if token == "NEW" or (token == "+" and index + 1 < len(tokens)
                                  and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")):
                head = tokens[index:index + 2] if token == "NEW" else tokens[index:index + 3]
                out.extend(head)
                index += len(head)
                self.layer = head[-1]
                self.rule = []
                while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                    size = 1 if tokens[index] == "TAPER" else 2
                    self.rule.extend(tokens[index:index + size])
                    index += size
                out.extend(self.rule)
                self.last = None
                self.run = 0
                wiring = True
                continue

            if token in ("+", ";"):
                wiring = False

            if not wiring:
                out.append(token)
                index += 1
                continue

            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                index = close + 1
                x = self.last[0] if values[0] == "*" else values[0]
                y = self.last[1] if values[1] == "*" else values[1]
                point = (x, y, values[2] if len(values) > 2 else None)
                if self.run >= 1 and (x, y) == self.last[:2]:
                    out.extend(self.start(point))
                    self.run = 1
                elif self.run >= 2:
                    out.extend(self.start(self.last) + self.point_tokens(point))
                    self.run = 2
                else:
                    out.extend(self.point_tokens(point))
                    self.run += 1
                self.last = point
            elif token == "RECT":
                close = tokens.index(")", index)
                out.extend(tokens[index:close + 1])
                index = close + 1
                self.run = max(self.run, 2)
            elif token in ("VIRTUAL", "MASK"):
                raise ValueError(f"{token} in routed nets is not handled")
            elif token in ORIENTATIONS:
                out.append(token)
                index += 1
            else:
                layers = self.via_layers.get(token)
                if layers is None:
                    raise ValueError(f"unknown via {token}")
                if self.layer in layers:
                    self.layer = layers[1 - layers.index(self.layer)]
                out.append(token)
                index += 1
                self.last = (self.last[0], self.last[1], None)
                self.run = 1
        return out


def split_wires(source, target, lef_files):
    routing, vias = lef_routing_layers_and_vias(lef_files)
    with open(source) as design:
        lines = design.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    via_start = next((i for i, line in enumerate(lines) if line.startswith("VIAS ")), None)
    if via_start is not None:
        via_end = next(i for i, line in enumerate(lines) if line.startswith("END VIAS"))
        vias.update(def_vias(lines[via_start + 1:via_end]))
    via_layers = {name: [layer for layer in layers if layer in routing] for name, layers in vias.items()}

    writer = WireSplitter(via_layers)
    with open(target, "w") as out:
        out.writelines(lines[:start + 1])
        net = []
        for line in lines[start + 1:end]:
            for token in line.split():
                net.append(token)
                if token == ";":
                    text = " ".join(writer.rewrite(net))
                    out.write("    " + text.replace(" + ", "\n      + ").replace(" NEW ", "\n      NEW ") + "\n")
                    net = []
        out.writelines(lines[end:])
    return writer.splits


# run-time DEF beside the input, since the technology's LEF paths count from the DEF's folder
technology = pya.Technology()
technology.load(tech_file)
def_folder = os.path.dirname(os.path.abspath(in_def))
options = technology.load_layout_options
lef_files = [os.path.join(def_folder, name) for name in options.lefdef_config.lef_files]
stream_def = os.path.join(def_folder, "stream_" + os.path.basename(in_def))
try:
    splits = split_wires(in_def, stream_def, lef_files)
    print(f"[INFO] {splits} routed segments split into statements of their own")

    # merge with the cell layouts by the flow's own def2stream.py
    spec = importlib.util.spec_from_file_location("def2stream", def2stream)
    merge = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(merge)
    errors = merge.merge_gds(pya, tech_file, globals().get("layer_map", ""), stream_def, design_name, in_files,
                             globals().get("seal_file", ""), out_file, os.environ.get("GDS_ALLOW_EMPTY", ""))
finally:
    if os.path.exists(stream_def):
        os.remove(stream_def)
sys.exit(errors)
