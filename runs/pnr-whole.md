# Place and route of the whole design

nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8`, the real LPF (`constraints/hr_top.lpf`),
static placer, TMR copy regions from `flow/regions.py`. `make pnr` runs `scripts/pnr_seeds.sh` with
seeds 1 to 4 side by side. No allow-fail or allow-unconstrained option is given.

## Trials on an interim netlist

The first runs used an interim merge of the unit reworks (71,364 LUT4, 73,326 TRELLIS_COMB after
packing, 88% of the device). They decided the floorplan and the router.

| Trial | Regions | Router | HPWL after legalise | Placed estimate, clk_core / clk_tx | Outcome |
|---|---|---|---|---|---|
| 1 | one box per unit, three vertical strips (first floorplan) | router1 | 912,981 | 32.8 / 119.7 MHz | stopped after 31 min of routing: 45,599 of 274,769 arcs routed, 103,400 rip-ups |
| 2 | none | none (`--no-route`) | 513,729 | 44.1 / 88.7 MHz | placement only |
| 4 | per-channel eMMC boxes, cache copies as bands | none (`--no-route`) | 587,572 (first pass) | not reached | stopped after 18 min in strict legalisation |

Trial 1 showed two things. The first floorplan put a unit's copies up to 44 columns apart (the
cache manager's strips were 21 columns wide), and its wire length was 78% above the unconstrained
placement of trial 2. router1 ripped up two arcs for every one it kept. The floorplan was redrawn
(specification, Regions): each eMMC channel now has a box beside its own pins, the links sit beside
their pairs, and the cache manager's copies are stacked as bands about 10 rows apart. The flow now
routes with router2, and a pre-route script (`flow/paths.py`) writes the 40 longest register paths
from the placer's estimates, because a run whose routing stalls prints no critical path.

Trial 2, without regions, still placed clk_core at only 44 MHz. The core clock is limited by the
design, not by the regions.

## Run 1: netlist of commit 175c79a

70,193 LUT4 in synthesis (runs/synth-whole.md, run 4), 72,143 TRELLIS_COMB and 26,307 TRELLIS_FF
after packing. The pre-place check reports every copy region between 58% and 69% full. Seeds 2, 3
and 4 finished placement in about 25 minutes. Seed 1, the committed seed, was still in the static
placer's strict legalisation more than an hour after it started. Seed 2 was placed again alone with
the same inputs to obtain its placement list, which the first runs predate.

We also placed and routed the same netlist without the copy regions (seeds 1 and 2), to separate the
cost of the regions from that of the design.

| Run | HPWL after legalise | clk_core | clk_tx | clk_tx90 | clk_emmc | rx_a_clk | rx_b_clk |
|---|---|---|---|---|---|---|---|
| regions, seed 2 | 799,439 | 35.07 | 127.19 | 124.08 | 61.32 | 157.06 | 154.20 |
| regions, seed 3 | 794,297 | 35.60 | 131.56 | 123.14 | 61.09 | 160.00 | 152.44 |
| regions, seed 4 | 802,253 | 34.92 | 130.38 | 124.08 | 67.76 | 160.00 | 151.01 |
| no regions, seed 1 | 495,729 | 40.64 | 97.87 | 196.73 | 65.09 | 133.21 | 75.09 |
| no regions, seed 2 | 501,992 | 42.01 | 83.22 | 194.36 | 63.55 | 82.80 | 125.93 |

Figures are nextpnr's estimates after placement, in MHz, against targets of 90 (core), 125 (tx, tx90,
rx) and 50 (emmc). The regions cost 60% more wire but keep each link's copies beside its pins, which
the transmit and receive clocks need. Neither placement comes near 90 MHz on clk_core.

The longest placed paths (`placed_paths.txt` of seed 2, estimated delays) are chains of handshakes
that pass combinationally through several units, each through a TMR copy and its output voter:

```
33.75 ns  link A command copy -> cm_cancel -> cache manager copy -> se_cmd_valid
          -> stripe engine copy -> se_cmd_ready -> cache manager copy -> count_flush
          -> register block pending-count adder
