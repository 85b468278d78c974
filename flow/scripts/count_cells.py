#!/usr/bin/env python3
"""Count the cells of a synthesized netlist and their area."""

import argparse
import json
import re
import sys
from collections import Counter


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*area\s*:\s*([\d.eE+-]+)', line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def netlist_masters(path, known):
    masters = Counter()
    with open(path) as stream:
        for line in stream:
            match = re.match(r'\s*([\w$]+)\s+(\S+)\s*\(', line)
            if match and match.group(1) in known:
                masters[match.group(1)] += 1
    return masters


def kind_of(master):
    if master.startswith("RM_IHPSG13"):
        return "macro"
    if re.match(r"sg13g2_buf_|sg13g2_dlygate", master):
        return "buffer"
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    if re.match(r"sg13g2_s?df|sg13g2_dl", master):
        return "register"
    if re.match(r"sg13g2_s?lgcp", master):
        return "clock_gate"
    if re.match(r"sg13g2_inv_", master):
        return "inverter"
    return "combinational"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    masters = netlist_masters(args.netlist, areas)
    if not masters:
        sys.exit(f"no library cells found in {args.netlist}")

    counts = Counter()
    area = Counter()
    for master, number in masters.items():
        kind = kind_of(master)
        counts[kind] += number
        area[kind] += number * areas[master]

    logic_kinds = ("register", "clock_gate", "inverter", "combinational")
    cells_area = sum(area[kind] for kind in logic_kinds) + area["tie"]
    result = {
        "netlist": args.netlist,
        "logic_cells": sum(counts[kind] for kind in logic_kinds),
        "all_cells": sum(counts[kind] for kind in counts if kind != "macro"),
        "cells": dict(sorted(counts.items())),
        "area_um2": {kind: round(value, 1) for kind, value in sorted(area.items())},
        "cell_area_um2": round(cells_area, 1),
        "macro_area_um2": round(area["macro"], 1),
        "masters": dict(sorted(masters.items())),
    }
    with open(args.output, "w") as stream:
        json.dump(result, stream, indent=2)
        stream.write("\n")
    print(f"logic cells {result['logic_cells']} (buffers and ties aside), "
          f"all cells {result['all_cells']}, "
          f"cell area {result['cell_area_um2']} um2 without buffers, "
          f"macros {counts['macro']}")


if __name__ == "__main__":
    main()
