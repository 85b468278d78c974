#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, by mode, corner and path group."""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
CHECKS = {"setup": "setup.rpt", "hold": "hold.rpt"}
GROUPS = {"setup": ("clk", "hclk", "asynchronous", "path delay"), "hold": ("clk", "hclk", "asynchronous")}
STEP_LINE = re.compile(r"^\s+(?:\d+\s+)?[\d.]+\s+[\d.]+\s+[-\d.]+\s+[-\d.]+\s+[v^]\s+(\S+)\s+\((\S+)\)")


class ReportError(Exception):
    pass


def parse_paths(path):
    text = path.read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        raise ReportError(f"{path}: no paths")
    paths = []
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].strip()
        start_kind = re.search(r"^\S+(?: (\(.*\)))?\n(?:\s+(\(.*\))\n)?", block)
        start_kind = (start_kind.group(1) or start_kind.group(2) or "") if start_kind else ""
        match = re.search(r"^Endpoint: (\S+)(?: (\(.*\)))?\n(?:\s+(\(.*\))\n)?", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (match and group and slack):
            raise ReportError(f"{path}: path from {start} is not in the expected format")
        cells = [step.group(2) for step in map(STEP_LINE.match, lines) if step]
        paths.append({
            "start": start,
            "start_kind": start_kind,
            "end": match.group(1),
            "end_kind": match.group(2) or match.group(3) or "",
            "group": group.group(1).strip(),
            "slack": float(slack.group(1)),
            "cells": cells,
            "text": block,
        })
    return paths


def path_class(path):
    ends = []
    for point, description in ((path["start"], path["start_kind"]), (path["end"], path["end_kind"])):
        if "port" in description:
            ends.append("port")
        elif point.endswith(".u_macro"):
            ends.append("SRAM")
        else:
            ends.append("register")
    check = re.search(r"\((\w+) check", path["end_kind"])
    if check and check.group(1) in ("recovery", "removal"):
        return f"{ends[0]} to {ends[1]} reset ({check.group(1)})"
    return f"{ends[0]} to {ends[1]}"


def excerpt(path, lines):
    body = path["text"].splitlines()
    head = ["Startpoint: " + body[0]] + body[1:6]
    arrival = next(index for index, line in enumerate(body) if "data arrival time" in line)
    data = [line for line in body[:arrival] if STEP_LINE.match(line)]
    tail = [line for line in body if "slack (" in line or "data required time" in line][-2:]
    return head + ["  ..."] + data[-lines:] + tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=Path, help="the timing folder of a sign-off run")
    parser.add_argument("--lines", type=int, default=6)
    arguments = parser.parse_args()

    rows = []
    worst = {}
    try:
        for mode in MODES:
            for corner in CORNERS:
                for check, name in CHECKS.items():
                    report = arguments.timing / mode / corner / name
                    if not report.is_file():
                        raise ReportError(f"{report} is missing")
                    paths = parse_paths(report)
                    for group in GROUPS[check]:
                        found = [path for path in paths if path["group"] == group]
                        if not found:
                            raise ReportError(f"{report}: no path in group {group}")
                        path = min(found, key=lambda item: item["slack"])
                        rows.append((mode, corner, check, group, path))
                        key = (check, corner.split("_")[0])
                        if key not in worst or path["slack"] < worst[key][-1]["slack"]:
                            worst[key] = (mode, corner, group, path)
    except ReportError as error:
        print(f"TIMING PATHS FAIL: {error}")
        return 1

    print(f"{'mode':<6} {'corner':<16} {'check':<6} {'group':<13} {'slack':>8}  class, startpoint -> endpoint")
    for mode, corner, check, group, path in rows:
        print(f"{mode:<6} {corner:<16} {check:<6} {group:<13} {path['slack']:8.4f}  {path_class(path)}, "
              f"{path['start']} -> {path['end']}")
    for corner in ("slow", "fast"):
        for check in CHECKS:
            mode, full_corner, group, path = worst[(check, corner)]
            print(f"\nWORST {check} at {full_corner}, mode {mode}, group {group}: {path['slack']:.4f} ns, "
                  f"{path_class(path)}")
            print("\n".join(excerpt(path, arguments.lines)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
