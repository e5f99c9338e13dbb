#!/usr/bin/env python3
"""Per unit and copy: cell count and bounding box from the routed JSON or a placement list; fails on a cell outside its region or on overlap."""

import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))
from floorplan import UNITS, copy_box, region_of  # noqa: E402


def placed_cells(path):
    # Cell name to bel, from nextpnr's routed JSON or from the placement list of flow/paths.py.
    if path.endswith(".tsv"):
        return dict(line.rstrip("\n").split("\t", 1) for line in open(path) if "\t" in line)
    netlist = json.load(open(path))
    top = next(m for m in netlist["modules"].values() if m.get("attributes", {}).get("top"))
    return {name: cell.get("attributes", {}).get("NEXTPNR_BEL", "") for name, cell in top["cells"].items()}


def main():
    cells = placed_cells(sys.argv[1])
    boxes = defaultdict(lambda: [999, 999, -1, -1, 0])
    outside = []
    for name, bel in cells.items():
        region = region_of(name)
        if region is None:
            continue
        unit, letter = region
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            outside.append(f"{name}: not placed")
            continue
        x, y = int(match.group(1)), int(match.group(2))
        box = boxes[(unit, letter)]
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x), max(box[3], y)
        box[4] += 1
        x0, y0, x1, y1 = copy_box(unit, letter)
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            outside.append(f"{name}: at X{x}/Y{y}, outside {unit} copy {letter}")

    failures = list(outside)
    print(f"{'unit':8s} {'copy':4s} {'cells':>6s}  bounding box")
    for (unit, letter), (x0, y0, x1, y1, cells) in sorted(boxes.items()):
        print(f"{unit:8s} {letter:4s} {cells:6d}  X{x0}-{x1} Y{y0}-{y1}")
    for unit in UNITS:
        for first in "abc":
            for second in "abc":
                if first >= second or (unit, first) not in boxes or (unit, second) not in boxes:
                    continue
                a, b = boxes[(unit, first)], boxes[(unit, second)]
                if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                    failures.append(f"{unit}: copies {first} and {second} overlap")
        present = [letter for letter in "abc" if (unit, letter) in boxes]
        if present and len(present) != 3:
            failures.append(f"{unit}: only copies {present} placed")
    if not boxes:
        failures.append("no TMR copy cells found")
    for failure in failures[:40]:
        print("FAIL:", failure)
    print("placement: " + ("every copy inside its own region" if not failures else f"{len(failures)} violations"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
