# Slew repair on the routed layout: where to split each listed net

# For each net that eco_find.tcl lists, this finds the point halfway along
# its routed path from the driver to the farthest load, and the loads whose
# routed distance from the driver is at least half of that path. Nets across
# the middle macro row are routed round the macros, so the middle of the
# route lies in a channel or beyond a row end where a buffer can stand,
# while the straight middle between driver and loads would lie inside a
# macro. Nets under 150 um of routing are left: a buffer halfway along them
# gains nothing. It writes one hsu_eco_split line a net for eco_apply.tcl.
# Arguments: routed database, net list, output file.

import heapq
import sys

import odb


def routed_graph(net):
    """Points of the net's routed wire and the lengths between them (DBU)."""
    adj = {}

    def join(a, b):
        length = abs(a[0] - b[0]) + abs(a[1] - b[1])
        adj.setdefault(a, []).append((b, length))
        adj.setdefault(b, []).append((a, length))

    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    previous = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.JUNCTION):
            previous = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            adj.setdefault(point, [])
            if previous is not None and previous != point:
                join(previous, point)
            previous = point
    return adj, join


def distances(adj, join, source):
    """Routed distance of every point from the source; pieces that the
    decoding leaves apart are joined to the nearest reached point."""
    dist = {source: 0}
    pred = {}

    def relax(start):
        queue = [(dist[start], start)]
        while queue:
            d, node = heapq.heappop(queue)
            if d > dist[node]:
                continue
            for other, length in adj[node]:
                if d + length < dist.get(other, 1 << 62):
                    dist[other] = d + length
                    pred[other] = node
                    heapq.heappush(queue, (d + length, other))

    relax(source)
    while len(dist) < len(adj):
        gap, near, far = min((abs(u[0] - r[0]) + abs(u[1] - r[1]), r, u)
                             for u in adj if u not in dist for r in dist)
        join(near, far)
        relax(near)
    return dist, pred


WEAK_DRIVERS = ("sky130_fd_sc_hd__buf_", "sky130_fd_sc_hd__clkbuf_", "sky130_fd_sc_hd__dlygate",
                "sky130_fd_sc_hd__dlymetal", "sky130_fd_sc_hd__clkdlybuf")
STRONG_DRIVER = "sky130_fd_sc_hd__buf_4"


def next_drive(db, master):
    """The same function at the next drive strength that the library has."""
    base, _, drive = master.rpartition("_")
    if not base.startswith("sky130_fd_sc_hd__") or not drive.isdigit():
        return None
    for stronger in (2, 4, 8):
        if stronger > int(drive) and db.findMaster("%s_%d" % (base, stronger)) is not None:
            return "%s_%d" % (base, stronger)
    return None


def main(db_path, nets_path, out_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    edits = []
    for line in open(nets_path):
        name, driver_pin, slew = line.split()
        net = block.findNet(name)
        if net is None:
            net = block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
        if net is None or net.getWire() is None:
            print("eco_split: net %s not found or not routed" % name)
            return 1
        adj, join = routed_graph(net)
        points = list(adj)

        def nearest(place):
            return min(points, key=lambda p: abs(p[0] - place[0]) + abs(p[1] - place[1]))

        driver = None
        loads = []
        for iterm in net.getITerms():
            box = iterm.getBBox()
            centre = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            if iterm.isOutputSignal():
                driver = centre
            else:
                loads.append((iterm, centre))
        if driver is None or not loads:
            print("eco_split: %s has no cell driver or no load, left" % name)
            continue
        source = nearest(driver)
        dist, pred = distances(adj, join, source)
        load_dist = [(iterm, dist[nearest(centre)]) for iterm, centre in loads]
        end = nearest(max(loads, key=lambda load: dist[nearest(load[1])])[1])
        total = dist[end]
        if total < 150000:
            # A short net over its limit has a weak driver: a repair buffer
            # or delay cell becomes a buf_4. On signoff 9's narrow revision a
            # dlymetal6s2s_1 drove an SRAM address pin over 51 um to 0.365 ns.
            owner = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
            master = owner[0].getMaster().getName() if owner else ""
            if master.startswith(WEAK_DRIVERS) and master != STRONG_DRIVER:
                print("eco_split: %s %d um routed, slew %s ns, driver %s (%s) becomes %s"
                      % (name, total / 1000, slew, driver_pin, master, STRONG_DRIVER))
                edits.append("hsu_eco_resize {%s} %s" % (owner[0].getName(), STRONG_DRIVER))
                continue
            # A gate takes the next drive of its own function
            stronger = next_drive(db, master)
            if stronger:
                print("eco_split: %s %d um routed, slew %s ns, driver %s (%s) becomes %s"
                      % (name, total / 1000, slew, driver_pin, master, stronger))
                edits.append("hsu_eco_resize {%s} %s" % (owner[0].getName(), stronger))
                continue
            print("eco_split: %s %d um routed, too short to split, left" % (name, total / 1000))
            continue
        path = [end]
        while path[-1] != source:
            path.append(pred[path[-1]])
        path.reverse()
        half = total / 2.0
        middle = None
        for a, b in zip(path, path[1:]):
            if dist[b] >= half:
                t = (half - dist[a]) / max(1, dist[b] - dist[a])
                middle = (a[0] + t * (b[0] - a[0]), a[1] + t * (b[1] - a[1]))
                break
        moved = ["%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName())
                 for iterm, d in load_dist if d >= half]
        print("eco_split: %s %d um routed, slew %s ns, driver %s, buffer at (%.1f, %.1f) for %d of %d loads"
              % (name, total / 1000, slew, driver_pin, middle[0] / 1000, middle[1] / 1000,
                 len(moved), len(loads)))
        edits.append("hsu_eco_split {%s} {%.3f %.3f} {%s}" % (
            name, middle[0] / 1000, middle[1] / 1000, " ".join("{%s}" % pin for pin in moved)))
    with open(out_path, "w") as out:
        out.write("".join(edit + "\n" for edit in edits))
    print("eco_split: %d nets to split or drive harder" % len(edits))
    return 0


sys.exit(main(*sys.argv[1:4]))
