# Unit boxes on the 126 x 95 tile grid (x0, y0, x1, y1, inclusive) and the split into copy regions.
# Logic tiles are columns 2 to 124 and rows 2 to 93, less the EBR and DSP rows 10, 22, 34, 46, 58, 70 and 82.
import re

SPECIAL_ROWS = (10, 22, 34, 46, 58, 70, 82)

# Boxes follow the pins: SDRAM along the top edge, the links at the left and right edges where their
# pairs are (rows 26 to 44), the cache manager and the stripe engine in the middle, and six eMMC
# channels in the lower corners beside their pins. The lower half could not route with all ten
# channels and the stripe engine in it, so channels 0 and 5 sit in the middle band under the cache
# manager, and channels 1 and 6 in the top corners, with the register block beside the SDRAM box.
# The static placer's strict legalisation did not end on most seeds with a copy region over 80% full
# (runs 17, 20 and 21), so no region is filled past about 75%. The heap placer found no legal site
# for a flip-flop of link B's copy c, the strip beside the link's pads, where the link's datapath of
# other clocks crowds the slices (run 23), so the link boxes are back to 20 columns. The stripe engine's
# strips are 15 columns wide and the cache manager's bands 5 rows deep, for which channels 0 and 5 moved
# down into the free columns above the stripe engine's box.
# The event merge, the reset controller and the lost-device record are small and take the free columns
# between the cache manager's box and the channels below it: the event merge and the lost-device record
# on the right, the reset controller on the left.
# A box is split into three strips side by side ("v") or three bands stacked ("h"), whichever gives
# the copies the wider border to vote across, unless that leaves a copy region too full.
UNITS = {
    "regs":   (79, 2, 98, 21, "v"),
    "sdram":  (33, 2, 78, 21, "h"),
    "link_a": (2, 17, 21, 47, "v"),
    "link_b": (105, 17, 124, 47, "v"),
    "cache":  (22, 23, 104, 40, "h"),
    "stripe": (38, 55, 86, 93, "v"),
    "emmc0":  (37, 41, 62, 54, "v"),
    "emmc1":  (2, 2, 30, 15, "v"),
    "emmc2":  (2, 48, 36, 62, "h"),
    "emmc3":  (2, 63, 36, 77, "h"),
    "emmc4":  (2, 78, 36, 93, "h"),
    "emmc5":  (63, 41, 87, 54, "v"),
    "emmc6":  (99, 2, 124, 16, "v"),
    "emmc7":  (88, 48, 124, 62, "h"),
    "emmc8":  (88, 63, 124, 77, "h"),
    "emmc9":  (88, 78, 124, 93, "h"),
    "events": (97, 41, 104, 47, "v"),
    "reset":  (22, 41, 36, 47, "v"),
    "lost":   (88, 41, 95, 47, "v"),
}

# Copies of one unit are kept this many tile columns or rows apart, and no further.
GAP = 1

# Areas for the datapath of a unit (every cell of the unit outside the copies, block RAMs aside). Every
# unit's datapath held to its own box did not route (run 13), and the register block's datapath held
# beside its box pushed the cache manager's datapath down into the stripe engine's box (run 15). The
# cache manager's datapath held above the stripe engine's box (run 18) stalled the static placer's strict
# legalisation on one seed of four in runs 18 and 19 and on both seeds of run 20a, so no area is held.
# An area must be a single rectangle. The annealer searches a window clamped to a region's bounding
# box, and a cell that a swap pushes into a hole of any other shape is never given a legal move, so
# every seed of run 18a, whose area had that shape, made no progress in its first annealing pass.
DATAPATH_BOXES = {}

# Staging rings by EBR row. The EBR rows are 22, 46, 70 and 82, and left to the placer the rings of
# three channels a side went to row 70, where their traffic crossed the other channels' boxes. Every
# channel now has the EBR row in, beside or nearest to its box, under its own columns.
RING_ROWS = {0: 46, 1: 22, 2: 70, 3: 70, 4: 82}
RING_COLUMNS = {"left": (2, 46), "right": (78, 124)}

