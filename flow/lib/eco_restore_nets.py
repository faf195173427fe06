import os
import sys

import odb

build = os.environ["FLOW_BUILD"]
end = os.environ["ECO_END"]

# The held nets went through the router as fixed wiring read from DEF, without their
# non-default rules and as FIXED, so the result is the patch's database with only the
# routed nets' wires copied in. Both hold the same cells, pins and vias in the same
# order, so a wire's encoding is valid in either.
start = odb.dbDatabase.create()
odb.read_db(start, f"{build}/eco_buffer.odb")
block = start.getChip().getBlock()
routed = odb.dbDatabase.create()
odb.read_db(routed, f"{build}/{end}.odb")
routed_block = routed.getChip().getBlock()
if len(routed_block.getInsts()) != len(block.getInsts()) or len(routed_block.getVias()) != len(block.getVias()):
    sys.exit("eco_restore_nets: the routed database does not hold the patch's cells and vias")

with open(f"{build}/eco_held.txt") as names:
    held = set(names.read().split())
copied = 0
for net in routed_block.getNets():
    if net.isSpecial() or net.getName() in held:
        continue
    wire = net.getWire()
    target = block.findNet(net.getName())
    if wire is None and target.getWire() is None and not target.getGuides():
        continue
    if wire is None:
        sys.exit(f"eco_restore_nets: {net.getName()} was not routed")
    if target.getWire() is not None:
        odb.dbWire_destroy(target.getWire())
    odb.dbWire_create(target).append(wire)
    copied += 1

held_unrouted = [name for name in held if block.findNet(name).getWire() is None]
if held_unrouted:
    sys.exit(f"eco_restore_nets: {len(held_unrouted)} held nets have no wire, {' '.join(held_unrouted[:5])}")
odb.write_db(start, f"{build}/{end}.odb")
print(f"eco_restore_nets: wires of {copied} routed nets copied into the held nets' database")
