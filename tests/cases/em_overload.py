#!/usr/bin/env python3
"""Copy of the IR analysis' current files with one strap's current raised past its limit."""

import argparse
import csv
import os
import shutil
import sys

# 20 mA is five times the limit of a 2 um Metal5 strap and above that of any strap up to 10 um
OVERLOAD_A = 0.020


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="folder with NET.current.csv")
    parser.add_argument("target")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--layer", default="Metal5")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    os.makedirs(args.target, exist_ok=True)
    for net in args.nets:
        source = os.path.join(args.source, f"{net}.current.csv")
        if not os.path.isfile(source):
            print(f"em_overload: missing {source}")
            return 1
        if net != args.net:
            shutil.copyfile(source, os.path.join(args.target, f"{net}.current.csv"))

    # The busiest segment of the layer takes the overload, so the check must name that layer
    with open(os.path.join(args.source, f"{args.net}.current.csv"), newline="") as handle:
        rows = list(csv.reader(handle))
    header = rows[0]
    layer0, layer1 = header.index("Node0 Layer"), header.index("Node1 Layer")
    current = header.index("Current")
    x, y = header.index("Node0 X location"), header.index("Node0 Y location")
    segments = [number for number, row in enumerate(rows[1:], start=1)
                if row[layer0] == args.layer and row[layer1] == args.layer]
    if not segments:
        print(f"em_overload: no {args.layer} segment on {args.net}")
        return 1
    busiest = max(segments, key=lambda number: float(rows[number][current]))
    rows[busiest][current] = f"{OVERLOAD_A:.3e}"
    with open(os.path.join(args.target, f"{args.net}.current.csv"), "w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(rows)
    print(f"em_overload: {args.net} line {busiest + 1} ({args.layer} at {rows[busiest][x]}, {rows[busiest][y]}) "
          f"set to {OVERLOAD_A * 1e3:.0f} mA")
    return 0


if __name__ == "__main__":
    sys.exit(main())
