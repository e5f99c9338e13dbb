# nextpnr pre-place script: each TMR copy goes to its own strip of its unit's box.
exec(open("flow/floorplan.py").read())

# A strip filled past this fraction leaves the placer no room to spread the copy, so the run stops here
# instead of failing slowly in placement.
MAX_FILL = 0.85

# CAPACITY
logic_sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_COMB":
        loc = ctx.getBelLocation(bel)
        logic_sites[(loc.x, loc.y)] = logic_sites.get((loc.x, loc.y), 0) + 1

# REGIONS
# A flip-flop fed by the LUT beside it is packed with that LUT into one placement cluster, and the
# placer cannot legalise a cluster whose members are held to different places. Such a LUT outside
# the copies (a voter feeding the copy's own register) therefore joins its flip-flop's region.
assigned = {}
for name, cell in ctx.cells:
    region = region_of(name)
    if region is not None:
        assigned[name] = region

paired = 0
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    for port, info in cell.ports:
        if port != "DI" or info.net is None or info.net.driver.cell is None:
            continue
        lut = info.net.driver.cell.name
        if info.net.driver.cell.type != "TRELLIS_COMB":
            continue
        mine, theirs = assigned.get(name), assigned.get(lut)
        if mine is not None and theirs is not None and mine != theirs:
            raise RuntimeError(f"regions: {lut} and {name} are packed together but belong to {theirs} and {mine}")
        if mine is None and theirs is not None:
            assigned[name] = theirs
            paired += 1
        elif theirs is None and mine is not None:
            assigned[lut] = mine
            paired += 1

made = set()
demand = {}
for name, cell in ctx.cells:
    if name not in assigned:
        continue
    unit, letter = assigned[name]
    region = f"{unit}_{letter}"
    if region not in made:
        x0, y0, x1, y1 = copy_box(unit, letter)
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
        made.add(region)
    ctx.constrainCellToRegion(name, region)
    if cell.type in ("TRELLIS_COMB", "TRELLIS_FF"):
        counts = demand.setdefault(region, {"TRELLIS_COMB": 0, "TRELLIS_FF": 0})
        counts[cell.type] += 1

# STAGING RINGS
rings = {}
for name, cell in ctx.cells:
    box = ring_box(name) if cell.type == "DP16KD" else None
    if box is None:
        continue
    region, x0, y0, x1, y1 = box
    if region not in rings:
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
        rings[region] = 0
    ctx.constrainCellToRegion(name, region)
    rings[region] += 1
for region in sorted(rings):
    print(f"regions: {region} holds {rings[region]} ring RAMs")
if not rings:
    raise RuntimeError("regions: no staging ring RAMs found in the netlist")

# FILL CHECK
full = []
print(f"regions: {'region':10s} {'comb':>6s} {'ff':>6s} {'sites':>6s}  fill")
for region in sorted(made):
    unit, letter = region.rsplit("_", 1)
    x0, y0, x1, y1 = copy_box(unit, letter)
    sites = sum(n for (x, y), n in logic_sites.items() if x0 <= x <= x1 and y0 <= y <= y1)
    counts = demand.get(region, {"TRELLIS_COMB": 0, "TRELLIS_FF": 0})
    fill = max(counts.values()) / sites if sites else float("inf")
    print(f"regions: {region:10s} {counts['TRELLIS_COMB']:6d} {counts['TRELLIS_FF']:6d} {sites:6d}  {fill:.0%}")
    if fill > MAX_FILL:
        full.append(f"{region} {fill:.0%}")

print(f"regions: {sum(sum(c.values()) for c in demand.values())} cells in {len(made)} copy regions, "
      f"{paired} of them packed beside a copy cell")
if not made:
    raise RuntimeError("regions: no TMR copy cells found in the netlist")
if full:
    raise RuntimeError("regions: copy regions over " + f"{MAX_FILL:.0%}" + " full: " + ", ".join(full))
