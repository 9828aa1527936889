#!/usr/bin/env python3
# SRAM clock table

import re
import sys

MACROS = ["u_mem_acc", "u_mem_dil0", "u_mem_dil1", "u_mem_dist0", "u_mem_dist1", "u_mem_dist2",
          "u_mem_dist3", "u_mem_zone"]

WRAPPER = re.compile(r"sram_clock: wrapper (\S+) accesses (\d+) clk0_edges (\d+) free_edges (\d+) "
                     r"extra (\d+) missed (\d+)")
TOP = re.compile(r"sram_clock: top (\S+) clk_pix_edges (\d+) vs_pulses (\d+) frames (\d+)")


def stop(message):
    print(f"sram_clock: {message}")
    print("SRAM CLOCK FAIL")
    sys.exit(2)


def main():
    if len(sys.argv) != 2:
        stop("usage: report.py SIM_LOG")
    try:
        with open(sys.argv[1], encoding="utf-8", errors="replace") as log:
            lines = log.read().splitlines()
    except OSError as error:
        stop(f"cannot read {sys.argv[1]}: {error}")

    # read the counts
    counts = {}
    top = None
    for line in lines:
        if line.startswith("sram_clock: wrapper"):
            match = WRAPPER.fullmatch(line)
            if not match:
                stop(f"unparsed line: {line}")
            name = match.group(1).rsplit(".", 1)[-1]
            if name not in MACROS:
                stop(f"monitor on an unknown wrapper {match.group(1)}")
            if name in counts:
                stop(f"two count lines for {name}")
            counts[name] = [int(value) for value in match.groups()[1:]]
        elif line.startswith("sram_clock: top"):
            match = TOP.fullmatch(line)
            if not match:
                stop(f"unparsed line: {line}")
            if top is not None:
                stop("two frame count lines")
            top = [int(value) for value in match.groups()[1:]]
    missing = [name for name in MACROS if name not in counts]
    if missing:
        stop(f"no counts for {', '.join(missing)}")
    if top is None:
        stop("no frame count")
    pix_edges, vs_pulses, frames = top
    if frames == 0 or pix_edges == 0:
        stop(f"no frame seen ({pix_edges} clk_pix edges, {vs_pulses} VS pulses, 0 frames)")

    # judge the bench
    bench_ok = True
    if "BENCH PASS" not in lines:
        print("sram_clock: the bench did not print BENCH PASS")
        bench_ok = False
    for line in lines:
        if line.startswith("BENCH FAIL") or line.startswith("%Error") or "Assertion failed" in line:
            print(f"sram_clock: bench error: {line}")
            bench_ok = False

    # judge each macro
    print(f"sram_clock: {frames} frames, {vs_pulses} VS pulses, {pix_edges} clk_pix edges")
    header = ("macro", "accesses", "clk0 edges", "free clock edges", "accesses/frame", "cycles off", "verdict")
    rows = []
    reasons = []
    for name in MACROS:
        accesses, clk0_edges, free_edges, extra, missed = counts[name]
        faults = []
        if accesses == 0:
            faults.append("no access")
        if clk0_edges != accesses:
            faults.append(f"clk0 edges {clk0_edges} differ from accesses {accesses}")
        if extra:
            faults.append(f"{extra} cycles with a clk0 edge and no access")
        if missed:
            faults.append(f"{missed} accesses with no clk0 edge")
        if free_edges != pix_edges:
            faults.append(f"free clock edges {free_edges} differ from clk_pix edges {pix_edges}")
        reasons += [f"sram_clock: {name}: {fault}" for fault in faults]
        rows.append((name, str(accesses), str(clk0_edges), str(free_edges), f"{accesses / frames:.1f}",
                     str(extra + missed), "FAIL" if faults else "PASS"))

    # print the table
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:-1], widths[1:-1])]
        print("  ".join(cells + [row[-1]]))
    for reason in reasons:
        print(reason)

    if reasons or not bench_ok:
        print("SRAM CLOCK FAIL")
        return 1
    print("SRAM CLOCK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
