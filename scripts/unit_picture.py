# klayout -zz -r scripts/unit_picture.py -rd units=UNIT_CSV -rd out=PNG [-rd width=PIXELS]
import csv

import pya

COLOURS = {
    "lane0": 0xe41a1c, "lane1": 0x377eb8, "lane2": 0x4daf4a, "lane3": 0x984ea3,
    "parser": 0xff7f00, "config": 0xa6761d, "bandbuf": 0x66c2a5, "lift_l1": 0xe7298a,
    "lift_l2": 0xf781bf, "lift_l3": 0xfdb4d8, "vst": 0x1b9e77, "ingress": 0x7570b3,
    "eco": 0x00bcd4, "spare": 0x000000, "spare_used": 0xff0000,
}
OTHER = 0xb0b0b0

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("rdc")
layers = {}
macros = []
die = None

with open(units, newline="") as handle:
    for row in csv.DictReader(handle):
        box = pya.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
        if row["unit"] == "die":
            die = box
            continue
        if row["unit"] == "macro":
            macros.append((row["name"], box))
            continue
        unit = row["unit"] if row["unit"] in COLOURS else "other"
        # ECO cells are drawn larger than they are, so that single cells show at this scale
        if unit in ("eco", "spare", "spare_used"):
            box = box.enlarged(0.8, 0.8)
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        top.shapes(layers[unit]).insert(box)
if die is None:
    raise SystemExit("unit map has no die line")

outline = layout.layer(100, 0, "outline")
labels = layout.layer(101, 0, "labels")
top.shapes(outline).insert(pya.DPath([die.p1, pya.DPoint(die.right, die.bottom), die.p2,
                                      pya.DPoint(die.left, die.top), die.p1], 0.3))
for name, box in macros:
    corners = [box.p1, pya.DPoint(box.right, box.bottom), box.p2, pya.DPoint(box.left, box.top), box.p1]
    top.shapes(outline).insert(pya.DPath(corners, 0.3))
    short = name.replace("u_bandbuf.", "").replace(".u_macro", "").replace("u_ingress.", "").split(".")[0]
    text = pya.DText(short, pya.DTrans(box.center()))
    text.size = 2.0
    text.halign = pya.HAlign.HAlignCenter
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(labels).insert(text)

# legend under the die
step = die.width() / len(COLOURS)
for position, unit in enumerate(COLOURS):
    if unit not in layers:
        continue
    left = die.left + position * step
    top.shapes(layers[unit]).insert(pya.DBox(left, die.bottom - 7, left + 3, die.bottom - 4))
    text = pya.DText(unit, pya.DTrans(pya.DPoint(left + 4, die.bottom - 5.5)))
    text.size = 2.0
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(labels).insert(text)

drawing = out.rsplit(".", 1)[0] + ".oas"
layout.write(drawing)
view = pya.LayoutView()
view.load_layout(drawing, True)
view.max_hier()
for layer in view.each_layer():
    info = view.active_cellview().layout().get_info(layer.layer_index())
    name = info.name
    if name in layers:
        colour = COLOURS.get(name, OTHER)
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 0
    elif name == "outline":
        layer.fill_color = 0x000000
        layer.frame_color = 0x000000
        layer.dither_pattern = 1
    elif name == "labels":
        layer.frame_color = 0x000000
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "1")
view.set_config("default-text-size", "2.0")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
frame = pya.DBox(die.left - 3, die.bottom - 9, die.right + 3, die.top + 3)
view.zoom_box(frame)
pixels = int(width) if "width" in globals() else 900
height = int(pixels * frame.height() / frame.width())
view.save_image(out, pixels, height)
print(f"{out}: {pixels} x {height}, units {', '.join(sorted(layers))}")
