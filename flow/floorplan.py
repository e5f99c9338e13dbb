# Unit boxes on the 126 x 95 tile grid (x0, y0, x1, y1, inclusive) and the split into copy regions.
# Logic tiles are columns 2 to 124 and rows 2 to 93, less the EBR and DSP rows 10, 22, 34, 46, 58, 70 and 82.
import re

SPECIAL_ROWS = (10, 22, 34, 46, 58, 70, 82)

# Boxes follow the pins: SDRAM along the top edge, the links at the left and right edges where their
# pairs are (rows 26 to 44), the cache manager and the stripe engine in the middle, and six eMMC
# channels in the lower corners beside their pins. The lower half could not route with all ten
# channels and the stripe engine in it, so channels 0 and 5 sit in the middle band under the cache
# manager, and channels 1 and 6 in the top corners, with the register block beside the SDRAM box.
# A box is split into three strips side by side ("v") or three bands stacked ("h"), whichever gives
# the copies the wider border to vote across, unless that leaves a copy region too full.
UNITS = {
    "regs":   (80, 2, 96, 21, "v"),
    "sdram":  (33, 2, 78, 21, "h"),
    "link_a": (2, 17, 21, 47, "v"),
    "link_b": (105, 17, 124, 47, "v"),
    "cache":  (24, 23, 102, 38, "h"),
    "stripe": (47, 48, 78, 93, "v"),
    "emmc0":  (24, 39, 62, 47, "v"),
    "emmc1":  (2, 2, 30, 15, "v"),
    "emmc2":  (2, 48, 45, 62, "h"),
    "emmc3":  (2, 63, 45, 77, "h"),
    "emmc4":  (2, 78, 45, 93, "h"),
    "emmc5":  (64, 39, 102, 47, "v"),
    "emmc6":  (98, 2, 124, 16, "v"),
    "emmc7":  (81, 48, 124, 62, "h"),
    "emmc8":  (81, 63, 124, 77, "h"),
    "emmc9":  (81, 78, 124, 93, "h"),
}
GAP = 1

# Staging rings by EBR row. The EBR rows are 22, 46, 70 and 82, and left to the placer the rings of
# three channels a side went to row 70, where their traffic crossed the other channels' boxes. Every
# channel now has the row in, beside or nearest to its box, under its own columns on rows 22 and 46.
RING_ROWS = {0: 46, 1: 22, 2: 70, 3: 70, 4: 82}
RING_COLUMNS = {"left": (2, 46), "right": (78, 124)}


def unit_of(name):
    match = re.search(r"u_emmc\[(\d+)\]", name)
    if match:
        return f"emmc{match.group(1)}"
    for unit, pattern in (("link_a", "u_link_a"), ("link_b", "u_link_b"), ("sdram", "u_sdram"),
                          ("regs", "u_regs"), ("cache", "u_cache"), ("stripe", "u_stripe")):
        if pattern in name:
            return unit
    return None


def copy_of(name):
    # The innermost copy decides, so a scrub copy inside a RAM of a unit lands in its own letter's strip.
    found = re.findall(r"copy_([abc])\b|\[(\d)\]\.copy\b", name)
    if not found:
        return None
    letter, index = found[-1]
    return letter or "abc"[int(index)]


def region_of(name):
    # The unit and copy letter of a TMR copy cell, or None for any other cell.
    unit, letter = unit_of(name), copy_of(name)
    return None if unit is None or letter is None else (unit, letter)


def ring_box(name):
    # The region of a channel's staging ring RAM, or None for any other cell.
    match = re.search(r"u_emmc\[(\d+)\]\.u_channel\.ring\.mem\.", name)
    if not match:
        return None
    channel = int(match.group(1))
    row = RING_ROWS[channel % 5]
    if row in (22, 46):
        x0, _, x1, _, _ = UNITS[f"emmc{channel}"]
    else:
        x0, x1 = RING_COLUMNS["left" if channel < 5 else "right"]
    return (f"ring_{channel}", x0, row, x1, row)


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
