import re
import sys
import tempfile

import odb

# wires on these layers can block a new cell's pins
LOW_LAYERS = ("M1", "M2", "M3")
PATCH = re.compile(r"(M\d+) (?:TAPER )?(?:MASK \d+ )?\( (-?\d+) (-?\d+) (?:-?\d+ )?\) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def shapes(wire):
    """Segments and vias of a routed wire, and the router's patches, as special-wire boxes."""
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                boxes.append(("via", shape.getTechVia() or shape.getVia(), x, y))
            else:
                boxes.append(("rect", shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

    return boxes


def patches(block):
    """The router's patches by net, read from a DEF, since the path iterator leaves them out."""
    found = {}
    with tempfile.NamedTemporaryFile(suffix=".def") as scratch:
        odb.write_def(block, scratch.name)
        net = None
        in_nets = False
        for line in open(scratch.name):
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                for layer, x, y, left, bottom, right, top in PATCH.findall(line):
                    x, y = int(x), int(y)
                    found.setdefault(net, []).append(
                        (layer, x + int(left), y + int(bottom), x + int(right), y + int(top)))
    return found


def near_changes(block, new_cells, margin):
    """Grid buckets of the new cells, grown by a margin, so that the low wires beside them can be freed."""
    grid = 5000
    buckets = {}
    for inst in block.getInsts():
        if inst.getName() in new_cells:
            box = inst.getBBox()
            area = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
            for column in range(area[0] // grid, area[2] // grid + 1):
                for row in range(area[1] // grid, area[3] // grid + 1):
                    buckets.setdefault((column, row), []).append(area)
    return grid, buckets


def touches(box, grid, buckets):
    for column in range(box[0] // grid, box[2] // grid + 1):
        for row in range(box[1] // grid, box[3] // grid + 1):
            for area in buckets.get((column, row), ()):
                if box[0] <= area[2] and area[0] <= box[2] and box[1] <= area[3] and area[1] <= box[3]:
                    return True
    return False


def hold(block, new_cells, margin, free):
    """Turns every routed signal net into a special net with its wires as fixed boxes, so that the router
    routes only the nets without wires, and keeps each routed wire aside, detached, with the net's guides."""
    held = []
    guides = []
    freed = 0
    tech = block.getDb().getTech()
    extra = patches(block)
    grid, buckets = near_changes(block, new_cells, margin)
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        boxes = shapes(wire)
        areas = [box[2:] for box in boxes if box[0] == "rect" and box[1].getName() in LOW_LAYERS]
        areas += [box[2:] * 2 for box in boxes if box[0] == "via" and box[1].getBottomLayer().getName() in LOW_LAYERS]
        areas += [box[1:] for box in extra.get(net.getName(), []) if box[0] in LOW_LAYERS]
        if net.getName() in free or (margin >= 0 and any(touches(area, grid, buckets) for area in areas)):
            odb.dbWire.destroy(wire)
            freed += 1
            continue

        # the router reads guides of special nets as faults, so they are kept aside too
        for guide in net.getGuides():
            box = guide.getBox()
            via = guide.getViaLayer()
            guides.append(" ".join(str(field) for field in (
                net.getName(), guide.getLayer().getName(), via.getName() if via else "-", box.xMin(), box.yMin(),
                box.xMax(), box.yMax(), int(guide.isCongested()), int(guide.isConnectedToTerm()),
                int(guide.isJumper()))))
        net.clearGuides()
        special = odb.dbSWire.create(net, "ROUTED")
        for box in boxes:
            if box[0] == "via":
                odb.dbSBox.create(special, box[1], box[2], box[3], "NONE")
            else:
                odb.dbSBox.create(special, box[1], *box[2:], "NONE")
        for layer, left, bottom, right, top in extra.get(net.getName(), []):
            odb.dbSBox.create(special, tech.findLayer(layer), left, bottom, right, top, "NONE")
        held.append(f"{net.getName()} {wire.getId()}")
        wire.detach()
        net.setSpecial()
    print(f"nets freed {freed}")
    return held, guides


def blocking(report, held):
    """Held nets named in the router's remaining violations."""
    names = {line.rsplit(" ", 1)[0] for line in held}
    found = set()
    for line in open(report):
        if line.strip().startswith("srcs:"):
            found.update(name for name in re.findall(r"net:(\S+)", line) if name in names)
    return sorted(found)


def release(block, held, guides):
    tech = block.getDb().getTech()
    for line in held:
        name, wire_id = line.rsplit(" ", 1)
        net = block.findNet(name)
        for special in list(net.getSWires()):
            odb.dbSWire.destroy(special)
        net.clearSpecial()
        odb.dbWire.getWire(block, int(wire_id)).attach(net)
    for line in guides:
        name, layer, via, left, bottom, right, top, congested, connected, jumper = line.split(" ")
        guide = odb.dbGuide.create(block.findNet(name), tech.findLayer(layer),
                                   tech.findLayer(via) if via != "-" else None,
                                   odb.Rect(int(left), int(bottom), int(right), int(top)), congested == "1")
        guide.setIsConnectedToTerm(connected == "1")
        guide.setIsJumper(jumper == "1")


def main():
    step, source, target, listing = sys.argv[1:5]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    if step == "hold":
        # the router's stored pin access of release 1.0 is dropped, since the router stops on it when it writes
        # back access points for pins of special nets
        indices = {inst.getPinAccessIdx() for inst in block.getInsts()}
        for library in block.getDb().getLibs():
            for master in library.getMasters():
                for index in indices:
                    master.clearPinAccess(index)
        for inst in block.getInsts():
            for iterm in inst.getITerms():
                iterm.clearPrefAccessPoints()
        start = odb.dbDatabase.create()
        odb.read_db(start, sys.argv[5])
        kept = {inst.getName() for inst in start.getChip().getBlock().getInsts()}
        new_cells = {inst.getName() for inst in block.getInsts()} - kept
        free = set(open(sys.argv[7]).read().split()) if len(sys.argv) > 7 else set()
        held, guides = hold(block, new_cells, int(sys.argv[6]), free)
        with open(listing, "w") as channel:
            channel.write("".join(line + "\n" for line in held))
        with open(listing + ".guides", "w") as channel:
            channel.write("".join(line + "\n" for line in guides))
        print(f"held nets {len(held)}")
    else:
        held = open(listing).read().splitlines()
        guides = open(listing + ".guides").read().splitlines()
        release(block, held, guides)
        print(f"released nets {len(held)}")
        stuck = blocking(sys.argv[5], held)
        with open(sys.argv[6], "w") as channel:
            channel.write("".join(name + "\n" for name in stuck))
        print(f"held nets in the router's violations {len(stuck)}")
    odb.write_db(db, target)


main()
