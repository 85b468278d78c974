#!/usr/bin/env python3
import argparse
import re
import sys

# A Metal5 shape 0.2 um wide on the reserved track at y = 168.00 um (every 1.68 um from 0)
TRACK_OBSTRUCTION = "     RECT  100 167.9 110 168.1 ;\n"


def main():
    parser = argparse.ArgumentParser(description="Copy an abstract LEF with one planted fault.")
    parser.add_argument("kind", choices=("pin", "obstruction"))
    parser.add_argument("lef", help="clean abstract, left untouched")
    parser.add_argument("output", help="faulty copy")
    parser.add_argument("--pin", default="samp_valid")
    args = parser.parse_args()

    with open(args.lef) as stream:
        lines = stream.readlines()
    planted = None
    if args.kind == "pin":
        # The pin is moved two Metal3 tracks up its edge.
        start = lines.index(f"  PIN {args.pin}\n")
        for number in range(start, len(lines)):
            match = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;\s*)$", lines[number])
            if match:
                x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
                lines[number] = f"{match.group(1)}{x1:g} {y1 + 0.84:g} {x2:g} {y2 + 0.84:g}{match.group(6)}"
                planted = f"{args.pin} moved from y {y1:g} to {y1 + 0.84:g} um"
                break
    else:
        start = lines.index("  OBS\n")
        for number in range(start, len(lines)):
            if lines[number].strip() == "LAYER Metal5 ;":
                lines.insert(number + 1, TRACK_OBSTRUCTION)
                planted = "Metal5 obstruction added over the reserved track at y 168.00 um"
                break
    if planted is None:
        sys.exit(f"fault not planted: no place for a {args.kind} fault in {args.lef}")
    with open(args.output, "w") as stream:
        stream.writelines(lines)
    print(f"fault: {planted}")


if __name__ == "__main__":
    main()