32.17 ns  register block state -> stripe engine copy -> count_inc -> register block pending count
29.30 ns  register block state -> reg_req_ready -> link B command copy
26.75 ns  event merge copy -> event code and links -> register block event_ready -> event merge copy
```

Each unit met or nearly met its clock out of context, where its ports are unconstrained, so these
paths were never timed before. The register block sits in the upper left corner and serves both
links, so its answer to link B crosses the whole device.

## Routing

router2 did not converge on any seed in the time of this run.

| Run | router2 iterations | Overused wires at the last iteration | Wall time of routing |
|---|---|---|---|
| regions, seed 2 | 14 | 16,810 | about 50 min |
| regions, seed 3 | 14 | 17,760 | about 50 min |
| regions, seed 4 | 14 | 17,861 | about 50 min |
| no regions, seed 1 | 25 | 4,591 | about 15 min |
| no regions, seed 2 | 26 | 5,024 | about 15 min |

The runs were stopped there.

With the regions the overuse fell quickly for five iterations and then stayed near 16,000 wires at
about five minutes per iteration. Without them it fell to about 4,300 wires and stayed there at
about 30 seconds per iteration. The design packs into 86% of the logic cells, and the regions leave
the copy areas and the datapath that the placer puts beside them denser still. No routed netlist
exists, so there is no routed timing, no crossing bound (`flow/crossings.py`) and no bitstream.

## Where the congestion is

A further routing of the unconstrained placement (seed 1) wrote router2's congestion maps
(`--router2-heatmap`). At iteration 22 (4,170 overused wires) 63% of the overuse lies in one
32 by 16 tile area, columns 32 to 63 and rows 64 to 79, where the placer put the stripe engine's
datapath. The most congested nets are the SDRAM read-data pipeline registers that feed the two
parity engines' SECDED decoders and GF products (`core.u_stripe.sd_rd_data...`, up to 47 overused
wires each). The XOR-heavy 72-bit datapath of two engines in lockstep is the densest logic of the
design, and it needs a larger area of its own.

We also tried the heap placer with the regions (`--placer heap`). It stopped with "Unable to find
legal placement for cell 'core.u_link_a.clock_ok_LUT4_Z'", a link cell outside any copy, after it
had exhausted its attempts.

## Placement check

`scripts/check_placement.py` on the placement list of seed 2 (`runs/placement.png`, one colour per
unit, a shade per copy) fails: 2,737 of the 56,046 copy cells lie outside their regions, a median of
2 tiles and at most 22 tiles away, so the bounding boxes of the copies of most units overlap.

```
unit     copy  cells  bounding box
cache    a      3911  X24-104 Y17-40
cache    b      3911  X24-102 Y24-41
cache    c      3911  X23-104 Y24-44
emmc0    a       716  X2-32 Y48-56
emmc0    b       716  X16-32 Y48-56
emmc0    c       716  X16-40 Y48-56
link_a   a      1224  X2-16 Y17-47
link_a   b      1224  X6-16 Y17-49
link_a   c      1224  X6-21 Y16-48
regs     a       713  X2-22 Y2-16
regs     b       713  X7-22 Y2-16
regs     c       713  X7-30 Y2-16
sdram    a      1713  X33-72 Y2-16
sdram    b      1728  X53-73 Y2-15
sdram    c      1728  X56-90 Y2-16
stripe   a      2738  X46-70 Y47-93
stripe   b      2712  X55-70 Y47-93
stripe   c      2731  X57-78 Y47-93
FAIL: core.u_emmc[9].u_channel.bus_control.copy_c.drive_LUT4_Z_34: at X108/Y87, outside emmc9 copy c
placement: 2737 violations
```

Every region was constrained before placement and no region was more than 69% full, so the static
placer or its strict legalisation does not hold every constrained cell in its region. The copies are
still mostly apart (the picture shows the bands and strips), but the requirement of three separated
regions is not met by this placement. On the placement without regions the same check reports
49,232 violations.

## Run 2: clusters kept in one region, stray copy cells pulled back

Same netlist as run 1. Two flow changes came from reading the placer's source and the first
placements.

- nextpnr packs a LUT and the flip-flop it feeds into one placement cluster. 294 such LUTs lay
  outside the copies (mostly voters that feed the copy's own register) while their flip-flops were
  region-constrained, so the cluster had members held to different places. The static placer
  legalises such a cluster only by a random search that grows its radius slowly, which is why seed 1
  hung, and the heap placer fails on it. `flow/regions.py` now gives such a LUT its flip-flop's region.
- The static placer ends with an annealing pass that swaps two cells without checking the region of
  the cell it displaces. `flow/legalise.py`, the new pre-route script, moves every copy cell found
  outside its region to the nearest legal site in it, a LUT and its flip-flop as one half slice, in
  exchange for cells of no region.

| Run | Placer | Global placement | Copy cells outside after placement | After legalise.py | Placement check |
|---|---|---|---|---|---|
| seed 1 | static | 610 iterations, then strict legalisation passed | 2,655 | 115 (first version) | 140 violations |
| seed 2 | static | as seed 1 | 2,769 | 107 (first version) | not run |
| seed 3 | static | stuck near 21% logic overlap after 1,800 iterations, stopped | | | |
| seed 1 again | static | as seed 1 | 2,655 | 0 | PASS |
| heap seeds 1, 2 | heap | seed 1: "Unable to find legal placement" for a link command copy cell; seed 2 stopped at 750k wire length against 610k for static | | | |

The first version of `legalise.py` moved only whole half slices; the second moves an unpaired cell
alone and searches the whole region, and leaves no cell outside. The placement check passes on
seed 1 (`runs/placement.png`): every copy of every unit lies inside its own strip or band.

Placed estimates of seed 1 (MHz): clk_core 35.45, clk_tx 118.95, clk_tx90 152.18, clk_emmc 62.75,
rx_a 148.52, rx_b 141.98. The core clock is unchanged from run 1, as expected, because the netlist is.

### Routing did not converge

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 |
|---|---|---|---|---|---|---|---|---|---|---|
| Overused wires, seed 1 | 109,616 | 71,306 | 49,337 | 36,817 | 30,474 | 27,326 | 26,048 | 25,314 | 25,356 | 25,810 |

Each iteration took about five minutes, and the overuse stopped falling at about 25,000 wires, above
the 16,000 of run 1. The heat map of the repeated seed 1 (router2 `--router2-heatmap`, iteration 5)
puts the overuse per tile highest in the SDRAM controller's middle strip (17 per tile) and in the
eMMC channels whose boxes hold EBR row 70 (channels 2 and 7, up to 19 per tile), then in the stripe
engine's strips (about 7 per tile). By net, the SDRAM control copies' nets carry 15% of the overuse,
then top-level nets (domain resets, retry limit, channel commands), the parity engines' decoders and
the stripe engine's read-data pipeline, and the directory.

About 70% of the logic tiles have all eight LUTs in use. The design packs into 86% of the device, and
no floorplan change we could justify from the map brings that down. Our reading is that this netlist
cannot be routed by nextpnr with the copy regions, and that the design must shrink before a routed
result is possible. How far it must shrink is not known; no smaller netlist of the whole design has
been routed.

## Run 3: registered unit boundaries

Netlist of the merged boundary work (`runs/unit-boundaries.md`) before the cache manager's port
registers were moved into the copies' state (commit `abd186a`, 70,942 LUT4, 72,908 TRELLIS_COMB
after packing); the later fix changes only which cache-manager flip-flops are
voted. Static placer, seeds 1 and 2, the floorplan of run 2.

| Seed | Copy cells pulled back | Placement check | clk_core | clk_tx | clk_tx90 | clk_emmc | rx_a | rx_b |
|---|---|---|---|---|---|---|---|---|
| 1 | 2,692 | PASS | 61.38 | 101.63 | 114.40 | 65.75 | 163.59 | 141.86 |
| 2 | 2,681 | PASS | 60.68 | 102.92 | 131.15 | 64.77 | 165.26 | 157.06 |

Placed estimates in MHz. clk_core went from 35 to 61 MHz with the boundaries registered. clk_tx fell
from about 119 to 102 MHz; the return links' transmit logic did not change, so this is placement,
and it is not yet understood.

Routing behaved as in run 2: overused wires 111,652, 74,601, 52,932, 40,774, 34,248, 30,496 and
28,500 in the first seven iterations of seed 1, about five minutes each, then stopped. The heat map
again has the SDRAM controller's middle strip (22 per tile) and the eMMC channels around EBR row 70
on top. By wire type, most overused wires are the tiles' local input wires (router2's type NONE,
13,719 at iteration 4), then the length-6 and length-2 horizontal and vertical wires; the tiles run
out of inputs before the long wires run out, which is what a packing this dense does.

### Trial: copies as a T

In the strips of run 2 the middle copy carries the votes between the outer two. We tried putting
copies a and b side by side over two thirds of each box and copy c under both, so that each pair
shares a border. The eMMC boxes could not take it: their c bands would have been two rows high and
86% full, and the fill check stopped the run, as it should. With the T for every other unit and strips
for the eMMC channels, wire length after placement was 711,000 against 621,000, and overuse fell more
slowly (71,217 against 52,932 at iteration 3), so the trial was stopped and the strips kept.

## Run 4: the smaller design

Netlist of commit `c935e97` (`runs/synth-whole.md`, run 5): 65,162 LUT4, 66,972 TRELLIS_COMB after
packing (80%, was 87%). Static placer, seeds 1 to 4, the floorplan of run 2. Every seed placed in
about 35 minutes, and the placement check passes on all four after `flow/legalise.py` (`runs/placement.png`
is seed 1).

| Seed | Copy cells pulled back | clk_core | clk_tx | clk_tx90 | clk_emmc | rx_a | rx_b |
|---|---|---|---|---|---|---|---|
| 1 | 2,093 | 60.19 | 109.19 | 122.20 | 65.22 | 141.98 | 117.61 |
| 2 | 1,989 | 62.50 | 102.27 | 117.74 | 63.90 | 155.69 | 164.34 |
| 3 | 2,118 | 59.11 | 104.93 | 117.74 | 66.79 | 143.25 | 142.63 |
| 4 | 2,051 | 56.03 | 105.62 | 122.20 | 65.72 | 158.45 | 113.47 |

Placed estimates in MHz. The transmit clocks place at 102 to 122 MHz against 125, below the 119 to
131 of run 1; the return links' own paths met a third over their clock out of context, so the cause is
in the whole-design placement and is not yet found.

Routing went further than in any earlier run but still did not converge:

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|
| Seed 1 | 99,762 | 64,465 | 43,444 | 31,394 | 24,919 | 21,824 | 19,749 | |
| Seed 4 | 99,295 | 64,209 | 43,540 | 30,956 | 23,918 | 20,710 | 18,339 | 17,210 |

Overused wires; seeds 2 and 3 were within 5% of these. The fall slowed to a few percent per iteration
of about five minutes, and seeds 1 and 2 stopped improving near 18,000 (18,298 and 18,078 at
iteration 12) when they were stopped. The heat map of seed 1 (iteration 7) has the same places on top, now with a
larger share: the SDRAM controller's middle strip (19 per tile, a quarter of all overuse with its two
neighbours), then the eMMC channels 2 and 7 around EBR row 70.

## Run 5: a deeper SDRAM box

Same netlist as run 4. The SDRAM box was made 20 rows deep instead of 14 (the cache manager's bands,
whose copies had become much smaller, now start at row 23), so that the votes crossing its middle
strip have more rows to spread over. Seeds 1 and 2; both pass the placement check (2,104 and 2,195
copy cells pulled back). Placed estimates: clk_core 60.87 and 58.86 MHz, clk_tx 101.63 and 104.25.

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 |
|---|---|---|---|---|---|---|---|---|---|---|
| Run 4, seed 1 | 99,762 | 64,465 | 43,444 | 31,394 | 24,919 | 21,824 | 19,749 | 18,811 | 18,457 | 18,069 |
| Run 5, seed 1 | 98,526 | 63,077 | 41,875 | 29,200 | 22,103 | 18,575 | 16,466 | 15,077 | 14,587 | 13,826 |
| Run 5, seed 2 | 99,226 | 63,965 | 43,057 | 30,081 | 22,526 | 18,766 | 16,635 | 15,309 | 14,360 | |

The deeper box took a quarter off the overuse at iteration 10, and it was still falling by about 5% per
iteration when the runs were stopped to land the work. At iteration 10 the SDRAM middle strip is down
to 12 per tile (19 in run 4), level with the eMMC box of channel 2 on EBR row 70. The committed
floorplan is this one; `runs/placement.png` is seed 1.

## Run 6: router2 left to run, and the SDRAM copies as bands

Same netlist as runs 4 and 5, floorplan of run 5, seeds 1 to 3 left to route. Seeds 1 and 2 repeat
run 5 exactly up to iteration 10, as they should. None of them converges: overuse levels off from
iteration 11 and starts to climb again.

| Iteration | 5 | 8 | 10 | 11 | 12 | 13 | 14 | 15 | 16 | 17 |
|---|---|---|---|---|---|---|---|---|---|---|
| Seed 1 | 22,103 | 15,077 | 13,826 | 13,665 | 13,528 | 13,330 | 13,495 | | | |
| Seed 2 | 22,526 | 15,309 | 13,719 | 13,633 | 13,541 | 13,593 | | | | |
| Seed 3 | 23,157 | 15,988 | 15,025 | 15,042 | 14,951 | 15,124 | 15,232 | | | |
| Seed 1, SDRAM bands | 20,291 | 12,863 | 11,623 | 11,444 | 11,284 | 11,512 | 12,181 | 12,688 | 13,224 | 13,886 |

Overused wires. The heat maps (`scripts/congestion.py`, new) correct what we wrote after run 2: at
iteration 10 of run 5 the overuse is mostly on the length-6 and length-2 horizontal wires (H06 3,903,
H02 2,804, V02 2,441), and the tiles' local input wires come fourth (2,257). The SDRAM hot spot was
the votes of the outer strips crossing the middle one, over a cut only 20 rows high. Split into three
bands instead (last row), the copies exchange their votes across the box's width of 61 columns, and
the SDRAM box drops out of the map altogether. What remains is the lower half of the device:

```
overuse by tile, iteration 12: 22686 in all
place              sum  per tile
emmc2_c           1988      15.8
emmc2_gap          220      12.2
emmc2_b           1501      11.9
emmc7_a           1475      11.7
emmc3_c           1059       8.4
overuse by wire type: H06 2877, H02 2577, V02 2011, NONE 1652, H01 758, V06 583, V01 489, H00 348, V00 107
```

By net, the eMMC channels' staging rings (read and write data, addresses) and the votes of their bus
sequencer copies carry two thirds of it. The lower half holds the stripe engine and all ten channels,
about 35,000 of the 42,000 logic sites of rows 48 to 93, and the device has EBRs only on rows 22, 46,
70 and 82 (10, 34 and 58 are DSP rows). Left to the placer, the rings of channels 0 to 2 and 5 to 7
all sat on row 70, so their traffic crossed the boxes of channels 1 and 2 (and 6 and 7), while row 46
held only the stripe engine's 16 EBRs and 4 of the links'.

A heap-placer trial (`--placer-heap-beta 0.8`, to cap the placement density) stopped with "Unable to
find legal placement" for a cell of the link A clock monitor's copy c, as in run 2; the heap placer
still cannot place this design with the copy regions.

## Run 7: rings by EBR row

Same netlist, SDRAM bands, and each channel's staging rings held to an EBR row: channels 0 and 5 on
row 46, 1, 2, 6 and 7 on row 70, 3, 4, 8 and 9 on row 82 (`flow/floorplan.py`, `RING_ROWS`). Seeds 1
to 3, each passing the placement check (2,047, 2,039 and 2,071 copy cells pulled back).

| Iteration | 5 | 8 | 10 | 11 | 12 | 13 | 14 | 16 | 18 | 20 |
|---|---|---|---|---|---|---|---|---|---|---|
| Seed 1 | 18,821 | 11,015 | 9,327 | 9,067 | 8,871 | 8,936 | 9,227 | 10,034 | 11,580 | 13,413 |
| Seed 2 | 18,945 | 11,551 | 10,049 | 9,695 | 9,668 | 9,901 | 10,148 | 10,947 | 12,254 | |
| Seed 3 | 19,332 | 11,839 | 10,665 | 10,415 | 10,433 | 10,416 | 10,823 | 11,576 | 13,031 | |

The rings took another fifth off the lowest overuse (8,871 against 11,284 with the bands alone), but
every seed again turns upward after iteration 12. The router's wire count grows all the while
(1.09 million at iteration 1, 1.21 at 12, 1.24 at 20): router2 raises the price of a shared wire each
iteration, nets take ever longer detours, and in the full lower half the detours find no free wires.
The overuse is now spread over all ten channels' boxes (about 7 to 11 per tile), mostly the votes of
the bus sequencer copies, the ring scrub copies and the ring data.

```
overuse by tile, iteration 12: 17829 in all
emmc2_c           1354      10.7
emmc2_b           1226       9.7
emmc3_b           1109       8.8
overuse by wire type: H06 2512, H02 2050, V02 1539, NONE 1244, H01 599, V01 381, H00 301, V06 260, V00 72
```

Placed estimates (MHz), seeds 1 to 3: clk_core 60.87, 63.98, 61.10; clk_tx 111.46, 113.02, 111.46;
clk_tx90 117.74, 124.08, 117.74; clk_emmc 64.39, 70.19, 69.58.

Two trials on seed 1 changed the eMMC boxes and were dropped:

- Copies as bands inside each channel's box (2 rows each, 76 to 79% full), so that their votes run
  across the box's width: the static placer's legalisation stopped with "Unable to find legal
  placement for all cells".
- Each channel's box stood on end (9 columns by 46 rows, copies as bands, rings in the channel's own
  columns on rows 70 and 82): overuse 11,466 at iteration 12, worse than run 7, with the middle bands
  around EBR row 70 hottest. The placed clk_tx fell to 89.75 MHz.

## Run 8: router weights and channels moved out of the lower half

Netlist of commit `c935e97` (run 8a) or `a86950f` (8b, 8c and 8d; 65,508 LUT4, with the cache
manager's depth cuts and SECTOR_LOST), floorplan of run 7 unless stated. router2's `--router2-alt-weights`
holds the price of a shared wire at a fixed value instead of raising it every iteration, which is the
behaviour that made every earlier run turn upward.

| Run | Change | Router | Lowest overuse (iteration) | End |
|---|---|---|---|---|
| 8a, seeds 1 and 2 | none | alt weights | 10,221 (55), 10,369 (49) | level, stopped |
| 8b | netlist `a86950f` | alt weights | 11,378 (38) | level, stopped |
| 8c | channels 0 and 5 in the middle band | alt weights | 5,997 (86) | falling 0.5% per iteration, stopped |
| 8c | as 8c | default | 1,708 (27) | rising from iteration 28 |
| 8c, seeds 2 and 3 | as 8c | default | 1,922 (24), 2,287 (26) | rising |
| 8d | as 8c, SDRAM box 15 rows, cache box moved up | default | 3,374 (18) | rising |
| 8d | as 8d | alt weights | 12,108 (17) | stopped |

The alternative weights never turn upward but fall far too slowly. Moving channels 0 and 5 out of the
lower half (run 8c) is what changed the picture: the lower half went from about 84% of its logic sites
to 73%, and the lowest overuse fell from 8,871 to 1,708. Their rings use EBR row 46 under their boxes,
and the cache manager's bands shrank to 4 rows (64% full) to make room. Run 8d's other change did not help.
A router1 run on the 8c placement had 41,456 of its 260,373 arcs left after 13 minutes, still
falling by about 600 arcs per thousand iterations, when it was stopped to free a core; we had
misjudged it from run 1.

## Run 9: two more channels out of the lower half

Netlist of `a86950f`. Channels 1 and 6 move to the top corners (rings on EBR row 22), the register
block to a box beside the SDRAM box, which narrows to columns 33 to 78 (bands 69% full), and the
remaining six channels get boxes of 15 or 16 rows (`flow/floorplan.py`).

| Run 9, floorplan | Router | Seed | Overuse, lowest (iteration) | Result |
|---|---|---|---|---|
| strips in every eMMC box | router2 | 1 | 105 (65) | rising from iteration 66, stopped at 91 (1,272) |
| strips in every eMMC box | router2 | 2, 3 | about 300 (about 50) | rising, stopped |
| strips in every eMMC box | router1 | 1 | | routed in 1,116 s |
| 9h: lower six eMMC boxes in bands | router2 | 1 | 0 (95) | routed |
| 9h: lower six eMMC boxes in bands | router2 | 2 | 0 (101) | routed |

At the lowest point of seed 1 the last hundred overused wires sat in the middle strips of channels 3
and 4, the strips that carry the outer copies' votes. With the channels' boxes now 15 or 16 rows high,
their copies fit as bands (38% full) and vote across the box's 44-column width, as the SDRAM copies
do, and both seeds of run 9h route with router2. `runs/placement.png` is seed 1 of run 9h; the
placement check passes on both seeds (2,536 and 2,489 copy cells pulled back by `flow/legalise.py`).

Routed timing, MHz (nextpnr's own analysis after routing; hold is not reported by nextpnr-ecp5 and was
not checked):

| Run, seed | clk_core (90) | clk_tx (125) | clk_tx90 (125) | clk_emmc (50) | rx_a (125) | rx_b (125) |
|---|---|---|---|---|---|---|
| 9h, 1 (router2) | 60.95 | 117.86 | 184.88 | 69.10 | 142.13 | 139.65 |
| 9h, 2 (router2) | 62.65 | 122.35 | 178.67 | 68.86 | 141.32 | 147.45 |
| 9, 1 (router1) | 78.20 | 138.24 | 181.36 | 71.37 | 156.30 | 154.92 |

```
Info:     iter=95 wires=1195963 overused=0 overuse=0 archfail=0
ERROR: Max frequency for clock                 '$glbnet$clk_tx': 117.86 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock               '$glbnet$clk_core': 60.95 MHz (FAIL at 90.00 MHz)
Info:     455691 |   118899     334229 |  173   446 |         0|       2.90    1116.25|
Info: Routing complete.
ERROR: Max frequency for clock               '$glbnet$clk_core': 78.20 MHz (FAIL at 90.00 MHz)
```

router1 is timing-driven arc by arc and gives the better result: clk_tx meets its clock and clk_core
reaches 78 MHz. The router2 critical path on clk_tx runs from a copy of link B's transmit state at
(120, 44) to the return link's byte selection placed 21 columns and 21 rows away at (99, 65), 2.55 ns
of route before the first LUT: the link's datapath is not region-constrained and drifts toward the
return RAM and the cache. The clk_core paths are the known ones (see the depth check), stretched by
region separation.

The bitstream of run 9h seed 1 packs with ecppack (1.6 MB, not committed).

`flow/crossings.py` ran after routing on all three, but the routed clock nets are named
`$glbnet$clk_core` and so on, which it did not map to the LPF's clocks, so every pair got a bound of
0 ns and failed (fixed since, checked on a two-clock test design, not yet rerun on a routed design).
Read by hand against one period of the faster clock, the worst routed delays are:

| From, to | Bound | 9h seed 1 | 9 (router1) | Worst path (router1) |
|---|---|---|---|---|
| core, emmc | 11.11 | 9.87 | 8.28 | channel descriptor into the bus sequencer copies |
| core, tx | 8.00 | 12.54 | 11.51 | ACK bundle into the return link's copies (held) |
| core, rx_a / rx_b | 8.00 | 4.09 / 3.87 | 3.10 / 3.21 | read count into its synchronizer |
| emmc, core | 11.11 | 12.10 | 11.21 | channel report into the port copies (held) |
| emmc_capture, emmc | none | 1.45 | 1.00 | DAT capture into its retiming register |
| tx, core | 8.00 | 3.61 | 3.25 | return counts into their synchronizers |
| tx, tx90 | 8.00 | 5.55 | 5.17 | tx_clk_en retiming |
| rx_a / rx_b, core | 8.00 | 4.00 / 3.81 | 2.97 / 2.86 | committed count and status into synchronizers |

The core to tx figure of run 9h is the return RAM's write data on its DIB pins, which the report
filed under the read clock (fixed since). The two held crossings exceed the one-period bound; their
own bound is the synchronizer latency, which the report does not check yet. clk_emmc_capture has no
FREQUENCY line in the LPF.

## Run 10: the current netlist on the committed floorplan

Netlist of commit `e2a8d98` (65,981 LUT4, every core-clock register within 8 LUT levels), floorplan
of run 9h, four seeds side by side: router1 on seeds 1 and 2, router2 on seeds 3 and 4.

| Seed | Router | Result | clk_core (90) | clk_tx (125) | clk_tx90 | clk_emmc (50) | rx_a | rx_b |
|---|---|---|---|---|---|---|---|---|
| 1 | router1 | routed in 1,195 s | 79.06 | 132.91 | 181.36 | 76.13 | 150.60 | 156.45 |
| 2 | router1 | routed in 1,277 s | 78.08 | 135.12 | 184.88 | 79.07 | 159.24 | 164.04 |
| 3 | router2 | lowest 1,370 overused wires at iteration 21, 4,324 at 38; stopped | | | | | | |
| 4 | router2 | lowest 1,943 at iteration 19, 6,101 at 35; stopped | | | | | | |

Routed MHz from nextpnr's analysis. The placement check passes on the routed netlists (2,628 and 2,675
copy cells pulled back), and the bitstream of seed 1 packs with ecppack (1.6 MB, not committed).
`runs/placement.png` is seed 1. router1 is now the default of `scripts/pnr_seeds.sh`, because it
routed every seed given to it on the committed floorplan and router2 did not.

```
Info:     455149 |   116990     335603 |   19   104 |         0|       2.22    1195.39|
Info: Routing complete.
Info: Max frequency for clock                 '$glbnet$clk_tx': 132.91 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock               '$glbnet$clk_core': 79.06 MHz (FAIL at 90.00 MHz)
```

The crossing report, with its clock names fixed, now runs on the routed design:

```
from           to              sinks  worst ns  bound ns  result
clk_core       clk_emmc          600      8.13     11.11  ok
clk_core       clk_tx             76     10.67      8.00  FAIL
    worst: core.u_link_b.cmd.bundle_q_TRELLIS_FF_Q_1 -> core.u_link_b.tx.copy_c.state_q_TRELLIS_FF_Q_56.DI
