#!/usr/bin/env python3
"""Per-unit LUT, FF and EBR counts from the synthesized hierarchy, against the specification's estimates."""

import json
import re
import sys
from collections import Counter

# Estimates of the requirements' unit table (LUT4, EBR), totals over the unit's instances. The cache
# group holds the directory and the cache manager; regs holds the configuration-flash updater.
ESTIMATES = {
    "link": (4400, 12),
    "cache": (14500, 18),
    "parity": (8000, 64),
    "sdram": (4500, 8),
    "emmc": (14000, 40),
    "regs": (2000, 2),
}
GROUPS = [
    (r"u_link", "link"),
    (r"u_cache", "cache"),
    (r"u_stripe|u_parity", "parity"),
    (r"u_sdram", "sdram"),
    (r"u_emmc|u_channel", "emmc"),
    (r"u_regs", "regs"),
]


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    count = Counter()
    for cell in modules[name]["cells"].values():
        kind = cell["type"]
        # Library cells are listed as modules too, so they are matched before the hierarchy.
        if kind == "LUT4":
            count["lut"] += 1
        elif kind == "CCU2C":
            count["lut"] += 2
            count["carry"] += 1
        elif kind == "TRELLIS_FF":
            count["ff"] += 1
        elif kind in ("DP16KD", "PDPW16KD"):
            count["ebr"] += 1
        elif kind in ("TRELLIS_DPR16X4",):
            count["lutram"] += 1
        elif kind in modules and modules[kind].get("cells"):
            count.update(totals(modules, kind, memo))
    memo[name] = count
    return count


def main():
    netlist = json.load(open(sys.argv[1]))
    modules = netlist["modules"]
    top = next(n for n, m in modules.items() if m.get("attributes", {}).get("top"))
    memo = {}
    # Units are the kept instances directly under the core: their module names end in the
    # instance path, such as link_top$hr_top.core.u_link_a or emmc_channel$hr_top.core.u_emmc[3].u_channel.
    rows = []
    grouped = Counter()
    grouped_ebr = Counter()
    for cell_name, cell in sorted(modules[top]["cells"].items()):
        kind = cell["type"]
        if kind not in modules or not re.search(r"\$hr_top\.core\.u_", kind):
            continue
        count = totals(modules, kind, memo)
        path = kind.split("$", 1)[1]
        rows.append((path.replace("hr_top.core.", ""), count))
        for pattern, group in GROUPS:
            if re.search(pattern, path):
                grouped[group] += count["lut"]
                grouped_ebr[group] += count["ebr"]
                break
    if not rows:
        print("FAIL: no unit instances found under hr_top.core")
        return 1

    whole = totals(modules, top, memo)
    print(f"{'instance':40s} {'LUT4':>7s} {'FF':>7s} {'EBR':>4s}")
    rows = [(name, count) for name, count in rows if count["lut"] >= 100 or count["ebr"]]
    for cell_name, count in rows:
        print(f"{cell_name:40s} {count['lut']:7d} {count['ff']:7d} {count['ebr']:4d}")
    print(f"{'whole design':40s} {whole['lut']:7d} {whole['ff']:7d} {whole['ebr']:4d}")
    print()
    print(f"{'unit':10s} {'LUT4':>7s} {'estimate':>9s} {'EBR':>4s} {'estimate':>9s}")
    for group, (lut_estimate, ebr_estimate) in ESTIMATES.items():
        print(f"{group:10s} {grouped[group]:7d} {lut_estimate:9d} {grouped_ebr[group]:4d} {ebr_estimate:9d}")
    print(f"device: {whole['lut']} of 83640 LUT4 ({100.0 * whole['lut'] / 83640:.1f}%), "
          f"{whole['ebr']} of 208 EBR")
    return 0


if __name__ == "__main__":
    sys.exit(main())
