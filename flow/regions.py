# nextpnr pre-place script: each TMR copy goes to its own strip of its unit's box.
exec(open("flow/floorplan.py").read())

made = set()
count = 0
for name, cell in ctx.cells:
    unit = unit_of(name)
    letter = copy_of(name)
    if unit is None or letter is None:
        continue
    region = f"{unit}_{letter}"
    if region not in made:
        x0, y0, x1, y1 = copy_box(unit, letter)
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
        made.add(region)
    ctx.constrainCellToRegion(name, region)
    count += 1

print(f"regions: {count} cells constrained to {len(made)} copy regions")
