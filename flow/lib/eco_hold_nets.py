import os
import sys

import odb

build = os.environ["FLOW_BUILD"]
database = odb.dbDatabase.create()
odb.read_db(database, f"{build}/eco_buffer.odb")
block = database.getChip().getBlock()

# nets that the detailed route may change: the patch's, and those of the pins named by an
# earlier try's DRT-1231
routed = set()
with open(f"{build}/eco_gates.txt") as report:
    for line in report:
        kind, name = line.split()[:2]
        if kind == "net":
            routed.add(name)
with open(f"{build}/eco_route.pins") as pins:
    for name in pins.read().split():
        iterm = block.findITerm(name)
        if iterm is None:
            sys.exit(f"eco_hold_nets: no pin {name} in eco_buffer.odb")
        routed.add(iterm.getNet().getName())

decoder = odb.dbWireDecoder
path_ops = (decoder.PATH, decoder.JUNCTION, decoder.SHORT)


def shapes(wire):
    """The rectangles and vias of a routed wire, as its encoding draws them."""
    # The decoder gives no patch rectangle in Python, so they are read from the encoding,
    # where each is a RECT word and three operands, in the order that the decoder meets them.
    patches = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 31 == 14:
            patches.append([wire.getData(index + offset) for offset in range(4)])
    patches.reverse()
    found = []
    layer = None
    width = 0
    last = None
    ops = decoder()
    ops.begin(wire)
    while True:
        op = ops.next()
        if op == decoder.END_DECODE:
            if patches:
                sys.exit(f"eco_hold_nets: {wire.getNet().getName()} has patches that the decoder did not meet")
            return found
        if op in path_ops:
            layer = ops.getLayer()
            width = layer.getWidth()
            last = None
        elif op == decoder.VWIRE:
            layer = None
            last = None
        elif op == decoder.RULE:
            width = ops.getRule().getWidth()
        elif op in (decoder.POINT, decoder.POINT_EXT):
            if op == decoder.POINT:
                x, y = ops.getPoint()
                extension = width // 2
            else:
                x, y, extension = ops.getPoint_ext()
            if last is not None and layer is not None:
                last_x, last_y, last_extension = last
                half = width // 2
                if last_y == y:
                    low, high = sorted(((last_x, last_extension), (x, extension)))
                    found.append((layer, low[0] - low[1], y - half, high[0] + high[1], y + half))
                elif last_x == x:
                    low, high = sorted(((last_y, last_extension), (y, extension)))
                    found.append((layer, x - half, low[0] - low[1], x + half, high[0] + high[1]))
                else:
                    sys.exit(f"eco_hold_nets: {wire.getNet().getName()} has a diagonal segment")
            last = (x, y, extension)
        elif op in (decoder.VIA, decoder.TECH_VIA):
            via = ops.getVia() if op == decoder.VIA else ops.getTechVia()
            found.append((via, last[0], last[1]))
            layer = via.getTopLayer() if layer.getName() == via.getBottomLayer().getName() else via.getBottomLayer()
            width = layer.getWidth()
            last = (last[0], last[1], width // 2)
        elif op == decoder.RECT:
            left, bottom, right, top = patches.pop()
            found.append((layer, last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))


# Every other signal net keeps its wires and takes them again as special wiring, which the
# detailed router treats as fixed, so that it routes the patch's nets around them and
# changes no other net.
held_names = []
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None or net.getName() in routed:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes(wire):
        if len(shape) == 3:
            odb.dbSBox_create(special, shape[0], shape[1], shape[2], "NONE")
        else:
            odb.dbSBox_create(special, *shape, "NONE")
    net.clearGuides()
    net.setSpecial()
    held_names.append(net.getName())

# The router writes every pin's access points back at its end, and crashed there on the
# access points that the release's route had stored, so they are cleared and found again.
indices = {instance.getPinAccessIdx() for instance in block.getInsts()}
for master in {instance.getMaster() for instance in block.getInsts()}:
    for index in indices:
        master.clearPinAccess(index)
for instance in block.getInsts():
    for iterm in instance.getITerms():
        iterm.clearPrefAccessPoints()

odb.write_db(database, f"{build}/eco_held.odb")
with open(f"{build}/eco_held.txt", "w") as names:
    names.write("\n".join(held_names) + "\n")
print(f"eco_hold_nets: {len(held_names)} nets held as special wiring, {len(routed)} left to the router")
