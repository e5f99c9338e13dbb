# Line coverage of the RTL

`make coverage` builds the top-level testbench (`tb_top`, with `hr_core` inside `hr_io`) with Verilator
`--coverage-line` in `build/coverage/tb` and runs `make -C tb short` on that build: the model
self-tests and the short cases, `COVERAGE_JOBS` side by side (2 unless set). Every case runs in its own process and writes its
own data file when its bench is destroyed. `verilator_coverage` merges the files into
`build/coverage/merged.dat` and writes the annotated sources to `build/coverage/annotated`, where a
line that never ran is marked `%000000`. `scripts/coverage.py` then prints the table and PASS or FAIL
against 90%.

Verilator gives every block and branch of procedural code a point that lists the lines it spans. We
add a point's counts over all instances (three copies, ten channels) and count a line as covered when
any point on it was hit. Note that continuous assignments and instances carry no point, so the voters,
the TMR wrappers, `link_top` and `reset_ctl` are not in the figure either way. `hr_top.sv` is not in
the testbench, because the bench drives the PLL outputs itself, and it holds no procedural code.

Two exclusion rules are written in the script, each with its reason:

- `$error` and `$fatal` elaboration guards. These remove no line today, because Verilator makes no
  point in a generate branch that is not elaborated.
- Functions called only from parameter declarations, which run at elaboration. These removed the 12
  lines of `row_bits` in `link_ram_sdp.sv` on `0246301`, and 33 lines on `53e8d4a`.

The coverage build runs about 18% slower (seq_full_stripes alone took 24.5 s against 20.8 s), and a
case stopped at its limit writes no data, so the per-case limit is 1800 s instead of 900 s.

## Run on commit 0246301

The RTL is that of a86950f. All 12 model self-tests and 13 short cases passed. The build took 112 s
at `-j 2` and the whole target 21 minutes, with reset_board the longest case at 310 s. The unit figures
come from `make coverage-unit` (below).

| Unit | Top-level, covered / coverable | Top-level | Unit testbenches |
|---|---|---|---|
| rtl/common | 73 / 83 | 88.0% | 88.0% |
| rtl/link | 657 / 694 | 94.7% | 97.7% |
| rtl/cache | 731 / 745 | 98.1% | 97.9% |
| rtl/parity | 726 / 815 | 89.1% | 96.6% |
| rtl/sdram | 256 / 266 | 96.2% | 99.6% |
| rtl/emmc | 358 / 422 | 84.8% | 94.5% |
| rtl/regs | 199 / 271 | 73.4% | 99.6% |
| rtl/top | 102 / 103 | 99.0% | 97.2% (35 / 36) |
| Total | 3,102 / 3,399 | **91.3%, PASS** | 97.1% (3,236 / 3,332) |

```
PASS coverage: 91.3% of 3399 coverable RTL lines covered by the top-level testbench (target 90%)
```

The margin is 43 lines. A stricter count, which takes a line as covered only when every point on it
was hit, gives 90.8%. Verilator's own summary gives 89.0% (3,079 of 3,436 points), but it also counts
`tb_top.sv` and the primitive models and counts points, not lines.

## Run on commit 555bd0e

The RTL is that of `53e8d4a`, with the rebuild, the degraded reads and writes and the depth cuts,
and the bench has the 40 short cases. `make coverage COVERAGE_JOBS=2` took 52 minutes on the shared
machine (5,915 s of case time, reset_board the longest at 475 s). The 15 model self-tests pass, and
38 of the 40 cases pass with device_silent_read and lost_core_reset failing as their known misses.

| Unit | a86950f, 13 cases | 53e8d4a, 37 cases (bench of 2769aec) | 53e8d4a, 40 cases (555bd0e) |
|---|---|---|---|
| rtl/common | 73 / 83, 88.0% | 93 / 104, 89.4% | 93 / 104, 89.4% |
| rtl/link | 657 / 694, 94.7% | 663 / 700, 94.7% | 663 / 700, 94.7% |
| rtl/cache | 731 / 745, 98.1% | 843 / 859, 98.1% | 843 / 859, 98.1% |
| rtl/parity | 726 / 815, 89.1% | 919 / 965, 95.2% | 919 / 965, 95.2% |
| rtl/sdram | 256 / 266, 96.2% | 257 / 267, 96.3% | 257 / 267, 96.3% |
| rtl/emmc | 358 / 422, 84.8% | 399 / 431, 92.6% | 399 / 431, 92.6% |
| rtl/regs | 199 / 271, 73.4% | 282 / 290, 97.2% | 282 / 290, 97.2% |
| rtl/top | 102 / 103, 99.0% | 103 / 103, 100% | 103 / 103, 100% |
| Total | 3,102 / 3,399, 91.3% | 3,559 / 3,719, 95.7% | **3,559 / 3,719, 95.7%, PASS** |

```
PASS coverage: 95.7% of 3719 coverable RTL lines covered by the top-level testbench (target 90%)
```

The margin is 212 lines. The middle column is an earlier run of the same target on the RTL of
`53e8d4a` with the first six new cases (3 jobs, 32 minutes). degraded_sector_lost,
lost_between_flushes and rebuild_under_writes added no line, so the figure comes from the 31 earlier
cases and the first six new ones together. We did not measure the earlier 31 alone on this RTL, so
the share that the new cases add is not known.

