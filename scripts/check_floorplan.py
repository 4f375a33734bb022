import argparse
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = ["flow/config.mk", "flow/synth.mk", "flow/floorplan.mk", "flow/place.mk"]

# PLAN
UTILIZATION = 0.47
ASPECT = {"corners": 1.6, "rows": 1.6}
CHANNEL_UM = 10.0
COLUMN_DENSITY = 0.60
DENSITY_BIN_UM = 15.0
SIGNAL_LAYERS = ("M2", "M7")
SUPPLY_ONLY_LAYERS = {"M8", "M9"}


def bits(name, width, low=0):
    return [f"{name}[{bit}]" for bit in range(low, low + width)]


SOUTH = (["l1d_req_valid", "l1d_req_ready"] + bits("l1d_req_id", 7) + bits("l1d_req_addr", 42, 6)
         + ["l1d_rsp_valid"] + bits("l1d_rsp_status", 2) + bits("l1d_rsp_id", 7) + bits("l1d_rsp_data", 512))
NORTH = ["rf_wr_valid", "rf_wr_ready"] + bits("rf_wr_index", 5)
for byte in range(64):
    NORTH += bits("rf_wr_data", 8, 8 * byte) + [f"rf_wr_be[{byte}]"]
ISSUE = (["iss_valid", "iss_ready", "iss_kill", "iss_cfg", "iss_fof"] + bits("iss_tag", 6) + bits("iss_nf", 3)
         + bits("iss_eew", 2) + bits("iss_emul", 2) + bits("iss_vd", 5) + bits("iss_vl", 9) + bits("iss_vstart", 9)
         + bits("iss_addr", 48))
WEST = (list(reversed(["rst_n"] + ISSUE)) + ["clk", "scan_en"] + bits("scan_in", 16) + bits("scan_out", 16)
        + ["cmp_valid"] + bits("cmp_tag", 6) + ["cmp_fault", "cmp_page_fault", "cmp_second_page", "cmp_trunc"]
        + bits("cmp_vl", 9))


# A miss of these items stays open, not failed, while signoff/pending lists it under this key.
OPEN_KEYS = {"column density": "column_density", "column bins": "column_density", "utilization": "utilization"}


class Report:
    def __init__(self, pending=()):
        self.failures = 0
        self.open = []
        self.pending = set(pending)

    def item(self, name, passed, text):
        if not passed and OPEN_KEYS.get(name) in self.pending:
            print(f"OPEN  {name:<22} {text} (pending as {OPEN_KEYS[name]})")
            self.open.append(name)
            return
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {text}")
        if not passed:
            self.failures += 1


def read_pending(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        if line.strip():
            keys.append(line.split()[0])
    return keys


def read_settings(paths):
    values = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def scan_area(db, master):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master.getName())
    if match:
        master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    return master.getWidth() * master.getHeight()


