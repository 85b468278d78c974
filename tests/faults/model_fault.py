#!/usr/bin/env python3
import argparse
import os
import re
import sys

LINKED = ("louth_beq.v", "louth_beq.func.sdc", "louth_beq_slow.lib", "louth_beq_slow.spef", "louth_beq_fast.spef")


def main():
    parser = argparse.ArgumentParser(description="Copy the views with one output of the fast model made faster.")
    parser.add_argument("views", help="clean views, left untouched")
    parser.add_argument("folder", help="where the faulty views go")
    parser.add_argument("--pin", default="soft_data[5]")
    parser.add_argument("--shift-ns", type=float, default=-0.025)
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    for name in LINKED:
        target = os.path.join(args.folder, name)
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(os.path.abspath(os.path.join(args.views, name)), target)

    with open(os.path.join(args.views, "louth_beq_fast.lib")) as stream:
        lines = stream.readlines()
    start = lines.index(f'    pin("{args.pin}") {{\n')
    shifted = 0
    in_delay = False
    for number in range(start + 1, len(lines)):
        if lines[number].startswith("    pin("):
            break
        group = re.match(r"\s*(\w+)\(", lines[number])
        if group and group.group(1) not in ("index_1", "values"):
            in_delay = group.group(1) in ("cell_rise", "cell_fall")
        match = re.match(r'(\s*values\(")([-\d.,\s]+)("\);\s*)$', lines[number])
        if in_delay and match:
            values = [float(value) + args.shift_ns for value in match.group(2).split(",")]
            lines[number] = f"{match.group(1)}{','.join(f'{value:.5f}' for value in values)}{match.group(3)}"
            shifted += 1
    if shifted != 2:
        sys.exit(f"fault not planted: found {shifted} delay tables of {args.pin}")
    with open(os.path.join(args.folder, "louth_beq_fast.lib"), "w") as stream:
        stream.writelines(lines)
    print(f"fault: clock-to-output of {args.pin} in the fast model moved by {args.shift_ns:+.3f} ns")


if __name__ == "__main__":
    main()
