# nextpnr post-route script: every clock-domain crossing with its routed delay, checked against its bound.
# nextpnr does not time paths between unrelated clocks, so this is the only timing these paths get.
import csv
import os
import re
import sys
from collections import defaultdict

exec(open("flow/netlist.py").read())

# An assumed logic delay per LUT level on a crossing path, above the LUT4 delays in the run's own
# critical-path reports, so that routed delay plus levels stays an upper bound.
LUT_NS = 1.0
# Held and phase bounds leave room for clock to output, the largest setup of a data pin and the first
# synchronizer stage's hold window in the speed-8 database (0.40 + 0.29 + 0.23 ns).
MARGIN_NS = 1.0
LPF = os.environ.get("CROSSINGS_LPF", "constraints/hr_top.lpf")
HELD = os.environ.get("CROSSINGS_HELD", "flow/held_bundles.csv")
OUT = os.environ.get("CROSSINGS_OUT", "crossings.txt")

# Data moved every cycle from a PLL output to a later phase of the same frequency has only the phase lag.
PHASE_PAIRS = (("clk_emmc_capture", "clk_emmc"),)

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

def param_int(cell, name):
    # Parameters may come as numbers or as bit strings.
    value = str(cell.params[name]).strip() if name in cell.params else ""
    if value and set(value) <= {"0", "1"} and len(value) > 2:
        return int(value, 2)
    return int(value) if value.lstrip("-").isdigit() else None

# HELD BUNDLES
# Each row names the held data's source registers and its destination registers (a group in both must
# match the same unit), the enable's first synchronizer stage and the stages before the enable is used.
bundles = []
for row in csv.DictReader(line for line in open(HELD) if line.strip() and not line.startswith("#")):
    bundles.append({"name": row["bundle"], "source": re.compile(row["source"]), "sink": re.compile(row["sink"]),
                    "enable": re.compile(row["enable"]), "stages": int(row["stages"])})

def source_tag(name):
    for index, bundle in enumerate(bundles):
        match = bundle["source"].match(name)
        if match:
            return (index, match.groups())
    return None

def held_bundle(tag, sink):
    if tag is None:
        return None
    bundle = bundles[tag[0]]
    match = bundle["sink"].match(sink)
    return bundle if match and match.groups() == tag[1] else None

# PHASE LAGS
# A PLL output's phase counts in eighths of a VCO cycle, so an output of divider D has 8 D counts per period.
outputs = {}
for name, cell in ctx.cells:
    if cell.type != "EHXPLLL":
        continue
    for port, info in cell.ports:
        if port in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3") and info.net is not None:
            divider = param_int(cell, port + "_DIV")
            count = (param_int(cell, port + "_CPHASE") or 0) * 8 + (param_int(cell, port + "_FPHASE") or 0)
            outputs[clock_name(info.net)] = (name, divider, count)

def phase_bound(source_clock, sink_clock):
    # The destination edge that takes the data follows the source edge by the phase difference.
    if source_clock not in outputs or sink_clock not in outputs or sink_clock not in periods:
        return 0.0
    source_pll, divider, source_count = outputs[source_clock]
    sink_pll, sink_divider, sink_count = outputs[sink_clock]
    if source_pll != sink_pll or divider != sink_divider or not divider:
        return 0.0
    lag = (sink_count - source_count) % (8 * divider) or 8 * divider
    return lag / (8 * divider) * periods[sink_clock] - MARGIN_NS

# CLOCKED PINS
def data_width(cell):
    return param_int(cell, "DATA_WIDTH_A") or 0


# Each clocked cell type with the clock of each of its data pins.
def pin_clock(cell, port):
    if cell.type == "TRELLIS_FF":
        return "CLK" if port in ("DI", "M", "CE", "LSR", "Q") else None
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

# The clocked sources behind each net, as the worst delay and source per clock and held-bundle tag, from
# the source pin to the net's driver output. Synthesis rejects combinational loops, so a net met again
# while its own cone is being walked can only be a LUT-RAM or carry feedback and adds nothing.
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
                for origin, (delay, source) in sources(info.net).items():
                    total = delay + wire + LUT_NS
                    if total > found.get(origin, (-1.0, None))[0]:
                        found[origin] = (total, source)
        else:
            clock = clock_of(cell, driver.port)
            if clock is not None:
                found[(clock, source_tag(cell.name))] = (0.0, cell.name)
    memo[key] = found
    return found

