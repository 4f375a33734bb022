"""Placement density in square bins and its picture with the macro outlines, shared by the placement and marker maps."""
from png_map import colour, write_png

SCALE = 8


def density_grid(block, bin_um):
    """Cell area over bin area in bins of bin_um, by cell centre; macros are returned as outlines, taps and fill skipped."""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    columns = int(die.xMax() / dbu / bin_um) + 1
    rows = int(die.yMax() / dbu / bin_um) + 1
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
        column = min(columns - 1, int((x0 + x1) / 2 / bin_um))
        row = min(rows - 1, int((y0 + y1) / 2 / bin_um))
        area[row][column] += (x1 - x0) * (y1 - y0)
    density = [[value / (bin_um * bin_um) for value in line] for line in area]
    return density, columns, rows, macros


def render(path, grid, columns, rows, macros, scale_to, bin_um):
    """Writes the grid as a PNG, scale_to saturating, with the macro outlines in blue."""
    width = columns * SCALE
    height = rows * SCALE
    pixels = [0] * (width * height * 3)
    for row in range(rows):
        for column in range(columns):
            red, green, blue = colour(grid[row][column] / scale_to)
            for dy in range(SCALE):
                for dx in range(SCALE):
                    y = height - 1 - (row * SCALE + dy)
                    index = (y * width + column * SCALE + dx) * 3
                    pixels[index:index + 3] = [red, green, blue]
    for (x0, y0, x1, y1) in macros:
        for x in range(int(x0 * SCALE / bin_um), min(width, int(x1 * SCALE / bin_um))):
            for y in (int(y0 * SCALE / bin_um), min(height - 1, int(y1 * SCALE / bin_um))):
                index = ((height - 1 - y) * width + x) * 3
                pixels[index:index + 3] = [0, 0, 255]
        for y in range(int(y0 * SCALE / bin_um), min(height, int(y1 * SCALE / bin_um))):
            for x in (int(x0 * SCALE / bin_um), min(width - 1, int(x1 * SCALE / bin_um))):
                index = ((height - 1 - y) * width + x) * 3
                pixels[index:index + 3] = [0, 0, 255]
    write_png(path, pixels, width, height)
