#!/usr/bin/env python3
"""Synthesis cell count and area"""
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: synth_report.py synth_stat.txt")
    counts = {}
    total = None
    with open(sys.argv[1]) as f:
        for line in f:
            m = re.match(r"\s*(\d+)\s+([\d.E+-]+|-)\s+cells\s*$", line)
            if m and total is None:
                total = int(m.group(1))
                continue
            m = re.match(r"\s*(\d+)\s+([\d.E+-]+)\s+(sky130_\S+)\s*$", line)
            if m:
                counts[m.group(3)] = (int(m.group(1)), float(m.group(2)))
    if total is None or not counts:
        sys.exit(f"synth_report: no cell table in {sys.argv[1]}")
    macros = {k: v for k, v in counts.items() if k.startswith("sky130_sram_")}
    cells = {k: v for k, v in counts.items() if k not in macros}
    flops = {k: v for k, v in cells.items() if re.search(r"__s?e?df", k)}
    gates = {k: v for k, v in cells.items() if re.search(r"__s?dlclkp", k)}
    n_cells = sum(v[0] for v in cells.values())
    print(f"synthesis: {total} cells ({n_cells} standard cells, {sum(v[0] for v in macros.values())} macros)")
    print(f"synthesis: {sum(v[0] for v in flops.values())} flops, {sum(v[0] for v in gates.values())} clock gates")
    print(f"synthesis: standard-cell area {sum(v[1] for v in cells.values()):.0f} um2, "
          f"macro area {sum(v[1] for v in macros.values()):.0f} um2")


if __name__ == "__main__":
    main()
