# Planted faults, first run of the committed table

The table `tests/cases/planted_faults.csv` was drawn with seed 1, one row per pool for the
constraints, SDRAM, SECDED and voter pools, and committed before this run.

```
python3 scripts/plant_faults.py run --table tests/cases/planted_faults.csv --build build/faults
```

Every check passed first on an unmodified copy, then failed on its planted fault.

| Row | Pool | Fault | Result | Time |
|---|---|---|---|---|
| F01 | constraints | LOCATE of `emmc_dat[70]` moved from AB30 to P1 | caught by check_lpf.py | 0 s |
| F02 | sdram | `==` to `!=` in the scrub-check phase test | caught by the SDRAM unit test | 54 s |
| F03 | secded | weight-3 column test negated in `hsiao_columns` | caught by the SECDED test | 38 s |
| F04 | vote | `a & c` to `a \| c` in `tmr_vote` | caught by check_tmr.py on the register block | 44 s |

Wall time was 92 s with 4 jobs. An earlier throwaway table showed that faults drawn from the
copy modules of the register block are not caught by the netlist check, because the listed
operators cannot break the vote from those lines; those rows were marked equivalent there, and
the vote pool was added so that the TMR check has lines it does cover.

# Top-level rows for the cache manager, stripe engine, links and eMMC channels

The unit pools above leave the cache manager, the stripe engine, the links and most of the eMMC
channel without a planted fault. We added four pools whose check is the top-level testbench:

| Pool | Files | Check |
|---|---|---|
| cache | every file in `rtl/cache` | one short case of `tb_top` |
| parity | every file in `rtl/parity` (stripe engine and P/Q engines) | one short case of `tb_top` |
| link | every file in `rtl/link` | one short case of `tb_top` |
| emmc_channel | every file in `rtl/emmc` | one short case of `tb_top` |

A check `top:CASE` builds the Verilator model of `tb_top` on the faulty copy (`make -C tb tb-build`,
one compile job) and runs the one case. The case is fixed when the row is drawn. A row gets
seq_full_stripes when that case runs its line, and otherwise the first of the passing short cases,
in order of run time, whose line coverage counts the line. A line without a coverage point, such as a
continuous assignment, keeps seq_full_stripes. The coverage came from one Verilator line-coverage
build of commit `813eb52` with each of the 17 passing short cases run on its own
(`draw --coverage`). All four first rows got seq_full_stripes.

The rows were drawn with seed 1, one per pool, and committed (`9445e79`) before any run of them:

```
F05 cache rtl/cache/cache_manager_ctl.sv: constant_change "1'b1" -> "1'b0", check top:seq_full_stripes
F06 parity rtl/parity/stripe_engine_ctl.sv: relational_flip '!=' -> '==', check top:seq_full_stripes
F07 link rtl/link/link_tx_ctl.sv: constant_change "9'd9" -> "9'd10", check top:seq_full_stripes
F08 emmc_channel rtl/emmc/emmc_port_ctl.sv: logic_swap '&&' -> '||', check top:seq_full_stripes
```

Before the draw, the harness was tried once on a throwaway table in the build folder with a fault
written by hand (`==` to `!=` in the payload CRC compare of `link_rx`). It was caught, and the clean
copy passed.

## First run

`make faults` on `9445e79` caught F07 and missed F05, F06 and F08 (4 jobs, 242 s):

```
F05  cache        missed                126 s  rtl/cache/cache_manager_ctl.sv: constant_change "1'b1" -> "1'b0"
F06  parity       missed                125 s  rtl/parity/stripe_engine_ctl.sv: relational_flip '!=' -> '=='
F07  link         caught                114 s  rtl/link/link_tx_ctl.sv: constant_change "9'd9" -> "9'd10"
F08  emmc_channel missed                128 s  rtl/emmc/emmc_port_ctl.sv: logic_swap '&&' -> '||'
5 passed, 3 failed
```

F07 keeps the return link's start-up sequence from ever reaching its end (the count steps from 10
back into the loop), so neither link trains. F05, F06 and F08 were looked at one by one.

- F05 clears the busy flag that the first link's request sets in the loop that chooses the next
  SDRAM read of dirty sectors. When both links ask in the same clock, link B's read is issued first
  instead of link A's, and link A's follows once the SDRAM is free. Data and each link's own order are
  unchanged, and the interface sets no order between the two links, so the ports differ only in
  timing. We marked it equivalent and drew F09 from the cache pool with seed 2 (`7be38fa`), before
  any run of it.
- F08 makes every clock of a write chunk count as a written chunk. The only effect is on the
  per-channel chunks-written counters, which seq_full_stripes did not read. The case now reads all
  ten counters after its final flush and compares each with the chunks its device took, as
  flush_disabled does. On the clean RTL they read 4 per channel.
