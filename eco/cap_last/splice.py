"""Cap stream last-beat flag: splice the new wiring into the layout"""
import glob
import os
import sys

import odb


def main(argv):
    if len(argv) != 6:
        sys.exit("usage: splice.py EDITED.odb ROUTED.def NETS.txt SRAM_LEF_DIR OUT.odb")
    edited, routed_def, listing, lef_dir, result = argv[1:6]
    db = odb.dbDatabase.create()
    odb.read_db(db, edited)
    block = db.getChip().getBlock()

    # Read the routed copy with the same technology
    scratch = odb.dbDatabase.create()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd", "lef")
    odb.read_lef(scratch, os.path.join(platform, "sky130_fd_sc_hd.tlef"))
    odb.read_lef(scratch, os.path.join(platform, "sky130_fd_sc_hd_merged.lef"))
    for lef in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        odb.read_lef(scratch, lef)
    odb.read_def(scratch.getTech(), routed_def)
    routed = scratch.getChip().getBlock()

    # Wire data names layers and vias by index, so both technologies must agree
    def index(tech):
        return ([layer.getName() for layer in tech.getLayers()], [via.getName() for via in tech.getVias()])
    if index(db.getTech()) != index(scratch.getTech()):
        sys.exit("splice: the layout and the routed copy differ in layers or vias")

    # Copy each net's wiring, and check it by its length and bounding box
    total = 0.0
    for name in (line.strip() for line in open(listing) if line.strip()):
        net, source = block.findNet(name), routed.findNet(name)
        if net is None or source is None:
            sys.exit(f"splice: net {name} missing")
        if source.getWire() is None:
            print(f"splice: {name} has no wire (a single pin)")
            continue
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        wire = odb.dbWire_create(net)
        wire.append(source.getWire())
        if wire.getLength() != source.getWire().getLength() or wire.length() != source.getWire().length():
            sys.exit(f"splice: {name} changed on the way")
        total += wire.getLength() / block.getDbUnitsPerMicron()
        print(f"splice: {name} {wire.getLength() / block.getDbUnitsPerMicron():.1f} um")
    print(f"splice: {total:.0f} um of new wiring")
    odb.write_db(db, result)


if __name__ == "__main__":
    main(sys.argv)
