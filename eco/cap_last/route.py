"""Cap stream last-beat flag: route the changed nets alone"""
import glob
import os
import sys
import time

import odb
from openroad import Design, Tech

# Every other net becomes special wiring, which the router neither moves nor
# rips up: global_route -start_incremental and detailed_route on the routed
# database move neighbouring wires and the clock trunks whatever their wire
# type. The database is read from its DEF, since the change from the .odb
# stops the router.
def main(argv):
    if len(argv) != 6:
        sys.exit("usage: route.py EDITED.def NETS.txt SRAM_LEF_DIR THREADS OUT_DIR")
    edited, listing, lef_dir, threads, out = argv[1:6]
    start = time.time()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd", "lef")
    tech = Tech()
    tech.readLef(os.path.join(platform, "sky130_fd_sc_hd.tlef"))
    tech.readLef(os.path.join(platform, "sky130_fd_sc_hd_merged.lef"))
    for lef in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(edited)
    block = design.getBlock()
    routed = [line.strip() for line in open(listing) if line.strip()]
    for name in routed:
        if block.findNet(name) is None:
            sys.exit(f"route: no net {name} in the DEF")

    # Hold every other net as special wiring
    held = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in routed:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        special = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            piece = odb.dbWirePathShape()
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    via = shape.getTechVia() or shape.getVia()
                    odb.dbSBox_create(special, via, x, y, "NONE")
                else:
                    odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                      shape.xMax(), shape.yMax(), "NONE")
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    print(f"route: {held} nets held as special wiring, {len(routed)} nets to route ({time.time() - start:.0f} s)",
          flush=True)

    # Route the changed nets on met1 to met4
    design.evalTclString(f"set_thread_count {threads}")
    design.evalTclString("set_routing_layers -signal met1-met4")
    design.evalTclString("global_route -allow_congestion -verbose")
    print(f"route: global route done ({time.time() - start:.0f} s)", flush=True)
    design.evalTclString(f"detailed_route -output_drc {out}/route_drc.rpt -droute_end_iter 30 -verbose 1")
    print(f"route: detailed route done ({time.time() - start:.0f} s)", flush=True)

    # Check the result before it is spliced
    unrouted = [name for name in routed if block.findNet(name).getWire() is None
                and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
    if unrouted:
        sys.exit(f"route: {len(unrouted)} nets left unrouted, e.g. {unrouted[0]}")
    # A violation against a held net can't be mended here: name the net, so
    # that the next try routes it too
    violations, conflicts = 0, set()
    if os.path.exists(f"{out}/route_drc.rpt"):
        for line in open(f"{out}/route_drc.rpt"):
            if line.startswith("violation type"):
                violations += 1
            if line.strip().startswith("srcs:"):
                for source in line.split()[1:]:
                    if source.startswith("net:") and source[4:] not in routed:
                        conflicts.add(source[4:])
    with open(f"{out}/conflicts.txt", "w") as listed:
        listed.write("".join(f"{name}\n" for name in sorted(conflicts)))
    if violations:
        sys.exit(f"route: {violations} routing violations left ({out}/route_drc.rpt), "
                 f"{len(conflicts)} held nets among them")
    design.evalTclString(f"check_antennas -report_file {out}/antennas.rpt")
    odb.write_def(block, f"{out}/routed.def")
    print(f"route: {len(routed)} nets routed clean ({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main(sys.argv)