clk_emmc       clk_core          390     11.62     11.11  FAIL
    worst: core.u_emmc[3].u_channel.bus_control.copy_c.state_q_TRELLIS_FF_Q_21 -> core.u_emmc[3].u_channel.port_control.copy_c.state_q_TRELLIS_FF_Q_8.DI
clk_emmc_capture clk_emmc           90      0.81      0.00  FAIL
crossings: 1277 sinks in 10 clock pairs, 3 over their bound
```

Seed 2: core to tx 11.24 ns, and the channel report within its bound. The two held crossings (ACK
bundle, channel report) exceed one period of the faster clock; clk_emmc_capture has no period in the
LPF. Every synchronized crossing is within its bound.

## Run 10, seeds 3 and 4 with router1

The same netlist (commit `e2a8d98` RTL), floorplan and flow as run 10, with router1 on seeds 3 and 4,
which router2 had not routed. Both routed, in about 32 minutes each of routing on a loaded machine
(15 cores shared with other jobs), so all four seeds of this netlist are now routed.

| Seed | clk_core | clk_tx | clk_tx90 | clk_emmc | rx_a | rx_b | copy cells pulled back |
|---|---|---|---|---|---|---|---|
| 1 | 79.06 | 132.91 | 181.36 | 76.13 | 150.60 | 156.45 | 2,628 |
| 2 | 78.08 | 135.12 | 184.9 | 79.1 | 159.2 | 164.0 | 2,675 |
| 3 | 79.16 | 128.52 | 200.04 | 79.10 | 149.37 | 150.90 | 2,636 |
| 4 | 79.67 | 136.15 | 205.85 | 80.01 | 156.47 | 154.80 | 2,636 |

```
Info:     445576 |   113546     329474 |   69   422 |         0|       2.30    1891.42|
ERROR: Max frequency for clock               '$glbnet$clk_core': 79.16 MHz (FAIL at 90.00 MHz)
```

The placement check passes on seed 3's routed netlist and its bitstream packs. The crossing report
gives the same picture on both seeds: the held ACK bundle from clk_core to clk_tx takes 10.40 and
10.90 ns against the one-period bound of 8 ns, and clk_emmc_capture has no period in the LPF; the
channel report stays within 11.11 ns on these seeds. clk_core misses 90 MHz on every seed by 10 to
12%, with the spread between seeds under 2 MHz, so the limit is in the design and floorplan, not in
the seed.

## Run 11: the eMMC capture registers

Netlist of commit `8cf8ebe` (66,035 LUT4, the RTL of run 10), floorplan of run 10, seed 1 with router1.
The route repeats run 10 seed 1 exactly (clk_core 79.06 MHz, clk_tx 132.91, clk_emmc 76.13, the same
crossing report). It was made to measure the input capture registers of the eMMC channels, which
`hr_io` puts in the fabric on clk_emmc_capture and the specification describes as next to their pads.
No constraint holds them there, and nextpnr times no path from an input pad. A post-route probe took
each register's tile distance from its pad and nextpnr's routed delay from the pad; `flow/capture.py`
makes the same measurement and now runs on every seed of `make pnr`.

| Channel | Pad-to-register tiles | Routed delay, ns |
|---|---|---|
| 0 | 4 to 27 | 0.61 to 2.01 |
| 1 | 3 to 6 | 0.64 to 1.08 |
| 2 | 3 to 7 | 0.51 to 1.47 |
| 3 | 3 to 9 | 0.58 to 1.34 |
| 4 | 3 to 7 | 0.40 to 1.09 |
| 5 | 20 to 28 | 1.26 to 1.98 |
| 6 | 4 to 10 | 0.48 to 1.13 |
| 7 | 5 to 11 | 0.59 to 1.30 |
| 8 | 5 to 17 | 0.64 to 1.51 |
| 9 | 2 to 7 | 0.73 to 1.28 |

```
   2.01    27 (0, 53) (25, 51) TRELLIS_IO io.emmc_channel[0].dat_bit[3].dat_capture_q_TRELLIS_FF_Q <- emmc_pad[0].dat[3].pad
   1.98    28 (126, 53) (100, 51) TRELLIS_IO io.emmc_channel[5].dat_bit[2].dat_capture_q_TRELLIS_FF_Q <- emmc_pad[5].dat[2].pad
