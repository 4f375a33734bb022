# SWAPS ON THE ROUTED DATABASE
# Makes the threshold flavour swaps that route_repair.tcl listed on the detailed route (5_3_fillcell.odb) with the
# database alone, and writes 5_route.odb. Each swap must keep the cell's function and size, every net must keep its
# wires, and nothing else may change. Arguments: the results folder, and optionally another swap list and another
# output database (the failing case of make route-apply-cases), and another routed database to start from (the
# second swap pass after the slew repair).
import os
import re
import shutil
import sys

import odb

results = sys.argv[1]
swap_list = sys.argv[2] if len(sys.argv) > 2 else os.path.join(results, "route_swaps.txt")
output = sys.argv[3] if len(sys.argv) > 3 else os.path.join(results, "5_route.odb")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[4] if len(sys.argv) > 4 else os.path.join(results, "5_3_fillcell.odb"))
block = db.getChip().getBlock()


def routed_nets():
    return sum(1 for net in block.getNets() if not net.isSpecial() and net.getWire() is not None)


def base(master):
    return re.sub(r"_(R|L|SL)$", "", master)


routed = routed_nets()
swaps = 0
with open(swap_list) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3:
            raise SystemExit("SWAP: unread line: " + line.rstrip())
        name, before, after = fields
        inst = block.findInst(name)
        if inst is None:
            raise SystemExit("SWAP: no cell " + name)
        if inst.getMaster().getName() != before:
            raise SystemExit("SWAP: {} is {}, not {}".format(name, inst.getMaster().getName(), before))
        master = db.findMaster(after)
        if master is None or base(before) != base(after):
            raise SystemExit("SWAP: {} to {} is not a flavour swap".format(name, after))
        place = (inst.getLocation(), inst.getOrient())
        if not inst.swapMaster(master):
            raise SystemExit("SWAP: {} could not take {}".format(name, after))
        if (inst.getLocation(), inst.getOrient()) != place:
            raise SystemExit("SWAP: {} moved".format(name))
        swaps += 1
if swaps == 0:
    raise SystemExit("SWAP: the list holds no swap")
if routed_nets() != routed:
    raise SystemExit("SWAP: {} nets lost their wires".format(routed - routed_nets()))
print("SWAP: {} cells changed flavour, {} nets keep their wires".format(swaps, routed))
odb.write_db(db, output)
shutil.copyfile(os.path.join(results, "5_1_grt.sdc"), output[:-len(".odb")] + ".sdc")
