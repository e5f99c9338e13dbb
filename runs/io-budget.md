# I/O timing budget from a routed netlist

Until now the specification budgeted the SDRAM read window and the eMMC round trip without pad,
board or route delays, and the host links not at all. `flow/iobudget.py` now computes a setup and a
hold margin for every SDRAM, eMMC and link pin of a routed netlist. It takes route delays from
nextpnr, the I/O register and pad delays from the Trellis timing database (speed 8, both corners)
and the device and board figures from `flow/io_budget.csv`. The method and the figures are in the
specification, Budgets, I/O timing.

## Run

`make pnr SEEDS=1` on commit `4543529` (router1, static placer, 3 threads), seed 1. It routed in
about 20 minutes with clk_core at 78.43 MHz against 90, as in run 10, and every other clock met.
The budget ran on the routed JSON through `nextpnr-ecp5 --run flow/iobudget.py`, as `make pnr` now
does, with the script and figures of commit `b485688`, and again with those of `535de23`, which gave
the same report line for line. Reading the routed JSON back takes about a minute.

```
section                         pins  worst setup  worst hold  result
sdram command and write data     100        -0.75        7.31  FAIL  (setup sdram_dq[0], hold sdram_dq[0])
sdram read capture                72        -3.43        7.74  FAIL  (setup sdram_dq[0], hold sdram_dq[0])
emmc outputs                      90         5.63        6.22  ok  (setup emmc_cmd[0], hold emmc_cmd[0])
emmc input capture                90         3.13        1.24  FAIL  (setup emmc_cmd[5], hold emmc_dat[21])
link receive                       8         2.49       -1.30  FAIL  (setup rx_a_data[0], hold rx_a_data[0])
return link                        4         0.85        0.85  ok  (setup tx_a_data[0], hold tx_a_data[0])
SDRAM_CLK_PHASE passing both SDRAM sections at READ_LATENCY 3: none
SDRAM_CLK_PHASE passing both SDRAM sections at READ_LATENCY 4: 189, 198, 207, 216, 225, 234, 243, 252, 261, 270, 279, 288, 297, 306
iobudget: 6 sections, 364 pin paths, 264 failing
```

The worst read setup, worked by hand at the slow corner (ns):

| Step | Delay | Time |
|---|---|---|
| clk_sdram edge (72 degrees) | 2.22 | 2.22 |
| PLL output to global buffer, routed | 0.15 | 2.37 |
| ODDRX1F clock to IOLDO, IOLDO wire, LVCMOS33 pad | 0.743 + 0.10 + 2.193 | 5.41 |
| board to the SDRAM (assumed maximum) | 0.9 | 6.31 |
| one period later, then tAC | 11.11 + 5.4 | 22.82 |
| board back, LVCMOS33 input pad, PADDI wire | 1.2 + 0.970 + 0.05 | 25.04 |
| capture edge: two clk_core periods and the global buffer route | | 22.37 |
| IREG setup, clock skew, PLL uncertainty | 0.317 + 0.3 + 0.15 | |
| margin | | -3.44 |

The report rounds the same sum to -3.43.

## Self-test

`scripts/test_iobudget.sh` (unit suite, about 20 s) first compares the budget's CAS and read
latencies with `sdram_pkg`. It then routes `hr_top` with a core of plain registers, the real LPF and
SDRAM_CLK_PHASE 252, and runs the budget five times:

| Case | Budget | Result |
|---|---|---|
| good | READ_LATENCY 4, primary network 0.2 to 0.6 ns, two-tile rule off | PASS |
| late_device | as good, tODLY 30 ns | FAIL in eMMC input capture |
| no_return_link | as good, host receive figures removed | FAIL, return link figures missing |
| capture_far | as good, two-tile rule on | FAIL, registers over 2 tiles |
| extra_pin | as good, a LOCATE for `sdram_a[12]`, which the design lacks | FAIL on that pin |

In the good case both SDRAM sections pass with every other figure as in the project's budget
(command setup 4.81 and hold 1.75 ns, read setup 2.12 and hold 2.19 ns), which supports the
READ_LATENCY 4 window that the report of seed 1 lists.