```

The placer sets the capture register beside its retiming register (0.51 and 0.57 ns after it), and
for channels 0 and 5, whose logic lies 24 to 62 columns inwards, it draws both away from the pads.
Every channel has a register more than 2 tiles from its pad, so the new check fails every channel.
The assumed round trip of the eMMC budget did not include this route (design review, row 18). Pad
and board delays are still not measured.

## Next steps

- Bound the held crossings by the synchronizer latency and add clk_emmc_capture to the LPF.
- Constrain each link's datapath to an area beside its box, so the return link's byte selection stays
  near its copies and pins.
- clk_core at 90 MHz: every register is within 8 LUT levels now, so the remaining time is in routing
  across the copy regions; the placed and routed paths show which voters to move.

## Run 10 checks: hold, held crossings and the capture clock

The routed netlists of run 10 were checked again with the flow of commit `94d6d81`, without placing
or routing: seeds 1 and 2 as recorded above, and seeds 3 and 4 of the same netlist (`e2a8d98`,
committed floorplan), which were routed afterwards with router1 in 1,891 and 1,931 s.
`scripts/pnr_recheck.sh` loads each routed JSON into nextpnr, runs the crossing report and writes
the SDF, then runs the hold check and the seed summary. Three changes are new in this flow:

- hold is computed from the SDF by `scripts/hold_check.py`, because nextpnr-ecp5 applies clock skew
  to hold with the wrong sign and prints nothing when it finds no violation (`runs/hold-check.md`),
- the crossing report bounds each held bundle by its synchronizer latency (two destination periods
  less 1 ns) and the eMMC capture path by its phase lag (5 ns less 1 ns), and keeps one period of the
  faster clock for the synchronized crossings,
- clk_emmc_capture has its FREQUENCY line in the LPF.

| Seed | clk_core (90) | clk_tx (125) | Worst hold slack, ns | ACK bundle (15) | Channel report (21.2) | Descriptor (39) | Sector (39) | Capture (4) | Worst synchronized |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 79.06 | 132.91 | 0.394 | 10.67 | 11.62 | 8.13 | 5.69 | 0.81 | 8.78 / 11.11 (emmc to core) |
| 2 | 78.08 | 135.12 | 0.394 | 11.24 | 10.78 | 8.81 | 5.64 | 0.97 | 8.79 / 11.11 |
| 3 | 79.2 | 128.5 | 0.394 | 10.40 | 10.88 | 8.27 | 6.36 | 1.33 | 8.43 / 11.11 |
| 4 | 79.7 | 136.1 | 0.394 | 10.90 | 10.97 | 8.27 | 4.94 | 0.74 | 8.83 / 11.11 |

Crossing delays in ns against the bound in the heading, routed delay plus 1 ns per LUT level.
Every seed has 1,277 crossing sinks in 10 clock pairs and none over its bound. From seed 1:

```
clk_core         clk_tx           ACK bundle               46     10.67     15.00  ok
clk_core         clk_tx           one period               30      3.63      8.00  ok
clk_emmc         clk_core         channel report          120     11.62     21.22  ok
clk_emmc         clk_core         one period              270      8.78     11.11  ok
clk_emmc_capture clk_emmc         phase                    90      0.81      4.00  ok
crossings: 1277 sinks in 10 clock pairs, 0 over their bound
```

Hold is met in every clock on all four seeds. The worst slack, 0.394 ns at the min corner, is a
flip-flop feeding a neighbour's M input directly; clk_tx90 has only the retiming register's two paths
into the forwarded clock cells (0.925 to 1.698 ns). nextpnr printed no hold section on any seed. Only
clk_core misses its frequency, on every seed, so the summary still fails.

What failed on the way and what stays unchecked:

- The planted cases: the hold check fails a capture clock six LUTs late (-2.140 ns) that nextpnr
  passes; the crossing report fails a held bundle through 8 LUT levels (11.24 against 7 ns) and the
  same bundle through 3 levels under the one-period rule; with its margin planted at 4.5 ns the
  capture path of seed 1 fails (0.81 against 0.50 ns).
- The primary clock network has no delay in the timing database, so neither check sees clock tree
  skew within a global clock.
- A crossing into a register that is neither a synchronizer stage nor a listed held destination
  gets the one-period bound and is not otherwise flagged.

## Run 12: one-tile regions for the eMMC capture registers

Netlist of commit `a37800e` (66,068 LUT4, 67,926 TRELLIS_COMB after packing; the RTL of run 10 with
the channel input registers of `d7fa347`), with two changes to the flow at once: the datapath of the
cache manager, stripe engine, SDRAM controller and eMMC channels held to their unit boxes (with the
stripe engine moved between eight channels and the return RAMs on EBR row 46), and each eMMC capture
register held to a one-tile region beside its pad. All four seeds stopped in the static placer's final
legalisation:

```
Info: Strict legalising 75504 cells...
```

After 28 to 50 minutes in that step without a line of output, two probes of seed 1 split the changes.
With the datapath boxes and no capture regions, strict legalisation ended and placement went on. With
the capture regions and no datapath boxes it had not ended after 5 minutes, when it was stopped to
free its core, so that probe alone proves little; run 13 then passed the same step with the datapath
boxes and fixed capture sites on all three seeds. The 30 one-tile regions were
therefore replaced by fixed sites (`flow/floorplan.py`, `capture_sites`): the pre-place script binds
each capture register to flip-flop 0 or 1 of slice A or B in the tile beside its pad, two tiles from
the pad, and the placer treats it like a placed I/O cell.

## Run 13: datapath held to the unit boxes

The same netlist and the floorplan of run 12 with the capture registers at fixed sites, seeds 1 to 3.
Placement completed, but the wire length after the final legalisation was about 30% above the run 10
boxes (run 14a), and router1 converged far more slowly:

| Run | Seed | HPWL after legalise | Overused wires after routing for |
|---|---|---|---|
| 13 (datapath boxes) | 1 | 799,892 | 170,577 after 1,962 s |
| 13 | 2 | 773,341 | stopped at 188,013 |
| 13 | 3 | 822,925 | stopped at 193,338 |
| 14a (run 10 boxes) | 1 | 613,702 | 0 after 1,331 s |

Seed 1 was stopped after 33 minutes of routing with 170,577 overused wires, and seeds 2 and 3 earlier
to free cores; the probe of run 12 with the same boxes stood at 177,166 after 2,095 s. Holding every
datapath to its box packs each box to 70 to 76% (the pre-place fill report) and takes away the space
that the placer used to spread routing demand, so the floorplan was dropped.

## Run 14: capture sites on the run 10 boxes

The same netlist on the boxes of run 10 (`14a`) and on the boxes of run 12 without any datapath held
(`14b`), both with the capture registers at fixed sites and the return RAMs on row 46. `flow/endpoints.py`
then reads each routed netlist again and lists the worst routed path into every clk_core register,
with its LUT levels, route, crossings from one copy region into another copy's region of the same unit,
unit boundaries, and cells that lie 6 or more tiles outside their unit's box.

| Run | Seed | clk_core (90) | clk_tx (125) | clk_emmc (50) | rx_a | rx_b | Routed in | Capture check |
|---|---|---|---|---|---|---|---|---|
| 14a | 1 | 85.00 | 131.58 | 75.56 | 160.54 | 147.73 | 1,331 s | pass, 2 tiles |
| 14a | 2 | 86.91 | 136.97 | 75.23 | 142.45 | 142.01 | 2,000 s | pass, 2 tiles |
| 14b | 1 | 86.82 | 148.24 | 84.04 | 161.08 | 156.13 | 2,986 s | pass, 2 tiles |

```
ERROR: Max frequency for clock               '$glbnet$clk_core': 85.00 MHz (FAIL at 90.00 MHz)
capture: 90 registers, 0 channels with a register over 2 tiles from its pad
crossings: 1277 sinks in 10 clock pairs, 0 over their bound
```

Every capture register of seed 1 sits exactly 2 tiles from its pad, with 0.40 to 1.08 ns of route
(up to 2.01 ns in run 11), and its retiming register follows it: the capture to clk_emmc path takes
0.81 ns against its 4 ns bound. Hold is met in every clock (worst 0.394 ns, from the SDF).

### Classes of the critical paths

From `endpoints.txt` of run 14a seed 1 (36,570 clk_core endpoints):

```
endpoints: 36570 on clk_core, 5 over 11.11 ns, worst 11.77 ns (85.00 MHz)
route of a LUT level inside one copy region: 565 nets, median 0.42, 90% 0.66, worst 2.11 ns
route from one copy region into another copy's region: 252 nets, median 0.81, 90% 1.28, worst 2.80 ns
```

The worst 300 endpoints run from 9.98 to 11.77 ns. Their classes, with the worst endpoint of the
main ones ("deep" is 7 or more LUT levels, "long" a net of 3 ns or more, "drift" a cell 6 or more tiles
outside its unit's box):

| Class | Endpoints | Worst, ns | Worst endpoint |
|---|---|---|---|
| vote, drift, unit boundary | 86 | 10.41 | stripe engine `store_true`, from the cache manager |
| vote, unit boundary, long | 80 | 10.84 | stripe engine copy A next state |
| vote, drift, deep | 49 | 10.81 | directory write word `map_ram.a_port_wdata` (8 levels) |
| vote, unit boundary, long, deep | 25 | 10.79 | link B RX FIFO scrub copy, from the SDRAM controller |
| vote, deep | 18 | 10.54 | stripe engine copy B next state (8 levels) |
| drift, fanout, deep | 4 | 11.07 | register block counter sum (`c_count_fresh`) |
| drift, long | 5 | 11.33 | register block counter select `taken` |
| vote, drift, long | 4 | 11.77 | register block counter select `taken` |
| others (8 classes) | 29 | 10.62 | directory map RAM syndrome |

Drifted cells on these paths belong to the cache manager (149 paths) and the register block (15).

Seed 2 of run 14a (86.91 MHz, 36 endpoints over the period) shows the next class. 31 of its failing
endpoints are the clock enables of the cache manager's keep bitmap registers, loaded when the stripe
engine reports a stripe done: the stripe engine's copies at row 76, its `se_done_valid` voter, a cache
manager copy at row 26, the keep-load voter back at (72,61) and the registers at (43,57), 11.51 ns with
10.21 ns of route. The cache manager's datapath drifted into the stripe engine's box, 20 or more rows
below its own, and cache cells lie 6 or more tiles outside its box on 274 of the worst 300 paths.
The other five are the register block's counter path again (3) and its event ready (2).


Only five endpoints miss 90 MHz, and all five are the register block's counter path: a pending count
placed at (21,18) beside link A, because its increment comes from there, then 5.31 ns of route to a
select LUT at (83,76) near the stripe engine, 3.21 ns back to (93,31), and the adder into `taken`
(11.77 ns, 6 levels, 10.29 ns of it route). The register block's datapath had no area, and 1,584 of its
4,273 logic cells lay left of column 60 or below row 40. Outside the register block the worst
path ends at 10.84 ns, so the margin left after that fix is 0.27 ns on this seed.

### What a LUT level and a vote cost

A LUT level costs its 0.18 ns cell delay and the route into it, 0.66 ns at the 90th percentile inside
a copy region, so 0.84 ns. A vote adds the route from another copy's region, 1.28 ns at the 90th
percentile and 2.80 ns at worst. A path launched in one copy and voted in another, with n levels,
therefore takes 0.40 (clock to output) + 2.80 + 0.18 + 0.84 (n - 1) + 0.66 ns at worst, which stays
within 11.11 ns for n up to 9. The depth check keeps its limit of 8 levels, one level of margin for
paths that also cross a unit boundary. No register of the routed design with 8 levels missed 90 MHz;
the misses came from placement (drift), not depth.

Run 14b placed the copies of run 12's boxes (stripe engine between eight channels) with no datapath
held: its wire length after legalisation (614,657) equals that of run 14a (613,702), and it reached
86.82 MHz on its one seed, with 10 endpoints over the period. The run 10 boxes stay in the floorplan, because they have two seeds at that
level and run 14b only one.

## Run 15: the register block's datapath held to an area

The same netlist on the run 10 boxes, with the register block's datapath (4,355 logic cells) held to
the area 76, 2, 104, 37 around its box, which overlaps the cache manager's bands and channel 6's first
strip. Four seeds side by side, the flow of commit `9370032`:

| Seed | clk_core (90) | clk_tx (125) | clk_emmc (50) | rx_a | rx_b | Endpoints over 11.11 ns | Capture check |
|---|---|---|---|---|---|---|---|
| 1 | 81.49 | 135.69 | 77.38 | 156.45 | 152.51 | 134 | pass |
| 2 | 80.95 | 146.20 | 71.26 | 149.30 | 152.98 | 64 | pass |
| 3 | 82.71 | 138.14 | 68.91 | 157.48 | 148.26 | 155 | pass |
| 4 | 81.16 | 136.71 | 71.05 | 150.53 | 145.41 | 46 | pass |

Every seed routed (seed 1 in 1,334 s), every crossing is within its bound and every capture register
sits 2 tiles from its pad. The register block's counter path left the failing set, but every seed lost
4 to 6 MHz against run 14a:

```
endpoints: 36570 on clk_core, 134 over 11.11 ns, worst 12.27 ns (81.49 MHz)
     126  vote drift boundary long
     119  cache <- stripe
     119  core.u_cache.keep_loads[0] (fanout 2)
