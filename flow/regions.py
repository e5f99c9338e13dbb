# nextpnr pre-place script: each TMR copy goes to its own strip of its unit's box, the datapath of the
# units listed in the floorplan to the whole box, and each eMMC capture register beside its pad.
import os

exec(open("flow/floorplan.py").read())

# A strip filled past this fraction leaves the placer no room to spread the copy, so the run stops here
# instead of failing slowly in placement. A box counts its copies and its datapath together.
MAX_FILL = 0.85

# CAPACITY
logic_sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_COMB":
        loc = ctx.getBelLocation(bel)
        logic_sites[(loc.x, loc.y)] = logic_sites.get((loc.x, loc.y), 0) + 1


def sites_in(box):
    return sum(n for (x, y), n in logic_sites.items() if within(box, x, y))


# REGIONS
assigned, paired = assign_regions(ctx)


def region_name(key):
    unit, letter = key
    return f"{unit}_{letter}" if letter else f"{unit}_datapath"


made = set()
demand = {}
for name, cell in ctx.cells:
    if name not in assigned:
        continue
    region = region_name(assigned[name])
    if region not in made:
        ctx.createRectangularRegion(region, *region_box(assigned[name]))
        made.add(region)
    ctx.constrainCellToRegion(name, region)
    if cell.type in ("TRELLIS_COMB", "TRELLIS_FF"):
        counts = demand.setdefault(assigned[name], {"TRELLIS_COMB": 0, "TRELLIS_FF": 0})
        counts[cell.type] += 1

# STAGING RINGS AND RETURN RAMS
rams = {}
for name, cell in ctx.cells:
    box = ram_box(name) if cell.type == "DP16KD" else None
    if box is None:
        continue
    region, x0, y0, x1, y1 = box
    if region not in rams:
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
        rams[region] = 0
    ctx.constrainCellToRegion(name, region)
    rams[region] += 1
for region in sorted(rams):
    print(f"regions: {region} holds {rams[region]} RAMs")
if not any(region.startswith("ring_") for region in rams):
    raise RuntimeError("regions: no staging ring RAMs found in the netlist")
if not any(region.startswith("return_") for region in rams):
    raise RuntimeError("regions: no return RAMs found in the netlist")

# FILL CHECK
# A copy region holds its own cells. A datapath box also holds the copies drawn inside it, each counted
# by the share of its sites that lies in the box.
full = []
print(f"regions: {'region':16s} {'comb':>6s} {'ff':>6s} {'sites':>6s}  fill")
for key in sorted(demand, key=lambda key: (key[0], key[1] or "")):
    box = region_box(key)
    counts = dict(demand[key])
    if key[1] is None:
        for other, other_counts in demand.items():
            if other[1] is None:
                continue
            other_box = region_box(other)
            inside = sum(n for (x, y), n in logic_sites.items() if within(other_box, x, y) and within(box, x, y))
            share = inside / sites_in(other_box)
            for kind, count in other_counts.items():
                counts[kind] += round(count * share)
    sites = sites_in(box)
    fill = max(counts.values()) / sites if sites else float("inf")
    region = region_name(key)
    print(f"regions: {region:16s} {counts['TRELLIS_COMB']:6d} {counts['TRELLIS_FF']:6d} {sites:6d}  {fill:.0%}")
    if fill > MAX_FILL:
        full.append(f"{region} {fill:.0%}")

copies = sum(sum(c.values()) for key, c in demand.items() if key[1] is not None)
datapath = sum(sum(c.values()) for key, c in demand.items() if key[1] is None)
print(f"regions: {copies} cells in {sum(1 for key in demand if key[1])} copy regions and {datapath} datapath cells "
      f"in {sum(1 for key in demand if not key[1])} boxes, {paired} pairs given one region")
if not copies:
    raise RuntimeError("regions: no TMR copy cells found in the netlist")

# CAPTURE REGISTERS
# The heap placer binds every cell with a BEL attribute itself and fails on one already bound, while the
# static placer only keeps cells that are bound, so the binding depends on the placer.
captures = capture_sites(ctx)
for name, site in captures.items():
    ctx.cells[name].setAttr("BEL", site)
    if os.environ.get("PNR_PLACER", "static") != "heap":
        ctx.bindBel(site, ctx.cells[name], STRENGTH_USER)
print(f"regions: {len(captures)} eMMC capture registers fixed beside their pads in "
      f"{len({site.rsplit('/', 1)[0] for site in captures.values()})} tiles")
if not captures:
    raise RuntimeError("regions: no eMMC capture registers found in the netlist")
if full:
    raise RuntimeError("regions: regions over " + f"{MAX_FILL:.0%}" + " full: " + ", ".join(full))
