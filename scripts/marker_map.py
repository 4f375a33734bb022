# Run: openroad -python -exit scripts/marker_map.py ODB DRC_REPORT OUT_PNG
# Maps the detailed router's markers (its -output_drc report of one round) in 5 um bins over the die, and sets
# them beside the placement density of the same bins, to show whether the markers follow the cell density.
import re
import sys
from collections import Counter

import odb
from bin_map import density_grid, render

BIN_UM = 5.0

odb_path, report_path, out_png = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()

# PLACEMENT DENSITY
density, columns, rows, macros = density_grid(block, BIN_UM)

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
# a quarter of the peak saturates, so the spread of the markers shows
render(out_png, markers, columns, rows, macros, peak / 4, BIN_UM)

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
