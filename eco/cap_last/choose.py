"""Cap stream last-beat flag: spare cell choice"""
import sys

import odb

# Grid compare: (register, register) pairs whose equality makes the last zone
PAIRS = [(f"u_caps.row[{bit}]", f"u_caps.grid_last_row[{bit}]") for bit in range(5)] + \
        [(f"u_caps.col[{bit}]", f"u_caps.grid_last_col[{bit}]") for bit in range(5)]
PORT = "cap_data[30]"
BUFFER_REACH_UM = 700.0     # buf_4 with a fifth of the limit to spare


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def register(block, name):
    """The flop of an RTL register bit, by its instance name."""
    found = [inst for inst in block.getInsts()
             if inst.getName().replace("\\", "").startswith(name + "$")]
    if len(found) != 1:
        sys.exit(f"choose: register {name} matches {len(found)} instances")
    return found[0]


def centre(block, inst):
    box = inst.getBBox()
    units = block.getDbUnitsPerMicron()
    return ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)


def port_centre(block, name):
    term = block.findBTerm(name)
    if term is None:
        sys.exit(f"choose: no port {name}")
    box = term.getBBox()
    units = block.getDbUnitsPerMicron()
    return ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)


def groups(block):
    """Spare groups: name -> (centre, free cells by kind)."""
    found = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        rest = name[len("spare_"):]
        if rest.endswith("_tie"):
            group, kind = rest[:-len("_tie")], "tie"
        else:
            group, kind, _ = rest.rsplit("_", 2)
        entry = found.setdefault(group, {"cells": {}, "points": []})
        entry["points"].append(centre(block, inst))
        entry["cells"].setdefault(kind, []).append(name)
    result = {}
    for group, entry in found.items():
        xs = [p[0] for p in entry["points"]]
        ys = [p[1] for p in entry["points"]]
        result[group] = ((sum(xs) / len(xs), sum(ys) / len(ys)),
                         {kind: sorted(names) for kind, names in entry["cells"].items()})
    return result


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def macro_boxes(block):
    units = block.getDbUnitsPerMicron()
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            boxes.append((box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units))
    return boxes


def routed_length(a, b, boxes, die, step=10.0):
    """Shortest path between two points that goes round the macros, on a grid."""
    columns, rows = int(die[0] / step) + 1, int(die[1] / step) + 1

    def cell(point):
        return (min(columns - 1, max(0, int(point[0] / step))), min(rows - 1, max(0, int(point[1] / step))))

    def blocked(i, j):
        x, y = (i + 0.5) * step, (j + 0.5) * step
        return any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in boxes)

    start, goal = cell(a), cell(b)
    seen = {start: 0}
    frontier = [start]
    while frontier:
        following = []
        for i, j in frontier:
            if (i, j) == goal:
                return seen[goal] * step
            for ni, nj in ((i + 1, j), (i - 1, j), (i, j + 1), (i, j - 1)):
                if 0 <= ni < columns and 0 <= nj < rows and (ni, nj) not in seen \
                        and ((ni, nj) == goal or not blocked(ni, nj)):
                    seen[(ni, nj)] = seen[(i, j)] + 1
                    following.append((ni, nj))
        frontier = following
    return float("inf")


