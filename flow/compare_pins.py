#!/usr/bin/env python3
# Pin comparison of the two revisions

import argparse
import os
import re
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build", "flow", "results", "sky130hd", "garrya_hsu")
EDGES = ("west", "east", "north", "south")
SUPPLY = ("POWER", "GROUND")


class Unreadable(Exception):
    pass


class View:
    """One revision's outline and pins, in nanometres from the die's lower-left corner"""

    def __init__(self, path, width, height, pins):
        self.path = path
        self.width = width
        self.height = height
        self.pins = pins  # name -> (use, sorted list of (layer, x1, y1, x2, y2))

    def signal(self):
        return {name: shapes for name, (use, shapes) in self.pins.items() if use not in SUPPLY}

    def supply(self):
        return {name: shapes for name, (use, shapes) in self.pins.items() if use in SUPPLY}

    def edge(self, shapes):
        if not shapes:
            return None
        x1 = min(s[1] for s in shapes)
        y1 = min(s[2] for s in shapes)
        x2 = max(s[3] for s in shapes)
        y2 = max(s[4] for s in shapes)
        touching = [edge for edge, touches in (("west", x1 <= 0), ("east", x2 >= self.width),
                                               ("south", y1 <= 0), ("north", y2 >= self.height))
                    if touches]
        return touching[0] if len(touching) == 1 else None

    def edges(self):
        """Signal pin names on each edge, in order along it (south to north, west to east)"""
        found = {edge: [] for edge in EDGES}
        for name, shapes in self.signal().items():
            edge = self.edge(shapes)
            if edge is None:
                continue
            along = 2 if edge in ("west", "east") else 1
            found[edge].append((min(s[along] for s in shapes), name))
        return {edge: [name for _, name in sorted(pins)] for edge, pins in found.items()}


def read_odb(path):
    import odb

    # odb aborts the process on a missing file, so look first
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable(f"{path}: no such file")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        raise Unreadable(f"{path}: {error}")
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise Unreadable(f"{path}: no block")
    scale = 1000 / block.getDbUnitsPerMicron()
    die = block.getDieArea()

    def nm(value, origin):
        return round((value - origin) * scale)

    pins = {}
    for term in block.getBTerms():
        shapes = []
        for pin in term.getBPins():
            for box in pin.getBoxes():
                shapes.append((box.getTechLayer().getName(),
                               nm(box.xMin(), die.xMin()), nm(box.yMin(), die.yMin()),
                               nm(box.xMax(), die.xMin()), nm(box.yMax(), die.yMin())))
        pins[term.getName()] = (term.getSigType(), sorted(shapes))
    return View(path, nm(die.xMax(), die.xMin()), nm(die.yMax(), die.yMin()), pins)


def read_lef(path):
    try:
        with open(path) as f:
            lines = f.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")

    def nm(text):
        return round(float(text) * 1000)

    macros = [line.split()[1] for line in lines if re.match(r"\s*MACRO\s", line)]
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, expected one")
    size = None
    pins = {}
    pin = use = layer = None
    in_port = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE" and pin is None:
            size = (nm(words[1]), nm(words[3]))
        elif keyword == "PIN":
            pin, use, shapes = words[1], "SIGNAL", []
        elif pin is None:
            continue
        elif keyword == "USE":
            use = words[1]
        elif keyword == "PORT":
            in_port = True
        elif keyword == "LAYER" and in_port:
            layer = words[1]
        elif keyword == "RECT" and in_port:
            coords = [word for word in words[1:] if word != "MASK"]
            x1, y1, x2, y2 = (nm(word) for word in coords[-4:])
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword in ("POLYGON", "VIA") and in_port:
            raise Unreadable(f"{path}:{number}: {keyword} in pin {pin} is not read")
        elif keyword == "END" and in_port:
            in_port = False
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            pins[pin] = (use, sorted(shapes))
            pin = None
    if size is None:
        raise Unreadable(f"{path}: no SIZE")
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return View(path, size[0], size[1], pins)


def read_view(path):
    if path.endswith(".lef"):
        return read_lef(path)
    return read_odb(path)


def um(value):
    return f"{value / 1000:.3f}"


def describe(shapes):
    return ", ".join(f"{s[0]} ({um(s[1])} {um(s[2])} {um(s[3])} {um(s[4])})" for s in shapes) or "no shape"


def shifted(shapes, dx):
    return sorted((s[0], s[1] + dx, s[2], s[3] + dx, s[4]) for s in shapes)


