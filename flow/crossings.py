# nextpnr post-route script: every clock-domain crossing with its routed delay, checked against its bound.
# nextpnr does not time paths between unrelated clocks, so this is the only timing these paths get.
import os
import re
from collections import defaultdict

exec(open("flow/netlist.py").read())

# An assumed logic delay per LUT level on a crossing path, above the LUT4 delays in the run's own
# critical-path reports, so that routed delay plus levels stays an upper bound.
LUT_NS = 1.0
LPF = os.environ.get("CROSSINGS_LPF", "constraints/hr_top.lpf")
OUT = os.environ.get("CROSSINGS_OUT", "crossings.txt")

# CLOCK PERIODS
periods = {}
for line in open(LPF):
    match = re.match(r'\s*FREQUENCY\s+(?:NET|PORT)\s+"([^"]+)"\s+([\d.]+)\s*MHZ', line, re.I)
    if match:
        periods[match.group(1)] = 1000.0 / float(match.group(2))

def clock_name(net):
    if net is None:
        return None
    name = net.name
    for base in sorted(periods, key=len, reverse=True):
        if name == base or name.startswith(base + "$") or name.endswith("." + base):
            return base
    return name

# CLOCKED PINS
# Each clocked cell type with the clock of each of its data pins.
def pin_clock(cell, port):
    if cell.type == "TRELLIS_FF":
        return "CLK" if port in ("DI", "M", "CE", "Q") else None
    if cell.type == "DP16KD":
        match = re.match(r"(DI|AD|DO|CE|OCE|WE|CS)([AB])", port)
        return "CLK" + match.group(2) if match else None
    if cell.type in ("IOLOGIC", "SIOLOGIC"):
        return "CLK" if port != "CLK" and not port.startswith("LSR") else None
    return None

def clock_of(cell, port):
    pin = pin_clock(cell, port)
    if pin is None:
        return None
    for name, info in cell.ports:
        if name == pin:
            return clock_name(info.net)
    return None

COMB = ("TRELLIS_COMB",)
COMB_INPUTS = ("A", "B", "C", "D", "M", "FCI", "FXA", "FXB", "WD", "WAD0", "WAD1", "WAD2", "WAD3")

def sources(net, depth, seen):
    # Clocked sources behind a net, each with the worst delay from its pin to the net's driver output.
    found = {}
    driver = net.driver
    if driver.cell is None:
        return found
    cell = driver.cell
    if cell.type in COMB:
        if depth > 6 or cell.name in seen:
            return found
        seen = seen | {cell.name}
        for name, info in cell.ports:
            if name not in COMB_INPUTS or info.net is None:
                continue
            wire = pin_delay(info.net, cell.name, name)
            for key, delay in sources(info.net, depth + 1, seen).items():
                found[key] = max(found.get(key, 0.0), delay + wire + LUT_NS)
        return found
    clock = clock_of(cell, driver.port)
    if clock is not None:
        found[(clock, cell.name)] = 0.0
    return found

# WALK EVERY CLOCKED SINK
crossings = defaultdict(list)
for name, cell in ctx.cells:
    for port, info in cell.ports:
        if info.net is None or port.startswith("CLK") or port.startswith("LSR") or port.startswith("RST"):
            continue
        sink_clock = clock_of(cell, port)
        if sink_clock is None:
            continue
        user = pin_user(info.net, name, port)
        if user is None:
            continue
        wire = ctx.getDelayNS(ctx.getNetinfoRouteDelay(info.net, user))
        for (source_clock, source), delay in sources(info.net, 0, frozenset()).items():
            if source_clock != sink_clock:
                crossings[(source_clock, sink_clock)].append((delay + wire, source, name, port))

# REPORT
# A crossing must settle within one period of the faster of its two clocks, so a Gray count or a
# level moves by at most one step per sample of the synchronizer.
failures = 0
with open(OUT, "w") as out:
    out.write(f"{'from':14s} {'to':14s} {'paths':>6s} {'worst ns':>9s} {'bound ns':>9s}  result\n")
    for (source_clock, sink_clock), paths in sorted(crossings.items()):
        bound = min(periods.get(source_clock, 0.0), periods.get(sink_clock, 0.0))
        worst = max(paths)
        ok = bound > 0 and worst[0] <= bound
        failures += 0 if ok else 1
        out.write(f"{source_clock:14s} {sink_clock:14s} {len(paths):6d} {worst[0]:9.2f} {bound:9.2f}  "
                  f"{'ok' if ok else 'FAIL'}\n")
        out.write(f"    worst: {worst[1]} -> {worst[2]}.{worst[3]}\n")
    out.write(f"crossings: {sum(len(p) for p in crossings.values())} paths in {len(crossings)} clock pairs, "
              f"{failures} over their bound\n")
print(open(OUT).read())
if not crossings:
    raise RuntimeError("crossings: no clock-domain crossing found, so the netlist or the clock map is wrong")
