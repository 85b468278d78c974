import argparse
import os
import sys
from collections import defaultdict

import klayout.db as kdb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import Report, first  # noqa: E402
from rule_check import ReservedTracks  # noqa: E402

SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"


# LAYER MAP
def read_layer_map(path):
    """GDS layer and datatype of each LEF layer's drawing, pin and label shapes."""
    layers = defaultdict(dict)
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, purposes, number, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
            if name == "NAME" and purposes[0].endswith("/PIN"):
                layers[purposes[0].split("/")[0]]["label"] = (number, datatype)
            elif purposes == ["PIN", "LEFPIN"]:
                layers[name]["pin"] = (number, datatype)
            elif "NET" in purposes:
                layers[name]["drawing"] = (number, datatype)
    return layers


# ABSTRACT
def read_abstract(tech_lef, lef):
    tech = openroad.Tech()
    tech.readLef(tech_lef)
    tech.readLef(lef)
    design = openroad.Design(tech)
    database = tech.getDB()
    masters = [master for library in database.getLibs() for master in library.getMasters()]
    return tech, design, database, masters


def abstract_pins(master, dbu):
    pins = defaultdict(set)
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer().getName()
                pins[(mterm.getName(), layer)].add(
                    tuple(round(value * 1000 / dbu) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return pins


# LAYOUT
def layout_pins(gds, layers, top_name):
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"ABSTRACT ERROR: {gds} has no cell {top_name}")
    scale = layout.dbu * 1000
    shapes = {}
    labels = defaultdict(list)
    for name, numbers in layers.items():
        if "pin" not in numbers or "label" not in numbers:
            continue
        pin_index = layout.find_layer(*numbers["pin"])
        label_index = layout.find_layer(*numbers["label"])
        boxes = set()
        if pin_index is not None:
            for shape in top.shapes(pin_index).each():
                box = shape.bbox()
                if not shape.is_box() and not shape.polygon.is_box():
                    sys.exit(f"ABSTRACT ERROR: a {name} pin shape at {box} is not a rectangle")
                boxes.add(tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top)))
        shapes[name] = boxes
        if label_index is not None:
            for shape in top.shapes(label_index).each():
                if shape.is_text():
                    text = shape.text
                    labels[name].append((text.string, round(text.x * scale), round(text.y * scale)))
    return layout, top, shapes, labels


def inside(point, box):
    x, y = point
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# PINS
def check_pins(report, pins, shapes, labels):
    """Every LEF pin shape is a GDS pin shape on the same layer, named by a label inside it."""
    problems = []
    matched = defaultdict(set)
    for (name, layer), boxes in sorted(pins.items()):
        missing = [box for box in boxes if box not in shapes.get(layer, set())]
        if missing:
            problems.append(f"{name} on {layer}: {len(missing)} of {len(boxes)} shapes not in the GDS, "
                            f"first at {[value / 1000 for value in missing[0]]} um")
        named = [label for label in labels.get(layer, []) if label[0] == name]
        if not any(inside(label[1:], box) for label in named for box in boxes):
            problems.append(f"{name} on {layer}: no GDS label of that name inside its shapes")
        matched[layer] |= boxes
    for layer, boxes in sorted(shapes.items()):
        extra = boxes - matched[layer]
        if extra:
            box = sorted(extra)[0]
            problems.append(f"{len(extra)} GDS pin shapes on {layer} that the LEF does not have, "
                            f"first at {[value / 1000 for value in box]} um")
    names = {name for name, layer in pins}
    for layer, items in sorted(labels.items()):
        for text, x, y in items:
            if text not in names:
                problems.append(f"GDS label {text} on {layer} at ({x / 1000}, {y / 1000}) um names no LEF pin")
    count = {layer: sum(len(boxes) for (name, pin_layer), boxes in pins.items() if pin_layer == layer)
             for layer in sorted({layer for name, layer in pins})}
    report.check(not problems and names, "pins",
                 f"{len(problems)} differences: {first(problems, 4)}" if problems else
                 f"{len(names)} pins with the same name, layer and shapes in LEF and GDS ("
                 + ", ".join(f"{number} shapes on {layer}" for layer, number in count.items()) + ")")


