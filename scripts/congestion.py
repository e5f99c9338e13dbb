#!/usr/bin/env python3
"""Where router2's overuse lies: per copy region and unit box, per wire type, and as a coarse map.

Reads the heat maps that `HEATMAP=1 scripts/pnr_seeds.sh` writes for each router iteration
(congestion by coordinate and by wire type, one line per column x in the coordinate map).
"""

import argparse
import collections
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from floorplan import UNITS, copy_box  # noqa: E402

BLOCK = 6


def read_grid(path):
    grid = {}
    with open(path) as handle:
        for x, row in enumerate(csv.reader(handle)):
            for y, value in enumerate(row):
                if value.strip():
                    grid[(x, y)] = int(value)
    if not grid:
        raise SystemExit(f"FAIL congestion: no values in {path}")
    return grid


def place_of(x, y):
    for unit, (x0, y0, x1, y1, _) in UNITS.items():
        for letter in "abc":
            a, b, c, d = copy_box(unit, letter)
            if a <= x <= c and b <= y <= d:
                return f"{unit}_{letter}"
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"{unit}_gap"
    return "outside boxes"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="a seed's folder of a place-and-route run")
    parser.add_argument("iteration", type=int)
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    coordinate = os.path.join(args.folder, f"heat_congestion_by_coordinate_{args.iteration}.csv")
    wiretype = os.path.join(args.folder, f"heat_congestion_by_wiretype_{args.iteration}.csv")
    for path in (coordinate, wiretype):
        if not os.path.exists(path):
            raise SystemExit(f"FAIL congestion: no heat map {path}")

    # BY PLACE
    grid = read_grid(coordinate)
    total, tiles = collections.Counter(), collections.Counter()
    for (x, y), value in grid.items():
        place = place_of(x, y)
        total[place] += value
        tiles[place] += 1
    print(f"overuse by tile, iteration {args.iteration}: {sum(total.values())} in all")
    print(f"{'place':<14} {'sum':>7} {'per tile':>9}")
    for place in sorted(total, key=lambda p: -total[p] / tiles[p])[:args.top]:
        print(f"{place:<14} {total[place]:7d} {total[place] / tiles[place]:9.1f}")

    # BY WIRE TYPE
    # A column "bound=k" counts the wires that k nets use; every use past the first is overuse.
    rows = list(csv.reader(open(wiretype)))
    bounds = [int(name.split("=")[1]) for name in rows[0][1:] if name.strip()]
    overuse = {}
    for row in rows[1:]:
        counts = [int(value) for value in row[1:] if value.strip()]
        extra = sum(count * (bound - 1) for bound, count in zip(bounds, counts) if bound > 1)
        if extra:
            overuse[row[0]] = extra
    print("overuse by wire type:", ", ".join(f"{name.replace('WIRE_TYPE_', '')} {count}"
                                             for name, count in sorted(overuse.items(), key=lambda item: -item[1])))

    # MAP
    width = max(x for x, _ in grid) + 1
    height = max(y for _, y in grid) + 1
    print(f"map: sum over {BLOCK} x {BLOCK} tiles / 10, row 0 at the top")
    for block_y in range(0, height, BLOCK):
        cells = []
        for block_x in range(0, width, BLOCK):
            value = sum(grid.get((x, y), 0) for x in range(block_x, block_x + BLOCK)
                        for y in range(block_y, block_y + BLOCK))
            cells.append(f"{value // 10:3d}")
        print(f"y{block_y:3d} " + " ".join(cells))


if __name__ == "__main__":
    main()