## Per eMMC channel

| Channel | Capture register tiles from pad | Route ns | Worst setup | Worst hold |
|---|---|---|---|---|
| 0 | 4 to 25 | 0.61 to 1.88 | 3.37 | 1.41 |
| 1 | 2 to 8 | 0.61 to 1.26 | 3.98 | 1.41 |
| 2 | 3 to 9 | 0.44 to 1.26 | 3.98 | 1.24 |
| 3 | 2 to 10 | 0.61 to 1.40 | 3.85 | 1.41 |
| 4 | 2 to 8 | 0.60 to 1.24 | 4.01 | 1.40 |
| 5 | 17 to 39 | 1.27 to 2.12 | 3.13 | 2.07 |
| 6 | 4 to 13 | 0.61 to 1.51 | 3.73 | 1.41 |
| 7 | 4 to 10 | 0.59 to 1.13 | 4.12 | 1.39 |
| 8 | 3 to 16 | 0.63 to 1.46 | 3.79 | 1.43 |
| 9 | 5 to 8 | 0.68 to 1.33 | 3.92 | 1.48 |

The margins hold on every channel, also on channels 0 and 5, whose logic sits under the cache
manager. Every channel still fails, because each has capture registers more than 2 tiles from their
pads, and nothing in this netlist holds them there (the capture check of the same seed fails the same
ten channels).

## Before and after

| Interface | Before (specification) | After (seed 1, routed) |
|---|---|---|
| SDRAM command | not budgeted; 180 degrees said to centre it | setup -0.75, hold 7.31 at 72 degrees |
| SDRAM read | 3.49 setup, 4.92 hold without pads and board | setup -3.43, hold 7.74 |
| eMMC outputs | about 10 ns each side of the pad clock, no delays | setup 5.63, hold 6.22 |
| eMMC input | met for a round trip of 2.5 to 11 ns, assumed | setup 3.13, hold 1.24; placement rule failed |
| Link receive | not budgeted | setup 2.49, hold -1.30 at 2.5 ns insertion |
| Return link | not budgeted | 0.85 each side |

## Causes

- SDRAM. The clock leaves the FPGA through the same kind of pad as the word that comes back, so the
  read window starts about 6.4 ns later than the pad-free arithmetic assumed, while the capture edge
  stays two periods after the READ. No phase meets both the command window (which wants the SDRAM
  clock at least about 3 ns after clk_core) and a capture at READ_LATENCY 3. At READ_LATENCY 4 the
  phases from 189 to 306 degrees pass both on this route.
- Link receive. The forwarded clock reaches the IDDRX1F through the global buffer and the primary
  network, the data directly from its pad. The database gives the primary network no delay, so the
  insertion is ASSUMED (1.0 to 2.5 ns). The hold margin is positive only below 1.2 ns.
- eMMC input. Placement only, as above.

## Not done or not checked

- No fix has been made: READ_LATENCY, SDRAM_CLK_PHASE, an input delay on the link data pairs and
  the capture-register placement are unchanged.
- The primary network's insertion and skew, the host's figures and every board figure are
  assumptions. The database's I/O register figures are those of the left and right I/O cells
  (IOLOGIC); the top and bottom cells (SIOLOGIC) that carry the SDRAM are taken to match.
- The eMMC figures are the standard's high-speed table, typed in as the specification had them. The
  SDRAM figures were checked against the Micron table.
- Drive strength and slew rate do not enter, because the database has one figure per I/O type. The
  SDRAM command lines drive nine loads, which the board figure is meant to cover.
- DQ bus turnaround between a read and a write, the configuration flash, `emmc_rst_n` and the input
  of the oscillator are not budgeted.
- Only seed 1 was run.

## Fix: SDRAM read latency and phase, link input delay

Commit `c911f15` applies the fixes that the budget arithmetic above points to, chosen from the sums
rather than from a sweep.

