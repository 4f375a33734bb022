# Frees the cells that the slew repair put on the routed database (route_slew.tcl) of the other nets' wires over
# them. A new or moved cell goes into a run of fillers, over which the detailed route may have run other nets on
# M1 and M2; the window router keeps those wires as obstructions, and in run 046 every new cell had one to six
# other nets' M2 wires across it, which left the window's first route with violations that no later round could
# mend. Every net with an M1, V1 or M2 shape over a new or moved cell therefore loses its wires and is routed
# again in the windows on the guides of its first route, which the database keeps.
#
# Usage: route_conflicts.py RESULTS_DIR. Reads 5_6_slew_edit.odb, eco_nets_edit.txt and eco_cells.txt there,
# writes 5_6_slew.odb and eco_nets.txt.
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import wire_shapes

results = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(results, "5_6_slew_edit.odb"))
block = db.getChip().getBlock()
with open(os.path.join(results, "eco_nets_edit.txt")) as handle:
    eco_names = handle.read().split()
with open(os.path.join(results, "eco_cells.txt")) as handle:
    cell_names = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
cells = [block.findInst(name) for name in cell_names]
if None in cells:
    raise SystemExit("CONFLICTS: cell {} of eco_cells.txt is not in the database".format(
        cell_names[cells.index(None)]))
boxes = [(cell.getName(), cell.getBBox()) for cell in cells]
LAYERS = ("M1", "V1", "M2")

# The cells' boxes by 10 um buckets, so that each wire shape is compared with the cells near it only.
BUCKET = 10 * block.getDbUnitsPerMicron()
buckets = {}
for name, box in boxes:
    for bucket_x in range(box.xMin() // BUCKET, box.xMax() // BUCKET + 1):
        for bucket_y in range(box.yMin() // BUCKET, box.yMax() // BUCKET + 1):
            buckets.setdefault((bucket_x, bucket_y), []).append((name, box))

conflicts = {}
eco_set = set(eco_names)
for net in block.getNets():
    if net.isSpecial() or net.getName() in eco_set or net.getWire() is None:
        continue
    for layer, shape in wire_shapes(net.getWire()):
        if layer.getName() not in LAYERS:
            continue
        for bucket_x in range(shape.xMin() // BUCKET, shape.xMax() // BUCKET + 1):
            for bucket_y in range(shape.yMin() // BUCKET, shape.yMax() // BUCKET + 1):
                for name, box in buckets.get((bucket_x, bucket_y), ()):
                    if shape.xMax() > box.xMin() and shape.xMin() < box.xMax() and shape.yMax() > box.yMin() \
                            and shape.yMin() < box.yMax():
                        conflicts.setdefault(net.getName(), set()).add(name)

for name in sorted(conflicts):
    net = block.findNet(name)
    if len(list(net.getGuides())) == 0:
        raise SystemExit("CONFLICTS: net {} has no guides to be routed again on".format(name))
    odb.dbWire.destroy(net.getWire())
    print("CONFLICTS: {} runs over {}".format(name, " ".join(sorted(conflicts[name]))))
print("CONFLICTS: {} cells, {} other nets over them routed again".format(len(cells), len(conflicts)))

with open(os.path.join(results, "eco_nets.txt"), "w") as handle:
    handle.write("\n".join(sorted(eco_set | set(conflicts))) + "\n")
odb.write_db(db, os.path.join(results, "5_6_slew.odb"))