def main(argv):
    if len(argv) != 4:
        sys.exit("usage: choose.py BASE.odb NARROW.odb LIST.txt")
    blocks = {"base": load(argv[1]), "narrow": load(argv[2])}
    sites = {rev: groups(block) for rev, block in blocks.items()}
    if sorted(sites["base"]) != sorted(sites["narrow"]) or \
            any(sites["base"][g][1] != sites["narrow"][g][1] for g in sites["base"]):
        sys.exit("choose: the two revisions hold different spare cells")
    names = sorted(sites["base"])

    # worst distance over both layouts
    def far(group, points):
        return max(sum(distance(sites[rev][group][0], p) for p in points[rev]) / len(points[rev])
                   for rev in blocks)

    # Wires go round the macros: a hop across the middle macro row of about
    # 600 um routed 1,200 um and left 0.91 ns of slew at ss in a trial.
    boxes = {rev: macro_boxes(block) for rev, block in blocks.items()}
    dies = {}
    for rev, block in blocks.items():
        die = block.getDieArea()
        units = block.getDbUnitsPerMicron()
        dies[rev] = (die.xMax() / units, die.yMax() / units)
    lengths = {}

    def apart(first, second):
        key = tuple(sorted((first, second)))
        if key not in lengths:
            lengths[key] = max(routed_length(sites[rev][first][0], sites[rev][second][0], boxes[rev], dies[rev])
                               for rev in blocks)
        return lengths[key]

    # Compare group: nearest the twenty registers in both layouts
    operands = {rev: [centre(block, register(block, name)) for pair in PAIRS for name in pair]
                for rev, block in blocks.items()}
    compare = min(names, key=lambda g: far(g, operands))
    print(f"choose: compare group {compare}, {far(compare, operands):.0f} um from its registers on average")

    # Port group: nearest the flag's pin in both layouts
    pin = {rev: port_centre(block, PORT) for rev, block in blocks.items()}
    PORT_GROUP = min(names, key=lambda g: far(g, {rev: [pin[rev]] for rev in blocks}))
    print(f"choose: port group {PORT_GROUP}, {far(PORT_GROUP, {rev: [pin[rev]] for rev in blocks}):.0f} um from {PORT}")

    port_site = {rev: [sites[rev][PORT_GROUP][0]] for rev in blocks}

    # Buffers from the compare group to the port group
    chain = [compare]
    while apart(chain[-1], PORT_GROUP) > BUFFER_REACH_UM:
        steps = [g for g in names if g not in chain and g != PORT_GROUP
                 and apart(g, chain[-1]) <= BUFFER_REACH_UM]
        if not steps:
            sys.exit(f"choose: no buffer within reach of group {chain[-1]}")
        chain.append(min(steps, key=lambda g: apart(g, PORT_GROUP)))
    print(f"choose: buffer chain {' '.join(chain)} {PORT_GROUP}, hops of "
          + ", ".join(f"{apart(first, second):.0f}" for first, second in zip(chain, chain[1:] + [PORT_GROUP]))
          + " um routed")

    # Take cells kind by kind
    taken = {}

    def take(group, kind):
        free = [c for c in sites["base"][group][1].get(kind, []) if c not in taken.values()]
        if not free:
            sys.exit(f"choose: group {group} has no free {kind}")
        taken[f"{group}.{kind}.{len(taken)}"] = free[0]
        return free[0]

    lines = []

    def connect(cell, pin, source):
        lines.append(f"{cell} {pin} {source}")

    # Bit compares: eight XNOR gates, one mux as XNOR, one AND-NOR-OR
    equal = []
    for (left, right) in PAIRS[:8]:
        gate = take(compare, "xnor2")
        connect(gate, "A", f"reg:{left}")
        connect(gate, "B", f"reg:{right}")
        equal.append(f"{gate}/Y")
    left, right = PAIRS[8]
    invert = take(compare, "inv")
    mux = take(compare, "mux2")
    connect(invert, "A", f"reg:{right}")
    connect(mux, "S", f"reg:{left}")
    connect(mux, "A1", f"reg:{right}")
    connect(mux, "A0", f"cell:{invert}/Y")
    equal.append(f"{mux}/X")
    left, right = PAIRS[9]
    both = take(compare, "and2")
    neither = take(compare, "nor2")
    either = take(compare, "or2")
    for gate in (both, neither):
        connect(gate, "A", f"reg:{left}")
        connect(gate, "B", f"reg:{right}")
    connect(either, "A", f"cell:{both}/X")
    connect(either, "B", f"cell:{neither}/Y")
    equal.append(f"{either}/X")

    # Reduce in the compare group: last = ~low_miss & high_match & top_match
    pairs = []
    for index in range(4):
        gate = take(compare, "nand2")
        connect(gate, "A", f"cell:{equal[2 * index]}")
        connect(gate, "B", f"cell:{equal[2 * index + 1]}")
        pairs.append(f"{gate}/Y")
    low_miss = take(compare, "or2")
    connect(low_miss, "A", f"cell:{pairs[0]}")
    connect(low_miss, "B", f"cell:{pairs[1]}")
    high_match = take(compare, "nor2")
    connect(high_match, "A", f"cell:{pairs[2]}")
    connect(high_match, "B", f"cell:{pairs[3]}")
    top_match = take(compare, "and2")
    connect(top_match, "A", f"cell:{equal[8]}")
    connect(top_match, "B", f"cell:{equal[9]}")

    upper = take(compare, "nand2")
    connect(upper, "A", f"cell:{high_match}/Y")
    connect(upper, "B", f"cell:{top_match}/X")
    last = take(compare, "nor2")
    connect(last, "A", f"cell:{low_miss}/X")
    connect(last, "B", f"cell:{upper}/Y")
    signal = f"cell:{last}/Y"

    # Carry it to the port group
    for group in chain:
        buffer = take(group, "buf")
        connect(buffer, "A", signal)
        signal = f"cell:{buffer}/X"

    # Flag register beside the port: hold unless a beat loads
    hold = take(PORT_GROUP, "mux2")
    flop = take(PORT_GROUP, "dfxtp")
    drive = take(PORT_GROUP, "buf")
    connect(hold, "S", "tree:u_caps.load")
    connect(hold, "A1", signal)
    connect(hold, "A0", f"cell:{flop}/Q")
    connect(flop, "D", f"cell:{hold}/X")
    connect(flop, "CLK", "clock:u_caps.cap_data")
    connect(drive, "A", f"cell:{flop}/Q")
    connect(drive, "X", f"port:{PORT}")

    # Keep the port's former tie cell connected, to a spare input of the
    # same group: with no connection left, sign-off counts it as removed.
    spare_input = take(PORT_GROUP, "nand2")
    connect(spare_input, "A", f"held:{PORT}")

    with open(argv[3], "w") as out:
        out.write("\n".join(lines) + "\n")
    cells = sorted(set(line.split()[0] for line in lines))
    print(f"choose: {len(cells)} spare cells, {len(lines)} connections")
    for cell in cells:
        print(f"choose: uses {cell}")


if __name__ == "__main__":
    main(sys.argv)
