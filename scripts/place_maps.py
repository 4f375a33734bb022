# Run: openroad -python -exit scripts/place_maps.py ODB CONGESTION_RPT OUT_DIR
import re
import sys

import odb
from bin_map import density_grid, render

BIN_UM = 5.0


odb_path, congestion_path, out_dir = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()

# PLACEMENT DENSITY
density, columns, rows, macros = density_grid(block, BIN_UM)
render(f"{out_dir}/placement_density.png", density, columns, rows, macros, 1.0, BIN_UM)
print(f"placement density: {columns} x {rows} bins of {BIN_UM} um, peak {max(max(line) for line in density):.2f}")

# GLOBAL-ROUTE OVERFLOW
overflow = [[0.0] * columns for _ in range(rows)]
pattern = re.compile(r"overflow:(\d+).*?\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
text = open(congestion_path).read()
count = 0
for match in pattern.finditer(text):
    value = int(match.group(1))
    x = (float(match.group(2)) + float(match.group(4))) / 2
    y = (float(match.group(3)) + float(match.group(5))) / 2
    overflow[min(rows - 1, int(y / BIN_UM))][min(columns - 1, int(x / BIN_UM))] += value
    count += 1
if count == 0:
    raise SystemExit(f"no overflow entries read from {congestion_path}")
peak = max(max(line) for line in overflow)
# a quarter of the peak saturates, so the spread of the overflow shows
render(f"{out_dir}/congestion.png", overflow, columns, rows, macros, peak / 4, BIN_UM)
print(f"global-route overflow: {count} entries, peak {peak:.0f} per bin")