The rebuild and degraded-array lines that no case reaches are these:

- `stripe_engine_ctl`: every path of three lost members (a READ that fails with status 2, a rebuild
  stripe skipped with its sectors reported lost, a whole write that cannot be solved), a dirty chunk
  on a lost device outside the partial-write operation, and an empty member set at the read-modify-write
  gate. No case loses three devices in one stripe.
- `cache_manager_ctl`: a rebuild stripe that returns status 1 or 2 (the failed flag behind bit 31 of
  REBUILD_DONE), and a rebuild job whose lock is refused (RB_WAIT). rebuild_under_writes flushes every
  stripe of its rebuild around it and still never made the rebuild wait for a lock.

We then wrote rebuild_read_ahead, which sends a READ and writes to the stripe after the one being
rebuilt, and ran it alone on the coverage build of commit `555bd0e` with the case added. Its data
file, merged by hand with `merged.dat` of the run above (`verilator_coverage --write`, then
`scripts/coverage.py` on the merge), gives 3,561 of 3,719 lines, 95.8%, and the RB_WAIT line is hit 6
times. This figure is not from `make coverage`, which has not been rerun with the 41st case.

## Largest uncovered areas of the top-level run on 0246301

- rtl/parity (89 lines, all in `stripe_engine_ctl`): write retries and device loss after an eMMC
  error, the degraded sector read (SECTOR_SOLVE, SECTOR_DRAIN), and the retry or failure of an attempt
  after an uncorrectable or mismatched word. No short case loses a device or corrupts a stored word.
- rtl/emmc (64 lines, mostly `emmc_bus_ctl`): command and data timeouts, a CRC error token, the STOP
  and retry sequence and the NOT_READY report. The bench's eMMC devices always answer in time with
  good CRCs.
- rtl/regs (72 lines): the configuration-flash updater (`cfg_flash_ctl`, 37 lines) is never started,
  the CONTROL, AGE_LIMIT, RETRY_LIMIT, DEVICE and CFG registers are never written or read back, and
  the error log never overflows.
- rtl/link (37 lines): the sequence-gap event (C_GAP_EVENT), a bad command header, a command frame
  while the link drains or is down, a clock drop while the monitor drains, and a double error in the
  return-frame RAM.
- rtl/common and rtl/sdram (20 lines): the scrubbers' write-back of a corrected word. No single-bit
  error is placed in an on-chip RAM or the SDRAM model during a case.
- rtl/cache (14 lines): a double error in SDRAM data read for a link, a flush that ends with nothing
  to release, branches of the way and word helper functions, an unbusy update of the directory and two
  default arms.

About ten of the uncovered lines are default arms of state cases, which a voted state cannot reach
without two upsets in one register. They are counted as uncovered, because a pattern cannot tell them
from reachable defaults.

## Unit testbenches

`make coverage-unit` runs the eight testbench suites of `make unit` one after another with a stand-in for
`verilator` first on the path (`scripts/coverage_verilator.sh`). It adds line coverage to every
`--binary` build and links `scripts/coverage_main.cpp`, which names each data file by testbench and
process. All eight suites passed, in 25 minutes (the cache suite 761 s). The lines that remain
uncovered are mostly the same default arms, the scrub write-back and the device-loss branches of
`stripe_engine_ctl` and `emmc_bus_ctl`.

The sign-off figure is taken as that of the top-level testbench, because the sign-off names it together
with that testbench's smoke test on the netlist. The unit figure is given for reference and is not
merged with it.

## Toggle coverage

Toggle coverage is not used. On seq_full_stripes alone it added 98,598 points in the RTL, one for each
bit of every signal in every instance, and 66% of them toggled. The build took 347 s against 92 s for
line coverage alone and the case 147 s against 24.5 s, so the short suite would take about two hours.
The data words are already checked bit for bit by the scoreboard. Toggle coverage would be the only
measure of the continuous assignments, the voters among them.

## Check of the script

On the data of seq_full_stripes alone the script prints 84.5% (2,872 of 3,399) and FAIL, and exits
with 1. It also failed, as it must, on each bad input:

```
FAIL coverage: build/nothing.dat not found (no coverage data was written)
FAIL coverage: build/scratch/bad.dat:1: not a coverage point: 'garbage'
FAIL coverage: build/scratch/empty.dat holds no coverage points
FAIL coverage: build/scratch/truncated.dat:131: not a coverage point: "C '\x01f\x02/work/...
FAIL coverage: build/scratch/badset.dat:2: bad line set 'x167'
```

## On the RTL of `8c86bd7`

`make coverage COVERAGE_JOBS=3` beside place and route:

```
PASS coverage: 95.4% of 3837 coverable RTL lines covered by the top-level testbench (target 90%)
```

## On the RTL of `3a8d1a7`

`make coverage` (two jobs) beside the upset campaign and place and route, with the stripe engine
control's derived registers:

```
rtl/parity/stripe_engine_ctl.sv           622        683         61
PASS coverage: 95.4% of 3841 coverable RTL lines covered by the top-level testbench (target 90%)
```
