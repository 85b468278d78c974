#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

TRUNK = re.compile(r"^(clk|clk_trunk_[0-9]+|clk_centre|clk_quarter_[a-z]+(?:_[0-9]+)?|clk_tap_[0-9]+)$")
TREE = re.compile(r"^clk_local_[0-9]+$")
MARK_UM = 14
GRID_LAYERS = ("Metal5", "TopMetal1")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")

# Fill, frame and frame width in pixels of each layer. Clock wires are 0.2 to 0.3 um wide
# and a pixel is about 2 um, so they are drawn with a wide frame.
STYLE = {
    "die": (None, 0x808080, 1),
    "macro": (0x303848, 0x9aa6b8, 1),
    "Metal5": (0x9c3d8c, 0x9c3d8c, 0),
    "TopMetal1": (0x3fa9d8, 0x3fa9d8, 2),
    "tree": (0xf2d21b, 0xf2d21b, 2),
    "trunk": (0xff3030, 0xff3030, 3),
    "gate": (0x30d060, 0x30d060, 1),
    "tap": (0xffffff, 0xffffff, 1),
    "trunk Metal4": (0x3f8fff, 0x3f8fff, 2),
    "trunk Metal5": (0xff3030, 0xff3030, 2),
    "trunk below Metal4": (0x40ff40, 0x40ff40, 2),
}
TRUNK_LAYERS = ("Metal4", "Metal5")


class Definitions:
    """The parts of a DEF and its LEFs that the pictures show."""

    def __init__(self):
        self.dbu = 1000
        self.die = None
        self.macros = []
        self.stripes = {layer: [] for layer in GRID_LAYERS}
        self.wires = {"trunk": [], "tree": []}
        self.nets = {"trunk": set(), "tree": set()}
        self.marks = {"gate": [], "tap": []}


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as stream:
            text = stream.read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def layer_widths(tech_lef):
    with open(tech_lef) as stream:
        text = stream.read()
    widths = {}
    for name, body in re.findall(r"LAYER\s+(\S+)(.*?)END\s+\1", text, re.S):
        found = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if found and "ROUTING" in body:
            widths[name] = float(found.group(1))
    return widths


def path_points(text):
    points = []
    for x, y in POINT.findall(text):
        last = points[-1] if points else (None, None)
        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
    return points


def read_def(path, sizes, widths):
    found = Definitions()
    section = None
    kind = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "SPECIALNETS", "NETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if words[0] == "UNITS":
                found.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                (x1, y1), (x2, y2) = path_points(line)
                found.die = db.Box(x1, y1, x2, y2)
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and (
                    words[2].startswith("sg13g2_slgcp") or words[1].startswith("clk_tap_buffer_")):
                x, y = path_points(line)[0]
                half = round(MARK_UM * found.dbu / 2)
                kind = "gate" if words[2].startswith("sg13g2_slgcp") else "tap"
                found.marks[kind].append(db.Box(x - half, y - half, x + half, y + half))
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] in sizes:
                x, y = path_points(line)[0]
                width, height = (round(value * found.dbu) for value in sizes[words[2]])
                orientation = words[words.index(")") + 1]
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                found.macros.append(db.Box(x, y, x + width, y + height))
            elif section == "SPECIALNETS":
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+(.*)", line)
                if match and match.group(1) in GRID_LAYERS:
                    points = path_points(match.group(3))
                    if len(points) == 2:
                        found.stripes[match.group(1)].append((points, int(match.group(2))))
            elif section == "NETS":
                if words[0] == "-":
                    kind = "trunk" if TRUNK.match(words[1]) else "tree" if TREE.match(words[1]) else None
                    if kind:
                        found.nets[kind].add(words[1])
                    continue
                if kind is None:
                    continue
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", line)
                if match and "RECT" not in match.group(2) and match.group(1) in widths:
                    points = path_points(match.group(2))
                    width = round(widths[match.group(1)] * found.dbu)
                    found.wires[kind] += [(pair, width) for pair in zip(points, points[1:])]
    return found


def read_trunk_wires(path, dbu):
    """Boxes of the trunk wire by layer class; a segment below Metal4 also gets a mark."""
    wires = {"trunk Metal4": [], "trunk Metal5": [], "trunk below Metal4": []}
    with open(path) as stream:
        rows = [line.rstrip("\n").split("\t") for line in stream][1:]
    for net, layer, *box in rows:
        x1, y1, x2, y2 = (round(float(value) * dbu) for value in box)
        if layer in TRUNK_LAYERS:
            wires[f"trunk {layer}"].append(db.Box(x1, y1, x2, y2))
        else:
            half = round(MARK_UM * dbu / 2)
            x, y = (x1 + x2) // 2, (y1 + y2) // 2
            wires["trunk below Metal4"] += [db.Box(x1, y1, x2, y2), db.Box(x - half, y - half, x + half, y + half)]
    return wires


