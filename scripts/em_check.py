import argparse
import csv
import glob
import math
import os
import re
import sys
from collections import defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import open_database  # noqa: E402

# The columns that analyze_power_grid -em_outfile writes, in amperes and microns.
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TOLERANCE_UM = 0.002
BIN_UM = 20.0


class CannotRun(Exception):
    pass


# LIMITS
def lef_limits(path):
    """Layer order, layer types and the DC current limit of each layer (mA/um or mA per cut)."""
    with open(path) as stream:
        text = re.sub(r"#[^\n]*", "", stream.read())
    order, types, limits = [], {}, {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, flags=re.S | re.M):
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        order.append(name)
        types[name] = kind.group(1)
        statements = re.findall(r"\bDCCURRENTDENSITY\b([^;]*);", body)
        if not statements:
            continue
        words = statements[0].split()
        if len(statements) > 1 or len(words) != 2 or words[0] != "AVERAGE":
            raise CannotRun(f"{path}: the DCCURRENTDENSITY of {name} is a table or has several "
                            f"statements, which this reader does not take: {statements}")
        limits[name] = float(words[1])
    if not limits:
        raise CannotRun(f"{path} gives no DCCURRENTDENSITY")
    return order, types, limits


# SHAPES
class Shapes:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, layer, box, cuts=0):
        entry = (box, cuts)
        for column in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
            for row in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                self.bins[(layer, column, row)].append(entry)

    def overlapping(self, layer, box):
        found = {}
        for column in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
            for row in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                for entry in self.bins.get((layer, column, row), []):
                    shape = entry[0]
                    if (shape[0] <= box[2] + TOLERANCE_UM and shape[2] >= box[0] - TOLERANCE_UM
                            and shape[1] <= box[3] + TOLERANCE_UM and shape[3] >= box[1] - TOLERANCE_UM):
                        found[id(entry)] = entry
        return list(found.values())

    def at(self, layer, x, y):
        return [entry for entry in self.bins.get((layer, int(x // BIN_UM), int(y // BIN_UM)), [])
                if inside(entry[0], x, y)]


def inside(box, x, y):
    return (box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM
            and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM)


def touch(a, b):
    return (a[0] <= b[2] + TOLERANCE_UM and b[0] <= a[2] + TOLERANCE_UM
            and a[1] <= b[3] + TOLERANCE_UM and b[1] <= a[3] + TOLERANCE_UM)


def net_shapes(block, net):
    """Wires, vias (with their cut counts) and the pins of a supply net, in microns."""
    units = block.getDbUnitsPerMicron()
    shapes = Shapes()

    def scaled(box):
        return (box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units)

    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                shapes.add(box.getTechLayer().getName(), scaled(box))
                continue
            via = box.getTechVia() or box.getBlockVia()
            cuts = [part for part in via.getBoxes()
                    if part.getTechLayer() is not None and part.getTechLayer().getType() == "CUT"]
            if not cuts:
                raise CannotRun(f"via {via.getName()} of {net.getName()} has no cut")
            shapes.add(cuts[0].getTechLayer().getName(), scaled(box), len(cuts))
    # The pins of macros and of standard cells: the solver's Metal1 nodes inside a cell lie
    # on the cell's own supply pin, which has no wire in the database.
    for iterm in net.getITerms():
        instance = iterm.getInst()
        transform = instance.getTransform()
        for pin in iterm.getMTerm().getMPins():
            for box in pin.getGeometry():
                layer = box.getTechLayer()
                if layer is None:
                    continue
                # Corners are moved one at a time: the binding's apply() refuses a Rect.
                corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs = sorted(corner.x() for corner in corners)
                ys = sorted(corner.y() for corner in corners)
                shapes.add(layer.getName(), (xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units))
    return shapes


# CURRENTS
def read_currents(path):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [column.strip() for column in header] != HEADER:
            raise CannotRun(f"{path} has the header {header}, not the one this reader knows: {HEADER}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                raise CannotRun(f"{path} line {number} has {len(row)} fields")
            try:
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                             float(row[6])))
            except ValueError:
                raise CannotRun(f"{path} line {number} is not a number: {row}")
    if not rows:
        raise CannotRun(f"{path} has no segments")
    return rows


def judge(rows, shapes, order, types, limits):
    """Worst ratio per layer and via, the segments over their limit, and the ones not judged."""
    worst = {}
    over = []
    unjudged = []
    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        milliamps = abs(amperes) * 1e3
        if layer0 == layer1:
            layer = layer0
            if types.get(layer) != "ROUTING":
                unjudged.append(f"{layer} ({x0:g}, {y0:g}) is not a routing layer of the LEF")
                continue
            boxes = [box for box, _ in shapes.at(layer, x0, y0) if inside(box, x1, y1)]
            if not boxes:
                # A segment across two shapes that touch, such as a cell pin's rail and its
                # finger, is held to the narrowest side of any such pair.
                starts = [box for box, _ in shapes.at(layer, x0, y0)]
                ends = [box for box, _ in shapes.at(layer, x1, y1)]
                pairs = [(a, b) for a in starts for b in ends if touch(a, b)]
                if not pairs:
                    unjudged.append(f"no {layer} shape holds ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                    continue
                narrow = min(min(box[2] - box[0], box[3] - box[1]) for pair in pairs for box in pair)
                boxes = [(0.0, 0.0, narrow, narrow)]
            if y0 == y1 and x0 != x1:
                width = max(box[3] - box[1] for box in boxes)
            elif x0 == x1 and y0 != y1:
                width = max(box[2] - box[0] for box in boxes)
            else:
                width = max(min(box[2] - box[0], box[3] - box[1]) for box in boxes)
            capacity = limits.get(layer, math.nan) * width
            detail = f"{milliamps:.4g} mA in {width:g} um at ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})"
        else:
            if layer0 not in order or layer1 not in order or abs(order.index(layer0) - order.index(layer1)) != 2:
                unjudged.append(f"a via from {layer0} to {layer1} at ({x0:g}, {y0:g}) joins no adjacent layers")
                continue
            layer = order[(order.index(layer0) + order.index(layer1)) // 2]
            # The solver joins a via to the nearest node on each layer, so the via lies in the
            # box that the two nodes span, not always under either node.
            span = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            vias = shapes.overlapping(layer, span)
            if not vias:
                unjudged.append(f"no {layer} via between ({x0:g}, {y0:g}) and ({x1:g}, {y1:g})")
                continue
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            cuts = min(vias, key=lambda entry: (math.dist(middle, ((entry[0][0] + entry[0][2]) / 2,
                                                                   (entry[0][1] + entry[0][3]) / 2)),
                                                 entry[1]))[1]
            capacity = limits.get(layer, math.nan) * cuts
            detail = f"{milliamps:.4g} mA through {cuts} cuts at ({x1:g}, {y1:g})"
        if layer not in limits:
            unjudged.append(f"{layer} has no DCCURRENTDENSITY in the LEF ({detail})")
            continue
        ratio = milliamps / capacity
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, detail)
        if ratio > 1.0:
            over.append((ratio, layer, detail))
    return worst, over, unjudged


def main():
    parser = argparse.ArgumentParser(description="Hold each supply segment and via to the LEF's DC current limit.")
    parser.add_argument("currents", nargs="+", help="NET.current.csv files, or folders that hold them")
    parser.add_argument("--database", required=True, help="the .odb that the currents were computed on")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref",
                                                      "sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
    parser.add_argument("--net", help="net name, when the file name does not give it")
    args = parser.parse_args()

    failed = False
    try:
        files = []
        for item in args.currents:
            found = sorted(glob.glob(os.path.join(item, "*.current.csv"))) if os.path.isdir(item) else [item]
            if not found or not all(os.path.isfile(path) for path in found):
                raise CannotRun(f"no current file at {item}")
            files += found
        if not os.path.isfile(args.lef):
            raise CannotRun(f"{args.lef} is missing")
        if not os.path.isfile(args.database):
            raise CannotRun(f"{args.database} is missing")
        order, types, limits = lef_limits(args.lef)
        print("limits: " + ", ".join(f"{layer} {value:g}" for layer, value in limits.items())
              + " (mA/um, mA per cut)")
        _, _, block = open_database(args.database)

        for path in files:
            net_name = args.net or os.path.basename(path).split(".current.csv")[0]
            net = block.findNet(net_name)
            if net is None:
                raise CannotRun(f"{args.database} has no net {net_name} for {path}")
            rows = read_currents(path)
            worst, over, unjudged = judge(rows, net_shapes(block, net), order, types, limits)
            print(f"{net_name}: {len(rows)} segments and vias from {path}")
            for layer in order:
                if layer in worst:
                    ratio, detail = worst[layer]
                    print(f"FIGURE em_ratio_{net_name}_{layer} {ratio:.4f}")
                    print(f"  {layer:<10} worst {ratio:7.3f} of its limit, {detail}")
            for ratio, layer, detail in sorted(over, reverse=True)[:20]:
                print(f"OVER {net_name} {layer} {ratio:.3f} of its limit, {detail}")
            for text in unjudged[:20]:
                print(f"NOT JUDGED {net_name}: {text}")
            if over or unjudged:
                failed = True
                print(f"{net_name}: {len(over)} over the limit, {len(unjudged)} not judged")
    except CannotRun as error:
        print(f"EM ERROR: {error}")
        sys.exit(2)

    if failed:
        print("EM FAIL")
        sys.exit(1)
    print("EM PASS")


if __name__ == "__main__":
    main()
