#!/usr/bin/env python3
# Pin comparison on bad copies of the narrow database

import os
import subprocess
import sys

import odb

HERE = os.path.dirname(os.path.abspath(__file__))
COMPARE = os.path.join(HERE, "..", "compare_pins.py")
OPENROAD = ["openroad", "-python", "-no_init", "-no_splash", "-exit"]
MOVED = "pix_in_data[0]"
SWAPPED = ("pix_out_data[0]", "pix_out_data[1]")
STRAP = "VDD"


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"pin_compare_bad: {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def shapes(term):
    return [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for pin in term.getBPins() for box in pin.getBoxes()]


def redraw(term, boxes):
    # A pin's boxes can't move, so the pin is drawn again
    status = list(term.getBPins())[0].getPlacementStatus()
    for pin in list(term.getBPins()):
        odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(term)
    pin.setPlacementStatus(status)
    for layer, x1, y1, x2, y2 in boxes:
        odb.dbBox_create(pin, layer, x1, y1, x2, y2)


def west_moved(source, target):
    db, block = load(source)
    term = block.findBTerm(MOVED)
    boxes = shapes(term)
    layer = boxes[0][0]
    origin, count, step = block.findTrackGrid(layer).getGridPatternY(0)
    redraw(term, [(l, x1, y1 + step, x2, y2 + step) for l, x1, y1, x2, y2 in boxes])
    odb.write_db(db, target)
    print(f"pin_compare_bad: {target}: {MOVED} moved north by one {layer.getName()} track "
          f"({step / block.getDbUnitsPerMicron():.2f} um)", flush=True)


def east_swapped(source, target):
    db, block = load(source)
    first, second = (block.findBTerm(name) for name in SWAPPED)
    first_boxes, second_boxes = shapes(first), shapes(second)
    redraw(first, second_boxes)
    redraw(second, first_boxes)
    odb.write_db(db, target)
    print(f"pin_compare_bad: {target}: {SWAPPED[0]} and {SWAPPED[1]} swapped", flush=True)


def strap_long(source, base, target):
    """One supply strap drawn at its base length"""
    db, block = load(source)
    _, base_block = load(base)
    dx = base_block.getDieArea().xMax() - block.getDieArea().xMax()
    term = block.findBTerm(STRAP)
    boxes = sorted(shapes(term), key=lambda box: box[2])
    layer, x1, y1, x2, y2 = boxes[0]
    redraw(term, [(layer, x1, y1, x2 + dx, y2)] + boxes[1:])
    odb.write_db(db, target)
    print(f"pin_compare_bad: {target}: the southmost {STRAP} strap on {layer.getName()} "
          f"drawn {dx / block.getDbUnitsPerMicron():.2f} um longer, as in the base", flush=True)


def run(case, base, narrow, status, names, log_dir):
    """Compare, and pass only on the expected exit status with each name in a mismatch"""
    log = os.path.join(log_dir, f"{case}.log")
    with open(log, "w") as f:
        result = subprocess.run(OPENROAD + [COMPARE, base, narrow], stdout=f, stderr=subprocess.STDOUT)
    with open(log) as f:
        mismatches = [line for line in f if line.startswith("MISMATCH")]
    named = all(any(f" {name}:" in line for line in mismatches) for name in names)
    ok = result.returncode == status and named
    print(f"pin_compare_bad: {case:14s} exit {result.returncode} (expected {status}), "
          f"{len(mismatches)} mismatches{'' if named else ', expected pins not named'}: "
          f"{'ok' if ok else 'FAILED'}", flush=True)
    return ok


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: pin_compare_bad.py BASE.odb NARROW.odb OUT_DIR")
    base, narrow, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)

    # Write the bad copies
    moved = os.path.join(out, "west_moved.odb")
    swapped = os.path.join(out, "east_swapped.odb")
    long_strap = os.path.join(out, "strap_long.odb")
    west_moved(narrow, moved)
    east_swapped(narrow, swapped)
    strap_long(narrow, base, long_strap)

    # Compare each with the base
    results = [
        run("good", base, narrow, 0, [], out),
        run("west_moved", base, moved, 1, [MOVED], out),
        run("east_swapped", base, swapped, 1, list(SWAPPED), out),
        run("strap_long", base, long_strap, 1, [STRAP], out),
    ]
    if all(results):
        print("pin_compare_bad: PASS, the good pair passes and each bad copy fails")
        return 0
    print(f"pin_compare_bad: FAIL, logs in {out}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
