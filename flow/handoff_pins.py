#!/usr/bin/env python3
# Pin order for the neighbours

import csv
import os
import sys

from compare_pins import EDGES, RESULTS, Unreadable, read_view


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: handoff_pins.py OUT.csv [DATABASE.odb or ABSTRACT.lef]")
    out = sys.argv[1]
    source = sys.argv[2] if len(sys.argv) == 3 else os.path.join(RESULTS, "base", "6_final.odb")
    try:
        view = read_view(source)
    except Unreadable as error:
        print(f"handoff_pins: cannot read {error}")
        return 2

    # Write each pin's centre, edge by edge, in order along it
    signal = view.signal()
    edges = view.edges()
    placed = sum(len(names) for names in edges.values())
    if placed != len(signal):
        print(f"handoff_pins: {len(signal) - placed} signal pins lie on no single edge")
        return 1
    with open(out, "w", newline="") as f:
        writer = csv.writer(f)
        writer.writerow(["edge", "order", "name", "layer", "x", "y"])
        for edge in EDGES:
            for order, name in enumerate(edges[edge], 1):
                shapes = signal[name]
                x = (min(s[1] for s in shapes) + max(s[3] for s in shapes)) / 2000
                y = (min(s[2] for s in shapes) + max(s[4] for s in shapes)) / 2000
                writer.writerow([edge, order, name, shapes[0][0], f"{x:.3f}", f"{y:.3f}"])
    counts = ", ".join(f"{edge} {len(edges[edge])}" for edge in EDGES)
    print(f"handoff_pins: {out} from {source}: {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
