"""Broken floorplan databases"""
import re
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"break_floorplan: can't read {path}")
    return db, db.getChip().getBlock()


def keepout(block):
    die = block.getDieArea()
    return die.xMin(), die.yMin(), (die.yMax() - die.yMin()) // 5


def move_pin(term, layer, box):
    for pin in list(term.getBPins()):
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(term)
    odb.dbBox.create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


def pin_shape(term):
    box = next(iter(term.getBPins())).getBoxes()[0]
    return box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def draw(block, name, layer, points):
    net = odb.dbNet.create(block, name)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    encoder.newPath(block.getTech().findLayer(layer), "ROUTED")
    for point in points:
        encoder.addPoint(*point)
    encoder.end()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_flop(inst):
    return "df" in inst.getMaster().getName()


def data_loads(net):
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if iterm.getMTerm().getName() == "D":
            yield iterm
        elif re.search(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)", master):
            out = iterm.getInst().findITerm("X")
            if out is not None and out.getNet() is not None:
                yield from data_loads(out.getNet())


def cell_area(block):
    prop = odb.dbDoubleProperty.find(block, "hsu_netlist_cell_area_um2")
    prop.setValue(prop.getValue() * 1.5)
    return f"netlist cell area raised to {prop.getValue():.0f} um2"


def netlist_grown(block):
    prop = odb.dbDoubleProperty.find(block, "hsu_netlist_cell_area_um2")
    prop.setValue(prop.getValue() * 1.03)
    return f"netlist cell area raised by 3% to {prop.getValue():.0f} um2, outline kept"


def outline_wide(block):
    die = block.getDieArea()
    step = block.getDbUnitsPerMicron() * 10
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + step, die.yMax()))
    return "die widened by 10 um to the east"


def keepout_cell(block):
    inst = next(i for i in block.getInsts() if i.getMaster().getName().startswith("sky130_fd_sc_hd__nand2_"))
    x, y, side = keepout(block)
    inst.setLocation(x + side // 2, y + side // 2)
    return f"{inst.getName()} moved into the keep-out"


def keepout_wire(block):
    x, y, side = keepout(block)
    draw(block, "selftest_keepout", "met2",
         [(x + side // 4, y + side // 4), (x + side // 4, y + side // 2)])
    return "met2 wire of net selftest_keepout drawn in the keep-out"


def met5_wire(block):
    core = block.getCoreArea()
    x, y = (core.xMin() + core.xMax()) // 2, (core.yMin() + core.yMax()) // 2
    draw(block, "selftest_met5", "met5", [(x, y), (x + 100 * block.getDbUnitsPerMicron(), y)])
    return "met5 wire of net selftest_met5 drawn in the core"


def keepout_strap(block):
    net = next(n for n in block.getNets() if n.getSigType() == "POWER")
    x, y, side = keepout(block)
    swire = odb.dbSWire.create(net, "ROUTED")
    odb.dbSBox.create(swire, block.getTech().findLayer("met4"),
                      x + side // 2, y, x + side // 2 + 1600, y + side, "STRIPE")
    return f"met4 strap of {net.getName()} drawn in the keep-out"


def west_pin_north(block):
    term = block.findBTerm("pix_in_hs")
    layer, (x1, y1, x2, y2) = pin_shape(term)
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) // 2
    move_pin(term, layer, (middle, die.yMax() - (x2 - x1), middle + (y2 - y1), die.yMax()))
    return "pix_in_hs moved to the north edge"


def east_pins_swapped(block):
    first, second = block.findBTerm("pix_out_hs"), block.findBTerm("pix_out_vs")
    first_shape, second_shape = pin_shape(first), pin_shape(second)
    move_pin(first, *second_shape)
    move_pin(second, *first_shape)
    return "pix_out_hs and pix_out_vs swapped"


def scan_broken(block):
    # Hang the SCD pin on the flop's own D net. That net must come from logic,
    # because a D net fed by another flop's Q would break a second chain.
    for flop in block.getInsts():
        scd, d = flop.findITerm("SCD"), flop.findITerm("D")
        if scd is None or d is None or scd.getNet() is None or d.getNet() is None:
            continue
        scan_source, data_source = driver(scd.getNet()), driver(d.getNet())
        if scan_source is None or data_source is None:
            continue
        if not is_flop(scan_source.getInst()) or is_flop(data_source.getInst()):
            continue
        if data_source.getInst().getMaster().isBlock():
            continue
        scd.disconnect()
        scd.connect(d.getNet())
        return f"SCD of {flop.getName()} moved from {scan_source.getInst().getName()} to its D net"
    sys.exit("break_floorplan: no flop to break the chain at")


def capture_far(block):
    core = block.getCoreArea()
    middle = (core.xMin() + core.xMax()) // 2
    for macro in (i for i in block.getInsts() if i.getMaster().isBlock()):
        for iterm in macro.getITerms():
            if not iterm.getMTerm().getName().startswith("dout0") or iterm.getNet() is None:
                continue
            for load in data_loads(iterm.getNet()):
                flop = load.getInst()
                x, y = flop.getLocation()
                step = 200 * block.getDbUnitsPerMicron()
                flop.setLocation(x + step if x < middle else x - step, y)
                return f"capture flop {flop.getName()} moved 200 um from {macro.getName()}"
    sys.exit("break_floorplan: no capture flop found")


CASES = {"met5_wire": met5_wire, "cell_area": cell_area, "netlist_grown": netlist_grown,
         "outline_wide": outline_wide, "keepout_cell": keepout_cell,
         "keepout_wire": keepout_wire, "keepout_strap": keepout_strap,
         "west_pin_north": west_pin_north, "east_pins_swapped": east_pins_swapped,
         "scan_broken": scan_broken, "capture_far": capture_far}

if len(sys.argv) != 4 or sys.argv[1] not in CASES:
    sys.exit(f"usage: break_floorplan.py CASE GOOD.odb OUT.odb (CASE: {' '.join(CASES)})")
case, good, out = sys.argv[1:]

# Break a fresh copy
db, block = load(good)
what = CASES[case](block)
odb.write_db(db, out)
print(f"break_floorplan: {case}: {what}", flush=True)
