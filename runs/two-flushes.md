# Two flushes on the stripe engine

The cache manager issued a flush only after the result of the last one, so the stripe engine's second
ring-half context was never used and the flush stopped at 121.9 MB/s of data (design review row 8).
We gave the cache manager two engine slots in command order and two run records, each with its own
run tag and stored keep bitmap, and let a full flush wait for the engine without holding the
pipeline. The rates are recorded in `runs/rates.md`. This record covers the unit and top-level
checks, the planted bugs and the logic depth.

## Checks on the RTL

| Check | RTL | Result |
|---|---|---|
| Cache unit testbench, `make -C tb/unit/cache manager` (NDATA = 8) | `2843fc0` | 8933 passed, 0 failed |
| Cache unit lint, NDATA = 8 and 9 | `2843fc0` | 6 waived unused-signal warnings, as on `53e8d4a` |
| Short top-level suite, `make -C tb short JOBS=3` | `a04f521` | 31 of 31 cases and 15 of 15 model tests pass |
| Short top-level suite with slow_device | `2843fc0` | 32 of 32 cases and 15 of 15 model tests pass |
| slow_device | `2843fc0` | pass, two commands on the engine in 79.6% of the clocks |
| `make depth` on the whole design | `2843fc0` | 12 endpoints at 9 levels, all in the stripe engine as before, none in the cache manager |

The short suite on `2843fc0` ran as `make -C tb short JOBS=2` up to scrub_disabled (24 cases), and
its last eight cases ran in a second `tb_cases` process beside it to finish in time, so the two
outputs together make the suite. `scripts/known_misses.py` on the joined output reports 47 passed
and 0 failed.

The unit testbench's engine model now takes up to two commands and returns their results in order,
and a result can be planned per stripe. The new cases are two_flushes (with the first or the second
result failed and the other degraded with a kept sector), eviction_behind_flushes and
read_and_rebuild_behind_flushes. The cases that were there before keep the model at one command.

## Planted bugs

Each plant was built into a copy of the RTL and selected by a plusarg, with the four new cases run
first. The first three plants were made on the RTL of `a04f521`, the last three on `2843fc0`.

| Plant | Case that fails | First failure |
|---|---|---|
| The directory always takes run record 0's keep bitmap | two_flushes_first_fails | failed and kept stripes stay dirty, 1 dirty slots |
| The sweep ends without waiting for its flushes | two_flushes_first_fails | LBA 196356 acknowledged before the FLUSH is not on flash at FLUSH_DONE |
| The FLUSH_DONE pass releases run record 0's lock entry | two_flushes_second_fails | FLUSH_DONE not seen, the run times out |
| An eviction allocates without a free way | eviction_behind_flushes | slot 280 granted to stripe 2118 while bound to stripe 70 |
| A READ goes on after its lock is refused | read_and_rebuild_behind_flushes | engine command on stripe 3 held by 2 |
| A rebuild stripe goes on after its lock is refused | none | not caught, 626 passed and 0 failed |
| The cache manager offers a command only with both slots free | slow_device | stripe engine: never held two commands |

The rebuild plant is not caught. In read_and_rebuild_behind_flushes the rebuild starts while no
flush is on the engine, and we take the result to mean that the FLUSH_DONE passes of stripes 2 and
3 release their locks before the rebuild reaches them, so the rebuild half of the case never meets a
locked stripe. It checks only
that a rebuild and a host FLUSH run together without a skipped stripe. A version that holds the
engine while the rebuild is at stripe 1 was not written.

The sweep plant showed that the first version of two_flushes could not fail, because its stripes
sat in the middle of the sets and the sweep was still visiting sets when the last result came. The
stripes were moved to the last three sets and the engine delay raised to 2,000 clocks, after which
the plant fails.

## Planted fault F06

F06 lets the loader fill a chunk of a ring half without waiting for the chunk's device to finish the
previous stripe of that half. It was built into a copy of the RTL of `a04f521` and run on
slow_device and seq_full_stripes, and both passed, so F06 stays a known miss. `make faults` needs at
least three rows and a constraints row, so the single row was run by hand with the same build and
case command.

The cache manager offers a third command only after the oldest result, and the engine reports a
result only once every device has written that context's ring half, so the loader never meets a
half that is still being written. The engine itself would take a third command into its loader, and
we did not allow it, because a third record costs another 384 flip-flops of keep bitmap and a third
partial flush would hold the pipeline until a device finished.

## Logic depth

The first version put the cache manager over 8 LUT levels in its out-of-context synthesis. The record
select in front of the directory's keep bitmap, the slot select in front of the link phases, and the
record and slot flags in the offer and the pipeline pick were the long paths. `2843fc0` registers the
record flags a clock late, takes the result's user and record with the result, keeps an exact
registered slot-full flag, copies the record's stored bitmap into the keep bitmap at the pick of the
FLUSH_DONE pass, and gives a full issue its own `after` code.

| Out-of-context synthesis of cache_manager, NDATA = 8 | Endpoints on clk | Over 8 levels |
|---|---|---|
| `53e8d4a` | 13,175 | 0 |
| `a04f521` | 14,939 | 56 |
| `2843fc0` | 16,217 | 0 |

```
depth: 16217 endpoints on clk, LUT levels: 0:2983, 1:4880, 2:1561, 3:1758, 4:1668, 5:1791, 6:619,
  7:382, 8:575
PASS depth: every endpoint on clk within 8 LUT levels
```

Two intermediate versions left 4 and 19 endpoints at 9 levels, which moved between copies from one
synthesis to the next.

## Not run

- NDATA = 9 was linted only.
- The upset campaign was not run. The new stored keep bitmaps are held registers named like the
  others, and their unloaded bits will behave like keep_plain's.
- Coverage, place and route and the netlist smoke test were not run on the new RTL.
