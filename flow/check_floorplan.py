#!/usr/bin/env python3
"""Floorplan check"""
import os
import re
import sys

import odb

UTIL_TARGET = {"base": 42.0, "narrow": 48.0}
UTIL_TOLERANCE = 1.0          # percentage points
KEEPOUT_FRAC = 0.2            # side = die height / 5
# outlines frozen with the RTL: die width and height, core corners
OUTLINE = {"base": (3081.54, 1938.48, 10.12, 10.88, 3071.42, 1928.48),
           "narrow": (2708.48, 1938.48, 10.12, 10.88, 2698.36, 1928.48)}
EAST_RESERVE_UM = 100.0       # logic room east of the macros in the narrow outline
ALLOWED_ORIENT = {"R0", "MX", "MY", "R180"}
CAPTURE_UM = 40.0             # capture flop to its dout0 pin (the fence is 4 rows deep)
PLAN_ROWS = {"north": ["u_mem_dist0", "u_mem_dist1", "u_mem_dist2"],
             "middle": ["u_mem_dist3", "u_mem_zone"],
             "south": ["u_mem_acc", "u_mem_dil0", "u_mem_dil1"]}
WEST = ["clk_pix", "rst_pix_n", "pix_in_de", "pix_in_hs", "pix_in_vs", "pix_in_data"]
EAST = ["pix_out_de", "pix_out_hs", "pix_out_vs", "pix_out_data"]
NORTH = ["cap_valid", "cap_data", "cap_ready"]
SOUTH = ["clk_apb", "rst_apb_n", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr",
         "apb_pwdata", "apb_prdata", "apb_pready", "apb_pslverr", "scan_en", "test_mode",
         "scan_in", "scan_out"]
CHAINS = 8
# Spare cells are placed after the stitch and kept free for metal-only changes,
# so the scan checks leave them out by name.
SPARE_PREFIX = "spare_"
# the SDC times scan_in/scan_out[0..6] on clk_pix and [7] on clk_apb
CHAIN_DOMAIN = ["clk_pix"] * 7 + ["clk_apb"]

USAGE = """usage: openroad -python -no_init -no_splash -exit flow/check_floorplan.py \\
    base|narrow DATABASE.odb VARS.tcl [--same-as OTHER.odb]
VARS.tcl is the vars.tcl that ORFS's vars target writes for the revision."""

failures = []


def report(ok, what, detail=""):
    print(f"{'PASS' if ok else 'FAIL'}  {what}{': ' + detail if detail else ''}", flush=True)
    if not ok:
        failures.append(what)


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------ reading
def read_vars(path):
    settings = {}
    try:
        with open(path) as f:
            for line in f:
                m = re.match(r'set env\((\w+)\) "(.*)"\s*$', line)
                if m:
                    settings[m.group(1)] = m.group(2)
    except OSError as e:
        raise Unreadable(f"settings {path}: {e}")
    if not settings:
        raise Unreadable(f"settings {path}: no 'set env(...)' lines")
    return settings


