#!/usr/bin/env python3
# =============================================================================
# eco_density.py    Local placement density at the ECO sites
# =============================================================================

import argparse
import fnmatch
import os
import subprocess
import sys

try:
    import numpy
    import odb
except ImportError:
    odb = None

# -----------------------------------------------------------------------------
# Measure
# -----------------------------------------------------------------------------

LIMIT = 0.60
WINDOW = 50.0
STEP = 2.0
REACH = 50.0
MIN_ROW_SHARE = 0.5
WORST_COUNT = 5

# Each region is found from the registers of the unit that the ECO changes
SITES = [
    ("scheduler", "u_peel_sched.u_select.*"),
    ("registers", "u_reg_ahb.*"),
]

KINDS = ["flops", "logic", "buffers", "delay cells", "tie cells", "antenna diodes", "clock gates"]


def kind_of(master):
    name = master.getName()
    if master.getType() == "CORE_ANTENNACELL":
        return "antenna diodes"
    if master.findMTerm("GCLK") is not None:
        return "clock gates"
    if master.findMTerm("CLK") is not None:
        return "flops"
    if name.startswith("sg13g2_tie"):
        return "tie cells"
    if name.startswith("sg13g2_dlygate"):
        return "delay cells"
    if name.startswith("sg13g2_buf_") or name.startswith("sg13g2_inv_"):
        return "buffers"
    return "logic"


# -----------------------------------------------------------------------------
# Area on a grid of tiles, one step wide
# -----------------------------------------------------------------------------

