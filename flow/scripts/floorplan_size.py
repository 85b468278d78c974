#!/usr/bin/env python3
"""Die and core of the block from its synthesized area."""

import argparse
import json
import math

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_PITCH_Y = 0.42


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="output of count_cells.py")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=1.6, help="width over height")
    parser.add_argument("--margin-sites", type=int, default=20)
    parser.add_argument("--margin-rows", type=int, default=3)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.cells) as stream:
        cells = json.load(stream)
    area = cells["cell_area_um2"] + cells["macro_area_um2"]
    core_area = area / args.utilization
    height = math.sqrt(core_area / args.aspect)
    rows = math.ceil(height / ROW_HEIGHT)
    sites = math.ceil(args.aspect * rows * ROW_HEIGHT / SITE_WIDTH)
    core_width = round(sites * SITE_WIDTH, 3)
    core_height = round(rows * ROW_HEIGHT, 3)

    # The core origin sits on both the site grid and the 0.42 um track grid,
    # so cell pins and the Metal5 tracks counted from the die origin agree.
    margin_x = round(args.margin_sites * SITE_WIDTH, 3)
    margin_y = round(args.margin_rows * ROW_HEIGHT, 3)
    die_width = round(core_width + 2 * margin_x, 3)
    die_height = round(core_height + 2 * margin_y, 3)
    utilization = area / (core_width * core_height)

    with open(args.output, "w") as stream:
        stream.write(f"# cells {cells['cell_area_um2']} um2, macros {cells['macro_area_um2']} um2\n")
        stream.write(f"export DIE_AREA = 0 0 {die_width} {die_height}\n")
        stream.write(f"export CORE_AREA = {margin_x} {margin_y} "
                     f"{round(margin_x + core_width, 3)} {round(margin_y + core_height, 3)}\n")
        stream.write(f"export CORE_UTILIZATION_PCT = {utilization * 100:.1f}\n")
    print(f"core {core_width} x {core_height} um, die {die_width} x {die_height} um, "
          f"utilization {utilization * 100:.1f}%")


if __name__ == "__main__":
    main()