# WALK EVERY CLOCKED SINK
# A path from a held bundle's source into one of its listed destinations gets the bundle's bound, every
# other crossing path one period of the faster clock. A flip-flop's set or reset input counts as a sink,
# so a reset asserted from another domain (a rebuild's channel reset, a domain reset pulse) is listed.
sys.setrecursionlimit(100000)
crossings = defaultdict(list)
for name, cell in ctx.cells:
    for port, info in cell.ports:
        if info.net is None or port.startswith("CLK") or port.startswith("RST"):
            continue
        if port.startswith("LSR") and cell.type != "TRELLIS_FF":
            continue
        sink_clock = clock_of(cell, port)
        if sink_clock is None:
            continue
        wire = pin_delay(info.net, name, port)
        for (source_clock, tag), (delay, source) in sources(info.net).items():
            if source_clock == sink_clock:
                continue
            bundle = held_bundle(tag, name)
            if port == "LSR":
                kind = "reset"
            elif (source_clock, sink_clock) in PHASE_PAIRS:
                kind = "phase"
            else:
                kind = bundle["name"] if bundle else "one period"
            crossings[(source_clock, sink_clock, kind)].append((delay + wire, source, name, port))

# BOUNDS
# One period of the faster clock lets a Gray count or a level move by at most one step per sample of
# the synchronizer. Held data must arrive before its enable has passed the synchronizer and reached the
# register that takes the data, at least the enable's stages times the destination period. A reset from
# another domain gets one period as well, so that the three copies of a reset synchronizer see its
# release at most one destination edge apart.
def bound_of(source_clock, sink_clock, kind):
    if kind == "phase":
        return phase_bound(source_clock, sink_clock)
    if kind in ("one period", "reset"):
        return min(periods.get(source_clock, 0.0), periods.get(sink_clock, 0.0))
    bundle = next(b for b in bundles if b["name"] == kind)
    if source_clock not in periods or sink_clock not in periods:
        return 0.0
    return bundle["stages"] * periods[sink_clock] - MARGIN_NS

# Every listed bundle must be found, with an enable synchronizer stage clocked by its destination clock.
flops = []
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF":
        flops.append((name, cell))
problems = []
for bundle in bundles:
    rows = [key for key in crossings if key[2] == bundle["name"]]
    if not rows:
        problems.append(f"held bundle {bundle['name']}: no crossing path from its source to its destination")
        continue
    enables = [cell for name, cell in flops if bundle["enable"].match(name)]
    clocks = {clock_of(cell, "Q") for cell in enables}
    if not enables or clocks != {key[1] for key in rows}:
        problems.append(f"held bundle {bundle['name']}: {len(enables)} enable synchronizer stages, "
                        f"clocked by {sorted(c for c in clocks if c) or 'nothing'}")

# REPORT
failures = len(problems)
with open(OUT, "w") as out:
    out.write(f"{'from':16s} {'to':16s} {'kind':20s} {'sinks':>6s} {'worst ns':>9s} {'bound ns':>9s}  result\n")
    for (source_clock, sink_clock, kind), paths in sorted(crossings.items()):
        bound = bound_of(source_clock, sink_clock, kind)
        worst = max(paths)
        ok = bound > 0 and worst[0] <= bound
        failures += 0 if ok else 1
        out.write(f"{source_clock:16s} {sink_clock:16s} {kind:20s} {len(paths):6d} {worst[0]:9.2f} {bound:9.2f}  "
                  f"{'ok' if ok else 'FAIL'}\n")
        out.write(f"    worst: {worst[1]} -> {worst[2]}.{worst[3]}\n")
    for problem in problems:
        out.write(f"FAIL {problem}\n")
    out.write(f"crossings: {sum(len(p) for p in crossings.values())} sinks in "
              f"{len({key[:2] for key in crossings})} clock pairs, {failures} over their bound\n")
print(open(OUT).read())
if not crossings:
    raise RuntimeError("crossings: no clock-domain crossing found, so the netlist or the clock map is wrong")