class Grid:
    def __init__(self, origin_x, origin_y, columns, rows, tile):
        self.origin_x = origin_x
        self.origin_y = origin_y
        self.columns = columns
        self.rows = rows
        self.tile = tile

    def spans(self, low, high, origin, count):
        first = max(0, (low - origin) // self.tile)
        last = min(count - 1, (high - 1 - origin) // self.tile)
        spans = []
        for index in range(first, last + 1):
            start = origin + index * self.tile
            overlap = min(high, start + self.tile) - max(low, start)
            if overlap > 0:
                spans.append((index, overlap))
        return spans

    def add(self, area, box):
        # Exact overlap of the box with every tile it touches
        for column, width in self.spans(box[0], box[2], self.origin_x, self.columns):
            for row, height in self.spans(box[1], box[3], self.origin_y, self.rows):
                area[row, column] += width * height


def window_sums(area, size):
    total = numpy.zeros((area.shape[0] + 1, area.shape[1] + 1))
    total[1:, 1:] = area.cumsum(axis=0).cumsum(axis=1)
    return total[size:, size:] - total[:-size, size:] - total[size:, :-size] + total[:-size, :-size]


# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

def site_box(block, pattern, reach):
    core = block.getCoreArea()
    boxes = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.findMTerm("CLK") is None or master.findMTerm("GCLK") is not None:
            continue
        if fnmatch.fnmatchcase(inst.getName(), pattern):
            box = inst.getBBox()
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not boxes:
        return None, 0
    return (max(core.xMin(), min(box[0] for box in boxes) - reach), max(core.yMin(), min(box[1] for box in boxes) - reach),
            min(core.xMax(), max(box[2] for box in boxes) + reach), min(core.yMax(), max(box[3] for box in boxes) + reach)), len(boxes)


def worst_windows(density, valid, count, span):
    # Densest windows that do not overlap one another
    order = numpy.argsort(numpy.where(valid, density, -1.0), axis=None)[::-1]
    chosen = []
    for flat in order:
        row, column = numpy.unravel_index(flat, density.shape)
        if not valid[row, column]:
            break
        if all(abs(row - other[0]) >= span or abs(column - other[1]) >= span for other in chosen):
            chosen.append((row, column))
            if len(chosen) == count:
                break
    return chosen


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Local placement density at the ECO sites")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    if odb is None:
        command = ["openroad", "-no_init", "-no_splash", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        sys.exit(subprocess.run(command).returncode)

    if not os.path.isfile(args.odb):
        print(f"eco_density: no database {args.odb}")
        print("eco_density: FAIL")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()

    tile = round(STEP * dbu)
    size = round(WINDOW / STEP)
    grid = Grid(core.xMin(), core.yMin(), -(-core.dx() // tile), -(-core.dy() // tile), tile)
    print(f"Window {WINDOW:.0f} um at a step of {STEP:.0f} um from the core origin, "
          f"rows at least {MIN_ROW_SHARE:.0%} of a window, limit {args.limit:.2f}")

    # Rows less hard placement blockages. A blockage that touches a row
    # blocks its full height, since no cell fits beside it.
    hard = []
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if blockage.getMaxDensity() == 0.0 and not blockage.isSoft():
            hard.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    row_area = numpy.zeros((grid.rows, grid.columns))
    for row in block.getRows():
        box = row.getBBox()
        blocked = sorted((max(left, box.xMin()), min(right, box.xMax())) for left, bottom, right, top in hard
                         if bottom < box.yMax() and top > box.yMin() and left < box.xMax() and right > box.xMin())
        start = box.xMin()
        for left, right in blocked + [(box.xMax(), box.xMax())]:
            if left > start:
                grid.add(row_area, (start, box.yMin(), left, box.yMax()))
            start = max(start, right)

    # Standard cells but fillers, by kind
    cell_area = {kind: numpy.zeros((grid.rows, grid.columns)) for kind in KINDS}
    fillers = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if master.getType() == "CORE_SPACER":
            fillers += 1
            continue
        if not inst.isPlaced():
            print(f"eco_density: cell {inst.getName()} is not placed")
            print("eco_density: FAIL")
            return 1
        box = inst.getBBox()
        grid.add(cell_area[kind_of(master)], (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    print(f"Cells: {sum(1 for _ in block.getInsts())} instances, {fillers} fillers left out")

    rows_in_window = window_sums(row_area, size)
    cells_by_kind = {kind: window_sums(area, size) for kind, area in cell_area.items()}
    cells_in_window = sum(cells_by_kind.values())
    valid_rows = rows_in_window >= MIN_ROW_SHARE * (WINDOW * dbu) ** 2
    density = numpy.divide(cells_in_window, rows_in_window, out=numpy.zeros_like(cells_in_window), where=valid_rows)
    low_x = core.xMin() + numpy.arange(density.shape[1]) * tile
    low_y = core.yMin() + numpy.arange(density.shape[0]) * tile
    half = WINDOW * dbu / 2

    failed = False
    for name, pattern in SITES:
        box, registers = site_box(block, pattern, REACH * dbu)
        if box is None:
            print(f"{name:<10} site {pattern}: no register found")
            failed = True
            continue

        # Windows whose centre lies in the site's box
        inside_x = (low_x + half >= box[0]) & (low_x + half <= box[2])
        inside_y = (low_y + half >= box[1]) & (low_y + half <= box[3])
        valid = valid_rows & numpy.outer(inside_y, inside_x)
        windows = int(valid.sum())
        if windows == 0:
            print(f"{name:<10} site {pattern}: no window with rows")
            failed = True
            continue
        values = density[valid]
        worst = worst_windows(density, valid, WORST_COUNT, size)
        highest = density[worst[0]]
        state = "pass" if highest <= args.limit else "FAIL"
        failed = failed or state != "pass"
        print(f"{name:<10} site {pattern} ({registers} registers), box ({box[0] / dbu:.1f}, {box[1] / dbu:.1f}) to "
              f"({box[2] / dbu:.1f}, {box[3] / dbu:.1f}) um: {windows} windows, mean {values.mean():.3f}, "
              f"95th percentile {numpy.percentile(values, 95):.3f}, highest {highest:.3f}, "
              f"{int((values > args.limit).sum())} over {args.limit:.2f}  {state}")
        for row, column in worst:
            x = low_x[column] / dbu
            y = low_y[row] / dbu
            shares = ", ".join(f"{kind} {cells_by_kind[kind][row, column] / cells_in_window[row, column]:.0%}"
                               for kind in KINDS if cells_by_kind[kind][row, column] > 0)
            print(f"    {density[row, column]:.3f} at ({x:.0f}, {y:.0f}) to ({x + WINDOW:.0f}, {y + WINDOW:.0f}), "
                  f"rows {rows_in_window[row, column] / dbu ** 2:.0f} um2: {shares}")

    print(f"eco_density: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