```

The worst path of seed 1 leaves a cache manager copy at (45,26), passes the command voter at (44,33)
and the command's datapath LUTs at (80,57) and (68,27), and ends in the stripe engine at (80,78),
12.27 ns with 10.80 ns of route. The register block's area took the tiles that the cache manager's
datapath had used beside its bands, and that datapath moved down into the stripe engine's box, so the
paths between the two units now cross it twice. The area was removed again, and the committed
floorplan is that of run 14a.

## Where 90 MHz stands

Three different floorplan attempts, each on the same netlist and each with its cause recorded, have
missed 90 MHz: datapath held to every box (run 13, does not route), the register block's datapath held
to an area (run 15, 80.95 to 82.71 MHz), and the boxes with the stripe engine between eight channels
(run 14b, 86.82 MHz). The best figure is 86.91 MHz (run 14a seed 2) on the committed floorplan. The limit
is placement, not logic depth: the failing paths have 5 to 6 LUT levels and about 10 ns of route,
through datapath cells of the cache manager and the register block that lie outside their units'
boxes. The next step is an area for the cache manager's datapath of its own that does not overlap the
stripe engine's box, tried alone, and seeds 3 and 4 of the committed floorplan, which were not run.

What failed on the way and what stays unchecked:

- `scripts/pnr_seeds.sh` skipped the endpoint report on every seed that missed timing, because the
  seed's subshell stopped at nextpnr's exit code under `set -e`. The summary then printed "no endpoint
  report" and failed, which is how it was found; the reports of runs 14a and 14b were made afterwards
  with the same script on the saved routed netlists.
- Runs 14a and 14b have two seeds and one seed, not four. Run 15 has four.
- The bitstream of run 14a seed 1 packs with `ecppack --compress` (1,632,742 bytes); `make flash-image`
  was not rerun on it.
- The eMMC budget does not yet count the routed pad-to-capture delay (0.40 to 1.08 ns).


## Run 16: four seeds of the committed flow with the I/O fixes

Netlist of commit `a52d946` (the hardening, the link reader fix, the I/O fixes and the counter fix,
before the rebuild), committed floorplan with the eMMC capture registers on fixed sites, static placer,
router1, `make pnr` with two threads per seed, four seeds side by side. Routing took 1,229 to 1,470 s
per seed. The bitstream of seed 1 packs, and `runs/placement.png` is now that seed.

| Seed | clk_core | clk_tx | clk_tx90 | clk_emmc | rx_a | rx_b | endpoints over 11.11 ns |
|---|---|---|---|---|---|---|---|
| 1 | 81.2 | 132.1 | 174.7 | 77.2 | 147.3 | 149.1 | 107 |
| 2 | 77.4 | 143.0 | 243.2 | 77.6 | 154.2 | 162.7 | 27 |
| 3 | 82.9 | 129.1 | 183.3 | 78.8 | 161.9 | 147.1 | 149 |
| 4 | 81.7 | 140.9 | 181.3 | 78.7 | 153.9 | 153.6 | 74 |

Every check after routing passes on all four seeds except clk_core:

- hold from the SDF: 0.394 ns worst in every clock with a register-to-register path (clk_tx90 1.07 to 2.51)
- crossings: 1,277 sinks in 10 clock pairs, none over its bound; ACK bundle 11.26 to 11.99 ns against
  15, channel report 9.47 to 10.03 ns against 21.22, eMMC capture to retiming 0.81 to 0.94 ns against 4
- capture: all 90 eMMC capture registers within 2 tiles of their pads
- I/O budget: 364 pin paths, none failing, the same worst margins on every seed

| Section | Pins | Worst setup, ns | Worst hold, ns |
|---|---|---|---|
| SDRAM command and write data | 100 | 4.53 | 2.03 |
| SDRAM read capture | 72 | 2.40 | 1.91 |
| eMMC outputs | 90 | 5.63 | 6.22 |
| eMMC input capture | 90 | 3.96 to 4.15 | 1.20 |
| Link receive | 8 | 0.21 | 0.22 |
| Return link | 4 | 0.85 | 0.85 |

clk_core is 4 to 9 MHz below run 14a (85.00 and 86.91 MHz on `a37800e`). The worst endpoints differ
by seed, as `flow/endpoints.py` classes them:

```
seed 1: 107 over 11.11 ns, worst 12.32 ns     66  cache <- stripe   (vote drift boundary)
seed 2:  27 over 11.11 ns, worst 12.92 ns     23  stripe <- stripe,  3 reset <- reset
seed 3: 149 over 11.11 ns, worst 12.07 ns    106  cache <- stripe,  28 stripe <- stripe
seed 4:  74 over 11.11 ns, worst 12.24 ns     42  sdram <- reset,   26 stripe <- stripe
```

The largest class is the cache manager's copies taking the stripe engine's event handshake
(`stripe_ev_valid`, `stripe_ev_ready` with a fanout of 54) across the unit boundary, with cache manager
datapath cells drifted into the stripe engine's box (116 of the worst 300 paths on seed 2). The core
reset pulse into the event merge and the SDRAM controller is the next. Neither is a depth problem
(every register is within 8 levels on this netlist). The rebuild RTL merged after this commit has not
been placed and routed.

## Run 17: the rebuild RTL stops before placement

Netlist of main `53e8d4a` (the rebuild merged, 72,162 LUT4 and 138 EBR in synthesis, 86.3% of the
device's LUT4), the committed flow, `make pnr SEEDS="1 2 3 4"` with `THREADS=1`. All four seeds
stopped in the pre-place script within a minute, so nothing was placed or routed:

```
regions: stripe_a           2959    625   3440  86%
RuntimeError: regions: regions over 85% full: stripe_a 86%, stripe_b 86%, stripe_c 86%
FAIL pnr: seed 1 was not placed
```

The rebuild grew the copies of three units. The stripe engine's strips went over the fill limit, and
the cache manager's bands and the register block's strips came within a few percent of it.

| Copy region | Sites | Run 16 (`a52d946`) | Run 17 (`53e8d4a`) |
|---|---|---|---|
| stripe engine, each strip | 3,440 | 2,246 to 2,292 (65 to 67%) | 2,949 to 2,959 (86%) |
| cache manager, each band | 2,528 | 1,608 to 1,611 (64%) | 2,080 to 2,128 (82 to 84%) |
| register block, each strip | 760 | 582 (77%) | 637 (84%) |

Logic cells per copy region, from the pre-place report. The check did what it is for: a strip this
full leaves the static placer's legalisation no room, which cost 50 minutes and no placement in run 12.
There are no timing figures of the rebuild RTL from this run.

## Run 17b: the same netlist with a wider stripe engine box

Netlist of run 17 with the floorplan of commit `adf86ed` less its cache area, that is the stripe
engine's box widened from columns 47 to 78 to columns 45 to 80 (strips of 11 columns, 78% full) and
the eMMC boxes beside it narrowed by two columns. Seed 1 alone, one thread, beside run 18a. It placed
in about 11 minutes, and router1 was stopped after 1,937 s with 124,140 arcs still to route.

| Run, seed 1 | HPWL after legalise | Wire length after annealing | clk_core placed | clk_tx placed | Arcs left after about 1,900 s of routing |
|---|---|---|---|---|---|
| 16 (`a52d946`) | 631,545 | 505,469 | 53.98 | 99.13 | none, routed in 1,276 s |
| 17b (`53e8d4a`) | 764,000 | 559,396 | 58.27 | 96.17 | 124,140 |

Placed figures are nextpnr's estimates in MHz. The rebuild RTL adds 11% of wire after placement, and
router1 took 15 to 60 s per thousand arcs late in the run against 2 to 5 s in run 16, on a machine
shared with other jobs. At the rate it was going the seed would have needed more than an hour more, so
it was stopped to give its core to the checks of the reset change.

## Run 18a: a U-shaped area for the cache manager's datapath

Netlist of commit `adf86ed` (72,165 LUT4), four seeds. Besides the stripe engine's box of run 17b,
the cache manager's datapath (8,289 logic cells) was held to the middle band from row 17 to row 47 and
the eMMC boxes on either side of the stripe engine's top rows, a U-shaped area around the stripe
engine (71% full with the copies in it). Static placement and legalisation went through on every
seed (HPWL 793,704 to 800,532 after legalisation), but no seed printed a second line of the annealing
pass in 28 minutes, where run 17b took about five minutes for 32 iterations.

```
Info: Running simulated annealing placer for refinement.
Info:   at iteration #1: temp = 0.000000, timing cost = 2751, wirelen = 792684
```

The annealer's move search picks a random site in a window around the cell, clamped to its region's
bounding box, and repeats until the site is in the region. A swap can push a region cell into the
displaced cell's place without checking its region (the reason for `flow/legalise.py`), and a cache
cell pushed a few rows into the stripe engine's box then has a window with no site of its region,
so the search never ends. We read this from the placer's source and did not confirm it in a debugger
(the installed nextpnr has no symbols). The runs were stopped, and the area was redrawn as one
rectangle (run 18).

## Run 18: attempt 4 on clk_core, the cache datapath above the stripe engine

Attempt 4 follows the endpoint classes of run 16. The flow of commit `866917b` on the netlist of
commit `adf86ed` (72,165 LUT4), four seeds side by side with one thread each. Three changes:

- The cache manager's datapath is held to the rectangle from column 22 to 104 and row 17 to 54, and
  the stripe engine's box moves down to rows 55 to 93 and widens to columns 42 to 82, so the two no
  longer overlap. The eMMC boxes beside the stripe engine narrow to 39 and 41 columns (43 to 45% full).
- The core pulse flag is registered in two held registers, one read by the event merge and one by
  the SDRAM controller, so that neither reader waits on a route from the reset controller beside the
  board reset pin (run 16, seeds 2 and 4).
- The register block takes its reset from a synchronizer of its own (run 16 seed 1, recovery into
  `u_regs` at 11.38 ns through one voter with a fanout of 1,111).

The cache manager's bands and the register block's strips were also widened (commit `270ed81`), so
that the copies of both have room to grow on main: 78 to 80% and 70% full.

| Check before routing | Run 16, seed 1 | Run 17b, seed 1 | Run 18, seed 1 |
|---|---|---|---|
| Cache datapath cells in the stripe engine's box | 2,939 of 8,066 | 2,126 of 8,192 | 0 of 8,192 |
| Wire length after annealing | 505,469 | 559,396 | 558,941 |
| clk_core placed, MHz | 53.98 | 58.27 | 50.43 |
| Placement check on the placement list | pass | pass | pass |

Seeds 1, 3 and 4 placed in 13 to 15 minutes and pass the placement check on their placement lists
(3,509 to 3,521 copy cells pulled back by `flow/legalise.py`). Their placed clk_core estimates are
50.43, 60.00 and 53.27 MHz. Seed 2 was still in the static placer's strict legalisation after 39
minutes and was stopped:

```
Info: overlap: COMB=19.3%, FF=2.6%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 81207 cells...
```

None of the three placed seeds routed. router1 left as many arcs as in run 17b, and more than ten
times as many as the netlist of run 16 at the same time:

| Run, seed | Arcs left at 200 s | at 600 s | at 1,200 s | at 1,800 s |
|---|---|---|---|---|
| 16, 1 (`a52d946`) | 138,768 | 76,485 | 8,048 | routed at 1,450 s |
| 17b, 1 | 200,080 | 167,287 | 142,889 | 125,751 |
| 18, 1 | 218,148 | 186,906 | 160,826 | 149,186 |
| 18, 3 | 224,787 | 194,022 | 170,539 | 155,022 |
| 18, 4 | 217,640 | 186,922 | 169,567 | stopped at 1,620 s (162,861) |

Seeds 3 and 4 were stopped to free cores for the checks of the RTL changes. Seed 1 went on to 81,253
arcs at 5,166 s, still falling by about 20 arcs a second, and was stopped at the end of the session.

## Resets as crossings, on the routed netlist of run 16

`flow/crossings.py` skipped every flip-flop's set or reset pin, so the per-channel reset that the
rebuild drives from clk_core into the eMMC reset synchronizers was not listed, nor any other reset
from another domain. The report now takes those pins as sinks of a crossing of its own kind, "reset",
with the bound of a synchronized level, one period of the faster clock, so that the three copies of a
synchronizer see a release at most one destination edge apart. The self-test plants the same reset
through eight LUT levels and fails it (11.09 ns against 4 ns), and passes it direct (0.49 ns).

Read again with the new report, the routed seed 1 of run 16 (commit `a52d946`, before the rebuild and
so without the channel reset) has one reset crossing over its bound:

```
clk_core         clk_emmc         reset                     9      9.83     11.11  ok
clk_core         clk_tx           reset                    27     12.17      8.00  FAIL
    worst: core.u_reset.copy_a.state_q_TRELLIS_FF_Q_6 -> core.u_reset.tx_sync.copy_b.chain_TRELLIS_FF_Q_1.LSR
