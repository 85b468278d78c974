import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import Report, first, microns, open_database  # noqa: E402

CLOCK_PORTS = ("clk", "hclk")
TRUNK_LOWEST_LAYER = "Metal4"
PIN_ACCESS_UM = 1.0
PADDED_PINS = 5
DENSITY_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")


# SHAPES
def via_boxes(via, x, y):
    """(layer, x1, y1, x2, y2) of a via moved by x, y."""
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            boxes.append((layer.getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
    return boxes


def wire_shapes(net):
    """(layer, x1, y1, x2, y2, is_segment) of a net's routed wire."""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                origin = via.getBBox()
                shapes.extend(box + (False,) for box in via_boxes(
                    via, shape.xMin() - origin.xMin(), shape.yMin() - origin.yMin()))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                               shape.xMax(), shape.yMax(), True))
    return shapes


def special_shapes(net):
    """(layer, x1, y1, x2, y2, is_segment) of a net's special wires."""
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                origin = via.getBBox()
                shapes.extend(item + (False,) for item in via_boxes(
                    via, box.xMin() - origin.xMin(), box.yMin() - origin.yMin()))
            else:
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), True))
    return shapes


def master_shapes(master, layer_name):
    """Pin and obstruction boxes of a master on one layer, in its own coordinates."""
    boxes = [box for mterm in master.getMTerms() for pin in mterm.getMPins() for box in pin.getGeometry()]
    boxes += list(master.getObstructions())
    return [box.getBox() for box in boxes
            if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name]


def is_clock_buffer(master):
    return master.getName().startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate"))


def is_clock_gate(master):
    return "lgcp" in master.getName()


# CLOCK TRUNK
def trunk_nets(block):
    """Clock nets from each root to the inputs of the last buffer stage, in tree order."""
    verdict = {}
    order = []

    def walk(net):
        # A net is trunk when a buffer stage lies anywhere below it. A net into clock
        # gates alone is trunk too where a gate drives buffers of its own.
        name = net.getName()
        if name in verdict:
            return verdict[name]
        verdict[name] = False
        order.append(net)
        trunk = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            buffer = is_clock_buffer(master)
            if not buffer and not is_clock_gate(master):
                continue
            trunk = trunk or buffer
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None and walk(output.getNet()):
                    trunk = True
        verdict[name] = trunk
        return trunk

    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is not None and bterm.getNet() is not None:
            walk(bterm.getNet())
    return [net for net in order if verdict[net.getName()]]


def feeds_only_gates(net):
    loads = [iterm.getInst().getMaster() for iterm in net.getITerms() if iterm.isInputSignal()]
    return bool(loads) and all(is_clock_gate(master) for master in loads)