- SDRAM. READ_LATENCY is CL + 2 = 4 and SDRAM_CLK_PHASE is 243 degrees (CLKOS2 CPHASE 7, FPHASE 3).
  With one more clock of latency, the command hold falls and the read hold rises as the phase moves
  later, and the two meet near 245 degrees, with the read setup still 0.4 ns higher. 243 is the
  nearest 9 degree step, and it lies in the middle of the window of 189 to 306 degrees listed above.
- Link receive. Each data pair passes a DELAYG of 76 taps (LINK_RX_DELAY of `hr_top`). One tap is
  taken as 20 to 30 ps (assumed, about 25 ps nominal), so N taps cost 0.030 N of setup and give
  0.020 N of hold. From 2.49 and -1.30 ns the two margins are equal at N = 75.8. The budget reads the
  tap count from the routed IOLOGIC, so a change of LINK_RX_DELAY is budgeted without a new figure.

The SDRAM model of the top-level bench now adds the clock's way out and the word's way back
(`sdram_flight_ps`, 5.3 ns by default, `TB_SDRAM_FLIGHT_PS` to override) to every output change, and
the SDRAM unit testbench delays the read word by one clock for the same reason. Without that, a
zero-delay bench would take word 1 in place of word 0 at READ_LATENCY 4.

## Run

`make pnr SEEDS=1` with `THREADS=1` on commit `c911f15`, seed 1, in about 29 minutes. The budget ran in
`make pnr` as usual.

```
section                         pins  worst setup  worst hold  result
sdram command and write data     100         4.53        2.03  ok  (setup sdram_dq[0], hold sdram_dq[0])
sdram read capture                72         2.40        1.91  ok  (setup sdram_dq[0], hold sdram_dq[0])
emmc outputs                      90         5.63        6.22  ok  (setup emmc_cmd[0], hold emmc_cmd[0])
emmc input capture                90         3.30        1.24  FAIL  (setup emmc_dat[3], hold emmc_cmd[2])
link receive                       8         0.21        0.22  ok  (setup rx_a_data[0], hold rx_a_data[0])
return link                        4         0.85        0.85  ok  (setup tx_a_data[0], hold tx_a_data[0])
SDRAM_CLK_PHASE passing both SDRAM sections at READ_LATENCY 4: 189, 198, 207, 216, 225, 234, 243, 252, 261, 270, 279, 288, 297, 306
iobudget: 6 sections, 364 pin paths, 84 failing
```

Every link pin reads `clock later than data by 0.20 to 0.20 ns before the primary network, input
delay 76 taps`, and the configuration carries `DELAY.DEL_VALUE 1001100` on 8 IOLOGIC and 0 on every other.
The 84 failing pins are eMMC capture pins more than 2 tiles from their pads, as before. clk_core
reached 80.4 MHz against 90, every other clock met, the hold check passed at 0.394 ns, the crossings
report showed 0 of 1277 sinks over their bound, every TMR copy sat in its region and the bitstream
packed. The self-test routes the same pads with a register core and gives the same SDRAM and link
margins.

The worst read setup at the slow corner, as in the table above:

| Step | Delay | Time |
|---|---|---|
| clk_sdram edge (243 degrees) | 7.50 | 7.50 |
| PLL output to global buffer, routed | 0.15 | 7.65 |
| ODDRX1F, IOLDO wire, LVCMOS33 pad | 0.743 + 0.10 + 2.193 | 10.69 |
| board to the SDRAM (assumed maximum) | 0.9 | 11.59 |
| one period later, then tAC | 11.11 + 5.4 | 28.10 |
| board back, LVCMOS33 input pad, PADDI wire | 1.2 + 0.970 + 0.05 | 30.32 |
| capture edge: three clk_core periods and the global buffer route | | 33.48 |
| IREG setup, clock skew, PLL uncertainty | 0.317 + 0.3 + 0.15 | |
| margin | | 2.39 |

## Rerun after merging main

