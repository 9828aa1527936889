"""Cap stream last-beat flag: spare cell choice"""
import os
import re
import sys

import odb

# The flag is row_end & (row == grid_last_row). The base layers already
# compute row_end (col == grid_last_col) for the column counter, so the
# change takes that net and compares only the rows. Compared in spare gates,
# the ten column operands each hung a branch of 150 to 300 um on a
# one-drive scan flop and broke the slew limit at ss (change trial 2: 49
# pins, worst u_caps.col[4] 0.964 ns).
PAIRS = [(f"u_caps.row[{bit}]", f"u_caps.grid_last_row[{bit}]") for bit in range(5)]
ROW_END = [(f"u_caps.col[{bit}]", f"u_caps.grid_last_col[{bit}]") for bit in range(5)]
PORT = "cap_data[30]"
BUFFER_REACH_UM = 700.0     # buf_4 with a fifth of the limit to spare
LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SLOW_LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
# Slew estimate of a tapped net at ss: the driver's transition table at an
# input slew of 0.2 ns, for its pins and its routed wire plus the new branch
# at 0.2 fF an um, the branch 1.3 times the distance to the compare group.
# Against the trials on signoff 9's base: u_caps.row[2] (sdfxtp_1) 0.772
# ns measured, xor2_1 taps 0.81 ns.
WIRE_PF_PER_UM = 0.0002
BRANCH_DETOUR = 1.3
INPUT_SLEW_NS = 0.2
TAP_SLEW_NS = 0.65
BUFFERS = ("sky130_fd_sc_hd__buf_", "sky130_fd_sc_hd__clkbuf_", "sky130_fd_sc_hd__dlygate",
           "sky130_fd_sc_hd__dlymetal", "sky130_fd_sc_hd__clkdlybuf")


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


def liberty_functions(path):
    """Combinational output functions by cell: {cell: {pin: python expression}}."""
    cells, cell, pin, sequential = {}, None, None, set()
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            cell, pin = found.group(1), None
            cells[cell] = {}
            continue
        if cell is None:
            continue
        if re.match(r'\s*(ff|latch|statetable)\s*\(', line):
            sequential.add(cell)
        found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and pin is not None:
            cells[cell][pin] = found.group(1).replace("!", "~").replace("+", "|")
    return {cell: pins for cell, pins in cells.items() if cell not in sequential and pins}


def product_nets(block, functions, pairs):
    """Nets that equal (or negate) 'the pairs in S are equal', S a set of pairs.

    Every gate whose inputs all depend on the pairs' register outputs alone
    is evaluated on all 2**(2n) values of those registers, so a net that
    matches is that function itself, not a likely copy. Returns
    {net name: (frozenset S, True if the net is the product, False if its
    inverse)}."""
    inputs = [register(block, name).findITerm("Q").getNet() for pair in pairs for name in pair]
    count = len(inputs)
    size = 1 << count
    mask = (1 << size) - 1
    value = {}
    for index, net in enumerate(inputs):
        if net is None:
            sys.exit(f"choose: register output {index} drives no net")
        # bit p of the truth table is input index's value in pattern p
        bits, length = ((1 << (1 << index)) - 1) << (1 << index), 2 << index
        while length < size:
            bits |= bits << length
            length *= 2
        value[net.getName()] = bits & mask
    equal = [~(value[inputs[2 * i].getName()] ^ value[inputs[2 * i + 1].getName()]) & mask
             for i in range(len(pairs))]
    todo = list(inputs)
    while todo:
        net = todo.pop()
        for load in net.getITerms():
            if not load.isInputSignal():
                continue
            inst = load.getInst()
            pins = functions.get(inst.getMaster().getName())
            if pins is None:
                continue
            known = {}
            for iterm in inst.getITerms():
                if iterm.isInputSignal():
                    other = iterm.getNet()
                    if other is None or other.getName() not in value:
                        break
                    known[iterm.getMTerm().getName()] = value[other.getName()]
            else:
                for iterm in inst.getITerms():
                    out = iterm.getNet()
                    name = iterm.getMTerm().getName()
                    if iterm.isOutputSignal() and out is not None and name in pins \
                            and out.getName() not in value:
                        value[out.getName()] = eval(pins[name], {}, dict(known)) & mask
                        todo.append(out)
    found = {}
    for name, bits in value.items():
        for polarity, table in ((True, bits), (False, ~bits & mask)):
            if table == 0:
                continue
            subset = frozenset(i for i in range(len(pairs)) if table & ~equal[i] & mask == 0)
            product = mask
            for i in subset:
                product &= equal[i]
            if subset and table == product:
                found[name] = (subset, polarity)
    return found

