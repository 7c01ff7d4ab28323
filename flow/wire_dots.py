"""Lone points in routed wires, and the segments that they stand for

usage: openroad -python -exit flow/wire_dots.py check IN.odb
       openroad -python -exit flow/wire_dots.py repair IN.odb OUT.odb

An incremental detailed route that reroutes a core_clk trunk net (double
width and spacing) can write one of its segments back as a path of a single
point, so the net reads open in the database and at extraction, while the
router's own log ends clean. check lists such points and fails on a net
that they leave open. repair draws each missing segment from the point,
along its layer's direction, to the nearest wire point of the same net that
lies in another connected piece, and fails unless each such net then joins
all its pins in one piece.
"""

import sys

import odb


DECODER = odb.dbWireDecoder
POINTS = (DECODER.POINT, DECODER.POINT_EXT)
STARTS = (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE)


class Pieces:
    def __init__(self):
        self.parent = []

    def add(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def decode(net):
    """Runs of points on one layer, vias and lone points of a net's wire"""
    decoder = DECODER()
    decoder.begin(net.getWire())
    runs = []
    vias = []
    run = None
    layer = None
    width = None
    while True:
        op = decoder.next()
        if op == DECODER.END_DECODE:
            break
        if op in STARTS:
            layer = decoder.getLayer()
            width = layer.getWidth()
            # a junction's first point is the one that it starts from
            run = {"layer": layer, "width": width, "rule": None, "points": [], "closed": op != DECODER.PATH}
            runs.append(run)
        elif op == DECODER.RULE:
            run["rule"] = decoder.getRule()
            run["width"] = decoder.getRule().getWidth()
        elif op in POINTS:
            if op == DECODER.POINT_EXT:
                x, y, ext = decoder.getPoint_ext()
            else:
                x, y = decoder.getPoint()
                ext = None
            run["points"].append((x, y, ext))
        elif op in (DECODER.VIA, DECODER.TECH_VIA):
            via = decoder.getTechVia() if op == DECODER.TECH_VIA else decoder.getVia()
            x, y = run["points"][-1][:2]
            vias.append((via, x, y))
            run["closed"] = True
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
            run = {"layer": layer, "width": layer.getWidth(), "rule": None,
                   "points": [(x, y, None)], "closed": True}
            runs.append(run)
        elif op == DECODER.RECT:
            run["closed"] = True
    lone = [run for run in runs if len(run["points"]) == 1 and not run["closed"]]
    return runs, vias, lone


def segment_box(first, second, width):
    half = width // 2
    boxes = []
    for x, y, ext in (first, second):
        extend = half if ext is None else ext
        boxes.append((x - extend, y - extend, x + extend, y + extend))
    if first[0] == second[0]:
        boxes = [(first[0] - half, min(b[1] for b in boxes), first[0] + half, max(b[3] for b in boxes))]
    elif first[1] == second[1]:
        boxes = [(min(b[0] for b in boxes), first[1] - half, max(b[2] for b in boxes), first[1] + half)]
    else:
        raise SystemExit("non-orthogonal segment %s %s" % (first, second))
    return boxes[0]


def shapes(net, runs, vias):
    """Metal boxes by layer name, each with the piece that it belongs to"""
    found = []
    for run in runs:
        points = run["points"]
        name = run["layer"].getName()
        if len(points) == 1:
            x, y, ext = points[0]
            half = max(run["width"] // 2, ext or 0)
            found.append((name, (x - half, y - half, x + half, y + half), ("run", id(run))))
        for first, second in zip(points, points[1:]):
            found.append((name, segment_box(first, second, run["width"]), ("run", id(run))))
    for index, (via, x, y) in enumerate(vias):
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            found.append((layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()), ("via", index)))
    for iterm in net.getITerms():
        name = iterm.getInst().getName() + "/" + iterm.getMTerm().getName()
        for layer, rect in iterm.getGeometries():
            found.append((layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), ("pin", name)))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                found.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), ("pin", bterm.getName())))
    return found