`make pnr SEEDS=1` with `THREADS=2` on the merge `94de15d`, which adds the hardening of the SDRAM
controller's scrub enable and other units, in about 35 minutes. The SDRAM and link sections gave
the same figures (4.53 / 2.03, 2.40 / 1.91 and 0.21 / 0.22 ns), the eMMC capture section failed on
87 pins by the placement rule (worst setup 3.29, hold 1.24 ns), and the bitstream packed with the
same 8 IOLOGIC at 76 taps. clk_core reached 72.6 MHz against 90 on this netlist, every other clock
met, hold passed at 0.394 ns and 0 of 1277 crossing sinks were over their bound. The core frequency
is not an I/O matter and is left to the timing work.

## Before and after, seed 1

| Section | Before (`4543529`) setup, hold | After (`c911f15`) setup, hold |
|---|---|---|
| SDRAM command and write data | -0.75, 7.31 FAIL | 4.53, 2.03 pass |
| SDRAM read capture | -3.43, 7.74 FAIL | 2.40, 1.91 pass |
| eMMC outputs | 5.63, 6.22 pass | 5.63, 6.22 pass |
| eMMC input capture | 3.13, 1.24 FAIL (placement) | 3.30, 1.24 FAIL (placement) |
| Link receive | 2.49, -1.30 FAIL | 0.21, 0.22 pass |
| Return link | 0.85, 0.85 pass | 0.85, 0.85 pass |

## Tests

- `make tb`: 27 passed with the 2 known misses on `c911f15`, and 32 passed with the 8 known misses
  listed on the merge `94de15d`.
- SDRAM unit testbench: passes at READ_LATENCY 4, and fails (209562 failed checks) when the package
  is set back to READ_LATENCY 3 under the same board delay.
- The top-level cases seq_full_stripes and random_sectors pass with the bench's round trip at 4.4
  and at 6.2 ns, the ends of the budget's range, and both fail with no round trip at all.
- `scripts/test_iobudget.sh`: the good case now uses the project's own figures unchanged, and a new
  case with a zero tap figure fails in link receive.
- `make unit` passes 18 of 18 suites on `94de15d` and on the later merge `894d5c0`, where `make tb`
  passes 40 cases with the 6 known misses listed. Seed 1 was not routed again on `894d5c0`, whose
  change lies in the link's command decoder and not in the I/O ring.
- `make lint`, `make depth` and `make tmr-check` pass on `c911f15` and on `94de15d`, and `make faults`
  catches all four planted faults on `94de15d`.

## Not done or not checked

- The link receive margin of 0.21 ns rests on two assumed figures, the primary network's insertion
  of 1.0 to 2.5 ns and the tap of 20 to 30 ps, and on the delay cell adding nothing at zero taps.
  The budget takes them as independent, although both grow in the slow corner. A measurement on the
  board, or vendor timing of the delay cell, is needed before the margin can be trusted.
- The DEL_MODE of the DELAYG is not used by nextpnr, which writes only DEL_VALUE, so the vendor's
  preset modes (such as SCLK_CENTERED) cannot be chosen in this flow.
- Only seed 1 was routed, once per netlist. The SDRAM margins depend on the global buffer routes of clk_core and
  clk_sdram, which may move by a few tenths of a nanosecond on other seeds.
- The eMMC capture placement is unchanged here.

## Configuration flash section

`flow/iobudget.py` now has a section for the configuration flash (specification, Budgets, I/O
timing). SCK, MOSI and CS_n come from voted fabric logic with no I/O register, so the section walks
each of them back through the LUTs to the launching flip-flops and adds the routed delays and the
database's LUT and clock-to-output delays. The path ends at the USRMCLK input, and everything from
there to the MCLK ball is the assumed `usrmclk_to_pin` (1.8 to 5.0 ns), because neither the routed
netlist nor the timing database has it. The flash and board figures are assumed as well.

No routed netlist of the design was available, so the section has only run in its self-test
(`scripts/test_iobudget.sh` on the commit that adds it). The test's core stub now has three kept
copies of a divide-by-4 SPI state voted in LUTs, and MISO taken straight into an enabled
flip-flop. The placer puts that logic beside the flash pads.

