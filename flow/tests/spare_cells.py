"""Spare cells in a placed database"""
import re
import sys

import odb

# One spare group, as the spare script adds it after global placement
GROUP = ["conb_1", "dfxtp_2", "dfrtp_2", "nand2_2", "inv_2"]
LIBRARY = "sky130_fd_sc_hd__"
BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)")


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"spare_cells: can't read {path}")
    return db, db.getChip().getBlock()


def find_master(db, cell):
    master = db.findMaster(LIBRARY + cell)
    if master is None:
        sys.exit(f"spare_cells: no master {LIBRARY + cell}")
    return master


def scan_loads(net, depth=0):
    """SCD pins that a net reaches through buffers."""
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        if iterm.getMTerm().getName() == "SCD":
            yield iterm
        elif BUFFER.search(iterm.getInst().getMaster().getName()) and depth < 32:
            out = iterm.getInst().findITerm("X")
            if out is not None and out.getNet() is not None:
                yield from scan_loads(out.getNet(), depth + 1)


def place(inst, x, y):
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    return x + inst.getMaster().getWidth()


def tie_low(db, block, name, x, y):
    """A tie cell and its LO net, placed at (x, y)."""
    tie = odb.dbInst_create(block, find_master(db, "conb_1"), name)
    x = place(tie, x, y)
    net = odb.dbNet_create(block, f"{name}_lo")
    tie.findITerm("LO").connect(net)
    return net, x


def add_cell(db, block, cell, name, low, x, y):
    inst = odb.dbInst_create(block, find_master(db, cell), name)
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            iterm.connect(low)
    return place(inst, x, y)


def anchor(block, rows_up=0):
    """A spot beside the first flop of chain 7, some rows up."""
    term = block.findBTerm("scan_in[7]")
    flop = next(scan_loads(term.getNet())).getInst()
    x, y = flop.getLocation()
    return x, y + rows_up * next(iter(block.getRows())).getSite().getHeight()


def add_group(db, block, prefix, x, y, extra=()):
    low, x = tie_low(db, block, f"{prefix}_conb_0", x, y)
    for cell in GROUP[1:] + list(extra):
        x = add_cell(db, block, cell, f"{prefix}_{cell.rsplit('_', 1)[0]}_0", low, x, y)
    return x


def spares(db, block):
    # Add a scan flop to the group too, so that every scan check must leave
    # it out by name rather than by cell type.
    x, y = anchor(block)
    add_group(db, block, "spare_selftest_0", x, y, extra=["sdfxtp_1"])
    return f"spare group spare_selftest_0 ({', '.join(GROUP)}, sdfxtp_1) tied low"


def spare_area(db, block):
    # Add about 2.1 points of base utilization (61 um2 a group), more than the
    # width of the band, so the figure with spares leaves it from anywhere
    # inside. The groups are stacked, because no check looks at overlaps.
    x, _ = anchor(block)
    groups = 2000
    for k in range(groups):
        add_group(db, block, f"spare_selftest_{k}", x, anchor(block, k % 50)[1])
    return f"{groups} spare groups ({', '.join(GROUP)}) tied low"


def plain_flop(db, block):
    # The name holds spare_ but does not start with it, so the flop is an
    # ordinary one.
    what = spares(db, block)
    x, y = anchor(block, 2)
    low, x = tie_low(db, block, "u_apb.selftest_tie", x, y)
    add_cell(db, block, "dfrtp_2", "u_apb.spare_dfrtp_0", low, x, y)
    return f"{what}, and an ordinary flop u_apb.spare_dfrtp_0 without scan"


def off_chain(db, block):
    # Take a flop in the middle of chain 3 off the chain: its successor's SCD
    # moves to the flop's own scan source, and the flop's SCD is tied low.
    what = spares(db, block)

    # walk 400 flops down chain 3
    net = block.findBTerm("scan_in[3]").getNet()
    flop = None
    for _ in range(400):
        flop = next(scan_loads(net)).getInst()
        net = flop.findITerm("Q").getNet()

    # bypass it and tie its SCD low
    scd = flop.findITerm("SCD")
    source = scd.getNet()
    successor = next(scan_loads(flop.findITerm("Q").getNet()))
    successor.disconnect()
    successor.connect(source)
    low, _ = tie_low(db, block, "selftest_tie", *anchor(block, 4))
    scd.disconnect()
    scd.connect(low)
    return f"{what}, and {flop.getName()} taken off chain 3 ({successor.getInst().getName()} follows its source)"


CASES = {"spares": spares, "spare_area": spare_area, "plain_flop": plain_flop, "off_chain": off_chain}

if len(sys.argv) != 4 or sys.argv[1] not in CASES:
    sys.exit(f"usage: spare_cells.py CASE GOOD.odb OUT.odb (CASE: {' '.join(CASES)})")
case, good, out = sys.argv[1:]

# Edit a fresh copy
db, block = load(good)
what = CASES[case](db, block)
odb.write_db(db, out)
print(f"spare_cells: {case}: {what}", flush=True)