def expected_supply(shape, dx, narrow_width):
    # A strap that reaches past the narrow outline keeps its west end and
    # ends as far from the east edge as before.
    layer, x1, y1, x2, y2 = shape
    if x2 > narrow_width:
        return (layer, x1, y1, x2 + dx, y2)
    return shape


def compare(base, narrow, names=("base", "narrow")):
    first, second = names
    mismatches = []

    def mismatch(edge, name, detail):
        mismatches.append(f"MISMATCH {edge} {name}: {detail}")

    dx = narrow.width - base.width
    for name, view in zip(names, (base, narrow)):
        print(f"compare_pins: {name} {view.path}, die {um(view.width)} x {um(view.height)} um")
    print(f"compare_pins: east edge moved by {um(dx)} um")
    if narrow.height != base.height:
        mismatch("die", "height", f"{first} {um(base.height)} um, {second} {um(narrow.height)} um")

    # Compare the signal pins one at a time
    base_pins, narrow_pins = base.signal(), narrow.signal()
    for name in sorted(set(base_pins) - set(narrow_pins)):
        mismatch(base.edge(base_pins[name]) or "none", name, f"missing in {second}")
    for name in sorted(set(narrow_pins) - set(base_pins)):
        mismatch(narrow.edge(narrow_pins[name]) or "none", name, f"missing in {first}")
    for name in sorted(set(base_pins) & set(narrow_pins)):
        edge = base.edge(base_pins[name])
        if edge is None:
            mismatch("none", name, f"on no single edge in {first}: {describe(base_pins[name])}")
            continue
        if narrow.edge(narrow_pins[name]) != edge:
            mismatch(edge, name, f"on the {narrow.edge(narrow_pins[name])} edge in {second}")
            continue
        expected = shifted(base_pins[name], dx) if edge == "east" else base_pins[name]
        if narrow_pins[name] != expected:
            mismatch(edge, name, f"expected {describe(expected)}, {second} has {describe(narrow_pins[name])}")

    # Compare the order along each edge
    base_edges, narrow_edges = base.edges(), narrow.edges()
    print(f"{'edge':8s}{first:>10s}{second:>10s}")
    for edge in EDGES:
        print(f"{edge:8s}{len(base_edges[edge]):10d}{len(narrow_edges[edge]):10d}")
        for index, (first_name, second_name) in enumerate(zip(base_edges[edge], narrow_edges[edge]), 1):
            if first_name != second_name:
                mismatch(edge, "order", f"pin {index} is {first_name} in {first}, {second_name} in {second}")
                break

    # Compare the supply pins
    base_supply, narrow_supply = base.supply(), narrow.supply()
    for name in sorted(set(base_supply) | set(narrow_supply)):
        if name not in narrow_supply or name not in base_supply:
            mismatch("supply", name, f"missing in {second if name in base_supply else first}")
            continue
        layers = Counter(s[0] for s in base_supply[name])
        counts = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
        print(f"supply  {name}: {counts} in {first}, {len(narrow_supply[name])} shapes in {second}")
        expected = Counter(expected_supply(s, dx, narrow.width) for s in base_supply[name])
        found = Counter(narrow_supply[name])
        for shape in sorted((expected - found).elements()):
            mismatch("supply", name, f"expected {describe([shape])}, not in {second}")
        for shape in sorted((found - expected).elements()):
            mismatch("supply", name, f"{second} has {describe([shape])}, not expected")
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of the base and narrow revisions "
                                     "(OpenROAD databases or LEF abstracts).")
    parser.add_argument("base", nargs="?", default=os.path.join(RESULTS, "base", "6_final.odb"))
    parser.add_argument("narrow", nargs="?", default=os.path.join(RESULTS, "narrow", "6_final.odb"))
    parser.add_argument("--names", nargs=2, default=("base", "narrow"), metavar=("FIRST", "SECOND"),
                        help="labels in the report, for a pair other than the two revisions")
    arguments = parser.parse_args()
    try:
        base = read_view(arguments.base)
        narrow = read_view(arguments.narrow)
    except Unreadable as error:
        print(f"compare_pins: cannot read {error}")
        return 2
    mismatches = compare(base, narrow, arguments.names)
    for line in mismatches:
        print(line)
    signals = len(base.signal())
    supplies = sum(len(shapes) for shapes in base.supply().values())
    if mismatches:
        print(f"compare_pins: FAIL, {len(mismatches)} mismatches in {signals} signal pins "
              f"and {supplies} supply shapes")
        return 1
    print(f"compare_pins: PASS, {signals} signal pins and {supplies} supply shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