def pieces_of(found):
    pieces = Pieces()
    ids = [pieces.add() for _ in found]
    owners = {}
    for index, (_, _, owner) in enumerate(found):
        if owner in owners:
            pieces.join(index, owners[owner])
        else:
            owners[owner] = index
    by_layer = {}
    for index, (layer, box, _) in enumerate(found):
        by_layer.setdefault(layer, []).append(index)
    for members in by_layer.values():
        for position, first in enumerate(members):
            a = found[first][1]
            for second in members[position + 1:]:
                b = found[second][1]
                if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                    pieces.join(first, second)
    return pieces, ids


def pin_pieces(found, pieces):
    pins = {}
    for index, (_, _, owner) in enumerate(found):
        if owner[0] == "pin":
            pins.setdefault(owner[1], set()).add(pieces.find(index))
    names = list(pins)
    if not names:
        return 0
    return sum(1 for name in names[1:] if not pins[name] & pins[names[0]])


def repair_net(net, runs, vias, lone):
    found = shapes(net, runs, vias)
    pieces, _ = pieces_of(found)
    added = []
    for run in lone:
        x, y, ext = run["points"][0]
        layer = run["layer"]
        vertical = layer.getDirection() == "VERTICAL"
        dot = next(index for index, item in enumerate(found) if item[2] == ("run", id(run)))
        best = None
        for index, (name, box, owner) in enumerate(found):
            if name != layer.getName() or owner[0] == "pin" or pieces.find(index) == pieces.find(dot):
                continue
            candidates = []
            if owner[0] == "run":
                candidates = [point[:2] for point in next(r for r in runs if id(r) == owner[1])["points"]]
            for px, py in candidates:
                if (vertical and px == x) or (not vertical and py == y):
                    distance = abs(px - x) + abs(py - y)
                    if best is None or distance < best[0]:
                        best = (distance, px, py, index)
        if best is None:
            raise SystemExit("%s: lone point %s on %s has no partner along its layer" % (net.getName(), (x, y), layer.getName()))
        distance, px, py, index = best
        encoder = odb.dbWireEncoder()
        encoder.append(net.getWire())
        if run["rule"] is not None:
            encoder.newPath(layer, "ROUTED", run["rule"])
        else:
            encoder.newPath(layer, "ROUTED")
        if ext is None:
            encoder.addPoint(x, y)
            encoder.addPoint(px, py)
        else:
            encoder.addPoint(x, y, ext)
            encoder.addPoint(px, py, ext)
        encoder.end()
        pieces.join(dot, index)
        added.append("%s %s (%d %d) to (%d %d), %.2f um" % (net.getName(), layer.getName(), x, y, px, py, distance / UNITS))
    return added


def main():
    global UNITS
    mode = sys.argv[1]
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[2])
    block = database.getChip().getBlock()
    UNITS = block.getDbUnitsPerMicron()
    lone_count = 0
    open_nets = []
    for net in block.getNets():
        if net.getWire() is None:
            continue
        runs, vias, lone = decode(net)
        if not lone:
            continue
        lone_count += len(lone)
        for run in lone:
            print("lone point: %s %s %s" % (net.getName(), run["layer"].getName(), run["points"][0][:2]))
        found = shapes(net, runs, vias)
        apart = pin_pieces(found, pieces_of(found)[0])
        if apart and mode == "repair":
            for line in repair_net(net, runs, vias, lone):
                print("segment added: " + line)
            runs, vias, _ = decode(net)
            found = shapes(net, runs, vias)
            apart = pin_pieces(found, pieces_of(found)[0])
        print("%s: %s" % (net.getName(), "%d pins apart" % apart if apart else "every pin joined"))
        if apart:
            open_nets.append(net.getName())
    print("%d lone points; %d nets with pins apart" % (lone_count, len(open_nets)))
    if open_nets:
        raise SystemExit("open nets at lone points: " + " ".join(open_nets))
    if mode == "repair":
        odb.write_db(database, sys.argv[3])
    elif mode != "check":
        raise SystemExit("unknown mode " + mode)


if __name__ == "__main__":
    main()
