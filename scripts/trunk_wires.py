import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import microns, open_database  # noqa: E402
from rule_check import trunk_nets, wire_shapes  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Routed wire segments of the clock trunk nets, by layer.")
    parser.add_argument("database", help="routed .odb")
    parser.add_argument("--out", required=True, help="TSV of net, layer and segment box in um")
    args = parser.parse_args()

    design, database, block = open_database(args.database)
    nets = trunk_nets(block)
    rows = []
    for net in nets:
        for layer, x1, y1, x2, y2, segment in wire_shapes(net):
            if segment:
                box = "\t".join(f"{microns(block, value):.3f}" for value in (x1, y1, x2, y2))
                rows.append(f"{net.getName()}\t{layer}\t{box}")
    if not nets or not rows:
        sys.exit(f"TRUNK WIRES ERROR: {len(nets)} trunk nets and {len(rows)} wire segments in {args.database}")
    with open(args.out, "w") as stream:
        stream.write("net\tlayer\tx1\ty1\tx2\ty2\n" + "\n".join(rows) + "\n")
    print(f"{args.out}: {len(rows)} segments on {len(nets)} trunk nets")


if __name__ == "__main__":
    main()
