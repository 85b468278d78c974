import argparse
import fnmatch
import json
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import Report, first, microns, open_database  # noqa: E402

# TARGETS
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.0   # rows and sites rounded up move it by under 0.5 points
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02           # die margins of 9.6 and 10.08 um move it by under 0.01
MACRO_COUNT = 8
MACRO_ORIENTATIONS = ("R0", "MX")
CHANNEL_UM = 60.0
MACRO_GAP_UM = 8.0                # two halos of 4 um; flush SRAMs break M1.b and NW.b1
STRIP_UM = 30.0
STRIP_DENSITY_TOLERANCE_PCT = 10.0
STRIP_LIMIT_PCT = 25.0            # the south strip's partial blockage, deleted by the clock stage
CORNER_UM = 60.0
METAL5_PITCH_UM = 0.42
RESERVED_EVERY = 4
TOP_SIGNAL_LAYER = "Metal5"
CHIP_LAYERS = ("TopVia2", "TopMetal2")
CHAINS = {index: "clk" for index in range(7)} | {7: "hclk"}

PIN_SIDES = [
    ("samp_*", ("west",)),
    ("soft_*", ("east",)),
    ("ahb_*", ("north",)),
    ("irq", ("north",)),
    ("hclk", ("north",)),
    ("hresetn", ("north",)),
    ("scan_*", ("south",)),
    ("test_mode", ("south",)),
]
CORNER_PINS = ("clk", "rst_n")


def make_settings(path):
    """Variables set with '=' or ':=' in a makefile fragment, exports included."""
    values = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def die_edges(block, box):
    """Die edges that a box touches: west, east, south, north."""
    die = block.getDieArea()
    edges = []
    if box.xMin() <= die.xMin():
        edges.append("west")
    if box.xMax() >= die.xMax():
        edges.append("east")
    if box.yMin() <= die.yMin():
        edges.append("south")
    if box.yMax() >= die.yMax():
        edges.append("north")
    return edges


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def short_name(inst):
    name = inst.getName()
    return name[:-len(".u_macro")] if name.endswith(".u_macro") else name