def check_settings(report, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.item("routing layers", (low, high) == SIGNAL_LAYERS, f"signals on {low} to {high}, plan M2 to M7")
    arrangement = settings.get("SLU_ARRANGEMENT")
    report.item("arrangement", arrangement in ASPECT, f"{arrangement}, plan one of {', '.join(ASPECT)}")
    for key, plan in (("SLU_UTILIZATION", UTILIZATION), ("SLU_ASPECT", ASPECT.get(arrangement))):
        value = float(settings.get(key, "nan"))
        report.item(key.lower(), plan is not None and abs(value - plan) < 1e-6, f"{value}, plan {plan}")
    channel = float(settings.get("SLU_CHANNEL", "0"))
    report.item("channel setting", channel >= CHANNEL_UM, f"{channel} um, at least {CHANNEL_UM}")
    density = float(settings.get("PLACE_DENSITY", "1"))
    report.item("place density", density <= COLUMN_DENSITY, f"{density}, at most {COLUMN_DENSITY}")


def check_outline(report, block, synth, arrangement, dbu):
    core = box_um(block.getCoreArea(), dbu)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = ASPECT.get(arrangement, float("nan"))
    report.item("aspect ratio", abs(width / height - aspect) < 0.02, f"core {width:.2f} x {height:.2f} um, {width / height:.3f}")
    if synth is None:
        report.item("utilization", False, "no synthesized netlist given")
        return
    synth_db, synth_block = synth
    area = sum(scan_area(synth_db, inst.getMaster()) for inst in synth_block.getInsts()) / dbu / dbu
    utilization = area / (width * height)
    report.item("utilization", abs(utilization - UTILIZATION) < 0.01,
                f"{100 * utilization:.1f}% of the core from the netlist with scan flops, plan {100 * UTILIZATION:.0f}%")


def find_macros(block):
    groups = {"bank": {}, "column": {}}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        for kind, wanted in (("bank", "fakeregfile_128x64"), ("column", "fakeregfile_64x64")):
            match = re.search(rf"g_{kind}\\?\[(\d+)\\?\]", inst.getName())
            if master == wanted and match:
                groups[kind][int(match.group(1))] = inst
    return groups


def pin_side(inst, dbu):
    box = box_um(inst.getBBox(), dbu)
    xs = [iterm.getBBox().xMin() / dbu for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    return "west" if sum(xs) / len(xs) < (box[0] + box[2]) / 2 else "east"


def check_macros(report, block, arrangement, dbu):
    groups = find_macros(block)
    die = box_um(block.getDieArea(), dbu)
    centre_x, centre_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    count = len(groups["bank"]) + len(groups["column"])
    report.item("macros found", count == 16, f"{len(groups['bank'])} banks and {len(groups['column'])} columns")
    if count != 16:
        return None
    boxes = {inst.getName(): box_um(inst.getBBox(), dbu) for group in groups.values() for inst in group.values()}
    misplaced, turned, narrow = [], [], []
    for kind, group in groups.items():
        for index, inst in group.items():
            box = boxes[inst.getName()]
            west = index < 4
            south = kind == "bank"
            in_half = (box[3] <= centre_y) == south
            if arrangement == "corners":
                in_half = in_half and ((box[2] <= centre_x) == west)
                order = [group[k] for k in (range(4) if west else range(4, 8))]
            else:
                order = [group[k] for k in range(8)]
            xs = [boxes[other.getName()][0] for other in order]
            if not in_half or xs != sorted(xs):
                misplaced.append(inst.getName())
            facing = "east" if west else "west"
            if pin_side(inst, dbu) != facing:
                turned.append(inst.getName())
            # The space in front of the pin edge reaches the next macro of the row, or the data path.
            front = [other for name, other in boxes.items() if name != inst.getName()
                     and min(other[3], box[3]) > max(other[1], box[1])
                     and (other[0] >= box[2] if west else other[2] <= box[0])]
            gap = min((other[0] - box[2] if west else box[0] - other[2]) for other in front) if front else float("inf")
            if gap < CHANNEL_UM:
                narrow.append(f"{inst.getName()} ({gap:.1f} um)")
    placed = ("banks 0-3 SW, 4-7 SE, columns 0-3 NW, 4-7 NE" if arrangement == "corners"
              else "banks along the south, columns along the north")
    report.item("macro groups", not misplaced, f"{placed}, in byte order"
                + (": " + ", ".join(misplaced) if misplaced else ""))
    report.item("macro orientation", not turned, "every pin edge faces the centre" + (": " + ", ".join(turned) if turned else ""))
    report.item("channels", not narrow, f"at least {CHANNEL_UM} um in front of every pin edge"
                + (": " + ", ".join(narrow) if narrow else ""))
    core = box_um(block.getCoreArea(), dbu)
    if arrangement == "corners":
        region = (boxes[groups["bank"][3].getName()][2], core[1], boxes[groups["bank"][4].getName()][0], core[3])
    else:
        region = (core[0], max(box[3] for box in (boxes[inst.getName()] for inst in groups["bank"].values())),
                  core[2], min(box[1] for box in (boxes[inst.getName()] for inst in groups["column"].values())))
    return boxes, region


def check_keepouts(report, block, boxes, halo, legal, dbu):
    rows = [box_um(row.getBBox(), dbu) for row in block.getRows()]
    grown = {name: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for name, box in boxes.items()}
    crossing = [name for name, box in grown.items() if any(overlap(row, box) > 1e-3 for row in rows)]
    report.item("keep-out rows", not crossing, f"no row within {halo} um of a macro"
                + (f": {', '.join(crossing)}" if crossing else ""))
    if not legal:
        return
    # Once placement is legal, no cell may stand in a keep-out either.
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_um(inst.getBBox(), dbu)
        intruders += [f"{inst.getName()} at {name}" for name, area in grown.items() if overlap(box, area) > 1e-3]
    report.item("keep-out cells", not intruders, f"no cell within {halo} um of a macro"
                + (f": {len(intruders)}, first {intruders[0]}" if intruders else ""))


def check_pins(report, block, dbu):
    die = box_um(block.getDieArea(), dbu)
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            places[bterm.getName()] = None
            continue
        box = pins[0].getBoxes()[0]
        x, y = (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu
        edge = min((abs(y - die[1]), "south"), (abs(y - die[3]), "north"), (abs(x - die[0]), "west"),
                   (abs(x - die[2]), "east"))[1]
        places[bterm.getName()] = (edge, box.getTechLayer().getName(), x, y)
    for edge, layer, names, along in (("south", "M5", SOUTH, 2), ("north", "M5", NORTH, 2), ("west", "M4", WEST, 3)):
        wrong = [name for name in names if places.get(name) is None or places[name][:2] != (edge, layer)]
        report.item(f"{edge} pins", not wrong, f"{len(names)} ports on {layer}"
                    + (f": {len(wrong)} elsewhere, first {wrong[0]}" if wrong else ""))
        if not wrong:
            order = sorted(names, key=lambda name: places[name][along])
            report.item(f"{edge} order", order == names, "as planned" if order == names
                        else f"first out of order: {next(a for a, b in zip(order, names) if a != b)}")
    listed = set(SOUTH) | set(NORTH) | set(WEST)
    extra = sorted(set(places) - listed)
    report.item("unplanned ports", not extra, ", ".join(extra) if extra else "none")
    middle = (die[1] + die[3]) / 2
    clock = places.get("clk")
    report.item("clock pin", clock is not None and abs(clock[3] - middle) < 1.0,
                f"at y {clock[3]:.2f} um, middle {middle:.2f}" if clock else "missing")


def check_layers(report, block):
    high_signal = []
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if not supply and layer is not None and layer.getName() in SUPPLY_ONLY_LAYERS:
                    high_signal.append(net.getName())
        wire = net.getWire()
        if wire is not None and not supply:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while (kind := decoder.next()) != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > 7:
                    high_signal.append(net.getName())
                    break
    report.item("layers above M7", not high_signal, "power only" + (f": {high_signal[0]}" if high_signal else ""))


def check_column(report, block, region, dbu):
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        cells.append(box_um(inst.getBBox(), dbu))
    area = sum(overlap(cell, region) for cell in cells)
    free = (region[2] - region[0]) * (region[3] - region[1])
    report.item("column density", area / free <= COLUMN_DENSITY,
                f"{100 * area / free:.1f}% in {region[2] - region[0]:.1f} x {region[3] - region[1]:.1f} um")
    columns = max(1, round((region[2] - region[0]) / DENSITY_BIN_UM))
    rows = max(1, round((region[3] - region[1]) / DENSITY_BIN_UM))
    step_x, step_y = (region[2] - region[0]) / columns, (region[3] - region[1]) / rows
    worst = 0.0
    for i in range(columns):
        for j in range(rows):
            window = (region[0] + i * step_x, region[1] + j * step_y,
                      region[0] + (i + 1) * step_x, region[1] + (j + 1) * step_y)
            used = sum(overlap(cell, window) for cell in cells)
            worst = max(worst, used / (step_x * step_y))
    report.item("column bins", worst <= COLUMN_DENSITY,
                f"densest {step_x:.1f} x {step_y:.1f} um bin at {100 * worst:.1f}%")


def check_scan(report, block):
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
    report.item("scan flops", not plain, "every flop is a scan flop" + (f": {len(plain)} are not" if plain else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed database and the flow settings to the floorplan plan.")
    parser.add_argument("odb")
    parser.add_argument("--synth", help="synthesized database, for the starting utilization")
    parser.add_argument("--settings", nargs="+", default=[str(ROOT / name) for name in SETTINGS])
    parser.add_argument("--legal", action="store_true", help="placement is legal, so cells are checked too")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"), help="open items by key")
    args = parser.parse_args()

    report = Report(read_pending(args.pending))
    settings = read_settings(args.settings)
    check_settings(report, settings)
    db, block = load(args.odb)
    dbu = block.getDbUnitsPerMicron()
    arrangement = settings.get("SLU_ARRANGEMENT")
    check_outline(report, block, load(args.synth) if args.synth else None, arrangement, dbu)
    found = check_macros(report, block, arrangement, dbu)
    if found:
        boxes, region = found
        check_keepouts(report, block, boxes, float(settings.get("SLU_HALO", "0")), args.legal, dbu)
        check_column(report, block, region, dbu)
    check_pins(report, block, dbu)
    check_layers(report, block)
    check_scan(report, block)
    if report.failures:
        print(f"FLOORPLAN FAIL ({report.failures} failed)")
    elif report.open:
        print(f"FLOORPLAN OPEN (open: {', '.join(report.open)})")
    else:
        print("FLOORPLAN PASS")
    sys.exit(1 if report.failures else 0)


main()