# The return RAM of each link sits on EBR row 46 in the link's own columns. Left free it went to rows
# 46 and 70 near the stripe engine, and the return link's datapath followed it there.
RETURN_RAM_ROW = 46

# Each eMMC input capture register is fixed to a flip-flop of the logic tile nearest its pad, two tiles
# in from the edge on the pad's row. Left free, it followed its retiming register up to 28 tiles inwards,
# and the eMMC budget has no time for that route. A one-tile region is not enough, because the static
# placer's final legalisation did not end in 50 minutes with 30 of them, so the sites are given outright.
CAPTURE_TILES = 2
LOGIC_COLUMNS = (2, 124)
LOGIC_ROWS = (2, 93)
CAPTURE_SITES = ("SLICEA.FF0", "SLICEA.FF1", "SLICEB.FF0", "SLICEB.FF1")


def unit_of(name):
    match = re.search(r"u_emmc\[(\d+)\]", name)
    if match:
        return f"emmc{match.group(1)}"
    for unit, pattern in (("link_a", "u_link_a"), ("link_b", "u_link_b"), ("sdram", "u_sdram"),
                          ("regs", "u_regs"), ("cache", "u_cache"), ("stripe", "u_stripe"),
                          ("events", "u_events"), ("reset", "u_reset"), ("lost", "u_lost_keep")):
        if pattern in name:
            return unit
    return None


def copy_of(name):
    # The innermost copy decides, so a scrub copy inside a RAM of a unit lands in its own letter's strip.
    found = re.findall(r"(?:copy_|u_lost_keep_)([abc])\b|\[(\d)\]\.copy\b", name)
    if not found:
        return None
    letter, index = found[-1]
    return letter or "abc"[int(index)]


def region_of(name):
    # The unit and copy letter of a TMR copy cell, or None for any other cell.
    unit, letter = unit_of(name), copy_of(name)
    return None if unit is None or letter is None else (unit, letter)


def ram_box(name):
    # The region of a staging ring or return RAM, or None for any other cell.
    match = re.search(r"u_emmc\[(\d+)\]\.u_channel\.ring\.mem\.", name)
    if match:
        channel = int(match.group(1))
        row = RING_ROWS[channel % 5]
        if row in (22, 46):
            x0, _, x1, _, _ = UNITS[f"emmc{channel}"]
        else:
            x0, x1 = RING_COLUMNS["left" if channel < 5 else "right"]
        return (f"ring_{channel}", x0, row, x1, row)
    match = re.search(r"u_(link_[ab])\.tx\.ram\.mem\.", name)
    if match:
        x0, _, x1, _, _ = UNITS[match.group(1)]
        return (f"return_{match.group(1)}", x0, RETURN_RAM_ROW, x1, RETURN_RAM_ROW)
    return None


def datapath_box(name):
    # The box that holds a datapath cell, or None for a copy cell or a cell held nowhere.
    unit = unit_of(name)
    if unit not in DATAPATH_BOXES or copy_of(name) is not None:
        return None
    return DATAPATH_BOXES[unit]


def copy_box(unit, letter):
    x0, y0, x1, y1, split = UNITS[unit]
    index = "abc".index(letter)
    if split == "v":
        width = (x1 - x0 + 1 - 2 * GAP) // 3
        left = x0 + index * (width + GAP)
        return (left, y0, left + width - 1, y1)

    # Bands get equal numbers of logic rows, so an EBR or DSP row inside one does not shrink it.
    rows = [y for y in range(y0, y1 + 1) if y not in SPECIAL_ROWS]
    height = (len(rows) - 2 * GAP) // 3
    first = rows[index * (height + GAP)]
    last = rows[index * (height + GAP) + height - 1]
    return (x0, first, x1, last)


