# Unit boxes on the 126 x 95 tile grid (x0, y0, x1, y1, inclusive) and the split into copy regions.
import re

UNITS = {
    "link_a": (2, 2, 31, 28),
    "link_b": (94, 2, 123, 28),
    "sdram":  (34, 2, 91, 20),
    "regs":   (2, 30, 31, 52),
    "cache":  (34, 23, 91, 56),
    "stripe": (34, 59, 91, 80),
    "emmc_l": (2, 55, 31, 92),
    "emmc_r": (94, 55, 123, 92),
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
