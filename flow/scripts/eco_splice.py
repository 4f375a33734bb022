import json
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_design import design, reports, results, tag, tcl, wire_shapes


block = design.getBlock()
db_tech = design.getDb().getTech()
# Each window that eco_route.py listed must have been routed.
with open(os.path.join(results, "eco_windows{}.txt".format(tag))) as handle:
    window_count = len([line for line in handle if not line.startswith("#")])
if window_count == 0:
    raise SystemExit("ECO: eco_windows{}.txt lists no window".format(tag))
windows = []
for index in range(window_count):
    with open(os.path.join(results, "eco_wires{}_{}.json".format(tag, index))) as handle:
        windows.append(json.load(handle))

# VIAS
# The router's own vias are made again from their boxes where this database lacks them.
# A via name that two windows made with different boxes would be ambiguous, and stops the splice.
made = {}
for routed in windows:
    for name, boxes in routed["vias"].items():
        if name in made and made[name] != boxes:
            raise SystemExit("ECO: via {} differs between windows".format(name))
        made[name] = boxes
for name, boxes in made.items():
    if block.findVia(name) is None:
        via = odb.dbVia.create(block, name)
        for layer, x_low, y_low, x_high, y_high in boxes:
            odb.dbBox.create(via, db_tech.findLayer(layer), x_low, y_low, x_high, y_high)
        print("ECO: via {} made".format(name))

# WIRES
# The ECO nets' routing is read from the routed copy's DEF, one encoder path for each path of the DEF, as the DEF
# reader itself builds wires.
def read_routing(path, names):
    with open(path) as handle:
        text = handle.read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    routing = {}
    for statement in section.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-" or tokens[1] not in names:
            continue
        ops = []
        index = 0
        while index < len(tokens) and not (tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED")):
            index += 1
        wire_type = None
        x = y = None
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and tokens[index + 1] in ("ROUTED", "FIXED"):
                wire_type = tokens[index + 1]
                ops.append(["path", tokens[index + 2], wire_type])
                index += 3
            elif token == "+":
                break
            elif token == "NEW":
                ops.append(["path", tokens[index + 1], wire_type])
                index += 2
            elif token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                ops.append(["point", x, y] + [int(value) for value in values[2:]])
                index = end + 1
            elif token == "RECT":
                ops.append(["rect"] + [int(value) for value in tokens[index + 2:index + 6]])
                index += 7
            elif token in ("VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"):
                raise SystemExit("ECO: {} in the routing of {}, which the splice does not carry".format(
                    token, tokens[1]))
            else:
                ops.append(["via", token])
                index += 1
        routing[tokens[1]] = ops
    return routing


for index, routed in enumerate(windows):
    routing = read_routing(os.path.join(results, "5_2_eco_window{}_{}.def".format(tag, index)),
                           set(routed["shapes"]))
    for name in routed["shapes"]:
        net = block.findNet(name)
        if name not in routing:
            raise SystemExit("ECO: no routing for {} in the routed copy".format(name))
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire.create(net))
        for op in routing[name]:
            if op[0] == "path":
                encoder.newPath(db_tech.findLayer(op[1]), op[2])
            elif op[0] == "point":
                encoder.addPoint(*op[1:])
            elif op[0] == "rect":
                encoder.addRect(*op[1:])
            elif db_tech.findVia(op[1]) is not None:
                encoder.addTechVia(db_tech.findVia(op[1]))
            else:
                encoder.addVia(block.findVia(op[1]))
        encoder.end()

# CHECK
# The wires read back from this database must have exactly the shapes that the router left, and every ECO net
# must have been routed in one window.
spliced = set()
for routed in windows:
    for name, expected in routed["shapes"].items():
        found = [[layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()]
                 for layer, box in wire_shapes(block.findNet(name).getWire())]
        if sorted(found) != expected:
            raise SystemExit("ECO: the wire of {} differs from the routed one".format(name))
        spliced.add(name)
        print("ECO: {} spliced, {} shapes".format(name, len(found)))
with open(os.path.join(results, "eco_nets{}.txt".format(tag))) as handle:
    missing = set(handle.read().split()) - spliced
if missing:
    raise SystemExit("ECO: {} nets were routed in no window: {}".format(len(missing), sorted(missing)[:20]))

# FILL AND SUPPLY
# The prefix differs between the main flow's splice and the ECO's, so that the ECO's fillers get names of their own.
tcl("filler_placement -prefix {} {{{}}}".format(os.environ["ECO_FILLER_PREFIX"], os.environ["FILL_CELLS"]))
tcl("global_connect")
tcl("check_placement")

# RULES IN THE WINDOWS
# The router's rule check on the full database loads the whole block: on run 046's database it grew past the
# machine's 47 GB and was stopped by the kernel. ECO_WINDOW_CHECK=none leaves it out (the main flow's slew repair,
# which checks the window routers' own reports instead, mk/backend.mk); the ECO keeps it.
if os.environ["ECO_WINDOW_CHECK"] == "drt":
    for index, routed in enumerate(windows):
        x_low, y_low, x_high, y_high = routed["window"]
        tcl("drt::check_drc -box {{{} {} {} {}}} -output_file {}/5_eco_window_drc{}_{}.rpt".format(
            x_low, y_low, x_high, y_high, reports, tag, index))
elif os.environ["ECO_WINDOW_CHECK"] != "none":
    raise SystemExit("ECO: ECO_WINDOW_CHECK is {}, not drt or none".format(os.environ["ECO_WINDOW_CHECK"]))
else:
    print("ECO: the rule check of the spliced windows is left out (ECO_WINDOW_CHECK=none)")

# The spliced database: 5_route.odb unless ECO_SPLICE_ODB names another (the main flow's first pass).
design.writeDb(os.path.join(results, os.environ.get("ECO_SPLICE_ODB", "5_route.odb")))
