#!/usr/bin/env python3
import argparse
import csv
import os


def main():
    parser = argparse.ArgumentParser(description="Copy a NET.current.csv with its largest current raised.")
    parser.add_argument("currents", help="NET.current.csv, left untouched")
    parser.add_argument("folder", help="where the faulty copy goes, under the same name")
    parser.add_argument("--factor", type=float, default=100.0)
    args = parser.parse_args()

    with open(args.currents, newline="") as stream:
        rows = list(csv.reader(stream))
    largest = max(range(1, len(rows)), key=lambda index: abs(float(rows[index][-1])))
    rows[largest][-1] = f"{float(rows[largest][-1]) * args.factor:.4e}"
    os.makedirs(args.folder, exist_ok=True)
    with open(os.path.join(args.folder, os.path.basename(args.currents)), "w", newline="") as stream:
        csv.writer(stream).writerows(rows)
    print(f"fault: line {largest + 1} raised {args.factor:g} times to {rows[largest][-1]} A "
          f"({rows[largest][0]} at {rows[largest][1]}, {rows[largest][2]})")


if __name__ == "__main__":
    main()