clk_core         rx_a_clk         reset                     9      4.03      8.00  ok
crossings: 1331 sinks in 10 clock pairs, 1 over their bound
```

The tx domain's software reset pulse is voted from the pulse generator's copies, beside the board
reset pin in the lower right corner, and its reset input passes three LUT levels on the way to the tx
synchronizer. The emmc and tx pulses are now registered once more after their vote in held registers,
and so is each channel's rebuild reset in its channel's generate block, so that the last register can
be placed between source and synchronizer. Each of these resets then starts and ends one clk_core
cycle later. nextpnr does not time these paths, so the placer gets no pull toward the synchronizer,
and the change has not been placed and routed.

### Seed 2 without the cache area (run 18c)

To separate the stalled legalisation from the rest of attempt 4, seed 2 was placed again on the same
netlist and floorplan with no datapath area (`DATAPATH_BOXES` empty). It left strict legalisation
after about 12 minutes (HPWL 745,067), annealed to a wire length of 557,144 with clk_core placed at
62.56 MHz, and routed no faster than seed 1 with the area (131,880 arcs left at 3,016 s, against 123,412
on seed 1 at 3,051 s). It was stopped with seed 1. With the
area on the same seed, legalisation had not ended after 39 minutes. So the area costs nothing in wire
length or routing progress on the seeds that place, but it can stall the static placer's legalisation,
which fills the area's lower rows with cells that global placement put in the stripe engine's box.
`scripts/pnr_seeds.sh` now gives each seed a wall-clock limit (`PNR_LIMIT_S`, 6 hours by default), so
that a stalled seed fails alone and the other seeds are still checked and reported.

### What this run shows, and what failed

Attempt 4 did what it was drawn for before routing: no cache manager cell lies in the stripe engine's
box. Whether that shortens the cache-to-stripe paths of run 16 is not known, because no seed of the
rebuild RTL routed in the time of the run, with or without the area. That is the larger result. The
rebuild RTL packs to 89% and raises the stripe engine's copies by a third, and router1 leaves more than
100,000 arcs after an hour where the netlist before the rebuild routed in 25 minutes. The placement
lists show how little room is left:

| Rows | Run 16 seed 1, LUTs used | tiles with all 8 LUTs | Run 18 seed 1, LUTs used | tiles with all 8 LUTs |
|---|---|---|---|---|
| 2 to 21 | 83% | 65% | 88% | 71% |
| 23 to 47 | 83% | 64% | 90% | 75% |
| 48 to 69 | 80% | 53% | 85% | 65% |
| 71 to 93 | 87% | 67% | 93% | 79% |

In all, 74,391 LUT sites are used against 69,647 in run 16. Closing clk_core
at 90 MHz now needs a routable netlist first. The stripe engine's growth (12,900 to 15,642 LUT4) is the
first place to look. Four floorplan attempts have now missed 90 MHz (runs 13, 14b, 15 and 18), and the
best figure stays 86.91 MHz (run 14a seed 2, netlist of `a37800e`, before the rebuild).

- Seed 2 stalled in strict legalisation with the cache area and was stopped after 39 minutes.
- No seed routed, so there are no routed clocks, hold, crossing, capture, I/O budget or endpoint
  figures for the rebuild RTL, and no bitstream. The placement check passes on the placement lists of
  seeds 1, 3 and 4 only.
- The RTL changes to the reset pulses and the channel reset (commit `ac43737`) came after the run and
  have not been placed. They pass tmr-check, the reset, live reset and rebuild_one cases and the
  four-state run.
- The reading of the annealer's stall in run 18a comes from the placer's source, not from a debugger.

### The committed flow on main's netlist

After main was merged into the flow's branch (commit `8350ece`, 73,229 LUT4, 87.6%), seed 1 was run
with a 120 s limit only to read the pre-place report. Every copy region is within the fill limit, the
fullest being the cache manager's band c (80%) and link copies c (77%); the cache area is 72% full.
The 120 s limit stopped the seed, as intended. On the same netlist tmr-check passes, as do the cases
reset_core, live_reset_core, live_reset_emmc, live_reset_tx and rebuild_one.

## Run 19: the merged flow on the netlist with the reader fixes, routed for as long as the session allowed

Netlist of commit `e92586a` (attempt 4's flow merged with the reader, directory and identification
fixes, 73,229 LUT4), the committed flow, `make pnr SEEDS="1 2 3 4"` with `THREADS=1`, started on a
machine shared with other jobs and stopped when the session ended. It was run to see whether router1
finishes the rebuild RTL when it is given hours instead of the half hour that runs 17b and 18 had.

Seeds 1, 2 and 4 placed in about 12 minutes (HPWL 777,675 to 784,092 after legalisation, clk_core
placed at 58.25 to 61.37 MHz) and routed slowly. Seed 3 entered the static placer's strict
legalisation of 82,324 cells at about 22:54 UTC and had not left it more than an hour later, as seed 2
of run 18 did with the same cache area.

| Seed | Arcs left at 600 s | at 1,200 s | at 1,800 s | at 2,400 s | at about 3,050 s | at about 7,600 s |
|---|---|---|---|---|---|---|
| 1 | 180,907 | 163,987 | 144,484 | 137,744 | 121,409 | 52,624 (7,533 s) |
| 2 | 175,607 | 156,467 | 135,179 | 127,811 | 110,610 | 40,244 (7,709 s) |
| 4 | 185,836 | 164,995 | 150,977 | 145,049 | 130,495 (3,167 s) | 59,952 (7,740 s) |
| Run 16, seed 1 (`a52d946`) | 76,485 | 8,048 | routed at 1,450 s | | | |

The seeds were stopped at about 7,700 s of routing when the session ended, still falling by 8,000 to
10,000 arcs per 10 minutes, so router1 may finish this netlist in about another hour, five times the
routing time of run 16. The netlist on main has grown since (below). There are no routed clock, hold,
crossing, capture, I/O budget or endpoint figures from this run.

### Pre-place fill on the netlist of `5df8f02`

After the held-register reset form, the two flush records and the stripe engine's port register were
merged, the design synthesizes to 76,118 LUT4 (91.0%) and packs into 78,324 TRELLIS_COMB (93%). The
pre-place script stops the run on seed 1 before placement:

```
regions: cache_a            2314    614   2656  87%
regions: cache_b            2314    614   2656  87%
regions: cache_c            2362    614   2656  89%
regions: stripe_c           3169    695   3744  85%
RuntimeError: regions: regions over 85% full: cache_a 87%, cache_b 87%, cache_c 89%
```

So `make pnr` cannot place the current netlist on the committed floorplan. The cache manager's bands
need more room, and the device as a whole needs less logic before routing can be expected to finish.

## Runs 20a and 20: the smaller netlist stops in strict legalisation

The area cuts of the links, eMMC channels and register block, the shared held-register module and
the cache manager's read registers took the design from 76,118 to 67,933 LUT4 (`make synth` on the
RTL of `2931533`, 81.2%), which packs into 69,911 TRELLIS_COMB (83%). To make room for the cache
manager's two flush records, the link boxes were narrowed to 17 columns and the cache manager's box
widened to columns 19 to 107. The cache bands then fill to 80 to 82% and the link strips to 68 to 71%.

Run 20a placed an intermediate netlist (`927b442`, 69,825 LUT4) with the cache manager's datapath
area, seeds 1 and 2 side by side. Both reached HPWL 573,141 to 574,469 after the first legalisation,
the lowest of any run (run 19: 777,675 to 784,092), and then sat in the static placer's strict
legalisation for 26 minutes without a line of output, when they were stopped. The area was removed
from the floorplan.

Run 20 placed the netlist of `2931533` without the area, four seeds side by side with `THREADS=1`.
All four entered strict legalisation about five minutes after the start and had not left it after
31 minutes:

```
Info: overlap: COMB=17.3%, FF=3.4%, RAM=14.9%, MUL=0.0%
Info: Strict legalising 80235 cells...
```

The fullest copy regions were the stripe engine's strips at 82 to 83%, as full as the strips of run 17
that led to widening the box. Run 20w, started beside run 20 on the same netlist, gave the stripe engine
15-column strips (71 to 72%) by narrowing the lower eMMC boxes to columns 2 to 36 and 88 to 124 (43 to
47%). Its seed 1 left strict legalisation after 7 minutes (HPWL 702,623), while run 20 was still in it,
so run 20 was stopped and run 20w's floorplan committed.

## Runs 21 to 24: strict legalisation and the link strips

All four runs placed the netlist of `2931533` (the RTL of `356886a`, 67,933 LUT4), four seeds side by
side with `THREADS=1` and a limit of 10,800 s per seed, on a machine shared with simulation jobs
(load 13 to 30 on 15 cores).

| Run | Floorplan | Placer | Fullest regions | Strict legalisation |
|---|---|---|---|---|
| 21 | committed (`8a41166`) | static | cache bands 80 to 82% | seed 1 left it after about 8 minutes; seeds 2 to 4 still in it after 13 minutes, stopped |
| 22 | cache bands 5 rows, channels 0 and 5 above the stripe engine | static | stripe strips, link B copy c and channel 5 at 72% | all four still in it after 20 minutes, stopped |
| 23 | as run 22 | heap | as run 22 | seed 1 failed, seeds 2 to 4 stopped |
| 24 | as run 22, link boxes 20 columns, cache box 22 to 104 | static | 72% | seeds 2 and 4 left it after 14 and 12 minutes; seeds 1 and 3 still in it after 38 minutes, stopped |

Run 22 showed that the fill of the copy regions is not the whole cause: with no region over 72%
no seed left strict legalisation. The static placer's legaliser places a cluster (a LUT with its
flip-flop, or a carry chain) only on free sites or on single cells it may rip up, and retries without
a limit, so a cluster with no legal site in its region holds the run for good. The heap placer's
legaliser has a limit, and run 23 ended with the cell it could not place:

```
ERROR: Unable to find legal placement for cell 'core.u_link_b.cmd.sync_toggles.copy_c.q_TRELLIS_FF_Q_4'
of type 'TRELLIS_FF' after 259732080 attempts
```

Link B's copy c strip lies at the right edge beside the link's pads, where the placer also puts the
link's datapath in the rx and tx clocks. Flip-flops of one slice share their clock, reset and enable,
so a strip whose slices each hold a flip-flop of another clock has no site for a core-clock
flip-flop, however many LUTs are free. Run 24 widened the link boxes back to 20 columns, and two
seeds of four then left strict legalisation, where run 22 had none. Two still stayed in it, so the
link strips are not the only such region. The next step is to find the others in the same way (the
heap placer names the cell) and to keep the datapath of other clocks out of the copy strips.

The heap placer binds every cell with a BEL attribute itself and failed at once on the eMMC capture
registers that `flow/regions.py` had already bound, so the pre-place script now binds them only for the
static placer (`PNR_PLACER`, set by `scripts/pnr_seeds.sh`).

Run 21 seed 1 placed with a wire length of 568,334 and a placer estimate of 62.57 MHz on clk_core
(clk_tx 100.36 MHz). Its longest placed paths run from the cache manager's copy c through the
voter of `rebuild_progress` into a 28-bit carry compare with the loader's stripe in the stripe
engine (`stripe_below`) and on into the stripe engine's copies, 22.2 to 24.1 ns over the 59 worst
endpoints. router1 still had 194,673 of 278,632 arcs to route after 4,970 s, about a fifth of the
pace of run 16, and was stopped.

Seeds 2 and 4 of run 24 then routed with router1 at much the same pace as run 21: 176,565 and 177,193
of 278,632 arcs were left after 4,555 and 4,433 s, and both were stopped so that the test runs
could run. The placement check passes on both seeds' placement lists (every copy inside its own
region), and `runs/placement.png` is now run 24 seed 2 before routing. The placer estimates clk_core
at 62.44 and 53.66 MHz on them, with clk_tx at 90.76 and 96.75 MHz. No crossing, hold, capture or
I/O budget report exists for the netlist of `2931533`.

| Run, seed | Strict legalisation | Wire length after placement | clk_core estimate | Arcs left, time routed |
|---|---|---|---|---|
| 21, 1 | left after about 8 min | 568,334 | 62.57 MHz | 194,673 after 4,970 s |
| 24, 2 | left after 14 min | 558,221 | 62.44 MHz | 176,565 after 4,555 s |
| 24, 4 | left after 12 min | 585,654 | 53.66 MHz | 177,193 after 4,433 s |

Run 16 routed all 278,000 or so arcs of its netlist in 1,229 to 1,470 s. The present placements
leave router1 far more congestion to work through, and the cause has not been found.

## Run 25: the held rebuild position, and the run 16 netlist on the committed floorplan

Run 25 placed the netlist of `6d566c7` (67,970 LUT4, the stripe engine's rebuild devices and
progress held for a clock before the stripe compare) on the committed floorplan, four seeds side by
side with `THREADS=1` and `PNR_LIMIT_S=15600`, on a machine that also ran the upset campaign, two
rate cases and three unit and short-suite jobs (load 13 to 16 on 15 cores).

Beside it, run 25x placed the netlist of `a52d946`, the last one that routed (run 16), on the
committed floorplan and flow, seed 2 only. `make synth` was run on a checkout of `a52d946`, and
`scripts/pnr_seeds.sh` of the current commit placed its netlist. This separates the two changes
made since run 16, the rebuild RTL and the floorplan.

| Run, seed | Netlist | Strict legalisation | Wire length placed | clk_core placed | Arcs left, time routed |
|---|---|---|---|---|---|
| 25, 1 | `6d566c7` | still in it after about 60 minutes, stopped | | | |
| 25, 2 | `6d566c7` | left | 572,849 | 57.89 MHz | 177,755 of 279,645 after 8,799 s, stopped |
| 25, 3 | `6d566c7` | left | 588,923 | 58.10 MHz | 175,730 of 279,532 after 9,355 s, stopped |
| 25, 4 | `6d566c7` | left | 583,417 | 56.47 MHz | 170,937 of 279,681 after 9,669 s, stopped |
| 25x, 2 | `a52d946` | left | 512,552 | 55.27 MHz | routed in 4,708 s |

Seed 1 of run 25 entered strict legalisation of 80,491 cells at 15:47 and had not left it an hour
later, as in runs 21 and 24, so it was stopped to give its core to run 25x.

Run 25x routed, and it separates the causes of the slow routing of runs 19 to 24. On its own
floorplan the netlist of `a52d946` routed in 1,229 to 1,470 s (run 16). On the committed floorplan it
took 4,708 s, so the floorplan changes since run 16 (wider stripe engine strips, 5-row cache bands,
channels 0 and 5 above the stripe engine, 20-column link boxes) cost about three times the routing
time. The netlist of `6d566c7` on the same floorplan barely converges, so the RTL since `a52d946`
costs far more than the floorplan:

| Arcs left, seed 2 | 600 s | 1,200 s | 2,400 s | 4,000 s | 8,000 s |
|---|---|---|---|---|---|
| Run 25x, `a52d946` | 145,325 | 118,350 | 74,767 | 15,362 | routed at 4,708 s |
| Run 25, `6d566c7` | 217,812 | 207,669 | 196,146 | 189,477 | 179,147 |
| Run 16, `a52d946` on its own floorplan (seed 1) | 76,485 | 8,048 | routed at 1,450 s | | |

The two netlists have about the same size (69,647 TRELLIS_COMB packed in run 25x, 69,924 for the RTL
of `7520a57`), so it is not the fill. What in the newer RTL makes it hard to route (the held registers, whose three copies have no
region, or the rebuild's wide paths) has not been found. The seeds of run 25 were stopped at 18:48
UTC so that the test run could use their cores.

Run 25x gives the routed figures of the old netlist on the committed floorplan, which show that the
floorplan does not cost timing. clk_core reaches 79.20 MHz (run 16: 77.4 to 82.9 MHz), every other
clock meets (clk_tx 139.3, clk_tx90 221.2, clk_emmc 78.0, rx_a 156.9, rx_b 146.9 MHz), hold slack is
0.394 ns or more in every clock from the SDF, and every eMMC capture register lies within 2 tiles of
its pad. The placement check passes on the routed netlist (every copy inside its own region), and its
bitstream packs with ecppack. The crossing report fails one bound: the core reset into the clk_tx domain, 12.28 ns against
8.00 ns on 27 sinks. The endpoint classes of the 65 endpoints over 11.11 ns are much as in run 16:

```
units of the endpoints over the period, sink <- source:
      26  stripe <- stripe
      21  link_b <- cache
       8  regs <- reset
