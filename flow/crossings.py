# nextpnr post-route script: every clock-domain crossing with its routed delay, checked against its bound.
# nextpnr does not time paths between unrelated clocks, so this is the only timing these paths get.
import os
import re
import sys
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
    # Global nets are named $glbnet$<net>, and a clock from a pad <port>$TRELLIS_IO_IN.
    if net is None:
        return None
    name = net.name
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    name = name.replace("$TRELLIS_IO_IN", "")
    for base in sorted(periods, key=len, reverse=True):
        if name == base or name.startswith(base + "$") or name.endswith("." + base):
            return base
    return name

# CLOCKED PINS
def data_width(cell):
    # DATA_WIDTH_A as a number; the JSON may carry it as a bit string.
    value = str(cell.params["DATA_WIDTH_A"]).strip() if "DATA_WIDTH_A" in cell.params else ""
    if value and set(value) <= {"0", "1"} and len(value) > 2:
        return int(value, 2)
    return int(value) if value.isdigit() else 0


# Each clocked cell type with the clock of each of its data pins.
def pin_clock(cell, port):
    if cell.type == "TRELLIS_FF":
        return "CLK" if port in ("DI", "M", "CE", "Q") else None
    if cell.type == "DP16KD":
        match = re.match(r"(DI|AD|DO|CE|OCE|WE|CS)([AB])", port)
        if match is None:
            return None
        # At 36 bits the block is one write port (A) and one read port (B), and both halves of the
        # data in and data out belong to them.
        if data_width(cell) == 36 and match.group(1) in ("DI", "DO"):
            return "CLKA" if match.group(1) == "DI" else "CLKB"
        return "CLK" + match.group(2)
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

# The clocked sources behind each net, as the worst delay and source per clock, from the source pin to
# the net's driver output. Synthesis rejects combinational loops, so a net met again while its own
# cone is being walked can only be a LUT-RAM or carry feedback and adds nothing.
memo = {}


def sources(net):
    key = net.name
    if key in memo:
        return memo[key]
    memo[key] = {}
    found = {}
    driver = net.driver
    cell = driver.cell
    if cell is not None and key not in CONSTANTS:
        if cell.type in COMB:
            for name, info in cell.ports:
                if name not in COMB_INPUTS or info.net is None:
                    continue
                wire = pin_delay(info.net, cell.name, name)
                for clock, (delay, source) in sources(info.net).items():
                    total = delay + wire + LUT_NS
                    if total > found.get(clock, (-1.0, None))[0]:
                        found[clock] = (total, source)
        else:
            clock = clock_of(cell, driver.port)
            if clock is not None:
                found[clock] = (0.0, cell.name)
    memo[key] = found
    return found

# WALK EVERY CLOCKED SINK
sys.setrecursionlimit(100000)
crossings = defaultdict(list)
for name, cell in ctx.cells:
    for port, info in cell.ports:
        if info.net is None or port.startswith("CLK") or port.startswith("LSR") or port.startswith("RST"):
            continue
        sink_clock = clock_of(cell, port)
        if sink_clock is None:
            continue
        wire = pin_delay(info.net, name, port)
        for source_clock, (delay, source) in sources(info.net).items():
            if source_clock != sink_clock:
                crossings[(source_clock, sink_clock)].append((delay + wire, source, name, port))

# REPORT
# A crossing must settle within one period of the faster of its two clocks, so a Gray count or a
# level moves by at most one step per sample of the synchronizer.
failures = 0
with open(OUT, "w") as out:
    out.write(f"{'from':14s} {'to':14s} {'sinks':>6s} {'worst ns':>9s} {'bound ns':>9s}  result\n")
    for (source_clock, sink_clock), paths in sorted(crossings.items()):
        bound = min(periods.get(source_clock, 0.0), periods.get(sink_clock, 0.0))
        worst = max(paths)
        ok = bound > 0 and worst[0] <= bound
        failures += 0 if ok else 1
        out.write(f"{source_clock:14s} {sink_clock:14s} {len(paths):6d} {worst[0]:9.2f} {bound:9.2f}  "
                  f"{'ok' if ok else 'FAIL'}\n")
        out.write(f"    worst: {worst[1]} -> {worst[2]}.{worst[3]}\n")
    out.write(f"crossings: {sum(len(p) for p in crossings.values())} sinks in {len(crossings)} clock pairs, "
              f"{failures} over their bound\n")
print(open(OUT).read())
if not crossings:
    raise RuntimeError("crossings: no clock-domain crossing found, so the netlist or the clock map is wrong")
