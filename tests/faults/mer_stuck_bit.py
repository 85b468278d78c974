#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one bit of the MER error sum stuck at 0.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--bit", type=int, default=12)
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    # The flop is found by the net on its Q pin, and its D pin is tied low.
    output = re.escape(f"\\u_core.u_scalar.u_mer.error_sum[{args.bit}] ")
    flop = re.search(r"\n\s*sg13g2_\w+ [^;]*?\.Q\(" + output + r"\)[^;]*;", text)
    if not flop:
        sys.exit(f"no flop drives u_core.u_scalar.u_mer.error_sum[{args.bit}]")
    statement, count = re.subn(r"\.D\([^()]*\)", ".D(1'b0)", flop.group(0))
    if count != 1:
        sys.exit(f"the flop of error_sum[{args.bit}] has {count} D pins")
    text = text[:flop.start()] + statement + text[flop.end():]
    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"fault: D of the flop of u_core.u_scalar.u_mer.error_sum[{args.bit}] tied to 0")


if __name__ == "__main__":
    main()