- F06 lets the stripe engine's loader start a chunk as soon as the free flag of the previous chunk's
  device is set, without waiting two clocks for the flag of the new chunk's device. A chunk can then be
  loaded into a ring half while its device is still writing the previous stripe of that half, which
  overwrites data in use. In seq_full_stripes this either does not happen or does not change what
  reaches flash, because the flash check passes. We also ran short_frames_stalls,
  aliasing_streams and restart_sync on the faulty copy, for information only, and all three pass.
  The full-length seq_full_stripes (48 stripes per link, 54.8 ms) on the faulty copy fails only its
  rate target (`rate: flushed 121.0 MB/s, 160 MB/s required`, open on the clean RTL as well), and no
  flash check fails. F06 stays a miss of the checks and is listed as a known miss (`faults/F06`).

## Second run

`make faults` on `8a1b726`, with the counter check in seq_full_stripes and the known misses read from
the list (4 jobs, 563 s):

```
F05  cache        missed (equivalent)   132 s  rtl/cache/cache_manager_ctl.sv: constant_change "1'b1" -> "1'b0"
F06  parity       missed (known)        133 s  rtl/parity/stripe_engine_ctl.sv: relational_flip '!=' -> '=='
F07  link         caught                121 s  rtl/link/link_tx_ctl.sv: constant_change "9'd9" -> "9'd10"
F08  emmc_channel caught                126 s  rtl/emmc/emmc_port_ctl.sv: logic_swap '&&' -> '||'
F09  cache        caught                432 s  rtl/cache/cache_manager_ctl.sv: logic_swap '] && c' -> '] || c'
wall time 563 s with 4 jobs
1 known misses, each listed with its reason in tests/known_misses.txt
8 passed, 0 failed
```

F08 now fails with `counters: channel 0 chunks-written counter reads 453588, its device took 64
blocks`. F09 widens the term that keeps the divider busy for link B's request, and the host streams
are never all acknowledged. Each build took 105 to 114 s. A caught row that stalls the design runs its
case to the case's own time-outs (98 ms of simulated time), which took 326 s for F09 with the machine
under a load of about 30.

`make faults` on `3cc098e`, whose top-level case time-out leaves 300 s of the row limit for the build, gave the same results in 443 s
(F09 337 s, the other top-level rows 101 to 112 s):

```
wall time 443 s with 4 jobs
1 known misses, each listed with its reason in tests/known_misses.txt
8 passed, 0 failed
```

After main was merged in (`d550382`, with the link reader fix and the live_reset cases), `make faults`
gave the same results again in 471 s (F09 366 s, the other top-level rows 99 to 111 s).

| Row | Pool | Fault | First run | Second run |
|---|---|---|---|---|
| F05 | cache | busy flag of the dirty-sector read choice cleared (`1'b1` to `1'b0`) | missed | equivalent, replaced by F09 |
| F06 | parity | loader's wait for the new chunk's free flag inverted (`!=` to `==`) | missed | missed, known miss |
| F07 | link | return link start-up count 9 to 10 | caught, 114 s | caught, 121 s |
| F08 | emmc_channel | chunk-written event `&&` to `\|\|` | missed | caught by the counter check, 126 s |
| F09 | cache | divider free term `&&` to `\|\|` | not drawn | caught, 432 s |

## CI time

Each top-level row needs its own Verilator build, 105 to 114 s with one compile job here, plus its
case. With 4 jobs the table ran in 242 s (first run, 8 rows) and 563 s (second run, 9 rows, F09's
stalled case the longest at 432 s). `make test` runs the faults check beside the others, so it sets
the CI time only if it is the longest check, and 10 minutes is within the twenty that CI aims at.
Every row therefore runs in CI, and there is no separate target.

The case order for a new draw (`TOP_CASES` in the script) lists the 17 short cases that passed on
`813eb52`. The cases that pass since or were added since (sector_lost_flushes, clock_loss_flush and
the six live_reset cases) are not in it yet, because their coverage and run times alone were not
taken.

With the counter check, `make tb` on `8a1b726` (3 jobs) gave 32 passed, 0 failed and the 8 known
misses, and seq_full_stripes reads `chunks written per channel 4 4 4 4 4 4 4 4 4 4, as on the devices`.

Not checked: `make test` as a whole was not run with the new rows, so the CI time is an estimate
from the faults check alone. The table was not run at NDATA = 9.

On `5df8f02` F06 is given slow_device, the case in which one device is three times slower than the
others and the cache manager keeps two commands on the stripe engine. `make faults` in `make test`
(4 jobs, 674 s): F01 to F04 and F07 to F09 caught, F05 equivalent, F06 missed and listed as a known
miss, because the cache manager offers a third command only after the oldest result, so the loader
never finds a ring half that a device is still writing.