def capture_tile(cell):
    # The tile beside the pad that feeds an eMMC capture register, or None for any other cell.
    if cell.type != "TRELLIS_FF" or "emmc_channel[" not in cell.name or "_capture_q" not in cell.name:
        return None
    for port, info in cell.ports:
        if port not in ("DI", "M") or info.net is None or info.net.driver.cell is None:
            continue
        pad = info.net.driver.cell
        if pad.type != "TRELLIS_IO":
            continue
        bel = pad.bel if pad.bel else (str(pad.attrs["BEL"]) if "BEL" in pad.attrs else "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match is None:
            raise RuntimeError(f"regions: pad {pad.name} of {cell.name} has no location")
        x, y = int(match.group(1)), int(match.group(2))
        column = min(max(x, LOGIC_COLUMNS[0]), LOGIC_COLUMNS[1])
        row = min(max(y, LOGIC_ROWS[0]), LOGIC_ROWS[1])
        if abs(column - x) + abs(row - y) > CAPTURE_TILES or row in SPECIAL_ROWS:
            raise RuntimeError(f"regions: no logic tile within {CAPTURE_TILES} tiles of pad {pad.name}")
        return column, row
    raise RuntimeError(f"regions: {cell.name} is not fed straight from a pad")


def capture_sites(ctx):
    # A flip-flop site for every eMMC capture register, in slices A and B of the tile beside its pad.
    # The registers of one tile share their clock and have no enable or reset, so two fit a slice.
    sites = {}
    used = {}
    for name, cell in sorted(ctx.cells, key=lambda item: item[0]):
        tile = capture_tile(cell)
        if tile is None:
            continue
        index = used.get(tile, 0)
        if index == len(CAPTURE_SITES):
            raise RuntimeError(f"regions: more than {len(CAPTURE_SITES)} capture registers beside tile {tile}")
        used[tile] = index + 1
        sites[name] = f"X{tile[0]}/Y{tile[1]}/{CAPTURE_SITES[index]}"
    return sites


def region_box(key):
    unit, letter = key
    return copy_box(unit, letter) if letter else DATAPATH_BOXES[unit]


def within(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def assign_regions(ctx):
    # Each constrained cell with its key: (unit, letter) for a copy, (unit, None) for a unit's datapath.
    assigned = {}
    for name, cell in ctx.cells:
        region = region_of(name)
        if region is not None:
            assigned[name] = region
        elif cell.type in ("TRELLIS_COMB", "TRELLIS_FF") and datapath_box(name) is not None:
            assigned[name] = (unit_of(name), None)

    chains = carry_chains(ctx)
    hold_chains(chains, assigned)

    # A flip-flop fed by the LUT beside it is packed with that LUT into one placement cluster, and the
    # placer cannot legalise a cluster whose members are held to different places. Such a pair takes
    # the copy region of either member, or else the datapath box of the flip-flop or of the LUT.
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
            if mine == theirs:
                continue
            copies = [region for region in (mine, theirs) if region is not None and region[1] is not None]
            if len(copies) == 2:
                raise RuntimeError(f"regions: {lut} and {name} are packed together but belong to {theirs} and {mine}")
            chosen = copies[0] if copies else (mine if mine is not None else theirs)
            assigned[name] = assigned[lut] = chosen
            paired += 1
    hold_chains(chains, assigned)
    return assigned, paired


def carry_chains(ctx):
    # The cells of each carry chain, linked from every carry input to the cell that drives it.
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_COMB":
            continue
        for port, info in cell.ports:
            if port == "FCI" and info.net is not None and info.net.driver.cell is not None:
                parent.setdefault(name, name)
                parent.setdefault(info.net.driver.cell.name, info.net.driver.cell.name)
                parent[root(name)] = root(info.net.driver.cell.name)
    chains = {}
    for name in parent:
        chains.setdefault(root(name), []).append(name)
    return list(chains.values())


def hold_chains(chains, assigned):
    # A carry chain is placed as one cluster, the packer's own first cell included, and a cluster with
    # members held to different places has no legal site, so every cell of a chain takes the region of
    # its constrained members.
    for members in chains:
        regions = {assigned[name] for name in members if name in assigned}
        if len(regions) > 1:
            raise RuntimeError(f"regions: carry chain of {sorted(members)[0]} spans {sorted(regions, key=str)}")
        if regions:
            region = regions.pop()
            for name in members:
                assigned[name] = region