```
configuration flash            cfg_miso                3.45     29.03  ok  3 tiles from its pad, route 0.65 ns, SCK at USRMCLK 1.86 to 2.25 ns
configuration flash            cfg_mosi               15.58     12.59  ok  route 0.76 ns
configuration flash            cfg_cs_n               15.90     12.33  ok  route 0.50 ns
configuration flash                3         3.45       12.33  ok  (setup cfg_miso, hold cfg_cs_n)
iobudget: 7 sections, 367 pin paths, 0 failing
```

The MISO setup at the slow corner, worked by hand (ns):

| Step | Delay | Time |
|---|---|---|
| clk_core edge that launches SCK low | 0 | 0 |
| clock route, clock to Q, vote LUT and routes to the USRMCLK input | 2.25 | 2.25 |
| USRMCLK to the MCLK ball, board to the flash (assumed maxima) | 5.0 + 0.8 | 8.05 |
| flash tV, board back (assumed maxima) | 8.0 + 0.8 | 16.85 |
| LVCMOS33 input pad, route to the flip-flop | 0.970 + 0.65 | 18.47 |
| capture edge: two clk_core periods and the global buffer route | | 22.37 |
| setup 0, clock skew, PLL uncertainty | 0 + 0.3 + 0.15 | |
| margin | | 3.45 |

| Case | Budget | Result |
|---|---|---|
| good | project figures | PASS, and the flash section times all three pins |
| late_flash | tV 30 ns | FAIL, MISO setup -18.55 ns |
| flash_hold | flash input hold 30 ns | FAIL, MOSI and CS_n hold -12.41 and -12.67 ns |

The design figures check now also reads the divider width and the SCK fall and MISO sample points
from `cfg_flash_ctl`. Each case removes its report before the run, so a crash of the budget script
fails the case.

### Not done or not checked

- The section has not run on a routed netlist of the design. There the register block's box is in
  the top right corner, while USRMCLK (tile 0, 95) and the flash pads are at the bottom left. A route
  across the die took 7 ns from row 2 to USRMCLK in the stub before this change, which would add
  about 5 ns to the SCK path alone, more than the 3.45 ns margin. The section is therefore likely to
  fail until the flash logic and the MISO flip-flop are placed near that corner or MISO is sampled a
  core clock later.
- Every flash figure and the USRMCLK delay are assumptions. No flash part is chosen, and the vendor's
  sysCONFIG guide was not read.
- The database gives LUT delays for the rising edge only, as everywhere in the budget.

## Run 37: the first routed netlist with the flash section

`flow/iobudget.py` on the four routed seeds of run 37 (`3a8d1a7`, committed flow): 367 pin paths in 7
sections, one failing on every seed.

| Section | Worst setup, ns | Worst hold, ns |
|---|---|---|
| SDRAM command and write data | 4.53 | 2.03 |
| SDRAM read capture | 2.40 | 1.91 |
| eMMC outputs | 5.63 | 6.22 |
| eMMC input capture | 3.94 (seed 3) to 4.15 (seed 1) | 1.20 |
| link receive | 0.21 | 0.22 |
| return link | 0.85 | 0.85 |
| configuration flash, MISO | -14.08 (seed 1) to -12.15 (seed 4) | 43.61 (seed 4) |
| configuration flash, MOSI and CS_N | 9.45 (seed 4, MOSI) | 10.56 (seed 1, CS_N) |

```
configuration flash            cfg_miso              -12.87     44.16  FAIL  159 tiles from its pad, route 7.21 ns, SCK at USRMCLK 10.44 to 12.01 ns
configuration flash            cfg_mosi               10.36     11.77  ok  route 7.90 ns
configuration flash            cfg_cs_n               14.44     11.11  ok  route 8.25 ns
```

The flash section fails as the note above expected. The MISO flip-flop sits in the register block's
box, 157 to 162 tiles from its pad, and SCK leaves that box too, reaching USRMCLK 9.44 to 12.16 ns
after its core edge. A register beside USRMCLK for SCK and a capture register beside the MISO pad,
fixed like the eMMC capture registers, with MISO taken a core clock later, would take out both
routes. That change has not been made.
