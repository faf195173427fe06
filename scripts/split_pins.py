import os
import sys

import odb


def um(value):
    return f"{value / 1000:.3f}"


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def read_block(path):
    if not os.path.isfile(path):
        sys.exit(f"split_pins: {path} does not exist")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        sys.exit(f"split_pins: cannot read {path}: {error}")
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        sys.exit(f"split_pins: {path} holds no block")
    return database, block


def gcell_lines(block):
    grid = block.getGCellGrid()
    lines = (grid.getGridX(), grid.getGridY()) if grid else ([], [])
    if not lines[0] or not lines[1]:
        sys.exit("split_pins: the database has no gcell grid")
    return [{coordinate: index for index, coordinate in enumerate(axis)} for axis in lines]


def contains(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def pin_shapes(iterm):
    return [(layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            for layer, box in iterm.getGeometries()]


def via_layers(shape):
    via = shape.getTechVia() or shape.getVia()
    return via.getBottomLayer().getName(), via.getTopLayer().getName()


# segments come from the path iterator, each from the point before to its own point.
# the iterator returns no patches (RECT), so they are left out.
def wire_pieces(wire):
    segments, vias = [], []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        start = (path.point.x(), path.point.y())
        layer = path.layer.getName()
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            end = (shape.point.x(), shape.point.y())
            box = shape.shape
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.isVia():
                vias.append((end, via_layers(box), rect))
            elif end != start:
                segments.append((layer, start, end, rect))
            start, layer = end, shape.layer.getName()
    return segments, vias


# a truncated end has no extension, so the rectangle stops on the point
def truncated_ends(segments):
    ends = []
    for layer, start, end, rect in segments:
        axis = 0 if start[1] == end[1] else 1
        if start[axis] != end[axis] and start[1 - axis] != end[1 - axis]:
            continue
        low, high = sorted((start, end), key=lambda point: point[axis])
        if rect[axis] == low[axis]:
            ends.append((layer, low, high, axis))
        if rect[axis + 2] == high[axis]:
            ends.append((layer, high, low, axis))
    return ends


def connections(segments, vias):
    points = [(layer, point) for layer, point, _far, _axis in truncated_ends(segments)]
    for point, layers, _rect in vias:
        points += [(layer, point) for layer in layers]
    return points


# a pin is at risk when a truncated end of its own net lies on a gcell line and on the
# pin's shape, and every other connection of the net to the pin lies strictly beyond that
# line. a detailed route that resumes the database can then give the worker on the wire's
# side the pin as a terminal with no access point inside it (DRT-1231).
def check_net(net, lines):
    shapes = {}
    for iterm in net.getITerms():
        shapes[iterm] = pin_shapes(iterm)
    segments, vias = wire_pieces(net.getWire())
    links = connections(segments, vias)
    results = []
    for layer, point, far, axis in truncated_ends(segments):
        if point[axis] not in lines[axis]:
            continue
        for iterm, boxes in shapes.items():
            if not any(name == layer and contains(box, *point) for name, box in boxes):
                continue
            side = 1 if far[axis] > point[axis] else -1
            touching = sorted({other[axis] for name, other in links if other != point
                               and any(name == own and contains(box, *other) for own, box in boxes)})
            if not touching:
                state = "alone"
            elif all((value - point[axis]) * side < 0 for value in touching):
                state = "risk"
            else:
                state = "safe"
            results.append({"iterm": iterm, "net": net, "layer": layer, "point": point, "axis": axis,
                            "line": lines[axis][point[axis]], "touching": touching, "state": state})
    return results


def scan(block):
    lines = gcell_lines(block)
    results = []
    bare = 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        bare += sum(1 for iterm in net.getITerms() if not iterm.getGeometries())
        results += check_net(net, lines)
    return results, bare


def describe(result):
    axis = "xy"[result["axis"]]
    point = result["point"]
    touching = " ".join(um(value) for value in result["touching"]) or "none"
    return (f"{pin_name(result['iterm'])} net {result['net'].getName()} {result['layer']} end "
            f"({um(point[0])}, {um(point[1])}) on gcell line {axis} {result['line']} "
            f"({axis} = {um(point[result['axis']])}), other connections at {axis} = {touching}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python -exit scripts/split_pins.py DATABASE")
    path = sys.argv[1]
    _database, block = read_block(path)
    results, bare = scan(block)

    # one line per pin at risk
    risky = {}
    for result in results:
        if result["state"] == "risk":
            risky.setdefault(pin_name(result["iterm"]), result)
    for result in risky.values():
        print("at risk:", describe(result))
    alone = [result for result in results if result["state"] == "alone"]
    for result in alone:
        print("no other connection:", describe(result))

    print(f"split_pins: {len(risky)} pins at risk in {path}, {len(results)} truncated ends on a gcell "
          f"line over an own-net pin, {len(alone)} of them with no other connection, "
          f"{bare} pins on routed nets without geometry skipped")


if __name__ == "__main__":
    main()
