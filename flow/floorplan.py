# Unit boxes on the 126 x 95 tile grid (x0, y0, x1, y1, inclusive) and the split into copy regions.
# Logic tiles are columns 2 to 124 and rows 2 to 93, less the EBR and DSP rows 10, 22, 34, 46, 58, 70 and 82.
import re

# Boxes follow the pins: SDRAM along the top edge, the links at the left and right edges where their
# pairs are (rows 26 to 44), the eMMC channels in the lower corners, the cache manager and the stripe
# engine in the middle. Each box holds its unit's three copies at about two thirds fill.
UNITS = {
    "regs":   (2, 2, 27, 15),
    "sdram":  (30, 2, 96, 15),
    "link_a": (2, 17, 27, 45),
    "link_b": (99, 17, 124, 45),
    "cache":  (30, 17, 96, 46),
    "emmc_l": (2, 48, 40, 93),
    "emmc_r": (86, 48, 124, 93),
    "stripe": (43, 51, 83, 93),
}
GAP = 1


def unit_of(name):
    match = re.search(r"u_emmc\[(\d+)\]", name)
    if match:
        return "emmc_l" if int(match.group(1)) < 5 else "emmc_r"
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


def copy_box(unit, letter):
    x0, y0, x1, y1 = UNITS[unit]
    width = (x1 - x0 + 1 - 2 * GAP) // 3
    index = "abc".index(letter)
    left = x0 + index * (width + GAP)
    return (left, y0, left + width - 1, y1)
