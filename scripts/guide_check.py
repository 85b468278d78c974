import argparse
import bisect
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import Report, first, microns, open_database  # noqa: E402
from rule_check import TRUNK_LOWEST_LAYER, trunk_nets  # noqa: E402


# GUIDES
def read_guides(path):
    """Guide boxes by net name, as (layer, x1, y1, x2, y2)."""
    guides = {}
    net = None
    inside = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words == ["("] and net is not None and not inside:
                inside = True
            elif words == [")"] and inside:
                inside = False
                net = None
            elif inside and len(words) == 5 and all(word.lstrip("-").isdigit() for word in words[:4]):
                guides[net].append((words[4],) + tuple(int(word) for word in words[:4]))
            elif not inside and net is None and len(words) == 1:
                net = words[0]
                guides.setdefault(net, [])
            else:
                raise ValueError(f"{path}:{number}: unexpected line '{line.rstrip()}'")
    if inside or net is not None:
        raise ValueError(f"{path}: ends inside the guides of {net}")
    return guides


# GCELLS
class Grid:
    def __init__(self, block):
        grid = block.getGCellGrid()
        die = block.getDieArea()
        self.xs = list(grid.getGridX()) + [die.xMax()]
        self.ys = list(grid.getGridY()) + [die.yMax()]

    def span(self, lines, low, high):
        first_cell = max(0, bisect.bisect_right(lines, low) - 1)
        last_cell = max(first_cell, bisect.bisect_right(lines, max(low, high - 1)) - 1)
        return range(first_cell, min(last_cell, len(lines) - 2) + 1)

    def cells(self, x1, y1, x2, y2):
        return [(column, row) for column in self.span(self.xs, x1, x2) for row in self.span(self.ys, y1, y2)]


def pin_cells(grid, net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    return {cell for box in boxes for cell in grid.cells(box.xMin(), box.yMin(), box.xMax(), box.yMax())}


def low_length(grid, guides, pins, levels, lowest):
    """Guide length below the lowest trunk layer outside the pin gcells, along each guide."""
    length = 0
    for layer, x1, y1, x2, y2 in guides:
        if levels[layer] >= lowest:
            continue
        across = x2 - x1 >= y2 - y1
        for column, row in grid.cells(x1, y1, x2, y2):
            if (column, row) in pins:
                continue
            if across:
                length += min(x2, grid.xs[column + 1]) - max(x1, grid.xs[column])
            else:
                length += min(y2, grid.ys[row + 1]) - max(y1, grid.ys[row])
    return length


def pieces(guides, levels):
    """Number of connected groups: same layer touching, or adjacent layers overlapping."""
    parent = list(range(len(guides)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for i, (layer_a, ax1, ay1, ax2, ay2) in enumerate(guides):
        for j in range(i):
            layer_b, bx1, by1, bx2, by2 = guides[j]
            step = abs(levels[layer_a] - levels[layer_b])
            if step == 0:
                joined = ax1 <= bx2 and bx1 <= ax2 and ay1 <= by2 and by1 <= ay2 and \
                    (min(ax2, bx2) > max(ax1, bx1) or min(ay2, by2) > max(ay1, by1))
            elif step == 1:
                joined = min(ax2, bx2) > max(ax1, bx1) and min(ay2, by2) > max(ay1, by1)
            else:
                joined = False
            if joined:
                parent[root(i)] = root(j)
    return len({root(index) for index in range(len(guides))})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="globally routed .odb, for the trunk nets and the gcell grid")
    parser.add_argument("--guides", help="guide file, by default route.guide beside the database")
    parser.add_argument("--report", help="where to write the per-net lengths")
    args = parser.parse_args()
    guide_path = args.guides or os.path.join(os.path.dirname(os.path.abspath(args.database)), "route.guide")

    report = Report()
    design, database, block = open_database(args.database)
    tech = database.getTech()
    levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()
              if layer.getType() == "ROUTING"}
    lowest = levels[TRUNK_LOWEST_LAYER]
    grid = Grid(block)
    guides = read_guides(guide_path)
    unknown = sorted({layer for boxes in guides.values() for layer, *box in boxes} - set(levels))
    if unknown:
        sys.exit(f"{guide_path}: layers not in the technology: {', '.join(unknown)}")
    report.info("guides", f"{guide_path}, {len(guides)} nets")

    nets = trunk_nets(block)
    missing = [net.getName() for net in nets if not guides.get(net.getName())]
    lines = []
    offenders = []
    broken = []
    for net in nets:
        name = net.getName()
        boxes = guides.get(name, [])
        low = low_length(grid, boxes, pin_cells(grid, net), levels, lowest)
        groups = pieces(boxes, levels) if boxes else 0
        lines.append(f"{name} {microns(block, low):.1f} {groups}")
        if low:
            offenders.append((low, name))
        if groups > 1:
            broken.append(f"{name} ({groups} pieces)")
    offenders.sort(reverse=True)

    if not nets:
        report.check(False, "trunk_guides", "the database has no trunk net")
    report.check(not missing, "trunk_guides_present",
                 f"{len(missing)} of {len(nets)} trunk nets have no guide: {first(missing)}" if missing else
                 f"every one of {len(nets)} trunk nets has guides")
    total = sum(low for low, name in offenders)
    shown = [f"{name} {microns(block, low):.1f} um" for low, name in offenders]
    report.check(bool(nets) and not offenders, "trunk_guides_low",
                 f"{microns(block, total):.1f} um of guide below {TRUNK_LOWEST_LAYER} outside pin gcells on "
                 f"{len(offenders)} of {len(nets)} trunk nets: {first(shown)}" if offenders else
                 f"0 um of guide below {TRUNK_LOWEST_LAYER} outside pin gcells on {len(nets)} trunk nets")
    report.check(not broken, "trunk_guides_connected",
                 f"{len(broken)} trunk nets with guides in more than one piece: {first(broken)}" if broken else
                 f"the guides of every trunk net form one piece")

    verdict = f"guide check: {report.failures} failed" if report.failures else "guide check: passed"
    print(verdict)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write("\n".join(report.lines + ["", "net, um below Metal4 outside pin gcells, pieces"] + lines
                                   + [verdict]) + "\n")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