longest net of the endpoints over the period, by net:
      21  core.cache_rd_valid[1] (fanout 75)
      10  core.stripe_ev_ready (fanout 54)
```

The longest placed paths of run 25 still end in the stripe engine's control copies (21.1 to 21.8 ns
as placed): from the loader's held register through its voter and the 28-bit compare with the held
progress into the copies' next state. The hold of `6d566c7` had only taken the cache manager out of
that path. `d85b1ee` then registers the compare itself, beside the devices, and START takes both in
its second clock, so the compare ends in a register. Out of context the stripe engine stays above
120 MHz on three seeds (`runs/ooc-parity.md`). The next paths as placed run through the register
block's counter RAM (syndrome, scrub flag, the 32-bit increment and the re-encoded write data), about
20.7 ns. Neither change has been placed on the whole design.

## Runs 26 to 32: a region for every copy, and carry chains held whole

Every triplicated copy now has a region. The event merge, the reset controller and the lost-device
record had none, so `flow/floorplan.py` gives each a small box in the free columns between the cache
manager's box and the channels below it, and `scripts/check_placement.py` fails on a copy cell of no
unit. All runs placed the netlist of `d92ab6e` (runs 26 to 30) or of `8c86bd7`, the RTL with the
fixes of this round (runs 31 to 33), one thread a seed, on a machine shared with simulations.

| Run, seeds | Flow | Strict legalisation |
|---|---|---|
| 26, 2 and 3 | new boxes, the event merge in one-row bands beside the register block (71% full) | still in it after 21 to 31 minutes, stopped |
| 27, 2 and 4 | event merge and lost-device record between the cache manager and channel 7 (35% and 23%) | still in it after about 30 minutes, stopped |
| 28, 2 | committed flow of `d92ab6e`, no new boxes | still in it after about 15 minutes, stopped |
| 29, 1 | as 27, heap placer | failed at once, see below |
| 30, 1 to 4 | as 27, carry chains held whole | left it on all four seeds within about 15 minutes |
| 30h, 1 | as 30, heap placer | failed on a flip-flop of the reset controller's region B |
| 31, 1 to 3, twice | as 30, stripe engine box widened to columns 30 to 94 in strips and in bands | one seed of six left it (strips, seed 3), the others stopped after 20 to 35 minutes |
| 32, 1, twice | heap placer on `8c86bd7`, committed and widened flow | failed in the reset controller's region B |

The heap placer names the cell it cannot place, and run 29 ended with the packer's own first cell of
a carry chain:

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_426$CCU2_COMB0' of type 'TRELLIS_COMB'
after 10001 attempts
```

That cell starts the carry of a counter in channel 1's bus control copy A. Its name carries no
instance path, so it had no region while the rest of its chain had one, and a chain is placed as one
cluster. `assign_regions` now links the cells of each chain through their carry inputs and gives the
whole chain the region of its constrained cells (1,116 more cells held, 54,307 in all). With that, all
four seeds of run 30 left strict legalisation, where runs 26 to 28 stayed in it. It is not the only
cause of such stalls: run 31 on the widened stripe engine box stalled on five seeds of six. The heap
placer's failure in the reset controller's region B (a flip-flop of the board or core reset
synchronizer on both netlists) is not understood; the static placer places that region.

Held registers were given their letters' regions in a trial before run 26 and taken out again.
nextpnr packs the LUT that forms `d` with one of the three flip-flops, always the same letter, and
feeds the other two through `M` (1,563 flip-flops in 521 such triplets on `d92ab6e`), so region C of
every unit took those LUTs and the cache manager's region C reached 95% against its 85% limit.

Run 30 placed with wire lengths of 595,521 to 603,324 and clk_core estimates of 59.83 to 61.89 MHz,
much as run 25, and router1 routed at the pace of run 25:

| Arcs left | 600 s | 1,200 s | 1,800 s | 2,400 s |
|---|---|---|---|---|
| Run 30, seed 1 | 212,467 | 203,523 | 197,556 | 193,565 |
| Run 30, seed 2 | 211,202 | 198,422 | 191,620 | 185,650 |
| Run 30, seed 3 | 210,492 | 198,712 | 190,846 | 184,495 |
| Run 30, seed 4 | 207,997 | 195,816 | 189,486 | 185,082 |

The seeds were stopped at about 2,600 s for the netlist of `8c86bd7`. Beside them, router2 with heat
maps on the same placement flow (seed 2) shows where the routing is short, after 8 iterations with
20,839 wires overused:

```
overuse by tile, iteration 8: 42123 in all
place              sum  per tile
stripe_b         10277      17.6
stripe_a          7660      13.1
stripe_gap        1380       8.8
emmc3_b           1182       6.8
stripe_c          3908       6.7
overuse by wire type: H06 4732, V02 4433, NONE 3955, H02 3848, H01 1605, V01 1009, V06 804, H00 648, V00 250
```

Half of all overuse lies in the stripe engine's strips A and B, mostly on horizontal wires, and the
coarse map puts it in columns 48 to 71 from row 54 down. The stripe engine's box (49 columns, 14,112
LUT sites) holds its three copies at 70% and its unconstrained datapath (5,605 LUT4 and 4,357
flip-flops with the held registers) on top of them, about 104% of the box in all, and the outer
copies vote across strip B. This is the congestion that keeps router1 from converging since the
rebuild RTL. Run 31 widened the box to 65 columns (copies at 54%) by narrowing the lower channels'
boxes to 57 to 63%; its one placed seed had 232,104 arcs left after 600 s, no better than run 30 at
that point, and the bands variant did not place. A less crowded stripe engine (its datapath or its
copies smaller, or its datapath given room of its own) is the next step.

By net, router2's heat map of iteration 8 (43,478 overused wire uses on 18,273 nets) puts the stripe
engine's control copies first:

| Nets of | Overuse | Nets |
|---|---|---|
| `hr_core` glue (unit ports and their voters) | 3,694 | 1,124 |
| `u_stripe.control.copy_b` | 2,561 | 858 |
| `u_stripe.control.copy_a` | 2,336 | 868 |
| `u_stripe.lane[1].engine` | 1,641 | 601 |
| `u_stripe.lane[0].engine` | 1,477 | 716 |
| `u_stripe.control.copy_c` | 959 | 555 |
| `u_stripe.sd_rd_data` | 753 | 180 |

The three control copies of the stripe engine (about 3,050 LUT4 each, against about 2,300 for a cache
manager copy) carry a fifth of the overuse and its two parity engines another seventh. Their size, not
the shape of the box, is what the floorplan cannot absorb.

## Runs 33 and 34: the RTL of `8c86bd7`

Run 33 placed the RTL with this round's fixes on the committed flow, four seeds. Seeds 1 to 3 placed
(wire length 596,632 to 608,323, clk_core estimated at 62.61 to 64.36 MHz) and pass the placement
check on their placement lists; seed 4 stayed in strict legalisation for 40 minutes and was stopped.
router1 left 168,435, 162,284 and 158,535 arcs after 9,346, 9,183 and 9,448 s, and the seeds were
stopped to land. No routed netlist, crossing, hold, capture or I/O budget report exists for this RTL.
Run 34 tried bands for the stripe engine on the committed box, seeds 1 and 2; both stayed in strict
legalisation for 27 minutes and were stopped.

