#!/usr/bin/env python3
"""Power by part from a power_stage run folder"""

import json
import math
import re
import sys
from pathlib import Path

SRAM_FIXED_MW = 5.0
MIN_ANNOTATED_PCT = 95.0
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
FIELDS = ["internal", "switching", "leakage", "total"]


class Unparsed(Exception):
    pass


def read_groups(path):
    """Watts of each report_power group, every field a finite number."""
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Unparsed(f"{path.name}: {error}")
    groups = {}
    for group in GROUPS:
        if group not in report:
            raise Unparsed(f"{path.name} has no group {group}")
        values = {}
        for field in FIELDS:
            value = report[group].get(field)
            if not isinstance(value, (int, float)) or not math.isfinite(value):
                raise Unparsed(f"{path.name}: {group} {field} is {value!r}")
            values[field] = value
        groups[group] = values
    return groups


def read_annotation(path):
    """Pin counts by activity source from report_activity_annotation."""
    counts = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
        if not match:
            raise Unparsed(f"{path.name}: {line!r}")
        counts[match.group(1)] = int(match.group(2))
    if not counts:
        raise Unparsed(f"{path.name} is empty")
    return counts


def read_instances(folder):
    """Watts and cell of each instance."""
    # OpenSTA writes bus brackets in names as \[ and \], which JSON does
    # not allow, and the cell list has them bare.
    try:
        text = (folder / "instances.json").read_text()
        powers = json.loads(re.sub(r'\\(?!["\\/bfnrtu])', r"\\\\", text))
    except (OSError, ValueError) as error:
        raise Unparsed(f"instances.json: {error}")
    cells = {}
    for line in (folder / "instances.tsv").read_text().splitlines():
        name, _, cell = line.partition("\t")
        if not cell:
            raise Unparsed(f"instances.tsv: {line!r}")
        cells[name] = cell
    instances = []
    for entry in powers:
        entry["name"] = re.sub(r"\\(.)", r"\1", entry.get("name", ""))
        total = entry.get("total")
        if entry["name"] not in cells or not isinstance(total, (int, float)) or not math.isfinite(total):
            raise Unparsed(f"instances.json: {entry!r}")
        instances.append((entry["name"], cells[entry["name"]], total))
    if len(instances) != len(cells):
        raise Unparsed(f"{len(instances)} instances have power and {len(cells)} have a cell")
    return instances


def saif_duration_ns(path):
    """The SAIF's duration, from its header."""
    with path.open(errors="replace") as file:
        head = file.read(4096)
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", head)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    if not scale or not duration:
        raise Unparsed(f"{path.name} has no TIMESCALE or DURATION")
    unit_ns = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
    return int(duration.group(1)) * int(scale.group(1)) * unit_ns


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_parts.py RUN_FOLDER")
    folder = Path(sys.argv[1])
    try:
        groups = read_groups(folder / "power.json")
        annotation = read_annotation(folder / "annotation.txt")
        instances = read_instances(folder)
        duration_ns = saif_duration_ns(folder / "workload.saif")
    except (Unparsed, OSError) as error:
        print(f"power_parts: cannot read {error}")
        return 2

    mw = {group: values["total"] * 1e3 for group, values in groups.items()}
    srams = [name for name, cell, _ in instances if cell.startswith("sky130_sram_")]
    by_cell = {}
    for _, cell, total in instances:
        count, watts = by_cell.get(cell, (0, 0.0))
        by_cell[cell] = (count + 1, watts + total)

    # A sum of instances that misses the group total means a lost instance.
    instance_mw = sum(total for _, _, total in instances) * 1e3
    problems = []
    if abs(instance_mw - mw["Total"]) > 0.001 * mw["Total"]:
        problems.append(f"the instances add up to {instance_mw:.3f} mW against {mw['Total']:.3f} mW")
    pins = sum(annotation.values())
    unannotated = annotation.get("unannotated", 0)
    annotated_pct = 100.0 * (pins - unannotated) / pins
    if annotated_pct < MIN_ANNOTATED_PCT:
        problems.append(f"{annotated_pct:.1f} % of the pins annotated, under {MIN_ANNOTATED_PCT:.0f} %")
    if not srams:
        problems.append("no SRAM instance found")

    fixed_mw = SRAM_FIXED_MW * len(srams)
    parts = {
        "sram_fixed_mw": fixed_mw,
        "sram_liberty_mw": mw["Macro"],
        "clock_mw": mw["Clock"],
        "registers_mw": mw["Sequential"],
        "combinational_mw": mw["Combinational"],
        "pad_mw": mw["Pad"],
        "total_mw": mw["Total"] + fixed_mw,
        "macro_mw": mw["Macro"] + fixed_mw,
        "internal_mw": groups["Total"]["internal"] * 1e3,
        "switching_mw": groups["Total"]["switching"] * 1e3,
        "leakage_mw": groups["Total"]["leakage"] * 1e3,
        "srams": len(srams),
        "pins": pins,
        "annotated_pct": annotated_pct,
        "workload_ns": duration_ns,
    }
    (folder / "parts.json").write_text(json.dumps(parts, indent=2) + "\n")

    rows = [
        (f"SRAM fixed ({len(srams)} x {SRAM_FIXED_MW:g} mW)", fixed_mw),
        ("SRAM Liberty", mw["Macro"]),
        ("clock network", mw["Clock"]),
        ("registers", mw["Sequential"]),
        ("combinational", mw["Combinational"]),
        ("total", parts["total_mw"]),
    ]
    print(f"power_parts: workload of {duration_ns / 1e6:.3f} ms, activity on "
          f"{annotated_pct:.2f} % of {pins} pins ({unannotated} unannotated)")
    for name, value in rows:
        print(f"power_parts: {name:28s} {value:8.2f} mW")
    print(f"power_parts: internal {parts['internal_mw']:.2f}, switching {parts['switching_mw']:.2f}, "
          f"leakage {parts['leakage_mw']:.3f} mW (Liberty parts)")
    print("power_parts: largest cells")
    for cell, (count, watts) in sorted(by_cell.items(), key=lambda item: -item[1][1])[:12]:
        print(f"power_parts:   {cell:40s} {count:6d} {watts * 1e3:8.3f} mW")
    for problem in problems:
        print(f"power_parts: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