def read_block(path):
    # odb aborts the process on a missing file: look first
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable(f"database {path}: no such file")
    db = odb.dbDatabase.create()
    try:
        if odb.read_db(db, path) is None:
            raise Unreadable(f"database {path}: not read")
    except Exception as e:  # odb raises on a missing or broken file
        raise Unreadable(f"database {path}: {e}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable(f"database {path}: no block")
    return db, chip.getBlock()


def um(block, v):
    return v / block.getDbUnitsPerMicron()


def master_area(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


def box_um(block, box):
    return tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def port_bits(block, name):
    term = block.findBTerm(name)
    if term is not None:
        return [term]
    bits = []
    for term in block.getBTerms():
        m = re.match(r"^(.*)\[(\d+)\]$", term.getName())
        if m and m.group(1) == name:
            bits.append((int(m.group(2)), term))
    if not bits:
        raise Unreadable(f"port {name} is not in the database")
    return [t for _, t in sorted(bits, key=lambda b: b[0])]


def pin_box(block, term):
    pins = list(term.getBPins())
    if not pins:
        return None
    return box_um(block, pins[0].getBBox())


def wire_shapes(net):
    """Layer and box (database units) of each segment and via of a net's routing"""
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            yield shape.layer, (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def plan_macro(macros, name):
    return [i for i in macros if re.match(re.escape(name) + r"[./]", i.getName())]


# ------------------------------------------------------------------ outline
def check_outline(block, revision):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    have = (die[2] - die[0], die[3] - die[1], *core)
    want = OUTLINE[revision]
    report(die[:2] == (0.0, 0.0) and all(abs(h - w) < 0.001 for h, w in zip(have, want)),
           f"outline {revision}",
           "die {:.2f} x {:.2f}, core ({:.2f} {:.2f}) ({:.2f} {:.2f}) um".format(*have)
           + ", frozen: die {:.2f} x {:.2f}, core ({:.2f} {:.2f}) ({:.2f} {:.2f}) um".format(*want))


def check_settings(block, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report(low == "met1" and high == "met4", "routing layers (settings)",
           f"MIN_ROUTING_LAYER={low} MAX_ROUTING_LAYER={high}, want met1 and met4")
    tech = block.getTech()
    top = block.getMaxRoutingLayer()
    layer = tech.findRoutingLayer(top) if top > 0 else None
    name = layer.getName() if layer else "not set"
    report(name == "met4", "routing layers (database)", f"top signal layer {name}")

    # Take met4's level from the tech, because li1 is routing level 1 in sky130
    met4 = tech.findLayer("met4").getRoutingLevel()
    high_wires = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        high_wires += sum(1 for layer, _ in wire_shapes(net) if layer.getRoutingLevel() > met4)
    report(high_wires == 0, "no signal wire above met4", f"{high_wires} shapes")


def check_utilization(block, revision, keepout):
    props = {}
    for name in ("hsu_netlist_cell_area_um2", "hsu_netlist_macro_area_um2"):
        prop = odb.dbDoubleProperty.find(block, name)
        if prop is None:
            raise Unreadable(f"the block has no {name} (written at the floorplan)")
        props[name] = prop.getValue()
    cell, macro = props["hsu_netlist_cell_area_um2"], props["hsu_netlist_macro_area_um2"]
    core = box_um(block, block.getCoreArea())
    inside = (max(0.0, min(keepout[2], core[2]) - core[0]) * max(0.0, min(keepout[3], core[3]) - core[1]))
    usable = (core[2] - core[0]) * (core[3] - core[1]) - inside
    target = UTIL_TARGET[revision]

    # judge the netlist alone and with the spare cells added after placement
    spares = [i for i in block.getInsts() if is_spare(i)]
    spare = sum(master_area(block, i.getMaster()) for i in spares)
    for label, cells, parts in (("without spares", cell, f"netlist cells {cell:.0f} um2"),
                                ("with spares", cell + spare,
                                 f"netlist cells {cell:.0f} um2 + spares {spare:.0f} um2")):
        util = 100 * (cells + macro) / usable
        report(abs(util - target) <= UTIL_TOLERANCE, f"utilization {revision} {label}",
               f"{util:.2f}% ({parts} + macros {macro:.0f} um2 over {usable:.0f} um2), "
               f"target {target:.0f}% +-{UTIL_TOLERANCE:.0f}")
    share = 100 * spare / cell if cell > 0 else 0.0
    print(f"info  spare cells: {len(spares)} instances, {spare:.0f} um2, "
          f"{share:.2f}% of the netlist's standard-cell area")
    # the database as it stands (taps, buffers and diodes included, fill not)
    placed = sum(master_area(block, i.getMaster()) for i in block.getInsts()
                 if not i.getMaster().isBlock() and i.getMaster().getType() != "CORE_SPACER")
    print(f"info  placed utilization (taps, buffers and diodes included, fill not): "
          f"{100 * (placed + macro) / usable:.2f}%")
    return cell, macro, core


def check_keepout(block, keepout):
    tech = block.getTech()

    # Compare cells and routed shapes in database units, because a final
    # database holds hundreds of thousands of fill cells and millions of
    # shapes. A shape lies in the keep-out when its south-west corner does,
    # since the keep-out is the die's south-west corner.
    east, north = (round(v * block.getDbUnitsPerMicron()) for v in keepout[2:])
    bad = [i.getName() for i in block.getInsts()
           if i.getBBox().xMin() < east and i.getBBox().yMin() < north]
    report(not bad, "keep-out holds no cell or macro", f"{len(bad)} inside" + (f", e.g. {bad[0]}" if bad else ""))
    rows = [r.getName() for r in block.getRows() if overlaps(box_um(block, r.getBBox()), keepout)]
    report(not rows, "keep-out holds no row", f"{len(rows)} rows")
    straps = 0
    wires = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if overlaps(box_um(block, box), keepout):
                    straps += 1
        if any(box[0] < east and box[1] < north for _, box in wire_shapes(net)):
            wires += 1
    report(straps == 0, "keep-out holds no power strap or rail", f"{straps} shapes")
    report(wires == 0, "keep-out holds no signal wire", f"{wires} nets")
    def covers(b):
        return b[0] <= keepout[0] + 1e-3 and b[1] <= keepout[1] + 1e-3 and \
            b[2] >= keepout[2] - 1e-3 and b[3] >= keepout[3] - 1e-3
    hard = any(not b.isSoft() and covers(box_um(block, b.getBBox())) for b in block.getBlockages())
    report(hard, "keep-out has a hard placement blockage")
    blocked = set()
    for obs in block.getObstructions():
        if covers(box_um(block, obs.getBBox())):
            blocked.add(obs.getBBox().getTechLayer().getName())
    missing = [f"met{i}" for i in range(1, 6) if f"met{i}" not in blocked]
    report(not missing, "keep-out blocked for routing on met1-met5",
           "missing " + " ".join(missing) if missing else "")


def check_macros(block, keepout, core, east_limit):
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    report(len(macros) == 8, "eight macros", f"{len(macros)} found")
    turned = [f"{i.getName()} {i.getOrient()}" for i in macros if i.getOrient() not in ALLOWED_ORIENT]
    report(not turned, "macro orientation (no R90/R270)", "; ".join(turned) if turned else
           ", ".join(sorted({i.getOrient() for i in macros})))
    unplaced = [i.getName() for i in macros if not i.isPlaced()]
    report(not unplaced, "macros placed", ", ".join(unplaced))
    boxes = {i.getName(): box_um(block, i.getBBox()) for i in macros}
    names = list(boxes)
    clash = [f"{a}/{b}" for k, a in enumerate(names) for b in names[k + 1:] if overlaps(boxes[a], boxes[b])]
    report(not clash, "macros do not overlap", ", ".join(clash))
    east = max((b[2] for b in boxes.values()), default=0)
    report(east <= east_limit, "macros west of the narrow east edge",
           f"easternmost {east:.1f} um, limit {east_limit:.1f} um")
    row_h = 2.72
    for row, names in PLAN_ROWS.items():
        found = []
        for name in names:
            insts = plan_macro(macros, name)
            if len(insts) != 1:
                report(False, f"plan macro {name}", f"{len(insts)} instances")
                continue
            found.append(boxes[insts[0].getName()])
        if len(found) != len(names):
            continue
        if row == "north":
            ok = all(core[3] - b[3] < row_h for b in found)
            what = "flush with the core's north edge"
        elif row == "south":
            ok = all(abs(b[1] - core[1]) < 0.01 and b[0] >= keepout[2] for b in found)
            what = "flush with the core's south edge, east of the keep-out"
        else:
            ok = all(abs(b[1] - found[0][1]) < 0.01 for b in found)
            what = "in one row"
        ok = ok and all(abs(b[1] - found[0][1]) < 0.01 for b in found)
        report(ok, f"{row} row {', '.join(names)}", what)


def check_capture(block):
    """Each wrapper's capture flops sit at their macro's dout0 pins."""
    far = []
    count = 0
    for macro in (i for i in block.getInsts() if i.getMaster().isBlock()):
        for iterm in macro.getITerms():
            if not iterm.getMTerm().getName().startswith("dout0") or iterm.getNet() is None:
                continue
            pin = box_um(block, iterm.getBBox())
            for load in loads_through_buffers(iterm.getNet()):
                if not isinstance(load, odb.dbITerm) or load.getMTerm().getName() != "D":
                    continue
                count += 1
                box = box_um(block, load.getInst().getBBox())
                dx = max(0.0, box[0] - pin[2], pin[0] - box[2])
                dy = max(0.0, box[1] - pin[3], pin[1] - box[3])
                if dx + dy > CAPTURE_UM:
                    far.append(f"{load.getInst().getName()} {dx + dy:.0f} um")
    report(count > 0 and not far, f"capture flops within {CAPTURE_UM:.0f} um of their dout0 pins",
           f"{count} flops" + (f", {len(far)} too far, e.g. {far[0]}" if far else ""))


def check_pins(block, die, keepout, east_limit):
    side_of = {}
    for names, side in ((WEST, "west"), (EAST, "east"), (NORTH, "north"), (SOUTH, "south")):
        for name in names:
            for term in port_bits(block, name):
                side_of[term.getName()] = side
    wrong = []
    boxes = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(block, term)
        boxes[term.getName()] = box
        side = side_of.get(term.getName())
        if box is None or side is None:
            wrong.append(f"{term.getName()} (unplaced or not in the plan)")
            continue
        at = {"west": box[0] <= die[0] + 1e-3, "east": box[2] >= die[2] - 1e-3,
              "south": box[1] <= die[1] + 1e-3, "north": box[3] >= die[3] - 1e-3}
        if not at[side]:
            wrong.append(f"{term.getName()} not on the {side} edge")
    report(not wrong, "pins on their edges", "; ".join(wrong[:5]) + (" ..." if len(wrong) > 5 else ""))
    west = [t.getName() for n in WEST for t in port_bits(block, n)]
    ys = [(boxes[n][1] + boxes[n][3]) / 2 for n in west]
    report(min(ys) >= keepout[3], "west pins above the keep-out", f"lowest {min(ys):.2f} um, keep-out top {keepout[3]:.2f}")
    report(ys[0] == min(ys) and ys[0] - keepout[3] < 20, "clk_pix nearest the keep-out",
           f"clk_pix at {ys[0]:.2f} um")
    report(all(b > a for a, b in zip(ys, ys[1:])), "west pins in order northwards")
    east = [t.getName() for n in EAST for t in port_bits(block, n)]
    east_y = [(boxes[n][1] + boxes[n][3]) / 2 for n in east]
    twins = [(boxes[n.replace("pix_out_", "pix_in_")][1] + boxes[n.replace("pix_out_", "pix_in_")][3]) / 2
             for n in east]
    report(all(b > a for a, b in zip(east_y, east_y[1:])), "east pins in the west inputs' order")
    off = max(abs(a - b) for a, b in zip(east_y, twins))
    report(off < 0.5, "east pins at their inputs' spacing", f"largest offset from the pix_in_ twin {off:.2f} um")
    ns = [n for n, s in side_of.items() if s in ("north", "south")]
    far = max(boxes[n][2] for n in ns)
    report(far <= east_limit, "north and south pins west of the narrow east edge",
           f"easternmost {far:.1f} um, limit {east_limit:.1f} um")
    return boxes


# ------------------------------------------------------------------ scan
def is_scan_flop(master):
    return re.match(r"^sky130_fd_sc_hd__se?df[a-z]+_\d+$", master.getName()) is not None


def is_flop(master):
    return re.match(r"^sky130_fd_sc_hd__s?e?df[a-z]+_\d+$", master.getName()) is not None


def is_spare(inst):
    return inst.getName().startswith(SPARE_PREFIX)


def is_buffer(master):
    return re.match(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)", master.getName()) is not None


def loads_through_buffers(net, depth=0):
    """Input iterms and output bterms that a net reaches through buffers."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst.getMaster()) and depth < 32:
            out = [t for t in inst.getITerms() if t.isOutputSignal()]
            if out and out[0].getNet() is not None:
                found += loads_through_buffers(out[0].getNet(), depth + 1)
        else:
            found.append(iterm)
    found += [t for t in net.getBTerms() if t.getIoType() == "OUTPUT"]
    return found


clock_ports = {}


def clock_port(iterm):
    # Remember the port of every net walked, because the upper nets of a clock
    # tree are shared by thousands of flops and their driver search is slow.
    walked = []
    port = None
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            break
        if net.getId() in clock_ports:
            port = clock_ports[net.getId()]
            break
        walked.append(net.getId())
        inputs = [t.getName() for t in net.getBTerms() if t.getIoType() == "INPUT"]
        if inputs:
            port = inputs[0]
            break
        driver = None
        for t in net.getITerms():
            if t.isOutputSignal():
                driver = t
        if driver is None:
            break
        inst = driver.getInst()
        name = inst.getMaster().getName()
        if is_buffer(inst.getMaster()) or re.search(r"__(clk)?inv", name):
            net = inst.findITerm("A").getNet()
        elif re.search(r"__s?dlclkp", name):
            net = inst.findITerm("CLK").getNet()
        else:
            break
    for walked_net in walked:
        clock_ports[walked_net] = port
    return port


def check_scan(block):
    # leave the spare cells out
    spares = [i for i in block.getInsts() if is_spare(i)]
    spare_flops = [i.getName() for i in spares if is_flop(i.getMaster())]
    print(f"info  scan checks leave out {len(spares)} spare cells ({SPARE_PREFIX}*), "
          f"{len(spare_flops)} of them flops" + (f", e.g. {spare_flops[0]}" if spare_flops else ""))
    insts = [i for i in block.getInsts() if not is_spare(i)]

    flops = [i for i in insts if is_scan_flop(i.getMaster())]
    report(len(flops) > 0, "scan flops present", f"{len(flops)}")
    plain = [i.getName() for i in insts
             if re.match(r"^sky130_fd_sc_hd__e?df[a-z]+_\d+$", i.getMaster().getName())]
    report(not plain, "no flop without scan", f"{len(plain)}" + (f", e.g. {plain[0]}" if plain else ""))
    scan_en = block.findBTerm("scan_en")
    sce_ok = 0
    if scan_en is not None and scan_en.getNet() is not None:
        reached = {t.getInst().getName() for t in loads_through_buffers(scan_en.getNet())
                   if isinstance(t, odb.dbITerm) and t.getMTerm().getName() == "SCE"}
        sce_ok = sum(1 for f in flops if f.getName() in reached)
    report(flops and sce_ok == len(flops), "scan_en drives every SCE", f"{sce_ok} of {len(flops)}")

    seen = set()
    chains_ok = 0
    for i in range(CHAINS):
        name_in, name_out = f"scan_in[{i}]", f"scan_out[{i}]"
        term = block.findBTerm(name_in)
        if term is None or term.getNet() is None:
            report(False, f"chain {i}", f"{name_in} drives nothing")
            continue
        net, length, domains, last, problem = term.getNet(), 0, set(), None, ""
        while True:
            loads = [t for t in loads_through_buffers(net)
                     if (isinstance(t, odb.dbBTerm) and t.getName().startswith("scan_out"))
                     or (isinstance(t, odb.dbITerm) and t.getMTerm().getName() == "SCD")]
            if len(loads) != 1:
                problem = f"after {length} flops the chain splits or stops ({len(loads)} scan loads)"
                break
            load = loads[0]
            if isinstance(load, odb.dbBTerm):
                if load.getName() != name_out:
                    problem = f"ends on {load.getName()}"
                break
            flop = load.getInst()
            if flop.getName() in seen:
                problem = f"{flop.getName()} is on two chains"
                break
            seen.add(flop.getName())
            clk = flop.findITerm("CLK") or flop.findITerm("CLK_N")
            domains.add(clock_port(clk) if clk is not None else None)
            last = flop
            length += 1
            q = flop.findITerm("Q")
            net = q.getNet() if q is not None else None
            if net is None:
                problem = f"{flop.getName()} Q drives nothing"
                break
        if not problem and len(domains) != 1:
            problem = f"crosses clock domains {sorted(str(d) for d in domains)}"
        if not problem and None in domains:
            problem = "a flop's clock traces to no port"
        if not problem and domains != {CHAIN_DOMAIN[i]}:
            problem = f"on {next(iter(domains))}, but the SDC times chain {i} on {CHAIN_DOMAIN[i]}"
        if not problem and last is not None and "meta_q" in last.getName():
            problem = f"ends on a synchronizer's first stage {last.getName()}"
        ok = not problem and length > 0
        chains_ok += ok
        report(ok, f"chain {i}", problem or f"{length} flops on {next(iter(domains))}")
    report(chains_ok == CHAINS, "eight chains", f"{chains_ok} good")
    report(len(seen) == len(flops), "every scan flop on a chain", f"{len(seen)} of {len(flops)}")


# ------------------------------------------------------------------ compare
# The narrow revision moves only standard cells and east pins, so macros and
# north and south pins must match the other revision's.
def check_same(block, boxes, other_path):
    _, other = read_block(other_path)
    mine = {i.getName(): (box_um(block, i.getBBox()), i.getOrient()) for i in block.getInsts() if i.getMaster().isBlock()}
    theirs = {i.getName(): (box_um(other, i.getBBox()), i.getOrient()) for i in other.getInsts() if i.getMaster().isBlock()}
    diff = [n for n in mine if theirs.get(n) != mine[n]]
    report(mine.keys() == theirs.keys() and not diff, "macro placement shared with the other revision",
           ", ".join(diff))
    moved = []
    for name in [t.getName() for n in NORTH + SOUTH for t in port_bits(block, n)]:
        other_box = pin_box(other, other.findBTerm(name))
        if other_box is None or max(abs(a - b) for a, b in zip(other_box, boxes[name])) > 1e-3:
            moved.append(name)
    report(not moved, "north and south pins shared with the other revision", ", ".join(moved[:5]))


def main(argv):
    args = argv[1:]
    same = None
    if "--same-as" in args:
        at = args.index("--same-as")
        same = args[at + 1] if at + 1 < len(args) else None
        args = args[:at] + args[at + 2:]
    if len(args) != 3 or args[0] not in UTIL_TARGET or (same is None and "--same-as" in argv):
        print(USAGE)
        return 2
    revision, odb_path, vars_path = args
    print(f"check_floorplan: {revision}: {odb_path}")
    try:
        settings = read_vars(vars_path)
        _, block = read_block(odb_path)
        die = box_um(block, block.getDieArea())
        side = round(KEEPOUT_FRAC * (die[3] - die[1]), 3)
        keepout = (die[0], die[1], die[0] + side, die[1] + side)
        print(f"info  die {die[2]:.2f} x {die[3]:.2f} um, keep-out {side:.2f} um square")
        check_settings(block, settings)
        cell, macro, core = check_utilization(block, revision, keepout)
        check_outline(block, revision)
        east_limit = OUTLINE["narrow"][4] - EAST_RESERVE_UM
        print(f"info  narrow outline's core east edge at {east_limit + EAST_RESERVE_UM:.1f} um "
              f"(macros and north/south pins must stay {EAST_RESERVE_UM:.0f} um west of it)")
        check_keepout(block, keepout)
        check_macros(block, keepout, core, east_limit)
        check_capture(block)
        boxes = check_pins(block, die, keepout, east_limit)
        check_scan(block)
        if same:
            check_same(block, boxes, same)
    except Unreadable as e:
        print(f"FAIL  can't read: {e}")
        return 2
    if failures:
        print(f"check_floorplan: {revision}: {len(failures)} FAILED: {', '.join(failures)}")
        return 1
    print(f"check_floorplan: {revision}: all passed")
    return 0


if __name__ == "__main__":
    try:
        code = main(sys.argv)
    except Exception as e:  # anything unexpected is a failure, never a pass
        print(f"FAIL  check_floorplan crashed: {type(e).__name__}: {e}")
        code = 2
    sys.stdout.flush()
    sys.exit(code)