def check_clock_trunk(report, block, tech, routed):
    lowest = tech.findLayer(TRUNK_LOWEST_LAYER).getRoutingLevel()
    reach = round(PIN_ACCESS_UM * block.getDbUnitsPerMicron())
    nets = trunk_nets(block)
    gated = sum(1 for net in nets if feeds_only_gates(net))
    unrouted = []
    low_total = 0
    access_total = 0
    offenders = []
    for net in nets:
        shapes = wire_shapes(net)
        if not shapes:
            unrouted.append(net.getName())
        pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        low = 0
        for layer_name, x1, y1, x2, y2, segment in shapes:
            layer = tech.findLayer(layer_name)
            if not segment or layer.getType() != "ROUTING" or layer.getRoutingLevel() >= lowest:
                continue
            length = max(x2 - x1, y2 - y1)
            near_pin = any(x1 >= pin.xMin() - reach and x2 <= pin.xMax() + reach
                           and y1 >= pin.yMin() - reach and y2 <= pin.yMax() + reach for pin in pins)
            if near_pin:
                access_total += length
            else:
                low += length
        if low:
            offenders.append((low, net.getName()))
            low_total += low
    counted = f"{len(nets)} trunk nets ({gated} of them into clock gates only)"

    # Whether the database is routed is given by the caller, or read from any wire in it.
    if not routed and not any(net.getWire() is not None for net in block.getNets()):
        report.check(True, "clock_trunk", f"nothing to measure on {counted}; the database has no routing yet")
        return
    if not nets:
        report.check(False, "clock_trunk", "the routed database has no trunk net (no buffer stage below "
                                           f"{' or '.join(CLOCK_PORTS)})")
        return
    if unrouted:
        report.check(False, "clock_trunk", f"{len(unrouted)} of {counted} carry no wire on the routed "
                                           f"database: {first(unrouted)}")
        if not low_total:
            return
    offenders.sort(reverse=True)
    shown = [f"{name} {microns(block, low):.1f} um" for low, name in offenders]
    report.check(low_total == 0, "clock_trunk",
                 (f"{microns(block, low_total):.1f} um below {TRUNK_LOWEST_LAYER} outside pin access on "
                  f"{len(offenders)} of {counted}: {first(shown)}") if low_total else
                 f"0 um below {TRUNK_LOWEST_LAYER} outside pin access on {counted} "
                 f"({microns(block, access_total):.1f} um of pin access within {PIN_ACCESS_UM} um of a pin)")


# RESERVED TRACKS
class ReservedTracks:
    """The flow's own query of the technology LEF, through its Tcl procedures."""

    def __init__(self, design, flow_lib):
        design.evalTclString(f"source {{{os.path.join(flow_lib, 'units.tcl')}}}")
        design.evalTclString(f"source {{{os.path.join(flow_lib, 'reserved_tracks.tcl')}}}")
        design.evalTclString("set ::rule_check_rule [reserved_track_rule]")
        self.design = design
        self.period = int(design.evalTclString("dict get $::rule_check_rule period"))
        self.offset = int(design.evalTclString("dict get $::rule_check_rule offset"))
        self.pitch = int(design.evalTclString("dict get $::rule_check_rule pitch"))
        self.narrow = int(design.evalTclString("dict get $::rule_check_rule keepout"))
        self.wide = int(design.evalTclString("dict get $::rule_check_rule keepout_wide"))
        self.cache = {}

    def keepout(self, width, run):
        key = (width, run)
        if key not in self.cache:
            self.cache[key] = int(self.design.evalTclString(f"reserved_keepout $::rule_check_rule {width} {run}"))
        return self.cache[key]

    def violates(self, x1, y1, x2, y2):
        """The reserved centreline and keep-out that a shape breaks, or None."""
        keep = self.keepout(min(x2 - x1, y2 - y1), x2 - x1)
        index = (y1 - keep - self.offset) // self.period + 1
        centre = self.offset + index * self.period
        if centre < y2 + keep:
            return centre, keep
        return None


def collect_wires(block):
    """Metal5 shapes of every net by kind, and wire and strap area on each density layer."""
    metal5 = {"special wire": [], "via landing": [], "routed wire": []}
    area = {name: 0 for name in DENSITY_LAYERS}
    for net in block.getNets():
        for kind, shapes in (("special wire", special_shapes(net)), ("routed wire", wire_shapes(net))):
            for layer_name, x1, y1, x2, y2, segment in shapes:
                if segment and layer_name in area:
                    area[layer_name] += (x2 - x1) * (y2 - y1)
                if layer_name == "Metal5":
                    metal5[kind if segment else "via landing"].append((net.getName(), x1, y1, x2, y2))
    return metal5, area