def liberty_drive(path):
    """Output transition tables and input capacitances by cell and pin."""
    text = open(path).read()
    tables, caps = {}, {}
    for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"([^"]+)"\s*\)\s*\{', text):
        cell = cell_match.group(1)
        end = text.find('\n    cell (', cell_match.end())
        body = text[cell_match.end():end if end > 0 else len(text)]
        pins = list(re.finditer(r'\n\s*pin\s*\(\s*"([^"]+)"\s*\)\s*\{', body))
        for index, pin_match in enumerate(pins):
            pin = pin_match.group(1)
            block = body[pin_match.end():pins[index + 1].start() if index + 1 < len(pins) else len(body)]
            cap = re.search(r'\n\s*capacitance\s*:\s*([0-9.eE+-]+)', block)
            if re.search(r'direction\s*:\s*"input"', block) and cap:
                caps.setdefault(cell, {})[pin] = float(cap.group(1))
            for table in re.finditer(r'(?:rise|fall)_transition\s*\(\s*"[^"]*"\s*\)\s*\{(.*?)\}', block, re.S):
                inner = table.group(1).replace("\\\n", " ")
                first = re.search(r'index_1\s*\(\s*"([^"]+)"', inner)
                second = re.search(r'index_2\s*\(\s*"([^"]+)"', inner)
                values = re.search(r'values\s*\((.*?)\)\s*;', inner, re.S)
                if not (first and second and values):
                    continue
                rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', values.group(1))]
                tables.setdefault(cell, {}).setdefault(pin, []).append(
                    ([float(v) for v in first.group(1).split(",")],
                     [float(v) for v in second.group(1).split(",")], rows))
    return tables, caps


def lookup(table, slew, load):
    """Bilinear interpolation, extrapolated beyond the table's edges."""
    first, second, rows = table

    def bracket(axis, value):
        i = 0
        while i < len(axis) - 2 and value > axis[i + 1]:
            i += 1
        return i, (value - axis[i]) / (axis[i + 1] - axis[i])
    i, u = bracket(first, slew)
    j, v = bracket(second, load)
    low = rows[i][j] + v * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + v * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + u * (high - low)


def tree_nets(start):
    """Nets of a buffered tree, from its root net through buffers (as apply.py)."""
    nets, todo = [], [start]
    while todo:
        net = todo.pop()
        nets.append(net)
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and master.startswith(BUFFERS):
                for other in iterm.getInst().getITerms():
                    if other.isOutputSignal() and other.getNet() is not None:
                        todo.append(other.getNet())
    return nets


