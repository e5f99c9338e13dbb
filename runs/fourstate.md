# Four-state run after board reset

`make fourstate` was first run on the RTL of commit `6db358e` and again on `53e8d4a`, which has the
rebuild, the degraded reads and writes and the depth cuts. Yosys writes `hr_top` as plain Verilog
(`read_slang`, `hierarchy`, `proc`, no technology mapping) because Icarus cannot parse the packages and
several units; Icarus then runs it with the `sim/prims` models and Yosys's `simlib.v` for one cell type.

## Run on commit 6db358e

| Run | Result | Time |
|---|---|---|
| 400 us | PASS, 0 of 233 control outputs unknown from 3,001 ns to 400 us | 15 min 1 s |
| `RUN_US=110` | PASS | 4 min 17 s |

The board reset is released at 2,001 ns and both PLLs lock at 2,620 ns. The tx, eMMC and core domains
leave reset at 2,644, 2,669 and 2,682 ns and rx A at 12.7 us; rx B stays in reset because link B has
no clock. Every control output is known 88 ns after the release. SDRAM commands start at 102.8 us
and the eMMC CMD line is first driven at 353.4 us, which sets the run length.

The check was seen to fail on two planted copies kept in `build/`: an SDRAM CKE output register fed
from a register without reset (`FAIL fourstate: sdram_cke unknown from 3001.0 ns`) and a reset pulse
sequencer without reset (85 outputs unknown).

Not covered: `sdram_ba`, `sdram_dqm`, the DQ and DAT output enables and the configuration flash pins
never change without host traffic or a flash update, so they are checked only at their reset values.
An x on an asynchronous reset input counts as released under `if (!rst_n)`, and the voters hide an x
in one of three copies.

## Run on commit 53e8d4a

The result is unchanged. The resets and PLL locks fall at the same times as in the first run, every
control output is known 87.9 ns after the release, SDRAM commands start at 102.76 us and the eMMC CMD
lines are first driven at 353.5 us.

```
fourstate: last unknown control bit before the check at 2088.9 ns (87.9 ns after release)
fourstate: resets at the end (1 = released): core 1, emmc 1, tx 1, rx A 1, rx B 0
fourstate: driven data words with x on sdram_dq or emmc_dat: 0
PASS fourstate: 0 of 233 control outputs unknown from 3001.0 ns to 400.0 us
```

| Run | Result | Time |
|---|---|---|
| `6db358e`, 400 us | PASS, 0 of 233 unknown | 15 min 1 s |
| `53e8d4a`, 400 us | PASS, 0 of 233 unknown | 9 min 20 s in all, of which 248 s in vvp |
| `53e8d4a` with a planted fault, `RUN_US=110` | FAIL, as it must | 83 s in vvp |

The planted copy kept in `build/plant_fourstate` feeds the SDRAM CKE output register from a register
without reset that loads only in a clock with RAS asserted, so it stays unknown until the first SDRAM
command at 102.8 us:

```
FAIL fourstate: sdram_cke unknown from 3001.0 ns, seen 44471 times, last at 102770.0 ns
FAIL fourstate: 1 of 233 control outputs unknown
```

A first version of the plant, a register without reset that took its own value ANDed with CKE, passed.
The unknown resolved to 0 at the first clock, because CKE is 0 in reset, and the output then stayed
at 0. The check looks for unknowns only, so an output stuck at a known value is not its concern; the
top-level cases and the netlist smoke test see that.

Not covered, as before: the outputs listed above that never change without host traffic, an x on an
asynchronous reset input, and an x in one copy behind a voter. The run has no host traffic, so no
rebuild or degraded logic beyond its reset state is exercised.

## Run on the RTL of `8c86bd7`

The RTL with the age timer, read path, eMMC reset report and lost-device record changes gives the same
result, with the lost-device record's new hold and the reset controller's three new state bits among
the state it reaches from reset:

```
fourstate: control outputs checked from 3001.0 ns to 400.0 us
PASS fourstate: 0 of 233 control outputs unknown from 3001.0 ns to 400.0 us
fourstate: simulation took 546 s
```

The planted CKE register was not run again.

## Run on the RTL of `3a8d1a7`

The stripe engine control's derived registers share the copies' reset, and the result is unchanged:

```
PASS fourstate: 0 of 233 control outputs unknown from 3001.0 ns to 400.0 us
fourstate: simulation took 436 s
```

The planted CKE register was not run again.