def check_reserved(report, block, tracks, metal5):
    die = block.getDieArea()
    shapes = dict(metal5, pin=[])
    shapes["cell shape"] = []
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "Metal5":
                    shapes["pin"].append((bterm.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters:
            masters[master.getName()] = master_shapes(master, "Metal5")
        if not masters[master.getName()]:
            continue
        transform = inst.getTransform()
        for rect in masters[master.getName()]:
            placed = odb.Rect(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            transform.apply(placed)
            shapes["cell shape"].append((inst.getName(), placed.xMin(), placed.yMin(), placed.xMax(), placed.yMax()))

    found = []
    counted = []
    for kind, items in shapes.items():
        hits = 0
        for owner, x1, y1, x2, y2 in items:
            if y2 < die.yMin() or y1 > die.yMax():
                continue
            hit = tracks.violates(x1, y1, x2, y2)
            if hit is not None:
                hits += 1
                centre, keep = hit
                found.append(f"{kind} of {owner} at y {microns(block, y1):.3f} to {microns(block, y2):.3f} um, "
                             f"track {microns(block, centre):.2f} um, keep-out {microns(block, keep):.2f} um")
        counted.append(f"{len(items)} {kind}s" + (f" ({hits} within)" if hits else ""))
    report.check(not found, "reserved_tracks",
                 (f"{len(found)} Metal5 shapes within the keep-out: {first(found, 3)}") if found else
                 f"0 Metal5 shapes within {microns(block, tracks.narrow):.2f} um (or {microns(block, tracks.wide):.2f} "
                 f"um for wide shapes) of a reserved track every {microns(block, tracks.period):.2f} um; "
                 f"counted {', '.join(counted)}")


# PADDING
def padded(master):
    signals = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
    return len(signals) >= PADDED_PINS


def check_padding(report, block):
    rows = list(block.getRows())
    if not rows:
        report.check(False, "padding", "the database has no rows")
        return
    site = rows[0].getSite().getWidth()
    by_row = {}
    wanted = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced() or master.isBlock() or master.getType() == "CORE_SPACER":
            continue
        if master.getName() not in wanted:
            wanted[master.getName()] = padded(master)
        box = inst.getBBox()
        by_row.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), wanted[master.getName()], inst.getName()))
    count = sum(1 for cells in by_row.values() for cell in cells if cell[2])
    tight = []
    for cells in by_row.values():
        cells.sort()
        for left, right in zip(cells, cells[1:]):
            gap = right[0] - left[1]
            if (left[2] or right[2]) and gap < site:
                tight.append(f"{left[3]} and {right[3]} {microns(block, gap):.2f} um apart")
    if count == 0:
        report.check(False, "padding", f"no placed cell has {PADDED_PINS} or more signal pins")
        return
    report.check(not tight, "padding",
                 f"{len(tight)} neighbours closer than one site ({microns(block, site):.2f} um) to one of "
                 f"{count} padded cells: {first(tight, 3)}" if tight else
                 f"{count} cells with {PADDED_PINS} or more signal pins keep one free site on each side")


# DENSITY
def report_density(report, block, area):
    die = block.getDieArea()
    for name in DENSITY_LAYERS:
        report.info(f"density_{name}", f"{100 * area[name] / (die.dx() * die.dy()):.1f}% of the die "
                                       f"(wires and straps, overlaps counted twice, via landings left out)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="placed or routed .odb")
    parser.add_argument("--report", default="build/louth_beq/rule_report.txt")
    parser.add_argument("--flow-lib", default="flow/lib")
    parser.add_argument("--routed", action="store_true", help="the database must be fully routed")
    args = parser.parse_args()

    report = Report()
    design, database, block = open_database(args.database)
    tech = database.getTech()
    tracks = ReservedTracks(design, args.flow_lib)

    report.info("database", os.path.abspath(args.database))
    check_clock_trunk(report, block, tech, args.routed)
    metal5, area = collect_wires(block)
    check_reserved(report, block, tracks, metal5)
    check_padding(report, block)
    report_density(report, block, area)

    verdict = f"rule check: {report.failures} failed" if report.failures else "rule check: passed"
    print(verdict)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as stream:
        stream.write("\n".join(report.lines + [verdict]) + "\n")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
