# nextpnr post-route script: the crossing report, then the eMMC input capture registers against their pads.
# The capture registers are fixed beside their pads before placement, and nextpnr times no path from an
# input pad, so each must be seen to lie within CAPTURE_TILES tiles of its pad.
import os
import re

exec(open("flow/crossings.py").read())

CAPTURE_TILES = int(os.environ.get("CAPTURE_TILES", "2"))
CAPTURE_OUT = os.environ.get("CAPTURE_OUT", "capture.txt")


def location(cell):
    loc = ctx.getBelLocation(cell.bel)
    return loc.x, loc.y


# CAPTURE REGISTERS
rows = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or "emmc_channel[" not in name or "_capture_q" not in name:
        continue
    channel = int(re.search(r"emmc_channel\[(\d+)\]", name).group(1))
    data, data_port = None, None
    for port, info in cell.ports:
        if port in ("DI", "M") and info.net is not None and info.net.driver.cell is not None \
                and info.net.driver.cell.type == "TRELLIS_IO":
            data, data_port = info.net, port
    pad = data.driver.cell if data is not None else None
    if pad is None or pad.type != "TRELLIS_IO":
        raise RuntimeError(f"capture: {name} is not fed straight from a pad")
    here, there = location(cell), location(pad)
    tiles = abs(here[0] - there[0]) + abs(here[1] - there[1])
    rows.append((channel, tiles, pin_delay(data, name, data_port), name, there, here))

if not rows:
    raise RuntimeError("capture: no eMMC capture register found, so the netlist or the names are wrong")

# REPORT
failures = 0
with open(CAPTURE_OUT, "w") as out:
    out.write(f"{'channel':>7s} {'registers':>9s} {'tiles':>11s} {'route ns':>13s}  result\n")
    for channel in sorted({row[0] for row in rows}):
        mine = [row for row in rows if row[0] == channel]
        tiles = [row[1] for row in mine]
        delays = [row[2] for row in mine]
        ok = max(tiles) <= CAPTURE_TILES
        failures += 0 if ok else 1
        out.write(f"{channel:7d} {len(mine):9d} {min(tiles):5d} {max(tiles):5d} {min(delays):6.2f} {max(delays):6.2f}  "
                  f"{'ok' if ok else 'FAIL'}\n")
        worst = max(mine, key=lambda row: row[1])
        out.write(f"    farthest: {worst[3]} at {worst[5]}, pad at {worst[4]}\n")
    out.write(f"capture: {len(rows)} registers, {failures} channels with a register over {CAPTURE_TILES} tiles "
              f"from its pad\n")
print(open(CAPTURE_OUT).read())