# OBSTRUCTIONS
def check_obstructions(report, master, tracks, dbu):
    obstructions = defaultdict(list)
    for box in master.getObstructions():
        obstructions[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    report.info("obstructions", ", ".join(f"{len(boxes)} on {layer}" for layer, boxes in sorted(obstructions.items())))
    metal5 = obstructions.get("Metal5", [])
    found = []
    for rect in metal5:
        hit = tracks.violates(*rect)
        if hit is not None:
            centre, keep = hit
            found.append(f"({', '.join(f'{value / dbu:.3f}' for value in rect)}) um within {keep / dbu:.2f} um "
                         f"of the track at {centre / dbu:.2f} um")
    report.check(metal5 and not found, "reserved_tracks",
                 f"{len(found)} Metal5 obstructions over a reserved track: {first(found, 3)}" if found else
                 f"0 of {len(metal5)} Metal5 obstructions within the keep-out of a reserved track every "
                 f"{tracks.period / dbu:.2f} um" if metal5 else "the abstract has no Metal5 obstruction")
    beyond = sorted(set(obstructions) - set(SIGNAL_LAYERS) - {SUPPLY_LAYER})
    report.check(not beyond, "obstruction_layers",
                 f"obstructions on {', '.join(beyond)}" if beyond else
                 f"obstructions on {', '.join(sorted(obstructions))} only")


def check_chip_layer(report, pins, master, layout, top, layers):
    in_lef = sum(1 for name, layer in pins if layer == CHIP_LAYER)
    in_lef += sum(1 for box in master.getObstructions() if box.getTechLayer().getName() == CHIP_LAYER)
    index = layout.find_layer(*layers[CHIP_LAYER]["drawing"])
    in_gds = index is not None and not top.begin_shapes_rec(index).at_end()
    report.check(in_lef == 0 and not in_gds, "chip_layer",
                 f"{CHIP_LAYER} is free in LEF and GDS" if in_lef == 0 and not in_gds else
                 f"{CHIP_LAYER} has {in_lef} LEF shapes and {'some' if in_gds else 'no'} GDS shapes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="the abstract")
    parser.add_argument("gds", help="the layout it stands for")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    parser.add_argument("--tech-lef", default=os.path.join(platform, "lef", "sg13g2_tech.lef"))
    parser.add_argument("--layer-map", default=os.path.join(platform, "sg13g2.map"))
    parser.add_argument("--flow-lib", default="flow/lib")
    parser.add_argument("--top", default="louth_beq")
    args = parser.parse_args()
    for path in (args.lef, args.gds, args.tech_lef, args.layer_map):
        if not os.path.isfile(path):
            print(f"ABSTRACT ERROR: {path} is missing")
            sys.exit(2)

    report = Report()
    tech, design, database, masters = read_abstract(args.tech_lef, args.lef)
    masters = [master for master in masters if master.getName() == args.top]
    if len(masters) != 1:
        print(f"ABSTRACT ERROR: {args.lef} has {len(masters)} macros named {args.top}")
        sys.exit(2)
    master = masters[0]
    dbu = database.getTech().getDbUnitsPerMicron()
    pins = abstract_pins(master, dbu)
    layers = read_layer_map(args.layer_map)
    layout, top, shapes, labels = layout_pins(args.gds, layers, args.top)
    tracks = ReservedTracks(design, args.flow_lib)

    report.info("views", f"{os.path.abspath(args.lef)} against {os.path.abspath(args.gds)}")
    check_pins(report, pins, shapes, labels)
    check_obstructions(report, master, tracks, dbu)
    check_chip_layer(report, pins, master, layout, top, layers)
    print(f"abstract check: {report.failures} failed" if report.failures else "abstract check: passed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