def build_layout(found, trunk_wires):
    layout = db.Layout()
    layout.dbu = 1.0 / found.dbu
    top = layout.create_cell("louth_beq")
    layers = {name: layout.layer(index, 0, name) for index, name in enumerate(STYLE, start=1)}
    top.shapes(layers["die"]).insert(found.die)
    for box in found.macros:
        top.shapes(layers["macro"]).insert(box)
    for layer, stripes in found.stripes.items():
        for points, width in stripes:
            top.shapes(layers[layer]).insert(db.Path([db.Point(*point) for point in points], width))
    for kind, boxes in found.marks.items():
        for box in boxes:
            top.shapes(layers[kind]).insert(box)
    for kind, wires in found.wires.items():
        for points, width in wires:
            top.shapes(layers[kind]).insert(db.Path([db.Point(*point) for point in points], width, width // 2,
                                                    width // 2))
    for name, boxes in trunk_wires.items():
        for box in boxes:
            top.shapes(layers[name]).insert(box)
    return layout


def save(view, names, die, path, width, thin):
    view.clear_layers()
    for name in names:
        fill, frame, line = STYLE[name]
        node = lay.LayerPropertiesNode()
        node.source = f"{list(STYLE).index(name) + 1}/0@1"
        node.frame_color = frame
        node.fill_color = fill if fill is not None else 0
        node.dither_pattern = 0 if fill is not None else 1
        node.width = max(line - 1, 1) if thin and line else line
        view.insert_layer(view.end_layers(), node)
    frame = die.enlarged(die.width() * 0.005, die.width() * 0.005)
    height = round(width * frame.height() / frame.width())
    view.save_image_with_options(path, width, height, 0, 1, 0, frame, False)
    print(f"{path}: {width} x {height} pixels, {os.path.getsize(path) // 1024} kB")


def main():
    parser = argparse.ArgumentParser(description="Pictures of the routed louth_beq: grid, clock tree and macros.")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True, help="folder for the pictures")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the macros' sizes")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--trunk-wires", required=True, help="TSV of the trunk's wire segments (trunk_wires.py)")
    args = parser.parse_args()

    for path in [args.def_file, args.tech_lef, args.trunk_wires] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"PICTURES ERROR: {path} is missing")
    os.makedirs(args.out, exist_ok=True)

    sizes = macro_sizes(args.lef)
    found = read_def(args.def_file, sizes, layer_widths(args.tech_lef))
    counts = {
        "macros": len(found.macros),
        "Metal5 straps": len(found.stripes["Metal5"]),
        "TopMetal1 straps": len(found.stripes["TopMetal1"]),
        "trunk nets": len(found.nets["trunk"]),
        "tree nets": len(found.nets["tree"]),
        "trunk segments": len(found.wires["trunk"]),
        "tree segments": len(found.wires["tree"]),
        "clock gates": len(found.marks["gate"]),
        "tap buffers": len(found.marks["tap"]),
    }
    print(", ".join(f"{count} {name}" for name, count in counts.items()))
    if found.die is None or min(counts.values()) == 0:
        sys.exit("PICTURES ERROR: the DEF lacks a die area, macros, straps or clock wires")

    trunk_wires = read_trunk_wires(args.trunk_wires, found.dbu)
    print(", ".join(f"{len(boxes)} {name} boxes" for name, boxes in trunk_wires.items()))
    if not trunk_wires["trunk Metal4"] or not trunk_wires["trunk Metal5"]:
        sys.exit("PICTURES ERROR: the trunk wire list has no Metal4 or no Metal5 segment")

    layout = build_layout(found, trunk_wires)
    shapes = os.path.join(args.out, "louth_beq_pictures.oas")
    layout.write(shapes)
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.load_layout(shapes, False)
    view.max_hier()
    die = db.DBox(found.die) * layout.dbu
    pictures = [
        ("louth_beq_grid.png", ["die", "macro", "Metal5", "TopMetal1"], 1200),
        ("louth_beq_clock.png", ["die", "macro", "tree", "trunk", "gate", "tap"], 1200),
        ("louth_beq_layout.png", ["die", "macro", "Metal5", "TopMetal1", "tree", "trunk"], 640),
        ("louth_beq_trunk_layers.png", ["die", "macro", "trunk Metal4", "trunk Metal5", "trunk below Metal4"], 1200),
    ]
    for name, shown, width in pictures:
        save(view, shown, die, os.path.join(args.out, name), width, width < 1000)


if __name__ == "__main__":
    main()
