"""Cap stream last-beat flag: netlist edits on a routed layout"""
import sys

import odb

BUFFERS = ("sky130_fd_sc_hd__buf_", "sky130_fd_sc_hd__clkbuf_", "sky130_fd_sc_hd__dlygate",
           "sky130_fd_sc_hd__dlymetal", "sky130_fd_sc_hd__clkdlybuf")


def plain(name):
    return name.replace("\\", "")


def fail(message):
    print(f"apply: {message}")
    sys.exit(1)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def register(block, name):
    found = [inst for inst in block.getInsts() if plain(inst.getName()).startswith(name + "$")]
    if len(found) != 1:
        fail(f"register {name} matches {len(found)} instances")
    return found[0]


def output_net(iterm):
    return iterm.getNet()


def tree_nets(start):
    """Nets of a buffered tree, from its root net through buffers."""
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


def nearest(nets, where):
    """The net with a load nearest to a point."""
    return min(nets, key=lambda net: min((distance(centre(t.getInst()), where)
                                          for t in net.getITerms() if t.isInputSignal()),
                                         default=float("inf")))


def main(argv):
    if len(argv) not in (4, 5):
        sys.exit("usage: apply.py ROUTED.odb LIST.txt OUT_DIR [ALSO_ROUTED.txt]")
    source, listing, out = argv[1:4]
    also = [line.strip() for line in open(argv[4]) if line.strip()] if len(argv) == 5 else []
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    lines = [line.split() for line in open(listing) if line.strip()]

    # Check every named cell: a spare, its inputs still on its group's tie net
    cells = {}
    for cell, pin, _ in lines:
        inst = block.findInst(cell)
        if inst is None:
            fail(f"no cell {cell}")
        if not cell.startswith("spare_"):
            fail(f"{cell} is not a spare cell")
        iterm = inst.findITerm(pin)
        if iterm is None:
            fail(f"{cell} has no pin {pin}")
        net = iterm.getNet()
        if iterm.isInputSignal() and (net is None or not net.getName().endswith("_low")):
            fail(f"{cell}/{pin} is not on a tie net: already used")
        if iterm.isOutputSignal() and net is not None:
            fail(f"{cell}/{pin} already drives {net.getName()}")
        cells[cell] = inst

    # Lift dont_touch for the edits, on the cells and their tie nets
    held = [inst for inst in cells.values() if inst.isDoNotTouch()]
    held_nets = {}
    for inst in cells.values():
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.isDoNotTouch():
                held_nets[net.getName()] = net
    for inst in held:
        inst.setDoNotTouch(False)
    for net in held_nets.values():
        net.setDoNotTouch(False)

    touched = {}

    def touch(net, why):
        touched.setdefault(net.getName(), (net, why))

    # Resolve each source to a net of this layout
    def resolve(kind, name, consumer):
        if kind == "reg":
            net = register(block, name).findITerm("Q").getNet()
            if net is None:
                fail(f"register {name} drives no net")
            nets = tree_nets(net)
            best = nearest(nets, centre(consumer))
            return best, f"register {name}" + ("" if best == net else ", after a buffer")
        if kind == "cell":
            cell, pin = name.split("/")
            iterm = cells[cell].findITerm(pin) if cell in cells else None
            if iterm is None:
                fail(f"no output {name} among the listed cells")
            net = iterm.getNet()
            if net is None:
                net = odb.dbNet_create(block, f"{cell}_{pin}")
                iterm.connect(net)
            return net, f"output {name}"
        if kind == "held":
            if name not in former:
                fail(f"no former driver of {name} to keep")
            driver = former[name]
            net = odb.dbNet_create(block, f"{plain(driver.getInst().getName())}_{driver.getMTerm().getName()}")
            driver.connect(net)
            return net, f"former driver of {name}"
        if kind == "tree":
            root = block.findNet(name)
            if root is None:
                fail(f"no net {name}")
            nets = tree_nets(root)
            return nearest(nets, centre(consumer)), f"{name} tree, {len(nets)} nets"
        if kind == "clock":
            where = centre(consumer)
            flops = [inst for inst in block.getInsts()
                     if plain(inst.getName()).startswith(name + "[") and inst.getMaster().isSequential()]
            if not flops:
                fail(f"no register {name}")
            closest = min(flops, key=lambda inst: distance(centre(inst), where))
            net = closest.findITerm("CLK").getNet()
            return net, f"clock leaf of {plain(closest.getName())}"
        fail(f"unknown source {kind}:{name}")

    applied = []
    former = {}
    for cell, pin, spec in lines:
        kind, name = spec.split(":", 1)
        iterm = cells[cell].findITerm(pin)
        if kind == "port":
            term = block.findBTerm(name)
            if term is None or term.getNet() is None:
                fail(f"no port {name}")
            net = term.getNet()
            for driver in list(net.getITerms()):
                if driver.isOutputSignal():
                    print(f"apply: {plain(driver.getInst().getName())}/{driver.getMTerm().getName()} "
                          f"({driver.getInst().getMaster().getName()}) no longer drives {name}")
                    driver.disconnect()
                    former[name] = driver
            iterm.connect(net)
            touch(net, f"port {name}")
            applied.append(f"{cell} {pin} {spec}")
            print(f"apply: {cell}/{pin} drives port {name}")
            continue
        net, why = resolve(kind, name, cells[cell])
        tie = iterm.getNet()
        if tie is not None:
            touch(tie, "tie net of the group")
            iterm.disconnect()
        iterm.connect(net)
        touch(net, why)
        applied.append(f"{cell} {pin} {spec}")
        print(f"apply: {cell}/{pin} <- {plain(net.getName())} ({why})")

    # Nets that blocked an earlier try are routed again too
    for name in also:
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name} to route again")
        touch(net, "in the way of a changed net")

    for inst in held:
        inst.setDoNotTouch(True)
    for net in held_nets.values():
        net.setDoNotTouch(True)

    # Drop the wires of every net that changed
    for name, (net, why) in sorted(touched.items()):
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    with open(f"{out}/nets.txt", "w") as listed:
        for name in sorted(touched):
            listed.write(name + "\n")
    with open(f"{out}/applied.txt", "w") as done:
        done.write("\n".join(applied) + "\n")
    for name, (net, why) in sorted(touched.items()):
        print(f"apply: net {plain(name)} ({why})")
    print(f"apply: {len(cells)} spare cells, {len(applied)} connections, {len(touched)} nets to route")
    odb.write_db(db, f"{out}/edited.odb")
    odb.write_def(block, f"{out}/edited.def")


if __name__ == "__main__":
    main(sys.argv)