# UTILIZATION AND OUTLINE
def check_utilization(report, block, cells_path):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_um2 = core.dx() * core.dy() / dbu ** 2
    with open(cells_path) as stream:
        cells = json.load(stream)
    synthesized = cells["cell_area_um2"] + cells["macro_area_um2"]
    start = 100 * synthesized / core_um2
    report.check(abs(start - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, "utilization",
                 f"{start:.1f}% at the start ({cells['cell_area_um2']:.0f} um2 of synthesized cells and "
                 f"{cells['macro_area_um2']:.0f} um2 of macros over a core of {core_um2 / 1e6:.3f} mm2), "
                 f"target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f} points")

    placed = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if inst.isPlaced() and master.getType() != "CORE_SPACER":
            placed += master.getWidth() * master.getHeight()
    report.info("placed_utilization", f"{100 * placed / dbu ** 2 / core_um2:.1f}% of the core holds cells and macros")


def check_aspect(report, block):
    die = block.getDieArea()
    core = block.getCoreArea()
    die_aspect = die.dx() / die.dy()
    core_aspect = core.dx() / core.dy()
    passed = abs(die_aspect - ASPECT) <= ASPECT_TOLERANCE and abs(core_aspect - ASPECT) <= ASPECT_TOLERANCE
    report.check(passed, "aspect",
                 f"die {microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um ({die_aspect:.3f}:1), "
                 f"core {core_aspect:.3f}:1, target {ASPECT}:1 +- {ASPECT_TOLERANCE}")


# MACROS
def check_macros(report, block, tech):
    macros = macros_of(block)
    core = box_tuple(block.getCoreArea())
    grid = tech.getManufacturingGrid()
    turned = [f"{short_name(inst)} {inst.getOrient()}" for inst in macros
              if inst.getOrient() not in MACRO_ORIENTATIONS]
    report.check(len(macros) == MACRO_COUNT and not turned, "macro_orientation",
                 f"{len(macros)} macros (plan {MACRO_COUNT}), "
                 + (f"turned: {first(turned)}" if turned else "all R0 or MX"))

    outside = []
    off_grid = []
    loose = []
    for inst in macros:
        box = box_tuple(inst.getBBox())
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            outside.append(short_name(inst))
        if box[0] % grid or box[1] % grid:
            off_grid.append(short_name(inst))
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            loose.append(f"{short_name(inst)} {inst.getPlacementStatus()}")
    problems = []
    if outside:
        problems.append(f"outside the core: {first(outside)}")
    if off_grid:
        problems.append(f"off the {microns(block, grid):.3f} um grid: {first(off_grid)}")
    if loose:
        problems.append(f"not fixed: {first(loose)}")
    report.check(not problems, "macro_placement",
                 "; ".join(problems) if problems
                 else f"every macro fixed, inside the core and on the {microns(block, grid):.3f} um grid")


def check_macro_gaps(report, block):
    """Every two macros stand at least MACRO_GAP_UM apart, edge to edge."""
    macros = macros_of(block)
    close = []
    for index, inst in enumerate(macros):
        a = box_tuple(inst.getBBox())
        for other in macros[index + 1:]:
            b = box_tuple(other.getBBox())
            dx = max(b[0] - a[2], a[0] - b[2], 0)
            dy = max(b[1] - a[3], a[1] - b[3], 0)
            gap = microns(block, max(dx, dy))
            if gap < MACRO_GAP_UM:
                close.append((gap, f"{short_name(inst)} and {short_name(other)} {gap:.2f} um"))
    close.sort()
    report.check(not close and bool(macros), "macro_gaps",
                 f"under {MACRO_GAP_UM:.0f} um apart: " + first([text for _, text in close]) if close else
                 (f"every two macros at least {MACRO_GAP_UM:.0f} um apart" if macros else "no macros"))


def pin_face(inst):
    """'south' when the macro's signal pins lie on its lower edge, else 'north'."""
    box = inst.getBBox()
    middle = (box.yMin() + box.yMax()) / 2
    heights = [iterm.getBBox().yMin() for iterm in inst.getITerms()
               if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
    if not heights:
        raise RuntimeError(f"{inst.getName()} has no signal pins")
    return "south" if sum(heights) / len(heights) < middle else "north"


def check_channels(report, block):
    macros = macros_of(block)
    core = block.getCoreArea()
    widths = []
    for inst in macros:
        box = inst.getBBox()
        face = pin_face(inst)
        facing = None
        if face == "south":
            limit = core.yMin()
            for other in macros:
                other_box = other.getBBox()
                if other is not inst and other_box.xMin() < box.xMax() and box.xMin() < other_box.xMax() \
                        and other_box.yMax() <= box.yMin() and other_box.yMax() > limit:
                    limit, facing = other_box.yMax(), other
            width = box.yMin() - limit
        else:
            limit = core.yMax()
            for other in macros:
                other_box = other.getBBox()
                if other is not inst and other_box.xMin() < box.xMax() and box.xMin() < other_box.xMax() \
                        and other_box.yMin() >= box.yMax() and other_box.yMin() < limit:
                    limit, facing = other_box.yMin(), other
            width = limit - box.yMax()
        across = short_name(facing) if facing else "core edge"
        widths.append((microns(block, width), f"{short_name(inst)} ({face}) to {across}"))
    if not widths:
        report.check(False, "pin_channels", "no macros")
        return
    narrow = sorted(item for item in widths if item[0] < CHANNEL_UM)
    narrowest = min(widths)
    report.check(not narrow, "pin_channels",
                 (f"under {CHANNEL_UM:.0f} um: " + first([f"{text} {width:.1f} um" for width, text in narrow]))
                 if narrow else
                 f"every macro's pins face at least {CHANNEL_UM:.0f} um, narrowest {narrowest[0]:.1f} um "
                 f"({narrowest[1]})")


# PORT STRIP
def strip_areas(block):
    dbu = block.getDbUnitsPerMicron()
    core = box_tuple(block.getCoreArea())
    strip = round(STRIP_UM * dbu)
    return {
        "south": (core[0], core[1], core[2], core[1] + strip),
        "west": (core[0], core[1] + strip, core[0] + strip, core[3]),
    }


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def check_strips(report, block, routed):
    dbu = block.getDbUnitsPerMicron()
    macros = [box_tuple(inst.getBBox()) for inst in macros_of(block)]
    cells = [box_tuple(inst.getBBox()) for inst in block.getInsts()
             if inst.isPlaced() and not inst.getMaster().isBlock()
             and inst.getMaster().getType() != "CORE_SPACER"]
    for side, area in strip_areas(block).items():
        covering = [blockage for blockage in block.getBlockages()
                    if overlap_area(box_tuple(blockage.getBBox()), area) > 0]
        macro_area = sum(overlap_area(box, area) for box in macros)
        free = (area[2] - area[0]) * (area[3] - area[1]) - macro_area
        used = sum(overlap_area(box, area) for box in cells)
        density = 100 * used / free if free > 0 else 0.0
        fill = f"cells fill {density:.1f}% of its {free / dbu ** 2:.0f} um2 outside macros"
        if free <= 0:
            report.check(False, f"{side}_strip", "the strip is all macro")
            continue
        # The west strip is given back to placement ahead of global placement.
        if side == "west":
            kept = [blockage for blockage in covering if contains(box_tuple(blockage.getBBox()), area)]
            report.check(not kept, "west_strip",
                         f"a placement blockage still covers the strip, {fill}" if kept else
                         f"no blockage, given back to placement, {fill}")
            continue
        if macro_area > 0:
            report.check(False, "south_strip", f"macros cover {macro_area / dbu ** 2:.0f} um2 of the strip")
            continue
        if not covering and not routed:
            report.check(False, "south_strip", "no placement blockage over the strip")
            continue
        # A partial blockage carries its density limit, a hard one allows nothing.
        limit = max(blockage.getMaxDensity() for blockage in covering) if covering else STRIP_LIMIT_PCT
        report.check(density <= limit + STRIP_DENSITY_TOLERANCE_PCT, "south_strip",
                     f"{fill}, blockage limit {limit:.0f}% (+{STRIP_DENSITY_TOLERANCE_PCT:.0f} points allowed)")


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def check_strip_cells(report, block):
    """The clk root, the trunk repeaters west of the tap and the test-port buffers stand in the south strip."""
    dbu = block.getDbUnitsPerMicron()
    south = strip_areas(block)["south"]
    root = block.findInst("clk_root_buffer")
    if root is None:
        report.info("strip_cells", "no clk trunk yet; judged once the clock stage has placed it")
        return
    centre_buffer = block.findInst("clk_centre_buffer")
    if centre_buffer is None:
        report.check(False, "strip_cells", "clk_root_buffer stands without clk_centre_buffer")
        return
    turn = centre(centre_buffer.getBBox())[0] - round(STRIP_UM * dbu)
    planned = [root] + [inst for inst in block.getInsts() if inst.getName().startswith("clk_trunk_buffer_")
                        and centre(inst.getBBox())[0] < turn]
    problems = []
    port_buffers = 0
    for index in CHAINS:
        for kind in ("scan_in", "scan_out"):
            inst = block.findInst(f"{kind}_buffer_{index}")
            if inst is None:
                problems.append(f"{kind}_buffer_{index} missing")
                continue
            port_buffers += 1
            planned.append(inst)
            pin = block.findBTerm(f"{kind}[{index}]").getBBox()
            along = abs(centre(inst.getBBox())[0] - centre(pin)[0])
            if along > STRIP_UM * dbu:
                problems.append(f"{inst.getName()} {microns(block, along):.1f} um from its pin")
    for inst in planned:
        box = inst.getBBox()
        if not contains(south, box_tuple(box)):
            x, y = centre(box)
            problems.append(f"{inst.getName()} outside the strip at ({microns(block, x):.1f}, {microns(block, y):.1f}) um")
    trunk = len(planned) - port_buffers
    report.check(not problems, "strip_cells",
                 first(problems) if problems else
                 f"{trunk} trunk buffers of the south leg and {port_buffers} test-port buffers in the south strip, "
                 f"each port buffer within {STRIP_UM:.0f} um of its pin")


# RESERVED METAL5 TRACKS
def check_tracks(report, block, tech):
    layer = tech.findLayer("Metal5")
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pitch = layer.getPitch()
    lef_right = pitch == round(METAL5_PITCH_UM * dbu) and layer.getOffset() == 0
    grid = block.findTrackGrid(layer)
    if grid is None or grid.getNumGridPatternsY() == 0:
        report.check(False, "metal5_tracks", "no horizontal Metal5 track grid in the database")
        return
    problems = []
    tracks = 0
    for index in range(grid.getNumGridPatternsY()):
        origin, count, step = grid.getGridPatternY(index)
        tracks += count
        if step != pitch:
            problems.append(f"pitch {microns(block, step):.3f} um")
        if (origin - die.yMin() - layer.getOffset()) % pitch:
            problems.append(f"origin {microns(block, origin):.3f} um is off the die origin's grid")
        if origin > die.yMin() + step or origin + (count - 1) * step < die.yMax() - step:
            problems.append("tracks do not span the die")
    if not lef_right:
        problems.append(f"the LEF gives pitch {microns(block, pitch):.3f} um and offset "
                        f"{microns(block, layer.getOffset()):.3f} um")
    report.check(not problems, "metal5_tracks",
                 "; ".join(problems) if problems else
                 f"{tracks} tracks at {microns(block, pitch):.3f} um, offset 0 from the die origin, as the LEF")


def check_reserved_blockages(report, block, tech):
    layer = tech.findLayer("Metal5")
    die = block.getDieArea()
    period = RESERVED_EVERY * layer.getPitch()
    half = layer.getWidth() // 2
    if die.yMin() % period:
        report.check(False, "reserved_blockages", "the die origin is off the reserved-track grid")
        return
    blockages = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() == "Metal5":
            blockages.append((box.yMin(), box.yMax(), box.xMin(), box.xMax()))
    blockages.sort()
    missing = []
    centres = range(layer.getOffset() + (die.yMin() // period) * period, die.yMax() + 1, period)
    for centre in centres:
        low = max(centre - half, die.yMin())
        high = min(centre + half, die.yMax())
        spans = sorted((x_low, x_high) for y_low, y_high, x_low, x_high in blockages
                       if y_low <= low and y_high >= high)
        reach = die.xMin()
        for x_low, x_high in spans:
            if x_low > reach:
                break
            reach = max(reach, x_high)
        if reach < die.xMax():
            missing.append(f"{microns(block, centre):.2f}")
    report.check(not missing, "reserved_blockages",
                 (f"{len(missing)} of {len(centres)} reserved tracks are not blocked across the die, "
                  f"at y = {first(missing)} um") if missing else
                 f"{len(centres)} reserved tracks, every {microns(block, period):.2f} um, blocked on Metal5 "
                 f"across the die")


# PINS
def check_pins(report, block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    wrong = []
    unplaced = []
    unplanned = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        count += 1
        if not bterm.getBPins() or not bterm.getFirstPinPlacementStatus().startswith(("PLACED", "FIRM", "LOCKED")):
            unplaced.append(name)
            continue
        box = bterm.getBBox()
        edges = die_edges(block, box)
        if name in CORNER_PINS:
            along_south = "south" in edges and box.xMin() - die.xMin() <= CORNER_UM * dbu
            along_west = "west" in edges and box.yMin() - die.yMin() <= CORNER_UM * dbu
            if not (along_south or along_west):
                wrong.append(f"{name} {'/'.join(edges) or 'inside'}, not the SW corner")
            continue
        sides = next((sides for pattern, sides in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if sides is None:
            unplanned.append(name)
        elif not set(edges) & set(sides):
            wrong.append(f"{name} {'/'.join(edges) or 'inside'}, not {'/'.join(sides)}")
    problems = []
    if wrong:
        problems.append(f"{len(wrong)} on the wrong edge: {first(wrong)}")
    if unplaced:
        problems.append(f"{len(unplaced)} unplaced: {first(unplaced)}")
    if unplanned:
        problems.append(f"{len(unplanned)} with no planned edge: {first(unplanned)}")
    report.check(not problems, "pin_sides",
                 "; ".join(problems) if problems else
                 f"{count} ports: samp_* west, soft_* east, ahb_*, irq, hclk and hresetn north, test ports south, "
                 f"clk and rst_n within {CORNER_UM:.0f} um of the SW corner")


# ROUTING LAYERS
def wire_layers(net):
    """Layers of a net's routed wire, vias included."""
    layers = set()
    wire = net.getWire()
    if wire is None:
        return layers
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        layers.add(path.layer.getName())
        while paths.getNextShape(shape):
            layers.add(shape.layer.getName())
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                for box in via.getBoxes():
                    if box.getTechLayer() is not None:
                        layers.add(box.getTechLayer().getName())
    return layers


def check_layers(report, block, tech, config):
    top = tech.findLayer(TOP_SIGNAL_LAYER)
    problems = []
    setting = config.get("MAX_ROUTING_LAYER")
    if setting != TOP_SIGNAL_LAYER:
        problems.append(f"the flow sets MAX_ROUTING_LAYER = {setting}")
    stored = block.getMaxRoutingLayer()
    if stored > 0 and stored != top.getRoutingLevel():
        problems.append(f"the database's top routing layer is level {stored}")
    wired = {net.getName(): (net, wire_layers(net)) for net in block.getNets() if net.getWire() is not None}
    above = []
    routed = 0
    for net, layers in wired.values():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        routed += 1
        for name in layers:
            layer = tech.findLayer(name)
            if layer.getType() == "ROUTING" and layer.getRoutingLevel() > top.getRoutingLevel():
                above.append(f"{net.getName()} on {name}")
                break
    if above:
        problems.append(f"{len(above)} signal nets above {TOP_SIGNAL_LAYER}: {first(above)}")
    routing = f"{routed} routed signal nets" if routed else "no signal routing yet"
    report.check(not problems, "routing_layers",
                 "; ".join(problems) if problems else
                 f"signals end at {TOP_SIGNAL_LAYER} in the flow's settings, {routing}")

    chip = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                names = [box.getTechLayer().getName()] if not box.isVia() else [
                    via_box.getTechLayer().getName()
                    for via_box in (box.getTechVia() or box.getBlockVia()).getBoxes()
                    if via_box.getTechLayer() is not None]
                if set(names) & set(CHIP_LAYERS):
                    chip.append(f"{net.getName()} special wire")
                    break
        if net.getName() in wired and wired[net.getName()][1] & set(CHIP_LAYERS):
            chip.append(f"{net.getName()} wire")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            if any(box.getTechLayer().getName() in CHIP_LAYERS for box in pin.getBoxes()):
                chip.append(f"pin {bterm.getName()}")
    for obstruction in block.getObstructions():
        layer = obstruction.getBBox().getTechLayer()
        if layer is not None and layer.getName() in CHIP_LAYERS:
            chip.append("obstruction")
    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
    for name, master in masters.items():
        shapes = [box for mterm in master.getMTerms() for pin in mterm.getMPins() for box in pin.getGeometry()]
        shapes += list(master.getObstructions())
        if any(box.getTechLayer() is not None and box.getTechLayer().getName() in CHIP_LAYERS for box in shapes):
            chip.append(f"master {name}")
    report.check(not chip, "chip_layers",
                 f"{len(chip)} shapes of ours on {' or '.join(CHIP_LAYERS)}: {first(chip)}" if chip else
                 f"nothing of ours on {' or '.join(CHIP_LAYERS)}")


# SCAN CHAINS
class Tracer:
    def __init__(self, design, block):
        self.design = design
        self.block = block
        self.sources = {}

    def passes_through(self, master):
        """Input pin name for cells that carry a scan or clock signal unchanged or inverted."""
        name = master.getName()
        # No Liberty is loaded here, so the kit's buffer and inverter names count too.
        if (self.design.isBuffer(master) or self.design.isInverter(master)
                or re.match(r"sg13g2_(buf|inv|dlygate)", name)):
            inputs = [mterm.getName() for mterm in master.getMTerms()
                      if mterm.getIoType() == "INPUT" and mterm.getSigType() not in ("POWER", "GROUND")]
            return inputs[0] if len(inputs) == 1 else None
        if "lgcp" in name:
            return "CLK"
        return None

    def source(self, net):
        """('port', name), ('pin', instance, pin) or ('none', '') behind buffers, inverters and clock gates."""
        seen = []
        while net is not None:
            if net.getName() in self.sources:
                found = self.sources[net.getName()]
                break
            seen.append(net.getName())
            inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
            if inputs:
                found = ("port", inputs[0].getName())
                break
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                found = ("none", "")
                break
            driver = drivers[0]
            inst = driver.getInst()
            through = self.passes_through(inst.getMaster())
            if through is None:
                found = ("pin", inst, driver.getMTerm().getName())
                break
            net = inst.findITerm(through).getNet()
        else:
            found = ("none", "")
        for name in seen:
            self.sources[name] = found
        return found


def is_scan_flop(master):
    names = {mterm.getName() for mterm in master.getMTerms()}
    return {"SCD", "SCE", "CLK"} <= names


def first_stage(tracer, inst):
    """True for a flop whose data comes straight from a register of the other clock."""
    clock = tracer.source(inst.findITerm("CLK").getNet())
    data = inst.findITerm("D")
    if data is None or data.getNet() is None:
        return False
    source = tracer.source(data.getNet())
    if source[0] != "pin" or source[1].findITerm("CLK") is None:
        return False
    return tracer.source(source[1].findITerm("CLK").getNet()) != clock


def check_chains(report, design, block):
    tracer = Tracer(design, block)
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst.getMaster())]
    previous = {}
    for inst in flops:
        net = inst.findITerm("SCD").getNet()
        source = tracer.source(net) if net is not None else ("none", "")
        previous[inst.getName()] = source
    # Before stitching, scan_replace ties each scan input to the flop's own output.
    stitched = [name for name, source in previous.items()
                if source[0] == "pin" and is_scan_flop(source[1].getMaster()) and source[1].getName() != name
                or source[0] == "port" and source[1].startswith("scan_in")]
    if not stitched:
        report.info("chains", f"none stitched ({len(flops)} scan flops, no scan input reaches one); "
                              f"judged once the flow stitches them")
        return

    problems = []
    lengths = []
    in_chain = set()
    for index, domain in CHAINS.items():
        bterm = block.findBTerm(f"scan_out[{index}]")
        net = bterm.getNet() if bterm is not None else None
        source = tracer.source(net) if net is not None else ("none", "")
        length = 0
        clocks = set()
        last = source[1] if source[0] == "pin" else None
        while source[0] == "pin" and is_scan_flop(source[1].getMaster()) and source[1].getName() not in in_chain:
            inst = source[1]
            in_chain.add(inst.getName())
            length += 1
            clock = tracer.source(inst.findITerm("CLK").getNet())
            clocks.add(clock[1] if clock[0] == "port" else "unclocked")
            source = previous[inst.getName()]
        if length == 0:
            problems.append(f"chain {index} is not stitched")
        elif source != ("port", f"scan_in[{index}]"):
            problems.append(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        elif clocks != {domain}:
            problems.append(f"chain {index} is clocked by {'/'.join(sorted(clocks))}, not {domain}")
        elif last is not None and first_stage(tracer, last):
            problems.append(f"chain {index} ends on the synchronizer stage {last.getName()}")
        lengths.append(length)
    left = len(flops) - len(in_chain)
    if left:
        problems.append(f"{left} scan flops on no chain")
    report.check(not problems, "chains",
                 first(problems, 4) if problems else
                 f"{len(CHAINS)} chains of {', '.join(str(length) for length in lengths)} flops, "
                 f"0 to 6 on clk and 7 on hclk, every scan flop on one")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="placed .odb")
    parser.add_argument("--config", default="flow/louth_beq/config.mk")
    parser.add_argument("--cells", default="build/louth_beq/cells.json", help="the flow's synthesized area")
    parser.add_argument("--routed", action="store_true",
                        help="a database after the clock stage, which deletes the south strip's blockage")
    args = parser.parse_args()

    report = Report()
    design, database, block = open_database(args.database)
    tech = database.getTech()
    config = make_settings(args.config)

    check_utilization(report, block, args.cells)
    check_aspect(report, block)
    check_macros(report, block, tech)
    check_channels(report, block)
    check_macro_gaps(report, block)
    check_strips(report, block, args.routed)
    check_strip_cells(report, block)
    check_tracks(report, block, tech)
    check_reserved_blockages(report, block, tech)
    check_pins(report, block)
    check_layers(report, block, tech, config)
    check_chains(report, design, block)

    print(f"floorplan check: {report.failures} failed" if report.failures else "floorplan check: passed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
