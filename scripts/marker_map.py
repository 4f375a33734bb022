# Run: openroad -python -exit scripts/marker_map.py ODB DRC_REPORT OUT_PNG
# Maps the detailed router's markers (its -output_drc report of one round) in 5 um bins over the die, and sets
# them beside the placement density of the same bins, to show whether the markers follow the cell density.
import re
import sys
from collections import Counter

import odb
from png_map import colour, write_png

BIN_UM = 5.0
SCALE = 8

odb_path, report_path, out_png = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
columns = int(die.xMax() / dbu / BIN_UM) + 1
rows = int(die.yMax() / dbu / BIN_UM) + 1

# PLACEMENT DENSITY
area = [[0.0] * columns for _ in range(rows)]
macros = []
for inst in block.getInsts():
    box = inst.getBBox()
    x0, y0, x1, y1 = (value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if inst.getMaster().isBlock():
        macros.append((x0, y0, x1, y1))
        continue
    if inst.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    column = min(columns - 1, int((x0 + x1) / 2 / BIN_UM))
    row = min(rows - 1, int((y0 + y1) / 2 / BIN_UM))
    area[row][column] += (x1 - x0) * (y1 - y0)
density = [[value / (BIN_UM * BIN_UM) for value in line] for line in area]

# MARKERS
# Every "violation type" line must be followed by its bbox line; any other shape of report stops the script.
markers = [[0] * columns for _ in range(rows)]
kinds = Counter()
layers = Counter()
kind = None
count = 0
bbox = re.compile(r"\s*bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")
with open(report_path) as handle:
    for number, line in enumerate(handle, 1):
        if line.startswith("violation type:"):
            if kind is not None:
                raise SystemExit(f"{report_path}:{number}: a violation without its bbox line")
            kind = line.split(":", 1)[1].strip()
            continue
        match = bbox.match(line)
        if match:
            if kind is None:
                raise SystemExit(f"{report_path}:{number}: a bbox line without its violation")
            x = (float(match.group(1)) + float(match.group(3))) / 2
            y = (float(match.group(2)) + float(match.group(4))) / 2
            markers[min(rows - 1, max(0, int(y / BIN_UM)))][min(columns - 1, max(0, int(x / BIN_UM)))] += 1
            kinds[kind] += 1
            layers[match.group(5)] += 1
            kind = None
            count += 1
            continue
        if line.strip().startswith(("srcs:", "congestion information:", "comment:")) or not line.strip():
            continue
        raise SystemExit(f"{report_path}:{number}: line not understood: {line.rstrip()}")
if kind is not None:
    raise SystemExit(f"{report_path}: the last violation has no bbox line")
if count == 0:
    raise SystemExit(f"no markers read from {report_path}")

peak = max(max(line) for line in markers)
pixels_width = columns * SCALE
pixels_height = rows * SCALE
pixels = [0] * (pixels_width * pixels_height * 3)
for row in range(rows):
    for column in range(columns):
        # a quarter of the peak saturates, so the spread of the markers shows
        red, green, blue = colour(markers[row][column] / (peak / 4))
        for dy in range(SCALE):
            for dx in range(SCALE):
                y = pixels_height - 1 - (row * SCALE + dy)
                index = (y * pixels_width + column * SCALE + dx) * 3
                pixels[index:index + 3] = [red, green, blue]
for (x0, y0, x1, y1) in macros:
    for x in range(int(x0 * SCALE / BIN_UM), min(pixels_width, int(x1 * SCALE / BIN_UM))):
        for y in (int(y0 * SCALE / BIN_UM), min(pixels_height - 1, int(y1 * SCALE / BIN_UM))):
            index = ((pixels_height - 1 - y) * pixels_width + x) * 3
            pixels[index:index + 3] = [0, 0, 255]
    for y in range(int(y0 * SCALE / BIN_UM), min(pixels_height, int(y1 * SCALE / BIN_UM))):
        for x in (int(x0 * SCALE / BIN_UM), min(pixels_width - 1, int(x1 * SCALE / BIN_UM))):
            index = ((pixels_height - 1 - y) * pixels_width + x) * 3
            pixels[index:index + 3] = [0, 0, 255]
write_png(out_png, pixels, pixels_width, pixels_height)

print(f"markers: {count} in {columns} x {rows} bins of {BIN_UM} um, peak {peak} per bin")
print("by type: " + ", ".join(f"{name} {value}" for name, value in kinds.most_common()))
print("by layer: " + ", ".join(f"{name} {value}" for name, value in sorted(layers.items())))

# MARKERS AGAINST DENSITY
# Bins with cells, grouped by their placement density in steps of 0.1.
groups = {}
for row in range(rows):
    for column in range(columns):
        if density[row][column] <= 0:
            continue
        step = min(9, int(density[row][column] * 10))
        bins, total = groups.get(step, (0, 0))
        groups[step] = (bins + 1, total + markers[row][column])
print("density   bins  markers  per bin")
for step in sorted(groups):
    bins, total = groups[step]
    print(f"{step / 10:.1f}-{(step + 1) / 10:.1f}  {bins:5d}  {total:7d}  {total / bins:7.1f}")
