# Gives back the wires that the slew repair's timing session rewrote. route_slew.tcl extracts the route and then
# writes the database, and in run 046 that session left 21,122 nets that it never touched with their wires
# encoded afresh: the same metal, cut into more pieces (net44795: 300 shapes before, 307 after), some of them a few
# nanometres long. KLayout joins such short pieces when it streams the DEF, and the sign-off's GDS check then
# missed 9 wire ends on M2. The same shapes in another encoding stream differently (_006897_ in run 047), so
# every net that the repair did not route again (eco_nets.txt, eco_nets_cleanup.txt) gets its wire back from the
# swapped database, whatever its shapes, and must then have exactly that wire's encoding.
#
# Usage: route_restore.py RESULTS_DIR. Reads 5_5_swapped.odb and 5_9_slew_fixed.odb, writes 5_9_slew_route.odb.
import os
import sys

import odb


results = sys.argv[1]
source_db = odb.dbDatabase.create()
odb.read_db(source_db, os.path.join(results, "5_5_swapped.odb"))
source = source_db.getChip().getBlock()
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(results, "5_9_slew_fixed.odb"))
block = db.getChip().getBlock()

routed_again = set()
for name in ("eco_nets.txt", "eco_nets_cleanup.txt", "eco_nets_fix.txt", "eco_nets_fix2.txt"):
    with open(os.path.join(results, name)) as handle:
        routed_again |= set(handle.read().split())

# The wires refer to the block's vias by number, so both databases must hold the same vias in the same order.
source_vias = [via.getName() for via in source.getVias()]
if source_vias != [via.getName() for via in block.getVias()][:len(source_vias)]:
    raise SystemExit("RESTORE: the block vias of the two databases differ")


def encoding(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


restored = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in routed_again:
        continue
    original = source.findNet(net.getName())
    if original is None:
        raise SystemExit("RESTORE: net {} is not in the swapped database".format(net.getName()))
    if original.getWire() is None:
        if net.getWire() is not None:
            raise SystemExit("RESTORE: net {} has a wire that it did not have".format(net.getName()))
        continue
    if net.getWire() is None:
        raise SystemExit("RESTORE: net {} lost its wire".format(net.getName()))
    odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    wire.append(original.getWire())
    if encoding(wire) != encoding(original.getWire()):
        raise SystemExit("RESTORE: the wire of {} differs from the swapped database's".format(net.getName()))
    restored += 1
print("RESTORE: {} wires given back from the swapped database, {} nets routed again".format(
    restored, len(routed_again)))
odb.write_db(db, os.path.join(results, "5_9_slew_route.odb"))