def tap_slew(block, root, where, drive, extra_pins):
    """Estimated slew at ss of the net of a buffered tree that a new input
    at a point joins (the one with a load nearest the point, as apply.py
    takes it) once the branch to that point is added."""
    tables, caps = drive
    units = block.getDbUnitsPerMicron()
    net = min(tree_nets(root), key=lambda net: min(
        (distance(centre(block, t.getInst()), where) for t in net.getITerms() if t.isInputSignal()),
        default=float("inf")))
    driver, load = None, 0.0
    points = []
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        pin = iterm.getMTerm().getName()
        points.append(centre(block, iterm.getInst()))
        if iterm.isOutputSignal():
            driver = (master, pin)
        elif iterm.isInputSignal():
            load += caps.get(master, {}).get(pin, 0.0)
    if driver is None or driver[1] not in tables.get(driver[0], {}):
        return float("inf")
    wire = net.getWire()
    length = wire.getLength() / units if wire is not None else 0.0
    branch = BRANCH_DETOUR * min(distance(where, p) for p in points)
    load += WIRE_PF_PER_UM * (length + branch) + extra_pins
    return max(lookup(table, INPUT_SLEW_NS, load) for table in tables[driver[0]][driver[1]])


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

    # Compare group: nearest the ten row registers in both layouts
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

    # The flag is the product of ten bit compares, (col == grid_last_col)
    # and (row == grid_last_row). A compare comes either from its two
    # registers, through a spare XNOR, or from a net of the base logic that
    # equals a product of compares: the base already computes row_end
    # (col == grid_last_col) for the column counter and compares the rows
    # for the end of the stream. Every tap hangs a branch to the compare
    # group on its driver, so the change takes the cover whose worst
    # estimated slew at ss is least, then the fewest taps. Trial 2 took all
    # twenty registers and broke the limit on 49 pins (u_caps.col[4] 0.964
    # ns); a trial with every product net of the base on xor2_1 gates
    # reached 1.028 ns.
    functions = liberty_functions(os.path.join(os.environ["PDK_ROOT"], LIBERTY))
    drive = liberty_drive(os.path.join(os.environ["PDK_ROOT"], SLOW_LIBERTY))
    every = ROW_END + PAIRS
    found = {rev: product_nets(block, functions, every) for rev, block in blocks.items()}
    common = {name: found["base"][name] for name in found["base"]
              if found["narrow"].get(name) == found["base"][name]}
    xnor_pin = drive[1]["sky130_fd_sc_hd__xnor2_2"]["A"]
    gate_pin = drive[1]["sky130_fd_sc_hd__nand2_2"]["A"]
    options = []
    for name, (subset, polarity) in sorted(common.items()):
        cost = max(tap_slew(block, block.findNet(name), sites[rev][compare][0], drive, gate_pin)
                   for rev, block in blocks.items())
        options.append((cost, name, subset, polarity))
    for index, (left, right) in enumerate(every):
        cost = max(tap_slew(block, register(block, reg).findITerm("Q").getNet(), sites[rev][compare][0],
                            drive, xnor_pin)
                   for rev, block in blocks.items() for reg in (left, right))
        options.append((cost, f"reg:{left} reg:{right}", frozenset([index]), None))
    options.sort(key=lambda option: (option[0], option[1]))
    for cost in sorted(set(option[0] for option in options)):
        usable = [option for option in options if option[0] <= cost]
        if set().union(*(option[2] for option in usable)) == set(range(len(every))):
            break
    else:
        sys.exit("choose: the base logic and the registers do not cover the ten compares")
    left = set(range(len(every)))
    taps = []
    while left:
        best = max(usable, key=lambda option: (len(option[2] & left), -option[0]))
        taps.append(best)
        left -= best[2]
    # The registers with the worst estimates get a buffer of the group first
    # (an OR with its other input on the tie net, 1.4 fF, then an AND with
    # both inputs on the register, 2.8 fF), so that they see that input and
    # not the XNOR's 8.7 fF. In the rows-only trial on signoff 9's base,
    # u_caps.row[2] reached 0.772 ns with the XNOR at the end of an 83 um
    # branch, about 12 ps a fF there.
    registers = {}
    for cost, name, subset, polarity in taps:
        if polarity is None:
            for source in name.split():
                reg = source[len("reg:"):]
                registers[source] = max(
                    tap_slew(block, register(block, reg).findITerm("Q").getNet(), sites[rev][compare][0],
                             drive, xnor_pin)
                    for rev, block in blocks.items())
    isolated = {}
    for source in sorted(registers, key=lambda source: (-registers[source], source)):
        for kind, pins in (("or2", ("A",)), ("and2", ("A", "B"))):
            free = [c for c in sites["base"][compare][1].get(kind, []) if c not in taken.values()]
            if free:
                gate = take(compare, kind)
                for pin in pins:
                    connect(gate, pin, source)
                isolated[source] = f"cell:{gate}/X"
                print(f"choose: {source[len('reg:'):]} (estimated {registers[source]:.3f} ns with an XNOR input) "
                      f"drives {gate} instead")
                break
    terms = []
    for cost, name, subset, polarity in taps:
        compares = ", ".join(f"({every[i][0]} == {every[i][1]})" for i in sorted(subset))
        if polarity is None:
            gate = take(compare, "xnor2")
            first, second = name.split()
            connect(gate, "A", isolated.get(first, first))
            connect(gate, "B", isolated.get(second, second))
            terms.append((f"cell:{gate}/Y", True))
            print(f"choose: {compares} from its registers, estimated slew {cost:.3f} ns at ss")
        else:
            terms.append((f"tree:{name}", polarity))
            print(f"choose: {compares} from net {name}, its {'' if polarity else 'inverse '}product "
                  f"on all {1 << (2 * len(every))} values of the registers, estimated slew {cost:.3f} ns at ss")
    print(f"choose: worst estimated slew of a tapped net {max(tap[0] for tap in taps):.3f} ns at ss "
          f"(aim {TAP_SLEW_NS} ns)")

    # AND the taps in spare gates: two true terms into a NAND, two inverse
    # ones into a NOR, an XNOR with its other input on the tie net as an
    # inverter where the polarities differ
    def invert(term):
        source, polarity = term
        gate = take(compare, "xnor2")
        connect(gate, "A", source)
        return (f"cell:{gate}/Y", not polarity)

    while len(terms) > 1:
        first, second = terms.pop(0), terms.pop(0)
        if first[1] != second[1]:
            second = invert(second)
        kind, pin = ("nand2", "Y") if first[1] else ("nor2", "Y")
        gate = take(compare, kind)
        connect(gate, "A", first[0])
        connect(gate, "B", second[0])
        terms.append((f"cell:{gate}/{pin}", not first[1]))
    if not terms[0][1]:
        terms[0] = invert(terms[0])
    signal = terms[0][0]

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