## Runs 35 to 37: the vote wires of the stripe engine, and the first routed netlist since the rebuild

Run 35 gave router2 the netlist of `8c86bd7` on the committed flow for as long as it would go, seeds
1 to 3, one thread each. Run 36 was the same with the stripe engine's copies in bands. Run 37 placed
the netlist of `3a8d1a7`, where the stripe engine's control copies vote 405 state bits instead of
653, on the committed flow, seeds 1 to 4 with router1 and seeds 1 and 2 with router2.

| Run | Netlist | Flow | Outcome |
|---|---|---|---|
| 35, seeds 1 to 3 | `8c86bd7`, 653 voted bits a stripe control copy | committed, router2 | overuse lowest at iteration 8 or 9 (22,097 to 22,954 wires), then rising on every seed (24,337 to 25,312 at iteration 12 or 13), stopped |
| 36, seeds 1 to 3 | `8c86bd7` | stripe engine copies in bands, router2 | all three still in strict legalisation after about 50 minutes, stopped |
| 37, seeds 1 and 2 | `3a8d1a7`, 405 voted bits | committed, router2 | overuse lowest at 10,990 (seed 1, iteration 13) and 7,829 (seed 2, iteration 15), then rising, stopped |
| 37, seeds 1 to 4 | `3a8d1a7` | committed (router1) | all four routed, in 2,329 to 2,719 s |

### Where the wire went

router2's heat map of run 35, seed 1, iteration 10 puts the overuse where run 30 had it, and by net
it names the votes of the stripe engine's control copies:

```
overuse by tile, iteration 10: 46766 in all
stripe_b         12832      21.9
stripe_a          9927      17.0
stripe_gap        1536       9.8
stripe_c          4301       7.4
```

| Nets (run 35, seed 1, iteration 10) | Overuse | Share | Nets |
|---|---|---|---|
| stripe engine control votes (`state_a`, `state_b`, `state_c`) | 12,157 | 25.1% | 1,941 |
| stripe engine control copies, inside | 7,480 | 15.4% | 2,501 |
| eMMC channels | 5,670 | 11.7% | 3,676 |
| stripe engine datapath outside the parity engines | 4,894 | 10.1% | 1,531 |
| cache manager | 4,677 | 9.7% | 2,823 |
| parity engines | 4,187 | 8.6% | 1,502 |
| everything else | 9,350 | 19.3% | 3,703 |

The bounding boxes of run 33, seed 1 (placement list against the flattened netlist of `8c86bd7`)
show why. The nets driven by the stripe engine's control copies have 70,039 tiles of horizontal
extent against 18,179 vertical, and 46,763 of the horizontal tiles are on the 1,959 vote nets,
whose three copies sit side by side in 15-column strips: every copy's state goes to both other
strips, so the votes of the two outer copies cross the whole middle strip. Held registers were not
the cause. All their nets together span 7,182 tiles of the cache manager and 2,111 of the stripe
engine, against 632,000 for the whole design.

About 250 of the 653 bits were registered lookups and input registers: each is loaded on every clock
from the voted state and the inputs alone. Such a register needs no voter, because an upset in it is
recomputed from the voted state within the longest chain of them (four clocks) and misleads only its
own copy meanwhile, which is outvoted in the state and at the outputs. `3a8d1a7` keeps 248 of them
per copy in an unvoted `derived_t` register (specification, TMR scheme), and the netlist check
proves the conditions for it. The copies fell from 2,764 to 2,490 LUT4 each and the design to 67,575
LUT4 (69,529 TRELLIS_COMB packed, 83%).

### Run 37

| Run 37, router1 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Wire length placed | 582,914 | 577,205 | 576,831 | 577,982 |
| Arcs left after about 1,150 s | 70,257 | 56,891 | 59,340 | 84,702 |
| Routed | 2,719 s | 2,482 s | 2,329 s | 2,545 s |
| clk_core (90) | 85.59 MHz | 84.25 MHz | 86.4 MHz | 86.5 MHz |
| clk_tx (125) | 143.1 | 139.3 | 137.3 | 143.1 |
| clk_tx90 (125) | 261.4 | 194.9 | 210.8 | 288.5 |
| clk_emmc (50) | 85.7 | 91.0 | 89.8 | 88.7 |
| rx_a, rx_b (125) | 136.9, 145.3 | 134.0, 137.2 | 116.3 (miss), 140.2 | 129.2, 138.0 |
| Hold, worst slack from the SDF | 0.394 ns, 0 violations | 0.394 ns, 0 violations | 0.394 ns, 0 violations | 0.394 ns, 0 violations |
| clk_core endpoints over 11.11 ns | 8 | 15 | 19 | 12 |
| Core reset into clk_tx (bound 8.00 ns) | 9.03 | 8.94 | 8.50 | 8.95 |
| Flash MISO setup | -14.08 ns | -12.87 ns | -13.01 ns | -12.15 ns |
| Placement check | PASS | PASS | PASS | PASS |

Run 33 on the same flow had left 158,535 to 168,435 arcs after more than 9,000 s. Run 37 also routed
faster than run 25x (`a52d946`, 4,708 s). router2 turned upward on both seeds, as in runs 10 and 35,
at a third to a half of the overuse of run 35.

clk_core misses 90 MHz on all four seeds, and rx_a misses 125 MHz on seed 3 (116.3 MHz): link A's
receiver copies form the RX FIFO's write address, and the RAM sits 2.95 ns of route away from them.
Every clk_core endpoint over the period is a path between units or a RAM read. On seeds 3 and 4 the
SDRAM write-data pull into link B's RX FIFO makes 19 of 19 and 8 of 12 of them, and seeds 1 and 2
show the others:

```
seed 2
 11.90 ns  6 levels  route 10.22 ns  [vote drift boundary long]  core.u_link_b.fifo.ram.mem.0.2.ADB4
           0.00 + 0.40  (48,15)  core.u_sdram.control_tmr.copy_c.state_q_TRELLIS_FF_Q_343
           0.81 + 0.18  (48,14)  core.u_sdram.sd_wr_pull_LUT4_Z_1
           3.88 + 0.18  (118,28)  core.u_link_b.cmd.fifo_r_en_LUT4_Z_D_LUT4_Z
           2.71 + 0.00  (64,22)  core.u_link_b.fifo.ram.mem.0.2
 11.39 ns  7 levels  route  9.74 ns  [drift boundary deep]  core.u_link_b.cmd.header_word_TRELLIS_FF_Q.DI
 11.37 ns  8 levels  route  9.53 ns  [vote boundary deep]  core.u_cache.copy_a.state_q_TRELLIS_FF_Q_361.DI
 11.34 ns  7 levels  route  9.68 ns  [vote fanout deep]  core.u_reset.copy_c.state_q_TRELLIS_FF_Q_22.DI
seed 1
 11.68 ns  5 levels  route  6.52 ns  [drift long ram]  core.u_link_b.fifo.ram.single_low_TRELLIS_FF_Q_1.DI
 11.64 ns  7 levels  route  9.98 ns  [fanout deep]  core.u_reset.copy_c.state_q_TRELLIS_FF_Q_22.DI
 11.43 ns  7 levels  route  9.78 ns  [deep]  core.u_cache.directory.prep_held.reg_b.value_TRELLIS_FF_Q_49.M
 11.18 ns  6 levels  route  9.70 ns  [vote boundary long]  core.u_stripe.control.copy_c.state_q_TRELLIS_FF_Q_385.DI
```

- The SDRAM controller's write-data pull reaches link B's command reader at the right edge and comes
  back to link B's RX FIFO RAM, which the placer keeps near the SDRAM box because its read data feeds
  the SDRAM write word. A register on the pull would take out the round trip.
- The reset controller's event flag goes to the event merge and its ready comes back (`reset_event`
  at column 29, the merge at column 97, 3.18 and 2.99 ns of route). The two boxes sit on opposite
  sides of the stripe engine.
- The stripe engine's command ready enters the cache manager copies' next state across the 30 rows
  between the two boxes, and the cache manager's read valid reaches link B's header register through
  four units.
- Link B's RX FIFO flags (`single_low`) and a directory word (`prep_held`) are RAM reads with long
  routes behind them.

The crossing report fails one bound on every seed, the core reset into clk_tx (8.50 to 9.03 ns
against 8.00, 27 sinks; 12.28 ns in run 25x). The I/O budget fails the configuration flash's MISO
input on every seed: the capture flip-flop sits 157 to 162 tiles from its pad (7.21 to 8.27 ns of
route), and SCK reaches USRMCLK 9.44 to 12.16 ns after its core edge, which leaves -14.08 to -12.15
ns of setup. Every other section passes (SDRAM, eMMC, link receive and return links). The eMMC
capture registers are all 2 tiles from their pads on every seed, with 0.40 to 1.30 ns of route. The
pre-place fill check put the fullest copy regions at 75% (cache manager copy c, channel 5 copy c),
72 to 73% for the other cache manager and channel 5 copies, and 66% for the stripe engine's strips.
The bitstream of seed 1 packs with ecppack. `runs/placement.png` is seed 1, routed. The release
condition (the committed seed and one other meeting every clock) is not met.

## Trials 38 and 38b: the RX FIFO RAMs in the link's own columns

The worst clk_core paths of run 37 seeds 3 and 4 ran from the SDRAM controller's write-data pull to
link B's command reader at the right edge and back to its RX FIFO RAM, which the placer had left on
EBR row 22 near the middle, and seed 3 missed rx_a on link A's FIFO write address. A trial floorplan
holds each link's four RX FIFO RAMs to one EBR row in the link's own columns, as the return RAMs
already are. It is not the committed flow: the change sits outside main, and the figures below are
for the next floorplan change only. Both trials placed the netlist of `3a8d1a7`, seeds 1 and 2, one
thread each, router1.

- Trial 38 put the RAMs on row 34, which holds DSP blocks and no EBR. Seed 1's solver never brought
  the RAM overlap under 15% (16% after 3,000 iterations) and seed 2 stayed in the legalisation of the
  block RAMs. Both were stopped after 27 minutes. The setup was wrong, and it decided nothing.
- Trial 38b put them on row 46 beside the return RAMs (link A at columns 10 to 17, link B at 109 to
  116).

| Trial 38b | Seed 1 | Seed 2 |
|---|---|---|
| Wire length placed | 559,257 | |
| Arcs left after about 1,150 s | 44,557 | |
| Routed | 2,273 s | still in strict legalisation after 52 minutes, stopped |
| clk_core (90) | 89.30 MHz, 2 endpoints over 11.11 ns | |
| clk_tx, clk_tx90, clk_emmc | 132.8, 210.7, 89.0 | |
| rx_a, rx_b | 150.7, 143.1 | |
| Hold | 0 violations, 0.394 ns | |
| Core reset into clk_tx | 8.87 ns against 8.00 | |
| Flash MISO setup | -12.18 ns | |
| Placement check, capture registers | PASS, PASS | |

```
 11.20 ns  7 levels  route  9.54 ns  [drift deep]  core.u_cache.locks.copy_c.state_q_TRELLIS_FF_Q_17.DI
 11.13 ns  7 levels  route  9.48 ns  [vote boundary fanout deep]  core.u_reset.copy_b.state_q_TRELLIS_FF_Q_22.DI
 11.00 ns  7 levels  route  9.34 ns  [vote boundary fanout deep]  core.u_reset.copy_a.state_q_TRELLIS_FF_Q_22.DI
 10.88 ns  6 levels  route  9.20 ns  [vote boundary long]  core.u_link_b.fifo.ram.mem.0.2.ADB7
```

On seed 1 the SDRAM pull path fell from 11.90 ns (run 37, seed 2) to 10.88 ns, link A's receiver
met its clock, and the two endpoints left over the period are a lock table copy and the reset
controller's event handshake with the event merge. One seed is not enough to judge the change, and
seed 2 shows the strict legalisation stall of earlier runs, so the committed flow stays as run 37
used it. The next floorplan run should take this change with all four seeds.
