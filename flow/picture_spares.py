"""Layout picture with the spare cells"""
import os
import subprocess
import sys
import tempfile

import odb

WIDTH_PX = 900


def main(argv):
    if len(argv) != 3:
        sys.exit("usage: picture_spares.py DATABASE.odb PICTURE.png")
    source, picture = argv[1:3]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH_PX / (die.xMax() - die.xMin())
    height = round((die.yMax() - die.yMin()) * scale)

    def box(rect, fill, extra=""):
        x = (rect.xMin() - die.xMin()) * scale
        y = (die.yMax() - rect.yMax()) * scale
        dx, dy = rect.xMax() - rect.xMin(), rect.yMax() - rect.yMin()
        return (f'<rect x="{x:.1f}" y="{y:.1f}" width="{max(dx * scale, 0.6):.1f}" '
                f'height="{max(dy * scale, 0.6):.1f}" fill="{fill}" {extra}/>')

    shapes = [f'<rect x="0" y="0" width="{WIDTH_PX}" height="{height}" fill="#202020"/>',
              box(block.getCoreArea(), "#3a3a3a")]

    # Cells, macros and spare groups
    groups = {}
    used = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.isBlock():
            shapes.append(box(inst.getBBox(), "#8a8a9a"))
            continue
        if name.startswith("spare_"):
            rest = name[len("spare_"):]
            group = rest[:-len("_tie")] if rest.endswith("_tie") else rest.rsplit("_", 2)[0]
            groups.setdefault(group, []).append(inst)
            busy = any(iterm.isOutputSignal() and iterm.getNet() is not None
                       and not iterm.getNet().getName().endswith("_low") for iterm in inst.getITerms())
            if busy:
                used.add(name)
            continue
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(
                ("sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap", "sky130_fd_sc_hd__tap")):
            continue
        shapes.append(box(inst.getBBox(), "#6d8f6d"))

    # Wiring of the nets that a change connected to spare cells
    nets = set()
    for group in groups.values():
        for inst in group:
            if inst.getName() in used:
                for iterm in inst.getITerms():
                    if iterm.getNet() is not None and (iterm.isInputSignal() or iterm.isOutputSignal()):
                        nets.add(iterm.getNet())
    for net in nets:
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            piece = odb.dbWirePathShape()
            while paths.getNextShape(piece):
                if not piece.shape.isVia():
                    rect = odb.Rect(piece.shape.xMin(), piece.shape.yMin(), piece.shape.xMax(), piece.shape.yMax())
                    shapes.append(box(rect, "#4fc3f7"))

    # A ring round each group, its cells on top
    for name, insts in sorted(groups.items()):
        xs = [(i.getBBox().xMin() + i.getBBox().xMax()) / 2 for i in insts]
        ys = [(i.getBBox().yMin() + i.getBBox().yMax()) / 2 for i in insts]
        cx = (sum(xs) / len(xs) - die.xMin()) * scale
        cy = (die.yMax() - sum(ys) / len(ys)) * scale
        shapes.append(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="9" fill="none" stroke="#ffb300" stroke-width="2"/>')
        shapes.append(f'<text x="{cx + 11:.1f}" y="{cy + 4:.1f}" font-family="DejaVu Sans" font-size="10" fill="#ffb300">{name}</text>')
        for inst in insts:
            colour = "#ff3d00" if inst.getName() in used else "#ffb300"
            shapes.append(box(inst.getBBox(), colour))

    with tempfile.TemporaryDirectory() as scratch:
        svg = os.path.join(scratch, "picture.svg")
        with open(svg, "w") as out:
            out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH_PX}" height="{height}">\n')
            out.write("\n".join(shapes))
            out.write("\n</svg>\n")
        subprocess.run(["convert", svg, "-colors", "64", f"PNG8:{picture}"], check=True)
    print(f"picture: {picture}, {len(groups)} spare groups, {sum(len(g) for g in groups.values())} spare cells, "
          f"{len(used)} in use, {len(nets)} nets drawn")


if __name__ == "__main__":
    main(sys.argv)
