#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_DATA = re.compile(r"\.SCD\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan link cut or two swapped.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--mode", choices=("cut", "swap"), default="cut")
    parser.add_argument("--first", type=int, default=1000, help="scan-data pin, counted in file order")
    parser.add_argument("--second", type=int, default=100, help="the other pin of a swap")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    links = list(SCAN_DATA.finditer(text))
    if max(args.first, args.second) >= len(links):
        sys.exit(f"the netlist has only {len(links)} scan-data pins")

    first = links[args.first]
    if args.mode == "cut":
        edits = {first.start(1): (first.end(1), "1'b0")}
        print(f"fault: scan-data pin {args.first} cut from {first.group(1)}")
    else:
        second = links[args.second]
        edits = {first.start(1): (first.end(1), second.group(1)),
                 second.start(1): (second.end(1), first.group(1))}
        print(f"fault: scan-data pins {args.first} and {args.second} swapped "
              f"({first.group(1)} and {second.group(1)})")
    for start in sorted(edits, reverse=True):
        end, net = edits[start]
        text = text[:start] + net + text[end:]
    with open(args.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
