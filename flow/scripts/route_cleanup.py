# Second pass of the window routes of the slew repair. The window router's own report of each window
# (5_eco_route_drc_K.rpt) lists the markers that the first pass left; in run 046 they stood where a rerouted net
# met the wire of a net that the window copy held as an obstruction, which no round of the router could move. Every net
# with a shape on a marker's layer within MARGIN_UM of the marker, and every net that the marker names, loses its
# wires here and is routed again in a second pass of windows (ECO_TAG=_cleanup) on the guides that the database
# keeps.
#
# Usage: route_cleanup.py RESULTS_DIR REPORTS_DIR. Reads 5_7_spliced.odb, eco_windows.txt and the window rule
# reports 5_eco_route_drc_K.rpt, writes 5_8_cleanup.odb and eco_nets_cleanup.txt (empty with no marker).
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import wire_shapes

results, reports = sys.argv[1], sys.argv[2]
MARGIN_UM = 0.1

with open(os.path.join(results, "eco_windows.txt")) as handle:
    window_count = len([line for line in handle if not line.startswith("#")])
if window_count == 0:
    raise SystemExit("CLEANUP: eco_windows.txt lists no window")

markers = []
for index in range(window_count):
    path = os.path.join(reports, "5_eco_route_drc_{}.rpt".format(index))
    with open(path) as handle:
        text = handle.read()
    for entry in text.split("violation type:")[1:]:
        found = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)", entry)
        if found is None:
            raise SystemExit("CLEANUP: unread marker in {}: {}".format(path, entry.strip()[:200]))
        names = re.findall(r"net:(\S+)", entry)
        markers.append(([float(value) for value in found.groups()[:4]], found.group(5), names))
print("CLEANUP: {} markers in {} windows".format(len(markers), window_count))

db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(results, "5_7_spliced.odb"))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
margin = MARGIN_UM * dbu
boxes = []
nets = set()
for (x_low, y_low, x_high, y_high), layer, names in markers:
    boxes.append((layer, int(x_low * dbu - margin), int(y_low * dbu - margin), int(x_high * dbu + margin),
                  int(y_high * dbu + margin)))
    for name in names:
        if block.findNet(name) is None:
            raise SystemExit("CLEANUP: marker net {} is not in the database".format(name))
        nets.add(name)
if boxes:
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None or net.getName() in nets:
            continue
        for layer, shape in wire_shapes(net.getWire()):
            if any(layer.getName() == box[0] and shape.xMax() > box[1] and shape.xMin() < box[3]
                   and shape.yMax() > box[2] and shape.yMin() < box[4] for box in boxes):
                nets.add(net.getName())
                break
for name in sorted(nets):
    net = block.findNet(name)
    if net.isSpecial():
        raise SystemExit("CLEANUP: marker on the supply net {}".format(name))
    if len(list(net.getGuides())) == 0:
        raise SystemExit("CLEANUP: net {} has no guides to be routed again on".format(name))
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    print("CLEANUP: {} routed again".format(name))
print("CLEANUP: {} nets at the markers routed again".format(len(nets)))

with open(os.path.join(results, "eco_nets_cleanup.txt"), "w") as handle:
    handle.write("".join(name + "\n" for name in sorted(nets)))
odb.write_db(db, os.path.join(results, "5_8_cleanup.odb"))
