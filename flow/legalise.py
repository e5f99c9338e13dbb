# nextpnr pre-route script: TMR copy and datapath cells left outside their regions are moved back in,
# then the placement list and path report are written.
# The static placer's final annealing swaps two cells without checking the region of the one it
# displaces, so a cell can end a few tiles outside its strip or box. Each is moved to the nearest legal
# site in its region, onto a free site or in exchange for cells that may stand where it was.
import re

exec(open("flow/floorplan.py").read())

assigned, _ = assign_regions(ctx)

# Chain and RAM cells are placed with their neighbours and cannot move.
FIXED_MODES = ("CCU2", "DPRAM", "RAMW")
SITE = re.compile(r"(X\d+/Y\d+/SLICE[A-D])\.(K|FF)([01])$")


def box_of(name):
    region = assigned.get(name)
    return None if region is None else region_box(region)


def inside(box, loc):
    return within(box, loc.x, loc.y)


def di_driver(flip_flop):
    for port, info in flip_flop.ports:
        if port == "DI" and info.net is not None and info.net.driver.cell is not None:
            return info.net.driver.cell.name
    return None


# A flip-flop fed by the LUT beside it takes its data from that LUT, so such a pair only moves as a
# whole half slice (LUT site Kn with flip-flop site FFn).
def pair_sites(bel):
    match = SITE.match(bel)
    if not match:
        return None
    lut, flip_flop = f"{match.group(1)}.K{match.group(3)}", f"{match.group(1)}.FF{match.group(3)}"
    lut_cell, ff_cell = ctx.getBoundBelCell(lut), ctx.getBoundBelCell(flip_flop)
    if lut_cell is not None and ff_cell is not None and di_driver(ff_cell) == lut_cell.name:
        return [lut, flip_flop]
    return None


def may_move(cell, loc):
    # A cell may go to a location if it is free to move and its region, if any, holds that location.
    if cell is None:
        return True
    if cell.belStrength not in (STRENGTH_WEAK, STRENGTH_STRONG):
        return False
    mode = str(cell.params["MODE"]) if "MODE" in cell.params else ""
    if any(fixed in mode for fixed in FIXED_MODES):
        return False
    own = box_of(cell.name)
    return own is None or inside(own, loc)


def try_swap(source, target):
    moving = [ctx.getBoundBelCell(site) for site in source]
    displaced = [ctx.getBoundBelCell(site) for site in target]
    here, there = ctx.getBelLocation(source[0]), ctx.getBelLocation(target[0])
    if not all(may_move(cell, there) for cell in moving) or not all(may_move(cell, here) for cell in displaced):
        return False
    if len(target) == 1 and displaced[0] is not None and pair_sites(target[0]) is not None:
        return False
    strengths = {cell.name: cell.belStrength for cell in moving + displaced if cell is not None}

    def place(cells, sites):
        for cell, site in zip(cells, sites):
            if cell is not None:
                ctx.bindBel(site, cell, strengths[cell.name])

    for site in source + target:
        if ctx.getBoundBelCell(site) is not None:
            ctx.unbindBel(site)
    place(moving, target)
    place(displaced, source)
    if all(ctx.isBelLocationValid(site, False) for site in source + target):
        return True

    for site in source + target:
        if ctx.getBoundBelCell(site) is not None:
            ctx.unbindBel(site)
    place(moving, source)
    place(displaced, target)
    return False


# SITES PER BOX
boxes = set()
for name, cell in ctx.cells:
    box = box_of(name)
    if box is not None:
        boxes.add(box)
sites = {}
for bel in ctx.getBels():
    match = SITE.match(bel)
    if not match:
        continue
    loc = ctx.getBelLocation(bel)
    for box in boxes:
        if inside(box, loc):
            sites.setdefault((box, match.group(2)), []).append((loc.x, loc.y, bel))

# MOVES
outside = []
for name, cell in ctx.cells:
    box = box_of(name)
    if box is not None and cell.bel and not inside(box, ctx.getBelLocation(cell.bel)):
        outside.append(name)

stuck = []
for name in outside:
    cell = ctx.cells[name]
    box = box_of(name)
    if inside(box, ctx.getBelLocation(cell.bel)):
        continue  # moved in with its pair
    match = SITE.match(cell.bel)
    if match is None:
        stuck.append(name)
        continue
    source = pair_sites(cell.bel) or [cell.bel]
    loc = ctx.getBelLocation(cell.bel)
    kind = "K" if len(source) == 2 else match.group(2)
    ranked = sorted(sites.get((box, kind), []), key=lambda site: abs(site[0] - loc.x) + abs(site[1] - loc.y))
    moved = False
    for x, y, bel in ranked:
        target = [bel, bel.replace(".K", ".FF")] if len(source) == 2 else [bel]
        if try_swap(source, target):
            moved = True
            break
    if not moved:
        stuck.append(name)

print(f"legalise: {len(outside)} cells outside their regions, {len(outside) - len(stuck)} moved in, "
      f"{len(stuck)} left")
for name in stuck[:20]:
    print(f"legalise: left outside: {name} at {ctx.cells[name].bel}")

exec(open("flow/paths.py").read())
