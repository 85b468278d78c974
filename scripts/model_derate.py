#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall"}
GROUP = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$")
VALUES = re.compile(r'(\s*values\(")([-\d.,\s]+)("\);\s*)$')


def read_table(path):
    shifts = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            key = (row["port"], row["clock"], row["check"], row["edge"])
            shifts[key] = float(row["underated_ns"]) - float(row["derated_ns"])
    if not shifts:
        sys.exit(f"{path} holds no measured check")
    return shifts


def timing_groups(lines):
    """Yields the pin, the first and the last line of every timing() group."""
    stack = []
    pin = None
    for number, line in enumerate(lines):
        opened = GROUP.match(line)
        if opened:
            name = opened.group(1)
            if name == "pin":
                pin = opened.group(2).strip('"')
            stack.append((name, number))
        elif line.strip() == "}":
            if not stack:
                sys.exit(f"line {number + 1}: closes a group that was never opened")
            name, first = stack.pop()
            if name == "timing":
                yield pin, first, number
        elif line.rstrip().endswith("{"):
            sys.exit(f"line {number + 1}: unparsed group: {line.strip()}")
    if stack:
        sys.exit("the library ends inside a group")


def main():
    parser = argparse.ArgumentParser(description="Add the on-chip derate to the input checks of a timing model.")
    parser.add_argument("model", help="Liberty model as the writer gave it")
    parser.add_argument("table", help="derated and underated slack of each input check")
    parser.add_argument("output", help="corrected Liberty model")
    parser.add_argument("--keep", action="append", default=[], metavar="PORT:CLOCK:CHECK",
                        help="a check that the block's SDC does not time, left as written")
    args = parser.parse_args()

    shifts = read_table(args.table)
    keep = {tuple(item.split(":")) for item in args.keep}
    with open(args.model) as stream:
        lines = stream.read().split("\n")

    used = set()
    kept = set()
    largest = {}
    for pin, first, last in timing_groups(lines):
        body = lines[first:last + 1]
        related = [re.match(r'\s*related_pin\s*:\s*"([^"]+)"\s*;', line) for line in body]
        kinds = [re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line) for line in body]
        related = [match.group(1) for match in related if match]
        kinds = [match.group(1) for match in kinds if match]
        if len(kinds) != 1:
            sys.exit(f"{pin}: timing group at line {first + 1} has {len(kinds)} timing types")
        kind = kinds[0]
        if "constraint" not in " ".join(body):
            continue
        if kind not in CHECKS or len(related) != 1:
            sys.exit(f"{pin}: constraint of type {kind} at line {first + 1} was not measured")
        check = CHECKS[kind]
        if (pin, related[0], check) in keep:
            kept.add((pin, related[0], check))
            continue

        # Every line of values inside a rise or fall constraint moves by its own edge's shift.
        edge = None
        for number in range(first + 1, last):
            opened = GROUP.match(lines[number])
            if opened:
                edge = EDGES.get(opened.group(1))
                continue
            if lines[number].strip() == "}":
                edge = None
                continue
            match = VALUES.match(lines[number])
            if match and edge:
                key = (pin, related[0], check, edge)
                if key not in shifts:
                    sys.exit(f"{pin}: no measured {edge} {check} against {related[0]}")
                shift = shifts[key]
                values = [float(value) + shift for value in match.group(2).split(",")]
                lines[number] = f"{match.group(1)}{','.join(f'{value:.5f}' for value in values)}{match.group(3)}"
                used.add(key)
                group = (related[0], check)
                if group not in largest or abs(shift) > abs(largest[group][0]):
                    largest[group] = (shift, pin)
            elif "values" in lines[number] and edge:
                sys.exit(f"line {number + 1}: unparsed values: {lines[number].strip()}")

    missing = sorted(set(shifts) - used)
    if missing:
        for key in missing[:10]:
            print(f"measured but not in the model: {' '.join(key)}")
        sys.exit(f"{len(missing)} measured checks have no constraint in the model")
    unknown = keep - kept
    if unknown:
        sys.exit(f"kept checks not in the model: {sorted(unknown)}")

    comment = [number for number, line in enumerate(lines) if re.match(r"\s*comment\s*:", line)]
    if not comment:
        sys.exit("the library has no comment attribute")
    lines[comment[0]] = re.sub(r":.*$", ': "setup and hold constraints include the on-chip derate";',
                               lines[comment[0]])

    part = args.output + ".part"
    with open(part, "w") as stream:
        stream.write("\n".join(lines))
    os.replace(part, args.output)

    print(f"{os.path.basename(args.output)}: {len(used)} constraints moved")
    for (clock, check), (shift, pin) in sorted(largest.items()):
        print(f"  {check} against {clock}: largest {shift:+.3f} ns ({pin})")
    for key in sorted(kept):
        print(f"  left as written: {' '.join(key)}")


if __name__ == "__main__":
    main()
