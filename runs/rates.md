# Rate runs

`make rates` runs the four cases of `tb/rates.cpp` side by side, one process each, on a
single-threaded Verilator model of `tb_top` built with `-O3` in `build/tb/obj_rates_8_t1`. The bench,
the host, SDRAM and eMMC models and the reference-model scoreboard are those of the short top-level
cases. Each case prints a progress line every 10 ms of simulated time and its figures at the end.
A case that reaches `RATE_WALL_S` seconds of wall time (14,400 by default) stops at its next progress
line, prints what it measured and the simulated time it reached, and fails.

## Setup

- Each host link offers one 512-byte write every 6.4 us, which is the 80 MB/s payload rate, so the
  two links together offer 160 MB/s. Link B starts half a period after link A. The forwarded clocks
  run 80 ppm fast and 120 ppm slow, with 30 ps of jitter.
- Link A writes from stripe 0 upward. In rate_sequential and rate_stall link B writes from stripe 4352
  (set 256). In rate_aliasing and rate_aliasing_stall it writes from stripe 16384 (1 GiB, set 0), so
  every set holds stripes of both streams (design review row 1).
- Every eMMC model programs a 512-byte block in 25.6 us, the specification's assumed 20 MB/s per
  device, and is busy for at least 2 us after each block.
- The hosts write for 1,000 ms (840 ms in the stall cases), then send a FLUSH on each link, and the
  case runs until both FLUSH_DONE events have arrived.
- In the stall cases every device stays busy after each written block from the first host write
  until 840 ms later. The busy comes in pieces of at most 200 ms, because the channel gives up on a
  busy of 250 ms.
- The steady window runs from 50 ms after the first write to the end of the writes. The first
  50 ms are left out, because the devices initialize and the first stripes fill.

## Checks

| Check | Fails when |
|---|---|
| Host stall | a write is acknowledged more than 100 us after it was due before 2046 slots (all but the one each stream is filling) have been written |
| Cache fill, no stall | the dirty slots grow by more than 4 over the steady window |
| Flush | no FLUSH_DONE within 4 s of the end of the writes, or 100 ms without a programmed block while draining |
| Flash contents | any stripe on flash differs from the reference model, data, P or Q. A stripe is checked once all its sectors are acknowledged and every block of its ten chunks has been programmed after that, and all stripes again at the end |
| SDRAM bandwidth | the bursts over the whole case exceed 504 MB/s |
| On-chip RAM sweeps | any of the 25 scrub sequencers goes more than 100 ms between two completed sweeps, counting the time since its last sweep at the end |
| SDRAM sweep | 2,097,152 bursts at the measured scrub pace take more than 10 s |
| Wall time | the case is cut at `RATE_WALL_S` |

The sweep monitor (`tb/sweep_monitor.sv`) is bound into every `ram_scrub_tmr` and reports each
completed sweep through DPI. The SDRAM scrub pace is taken from the scrub bursts counted at the
controller's read port over the whole case.

## Partial rerun on the RTL of commit 2931533

rate_sequential and rate_aliasing were started again on the RTL of `2931533` (the cache manager's
read registers and the area cuts), two jobs side by side on a machine shared with place and route,
the upset campaign and other simulations. At about 54 ms of simulated time per 1,000 s they would
have overrun the 14,400 s wall limit, so both were stopped after about 7,400 s. Up to that point
neither had failed a check:

| Case | Simulated | Acknowledged | Flushed data | Late writes | SDRAM | Stripes checked |
|---|---|---|---|---|---|---|
| rate_sequential | 400 ms | 64.00 MB, 159.8 MB/s | 160.2 MB/s | 0 | 340.3 MB/s | 970, 0 failures |
| rate_aliasing | 410 ms | 65.60 MB, 160.2 MB/s | 160.2 MB/s | 0 | 345.8 MB/s | 994, 0 failures |

Every on-chip RAM completed a sweep within 0.229 ms in both. A stopped case is not a pass, so the
rate figures of the README stay those of `b9dd22d`, and the stall cases were not rerun.

## All four cases for the whole time, RTL of commit b9dd22d

`make rates` with the default wall-clock limit of 14,400 s, four cases side by side on a machine
shared with other builds. The RTL is that of `9f65674` with the reader, directory and identification
fixes and the held-register reset form. All four pass. The runs took 5,326 to 5,380 s (no stall) and
9,009 and 9,013 s (stall) at 0.187 to 0.189 ms of simulated time per wall second.

```
PASS rate_sequential: writing, steady: acknowledged 160.0 MB/s, flushed 160.0 MB/s data, SDRAM 342.5 MB/s; draining: acknowledged 0.3 MB/s, flushed 112.9 MB/s data, SDRAM 114.8 MB/s; longest RAM sweep 3.882 ms, SDRAM sweep 5.97 s; 312500 acknowledged writes, 2442 stripes checked on flash with P and Q (2440 during the run), 0 failures
PASS rate_stall: writing, steady: acknowledged 159.8 MB/s, flushed 0.0 MB/s data, SDRAM 182.3 MB/s; draining: acknowledged 0.2 MB/s, flushed 159.8 MB/s data, SDRAM 182.3 MB/s; longest RAM sweep 13.107 ms, SDRAM sweep 5.97 s; 262500 acknowledged writes, 2052 stripes checked on flash with P and Q (2050 during the run), 0 failures
```

| Figure | rate_sequential | rate_aliasing | rate_stall | rate_aliasing_stall |
|---|---|---|---|---|
| Acknowledged, steady window | 160.0 MB/s | 160.0 MB/s | 159.8 MB/s | 159.8 MB/s |
| Data flushed while writing | 160.0 MB/s | 160.0 MB/s | 0 (stall) | 0 (stall) |
| Per device while writing | 20.0 MB/s each | 20.0 MB/s each | 0 | 0 |
| Dirty slots at 50 ms and at the end of the writes | 8 and 9 | 8 and 9 | 118 and 2046 | 118 and 2046 |
| Writes acknowledged over 100 us late | 0 (longest 92.5 us) | 0 (longest 92.5 us) | 356, the first due at 838.9 ms with 2046 slots dirty | 356, the same |
| Drain | 3.8 ms | 3.8 ms | 841.1 ms at 159.8 MB/s of data | 841.1 ms |
| Stripe engine, two or more commands in flight | 98.8% | 99.2% | 99.6% | 99.7% |
| SDRAM bursts over the run | 341.3 MB/s (68% of 504) | 341.3 MB/s | 182.4 MB/s | 182.4 MB/s |
| Longest on-chip RAM sweep | 3.882 ms | 3.875 ms | 13.107 ms | 13.107 ms |
| SDRAM sweep at the measured scrub pace | 5.97 s | 5.97 s | 5.97 s | 5.97 s |
| Stripes checked on flash with P and Q | 2,442 | 2,442 | 2,052 | 2,052 |

The whole second at 160 MB/s now runs with no late write, where `a04f521` had nine writes at 1.0 ms
acknowledged up to 113.6 us late. With two flushes on the engine the drain after the stall takes
841.1 ms at the full 200 MB/s to flash, against 1,078.8 ms at 124.6 MB/s of data on `c27643b`. The
late writes of the stall cases all come after 128 MiB have been written, when the cache is full, which
the host-stall check allows. The longest sweep is that of a lock table copy, whose scrub reads wait for
the lookup scan while the hosts are held.

The RTL merged after `b9dd22d` (area cuts in the links, eMMC channels and register block, the shared
held-register module, read registers on the directory and lock table RAMs, the device-loss changes
and DQM held high in reset) has not been through the rate runs.
## Rebuild with writes beside it, rate_rebuild on the RTL of commit f6ccd63

The case below failed because link B's sequential writes waited for the rebuild's lock at every
stripe once they reached REBUILD_PROGRESS (design review row 23). A WRITE only fills the cache slot
and the rebuild only reads and writes flash, so in `f6ccd63` a rebuild entry of the lock table lets a
WRITE of its stripe take an entry of its own, while flushes, evictions and READs of the stripe still
wait for the rebuild. The flush model was run with the rule first (`runs/model-flushes.md`).

Command: `make rate-rebuild JOBS=2 REBUILD_WALL_S=5400`. The wall limit was raised from 3,600 s,
because the machine ran about 17 jobs on 15 threads and the case needed 4,778 s. The default is now
7,200 s. A second copy of
the case was started 43 minutes later with a limit of 9,000 s in case the first was cut, and stopped
once the first had passed.

```
rebuild done at 337.1 ms, 257.4 ms after DEVICE_REPLACE was acknowledged
flush done at 393.8 ms, 46.7 ms after the writes stopped
rate: 0 writes acknowledged more than 100 us after they were due, the longest after 92.5 us; 166 passes started before the last pass of their stripe was on flash, the first at 211.4 ms
PASS rate_rebuild: first pass, all devices: acknowledged 160.0 MB/s, flushed 149.1 MB/s data; device lost: acknowledged 160.0 MB/s, flushed 160.0 MB/s data; rebuild: acknowledged 160.0 MB/s, flushed 96.7 MB/s data; after the rebuild: acknowledged 159.7 MB/s, flushed 157.7 MB/s data; 192 stripes rebuilt in 257.4 ms, 757 stripes/s; 108466 acknowledged writes, 680 passes checked during the run, 192 stripes with P and Q and 192 rebuilt chunks at the end, 0 failures
```

| Figure | aab4935 (RTL of 927b442) | f6ccd63 |
|---|---|---|
| Writes acknowledged more than 100 us late | 11,052, up to 23.6 ms | 0, longest 92.5 us |
| Acknowledged and flushed, rebuild window 84.7 to 211.4 ms | 160.0 and 96.7 MB/s | 160.0 and 96.7 MB/s |
| Stripes rebuilt per second | 757 | 757 |
| Rebuild of 192 stripes | 257.2 ms | 257.4 ms |
| REBUILD_DONE | 336.8 ms | 337.1 ms |
| Acknowledged and flushed, 10 ms after REBUILD_DONE | 177.3 and 155.6 MB/s | 159.7 and 157.7 MB/s |
| Dirty slots at 300 and 340 ms | 112 and 127 | 108 and 123 |
| Drain after the writes stop | 60.3 ms | 46.7 ms |
| Case ends (simulated) | 407.1 ms | 393.8 ms |
| Result | fails on the late writes (known miss) | passes |

The rebuild progressed as before (stripe 142 at 272 ms, 187 at 332 ms), and the hosts offer the same
writes, so link B's front reached the stripe under rebuild at about 276 ms as in the earlier run.
At the 10 ms progress lines its queue now held 1 to 9 sectors (link A's 1 to 9 as well), against
3,583 by 340 ms before. The window figures are unchanged to the
digit, because the window closes at 211.4 ms, before link B meets the rebuild. The 177.3 MB/s after
REBUILD_DONE in the earlier run was link B's backlog, and without it the hosts' 160 MB/s is
acknowledged. `make rate-rebuild` then reported the case as passing although it was still listed as
a known miss (`0 passed, 1 failed`), so its line was taken out of `tests/known_misses.txt`, and the
report of the same output then gives `1 passed, 0 failed`.

Not checked in this run: the case does not count how often a full-slot flush of the stripe under
rebuild waited for the rebuild's release, or how long the flush scheduler stood in FS_WAIT
meanwhile. The flush rate outside the window was not measured apart from the 10 ms after
REBUILD_DONE. One seed, NDATA = 8 and one replaced device, as before.

## Rebuild under full host load, rate_rebuild on the RTL of commit b9dd22d

`make rate-rebuild` runs rate_rebuild alone on the model of `make rates`, with a wall-clock limit of
`REBUILD_WALL_S` (3,600 s by default). Both links offer 80 MB/s as in the other rate cases, but each
writes its own ring of 96 stripes sequentially and wraps (link A stripes 0 to 95, link B 96 to 191).
A ring is needed because the rebuild is slower than the hosts. New stripes written above REBUILD_END
during a rebuild would be flushed without the replaced device and never rebuilt, so no fixed
REBUILD_END could cover a stream of new stripes.

- Device 6 rejects every write from halfway through the first pass (39.6 ms) and is declared lost.
  It is then killed, and the second half of each ring is written with it lost.
- At 79.7 ms, once both rings have been written, a blank device 6 is fitted, and link A writes
  REBUILD_END = 192 and DEVICE_REPLACE = 0x040 between its sector writes. Link B reads
  REBUILD_PROGRESS every millisecond until the rebuild ends.
- The hosts write for another 10 ms after REBUILD_DONE and then send a FLUSH on each link.
- A pass of a stripe is checked against the reference model, data, P and Q, as soon as the nine other
  devices have programmed all their blocks after its last acknowledgement, with device 6 solved. At
  the end every stripe is checked with all ten devices, and every chunk of device 6 below REBUILD_END
  is compared with the reference model's solve from the other nine.
- The rebuild window starts at the first poll that shows a stripe rebuilt (84.7 ms, after the
  identification) and ends at REBUILD_DONE or at the first write to a stripe whose last pass is not
  yet on flash, whichever comes first. Once such writes start the cache absorbs part of the host
  rate, so the fill would no longer show the flush deficit. In this run the window ended at 211.4 ms.

The case fails on any check of the flash, the rebuilt chunks, the events (only DEVICE_LOST of device 6
and one REBUILD_DONE 0x040 on each link), REBUILD_PROGRESS (never backwards, never past REBUILD_END),
the registers after the rebuild, a write acknowledged more than 100 us late, SDRAM traffic above
504 MB/s, and a cut by the wall-clock limit. It does not watch the scrub sweeps.

### Figures

| Figure | Derived (specification) | Measured |
|---|---|---|
| Acknowledged, rebuild window 84.7 to 211.4 ms | | 160.0 MB/s |
| Data flushed in the window | 112.5 MB/s | 96.7 MB/s |
| Stripes rebuilt per second | 858 | 757 |
| Written to device 6 in the window, rebuild and flushes below REBUILD_PROGRESS | | 8.8 MB/s |
| Dirty slots in the window | | 10 to 131, 955 per s (62.6 MB/s) |
| Cache full, at this slope, after the window start | 2.8 s | 2.1 s |
| Identification of device 6, DEVICE_REPLACE acknowledged to the first stripe rebuilt | | 5.0 ms (1 ms polls) |
| Rebuild of 192 stripes | 5 + 192 / 757 s = 259 ms | 257.2 ms |
| Acknowledged and flushed, first pass from the start (0 to 39.6 ms) | | 160.0 and 149.2 MB/s |
| Acknowledged and flushed, device 6 lost (39.6 to 79.7 ms) | 160 MB/s | 160.0 and 160.0 MB/s |
| Acknowledged and flushed, 10 ms after REBUILD_DONE | | 177.3 and 155.6 MB/s |
| Drain after the FLUSH | | 60.3 ms |
| Passes checked on flash during the run, stripes and rebuilt chunks at the end | | 680, 192 and 192, no failure |

The flush and the rebuild shared the surviving devices two flushes to one rebuilt stripe, as the
turn rule gives when the rebuild asks for the engine only after its DONE job and next lock. The
cycle per rebuilt stripe was 1/757 = 1,321 us, where one chunk read and two chunk writes take
1,073 us and the load of the second flush 92 us. The remaining 156 us was not traced.

| Time (ms) | 0 | 40 | 80 | 90 | 100 | 120 | 150 | 180 | 210 | 250 | 270 | 300 | 340 | 370 | 400 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Dirty slots | 0 | 7 | 8 | 14 | 29 | 47 | 75 | 102 | 131 | 121 | 115 | 112 | 127 | 90 | 17 |
| REBUILD_PROGRESS | | | 0 | 5 | 12 | 27 | 50 | 73 | 95 | 125 | 140 | | 192 | | |

The progress polls go over link B, so from about 280 ms they waited in its queue (below) and are left
out. REBUILD_DONE came at 336.8 ms. After 211 ms the hosts rewrote stripes of their rings that were
still dirty, and the dirty slots stayed between 108 and 131 until the rebuild ended.

### Link B held behind the rebuild

```
rate: 11052 writes acknowledged more than 100 us after they were due, the longest after 23643.7 us; 166 passes started before the last pass of their stripe was on flash, the first at 211.4 ms
rate: link B: 11052 late writes from 276.1 ms, the longest 23643.7 us, 2816 of them to a stripe within one below or two above REBUILD_PROGRESS
FAIL rate_rebuild: 1 failures, first: 407092.142us rate: 11052 writes acknowledged more than 100 us late, the first due at 276.1 ms, before the cache was full
```

Every late write was on link B, and none on link A. 2,816 of them went to a stripe next to
REBUILD_PROGRESS when they were due. The others waited in the link's queue behind those.

Link B's front reached the stripe being rebuilt at 276 ms. Each of its next writes went to the
stripe that the rebuild had locked, and a rebuild stripe keeps its lock until device 6 has written
its chunk, so the link advanced at the rebuild's 757 stripes/s (49.6 MB/s) instead of 80 MB/s. Its
queue grew to 3,583 sectors by 340 ms and was empty by 370 ms, after the writes had stopped at
346.8 ms. This is design review row 23. The case fails on it and is listed in
`tests/known_misses.txt`.

The case was first run on `210ac9a`, whose stall check left out every late write after the first
write to a stripe not yet on flash. That run passed with the same figures, because the first such
write came at 211.4 ms and link B's late writes only after it. `ab2b85f` counts every late write and
gives the same figures, now with the failure.

### Planted fault

With `TB_REBUILD_PLANT=corrupt` the case changes byte 100 of device 6's sector 0x13 (stripe 1, D3)
after the drain. A 16-stripe run (`TB_REBUILD_STRIPES=16`, 48.7 ms simulated) with the plant as
committed in `ab2b85f`, on the stall check of `210ac9a`, reported it from both closing checks:

```
flash: LBA 0x000000b3 (stripe 1 chunk 3 sector 3, device 6 sector 0x00000013) holds unknown data, allowed: acked 6326/0
flash: stripe 1 P on device 1 wrong at sector 3 byte 100: 0x3d, expected 0x2d
rebuild: stripe 1 D3 on device 6, sector 0x00000013 byte 100: 0x9f, solve gives 0x8f
```

### Wall time and what was not run

The case simulated 407.1 ms in 2,125 s of wall time on one core (0.19 ms per s) on `ab2b85f`, and in
1,963 s on `210ac9a`, while other runs shared the machine. `make rate-rebuild` then reported
`0 passed, 1 failed` before the known miss was listed.

The case was run a third time after main was merged into the branch (`aab4935`, with the RTL of
`927b442`: held registers, link area cut, stripe engine and device-loss changes). It simulated
407.1 ms in 2,527 s and gave every rate, fill and rebuild line of `ab2b85f` to the last digit, apart
from 149.1 MB/s instead of 149.2 MB/s flushed in the first pass. It fails on the same 11,052 late
writes of link B, and `make rate-rebuild` reported it as the known miss (`0 passed, 0 failed`).

- One seed, NDATA = 8, one replaced device. A rebuild of two devices, NDATA = 9 and the rebuild with
  idle links (2,441 stripes/s by the budget) were not run.
- The window is 126.7 ms, so the time to a full cache is extrapolated from the slope. The 2.1 s was
  not reached.
- The scrub sweeps were not watched in this case.
- The 16-stripe runs used for the plant also show late writes from the ring of 8 stripes per link,
  which meets both the rebuild and its own dirty stripes at once.

## Two flushes on the stripe engine, RTL of commit 9f65674

`make rates RATE_CASES="rate_sequential rate_aliasing" RATE_JOBS=2 RATE_WALL_S=4800` on the merged RTL
(two flushes in flight with the full flushes spaced after a take, the held-register reset form, the
stripe engine's port register). The wall-clock limit was set so that the runs ended within the
session, and both were cut at 870 ms of the simulated second, so both fail and stay known misses.
The model ran at 0.181 ms of simulated time per wall second.

```
FAIL rate_sequential: cut short by the wall-clock limit at 870.0 ms simulated; writing, steady: acknowledged 160.0 MB/s, flushed 160.0 MB/s data, SDRAM 342.5 MB/s; longest RAM sweep 0.183 ms, SDRAM sweep 5.97 s; 271873 acknowledged writes, 2117 of 2126 stripes
progress 870.0 ms: ... dirty 8 slots, ... late writes 0, queued A 1 B 2, stripes checked 2117 (0 failures)
```

| Figure, 0 to 870 ms | a04f521 (whole second) | 9f65674 |
|---|---|---|
| Acknowledged | 160.0 MB/s | 160.0 MB/s |
| Flushed data | 160.0 MB/s | 160.0 MB/s |
| Dirty slots at the end | 9 | 8 |
| Writes acknowledged over 100 us late | 9, at 1.0 ms | none |
| SDRAM bursts | | 342.5 MB/s against 504 |
| Longest on-chip RAM sweep | | 0.183 ms against 100 ms |
| SDRAM sweep from the scrub pace | | 5.97 s against 10 s |
| Stripes checked on flash | | 2,117, no failure |

rate_aliasing gave the same figures to the last digit, as on `a04f521`: with four ways per set the
two streams in one set never evict each other, and the bench runs both cases from one seed. The
spacing of full flushes removed the late writes at the start. Whether the flush holds for the last
130 ms of the second was not seen on this RTL, and the stall cases were not rerun.

## Two flushes on the stripe engine, RTL of commit a04f521

The cache manager of `a04f521` keeps up to two commands on the stripe engine, one per ring-half
context, with a run record, run tag and keep bitmap per flush. A full flush is offered from its flush
record while the pipeline goes on, so the second flush of a pair no longer waits for the first
one's result. rate_sequential and rate_aliasing were run again on this RTL with the bench of
`53e8d4a`. rate_stall and rate_aliasing_stall take about three hours each and were not rerun on the
new RTL, so their figures below are still those of `c27643b`.

The two cases ran side by side on the single-threaded model, started with
`TB_RATE_WALL_S=6300` so that they would end before the branch was handed over. The shared machine
gave them 0.165 ms of simulated time per second of wall time, and both ended after 6,053 and 6,069 s,
inside the limit. We did not try `--threads`, because a threaded model would have needed a fresh
15-minute build and two more cores that the machine did not have free.

```
rate: writing, steady 50.0 to 1000.0 ms: hosts acknowledged 160.0 MB/s, flushed 160.0 MB/s of data and
  200.0 MB/s to flash, per device 20.0 to 20.0 MB/s (20.0 20.0 20.0 20.0 20.0 20.0 20.0 20.0 20.0 20.0),
  SDRAM 342.5 MB/s (68% of 504)
rate: dirty slots 8 at 50.0 ms and 9 at 1000.0 ms, 1.1 slots/s (0.07 MB/s), the flush keeps up
rate: 9 writes acknowledged more than 100 us after they were due, the longest after 113.6 us; the first
  was due at 1.0 ms after 0.15 MiB of writes, with 0 dirty slots
rate: drain from 1000.0 to 1003.9 ms, 3.8 ms
device 0: 39056 blocks, 25.6 us between blocks of a chunk, 25.8 us from the last block of a chunk to
  the first of the next
rate: stripe engine 2442 commands, 2442 results, none in flight 0.1%, one 1.1%, two or more 98.8% of
  the core cycles
FAIL rate_sequential: 1 failures, first: 1003863.807us rate: host stall after 0.15 MiB, before the cache
  was full (127.88 MiB)
```

| Figure, steady window from 50 ms | c27643b, to 1,000 ms | a04f521 rate_sequential | a04f521 rate_aliasing |
|---|---|---|---|
| Acknowledged host writes | 160.0 MB/s | 160.0 MB/s | 160.0 MB/s |
| Flushed data | 121.9 MB/s | 160.0 MB/s | 160.0 MB/s |
| Written to flash, data, P and Q | 152.4 MB/s | 200.0 MB/s | 200.0 MB/s |
| Per device, each of the ten | 15.2 MB/s | 20.0 MB/s | 20.0 MB/s |
| Gap from the last block of a chunk to the first of the next, device 0 | 152.8 us | 25.8 us | |
| SDRAM bursts | 304.4 MB/s (60% of 504) | 342.5 MB/s (68% of 504) | 342.5 MB/s (68% of 504) |
| Dirty slots at 50 and 1,000 ms | 43 and 596 | 8 and 9 | 8 and 9 |
| Core cycles with two commands on the engine | 0.0% | 98.8% | 99.2% |
| Drain after the FLUSH | 313.9 ms | 3.8 ms | 3.8 ms |
| Writes more than 100 us late, longest | none, 92.5 us | 9, 113.6 us | 9, 113.6 us |
| Stripes checked on flash during the run, failures | 2,442, none | 2,434, none | 2,434, none |

| Time (ms) | 0 | 100 | 200 | 300 | 400 | 500 | 600 | 700 | 800 | 900 | 1,000 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Dirty slots, c27643b | 0 | 74 | 132 | 190 | 248 | 306 | 364 | 422 | 480 | 538 | 596 |
| Dirty slots, a04f521, both cases | 0 | 9 | 9 | 9 | 8 | 8 | 8 | 8 | 8 | 8 | 9 |

The flush now keeps up with the hosts. Every device programs its next chunk 25.8 us after the last
block of the previous one, because the loader fills the second ring half while the devices write the
first, and the engine held two commands for 98.8% of the run. The dirty slots stay between 7 and 9,
so the cache no longer fills, and the drain after the FLUSH took 3.8 ms. The only failure of either
case is the host-stall check below.

### Host stall at the start

Both cases still fail, on the host-stall check. Nine writes due at about 1.0 ms were acknowledged up
to 113.6 us after they were due, before any slot was dirty. A 10 ms run of the same RTL
(`TB_RATE_MS=10`) shows them alone:

```
rate: 9 writes acknowledged more than 100 us after they were due, the longest after 113.6 us; the
  first was due at 1.0 ms after 0.15 MiB of writes, with 0 dirty slots
```

The first stripe of each stream fills at about 0.8 ms, and both full flushes were taken by the engine
at once. The loader then read 16 rows from SDRAM back to back, about 180 us. The SDRAM arbiter
grants one whole request per turn, so by our reading each link got about one sector per row read,
some 44 MB/s against its 80 MB/s, and its queue grew until the second load ended. We did not trace
the arbiter to confirm this. On `c27643b` the second load came only after the first stripe was on flash, and the
longest latency was 92.5 us.

`2843fc0` spaces a full flush 16,383 clocks (182 us) after the last take while the engine holds a
command, so the two loads leave the links a gap between them. In steady state the takes are about
410 us apart and the spacing never acts. The 10 ms run on the RTL of `2843fc0` gives:

| 10 ms run of rate_sequential, window 1 to 10 ms | 53e8d4a | a04f521 | 2843fc0 |
|---|---|---|---|
| Writes acknowledged more than 100 us late | 0 | 9 | 0 |
| Longest latency | 92.5 us | 113.6 us | 92.5 us |
| Flushed data | 99.7 MB/s | 130.2 MB/s | 130.2 MB/s |
| Cycles with two commands on the engine | 0.0% | 81.3% | 80.5% |

The 10 ms runs fail on the cache-fill check, as they would on any RTL, because the first stripes are
still filling in so short a window. `2843fc0` also restructures the cache manager's new flags for the
logic-depth limit. It was not run for a simulated second, so the full-length figures above belong to
`a04f521`.

## Run on the RTL of commit c27643b, one flush on the engine

The RTL is that of `c27643b` and the bench that of `021a984`. The four cases ran side by side with
`make rates RATE_WALL_S=15600`, each on one core of a shared machine, at 0.16 to 0.2 ms of simulated
time per second of wall time. A 10 ms case run alone before them reached 0.40 ms/s.

| Case | Simulated | Wall time | Result |
|---|---|---|---|
| rate_sequential | 1,313.9 ms | 8,110 s | fail: the cache fills |
| rate_aliasing | 1,313.7 ms | 8,157 s | fail: the cache fills |
| rate_stall | 1,918.8 ms | 11,353 s | pass |
| rate_aliasing_stall | 1,918.8 ms | 11,438 s | pass |

`make rates` compares the results with `tests/known_misses.txt`, where the two failing cases are
listed with their cause, and ended with `2 known misses` and `2 passed, 0 failed`. No case was cut
by the wall-clock limit.

### Sustained writes

Both links were acknowledged at the full 160 MB/s for the whole second, with no write more than
92.5 us after it was due. The flush fell short of it.

| Figure, steady window 50 to 1,000 ms | rate_sequential | rate_aliasing |
|---|---|---|
| Acknowledged host writes | 160.0 MB/s | 160.0 MB/s |
| Flushed data | 121.9 MB/s | 121.9 MB/s |
| Written to flash, data, P and Q | 152.4 MB/s | 152.4 MB/s |
| Per device, each of the ten | 15.2 MB/s | 15.2 MB/s |
| SDRAM bursts | 304.4 MB/s (60% of 504) | 304.4 MB/s (60% of 504) |
| Dirty slots at 50 and 1,000 ms | 43 and 596 | 43 and 596 |
| Cache full after | 128 MiB / (160.0 - 121.9 MB/s) = 3.52 s | 3.52 s |
| Drain of the rest after the FLUSH | 313.9 ms at 124.3 MB/s of data | 313.7 ms at 124.4 MB/s |
| Stripes checked on flash, data, P and Q against the reference model | all 2,442, no failure | all 2,442, no failure |

The dirty slots grew by 58 every 100 ms, which is the 38 MB/s between the host rate and the flush.

| Time (ms) | 0 | 100 | 200 | 300 | 400 | 500 | 600 | 700 | 800 | 900 | 1,000 | 1,100 | 1,200 | 1,300 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Dirty slots, rate_sequential | 0 | 74 | 132 | 190 | 248 | 306 | 364 | 422 | 480 | 538 | 596 | 406 | 216 | 25 |

rate_aliasing differs from this by at most one slot, so two streams in one set cost nothing while the
cache is less than a third full. The aliasing stall case below fills every way of every set.

```
rate: writing, steady 50.0 to 1000.0 ms: hosts acknowledged 160.0 MB/s, flushed 121.9 MB/s of data and
  152.4 MB/s to flash, per device 15.2 to 15.2 MB/s (15.2 15.2 15.2 15.2 15.2 15.2 15.2 15.2 15.2 15.2),
  SDRAM 304.4 MB/s (60% of 504)
rate: dirty slots 43 at 50.0 ms and 596 at 1000.0 ms, 582.1 slots/s (38.15 MB/s), the cache would last
  128 MiB / (160.0 - 121.9 MB/s) = 3.52 s
device 0: 39056 blocks, 25.6 us between blocks of a chunk, 152.8 us from the last block of a chunk to
  the first of the next
rate: stripe engine 2442 commands, 2442 results, none in flight 0.8%, one 99.2%, two or more 0.0% of
  the core cycles
FAIL rate_sequential: 1 failures, first: 1313869.662us rate: the cache fills: 43 dirty slots at 50.0 ms,
  596 at 1000.0 ms
```

### Flash stall

With every device busy from the first write to 840 ms, both stall cases absorbed the full 128 MiB at
160 MB/s. The hosts were held only after 128.00 MiB, the whole cache, had been acknowledged, and the
drain then ran at the same flush rate as the sequential cases. The two cases gave the same figures to
the slot, so two aliasing streams fill all four ways of every set.

| Figure | rate_stall | rate_aliasing_stall |
|---|---|---|
| Acknowledged, 50 to 840 ms | 159.8 MB/s | 159.8 MB/s |
| Writes acknowledged before the first late one | 128.00 MiB, 2046 slots dirty | 128.00 MiB, 2046 slots dirty |
| First late write due at | 838.9 ms | 838.9 ms |
| Cache full, 2048 slots | 840.0 ms | 840.0 ms |
| Late writes (more than 100 us), longest | 356, 2.84 ms | 356, 2.84 ms |
| Drain after the stall and the FLUSH | 1,078.8 ms at 124.6 MB/s of data | 1,078.8 ms at 124.6 MB/s |
| SDRAM bursts while writing | 182.3 MB/s (36% of 504) | 182.3 MB/s (36% of 504) |
| Stripes checked on flash, data, P and Q | all 2,052, no failure | all 2,052, no failure |

| Time (ms) | 0 | 200 | 400 | 600 | 800 | 840 | 1,000 | 1,200 | 1,400 | 1,600 | 1,800 | 1,900 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Dirty slots, both stall cases | 0 | 490 | 978 | 1,466 | 1,954 | 2,048 | 1,748 | 1,367 | 986 | 606 | 225 | 35 |

```
rate: 356 writes acknowledged more than 100 us after they were due, the longest after 2837.8 us; the
  first was due at 838.9 ms after 128.00 MiB of writes, with 2046 dirty slots
rate: cache full (2048 dirty slots) at 840.0 ms
rate: drain from 840.0 to 1918.8 ms, 1078.8 ms
PASS rate_stall: writing, steady: acknowledged 159.8 MB/s, flushed 0.0 MB/s data, SDRAM 182.3 MB/s;
  draining: acknowledged 0.2 MB/s, flushed 124.6 MB/s data, SDRAM 147.2 MB/s; longest RAM sweep
  11.561 ms, SDRAM sweep 5.97 s; 262500 acknowledged writes, 2052 stripes checked on flash with P and Q
  (2050 during the run), 0 failures
```

The 356 late writes are the ones queued when the cache filled. They were acknowledged within 2.84 ms,
once the stall had ended and the first stripes had reached flash.

### Why the flush stops at 122 MB/s

Every device programs the blocks of a chunk 25.6 us apart, as the model allows, but waits 152.8 us
from the last block of one chunk to the first of the next instead of 25.6 us. A chunk therefore takes
537 us against 409.6 us, which gives 15.2 MB/s per device and 121.9 MB/s of data.

The stripe engine never held two commands. The cache manager keeps a single `engine_busy` flag and a
single flush record (`cache_manager_ctl.sv`), and it issues the next flush only after the result of
the last one, which comes when every device has finished its chunk. The second ring half and the
second stripe context, which the specification's staging-ring section relies on to load stripe k+1
while the devices write stripe k, are therefore never used by flushes. Each stripe costs its load
from SDRAM (8 row reads, about 92 us), the command and directory passes, and the device writes one
after another: 64 KiB / 537 us = 122 MB/s.

The design review's row 8 is thus still open as built. The cache manager would need to issue a flush
whenever the engine has a free context, with a flush record per context. We have not changed the RTL.

### Sweeps under load

Every sequencer completed its sweeps throughout all four cases. The table gives each RAM's longest
gap over the four, which rate_sequential set in every row.

| RAM | Specification, idle port | Longest between sweeps |
|---|---|---|
| RX FIFO, 2 | 46 us | 0.060 ms |
| Return FIFO, 2 | 16 us | 0.016 ms |
| Lock table copies, 3 | 3 us | 11.563 ms |
| Directory tag RAM | 46 us | 0.048 ms |
| Directory bitmap RAM | 182 us | 0.183 ms |
| Stripe engine bitmap RAM, 32 words | | 0.001 ms |
| Parity accumulators, 4 | 46 us | 0.218 ms |
| Error log and counters | 57 us | 0.046 ms |
| Staging ring, 10 | 164 us | 0.164 ms |
| SDRAM, 2,097,152 bursts | 5.97 s at one burst per 256 clocks | 5.97 s (351,534 bursts/s measured) |

All on-chip RAMs are far inside 100 ms and the SDRAM inside 10 s. The lock table copies sweep only in
the free clocks at the end of a lookup (design review row 19), so their 11.6 ms gaps are much longer
than the specification's 3 us but still a ninth of the limit. The SDRAM bursts over the whole case
came to 266.1 MB/s (53% of 504), with the scrub at 22.5 MB/s.

## Short check on the RTL of commit 792b7c0

The RTL changed while the runs went (CONTROL's enables, the reader taking events while a request
waits, the dirty slot count a clock later). We did not run the full cases again. A 60 ms
rate_sequential (`TB_RATE_MS=60`) on the merge `9d3b806`, whose RTL is that of `792b7c0`, gave the
same flush limit:

```
rate: writing, steady 6.0 to 60.0 ms: hosts acknowledged 160.0 MB/s, flushed 121.8 MB/s of data and
  152.3 MB/s to flash, per device 15.2 to 15.2 MB/s (15.2 15.2 15.2 15.2 15.2 15.2 15.2 15.2 15.2 15.2),
  SDRAM 303.9 MB/s (60% of 504)
rate: stripe engine 148 commands, 148 results, none in flight 1.5%, one 98.5%, two or more 0.0% of
  the core cycles
rate: 25 RAM sweeps, the longest 11.067 ms (u_cache.locks.table_copy[0].ram.scrub) against 100.000 ms
```

`make tb` on the same merge ended with 40 passed, 0 failed and the 6 known misses of its list.

## Run on the RTL of commit 6d566c7

`make rates RATE_WALL_S=14400` was started on the RTL of `6d566c7` (the lock rule, the given-up
phases, the depth cuts of that time and the held rebuild position in the stripe engine), with the
bench of `778690f`, on a machine that also ran place and route, the upset campaign and unit and
short-suite jobs (load 13 to 16 on 15 cores). The model ran at about 0.09 ms of simulated time per
wall second, half the pace of a quiet machine, so rate_stall and rate_aliasing_stall could not
finish within the limit and were stopped by hand at 130 ms, with no check failed to that point.
rate_sequential and rate_aliasing ran to the end in about 11,400 s each:

| Figure | rate_sequential | rate_aliasing |
|---|---|---|
| Acknowledged, 50 to 1000 ms | 160.0 MB/s | 160.0 MB/s |
| Flushed, data and to flash | 160.0 and 200.0 MB/s, 20.0 MB/s on every device | the same |
| Dirty slots at 50 ms and 1000 ms | 8 and 9 | 8 and 9 |
| Writes acknowledged over 100 us late | 0, longest 92.5 us | 0, longest 92.5 us |
| Drain | 3.9 ms | 3.9 ms |
| SDRAM bursts over the run | 341.3 MB/s (68% of 504) | 341.3 MB/s |
| Longest on-chip RAM sweep | 3.860 ms (lock table copy 0) | 3.388 ms |
| SDRAM scrub sweep | every 5.97 s | every 5.97 s |
| Stripes checked on flash with P and Q | 2,442, 0 failures | 2,442, 0 failures |

```
PASS rate_sequential: writing, steady: acknowledged 160.0 MB/s, flushed 160.0 MB/s data, SDRAM 342.5 MB/s; draining: acknowledged 0.3 MB/s, flushed 113.8 MB/s data, SDRAM 114.7 MB/s; longest RAM sweep 3.860 ms, SDRAM sweep 5.97 s; 312500 acknowledged writes, 2442 stripes checked on flash with P and Q (2440 during the run), 0 failures
PASS rate_aliasing: writing, steady: acknowledged 160.0 MB/s, flushed 160.0 MB/s data, SDRAM 342.5 MB/s; draining: acknowledged 0.3 MB/s, flushed 113.8 MB/s data, SDRAM 114.7 MB/s; longest RAM sweep 3.388 ms, SDRAM sweep 5.97 s; 312500 acknowledged writes, 2442 stripes checked on flash with P and Q (2440 during the run), 0 failures
```

The figures match those of `b9dd22d`. The registered stripe compare, the DEVICE_LOST fix and the cache
manager's depth cuts merged after `6d566c7` have not been through the rate cases, nor has rate_rebuild.

## Planted faults

| Plant | Run | Result |
|---|---|---|
| `TB_SLOW_SWEEP=u_cache.directory.tag_ram`: the tag RAM's scrub sees its port busy in all but one of every 65,536 clocks | rate_sequential with `TB_RATE_MS=120`, bench of `4419a7a` | fails: `sweeps: u_cache.directory.tag_ram.scrub: 165.131 ms between passes, limit 100.000 ms`, no sweep of that RAM completed |
| `TB_SDRAM_SWEEP_LIMIT_S=5`, below the measured 5.97 s | rate_sequential with `TB_RATE_MS=10` | fails: `sweeps: SDRAM sweep every 6.00 s, limit 5.0 s` |

The first plant slows a real sequencer, so it shows that the monitor sees a sweep that falls behind.
The SDRAM pace was not slowed in the RTL. The second plant lowers the limit instead, so it shows only
that the check can fail. A first version of the plant named the scrub copies by their bare instance
names. The rate model built with it, but the short suite's build resolved those names to another
scope and failed, so the copies are now named through `ram_scrub_tmr` and the plant was run again on
`4419a7a` with the same result. The four rate runs used the first version, with no sweep planted.

## Not run or not checked

- With two flushes on the engine, rate_stall and rate_aliasing_stall ran to the end on the RTL of
  `b9dd22d` only (above). On `6d566c7` both were stopped at 130 ms of simulated time.
- The RTL of `2843fc0` was run for 10 ms only.
- NDATA = 9 was not run.
- Host reads, partial stripes and link errors were not part of the rate runs. The short cases cover
  them at low rates.
- The SDRAM scrub pace is measured over the whole case, not over the busiest stretch.
- The rate model was built with `-O3 --x-assign fast --x-initial unique`, unlike the short suite, so an
  uninitialized register would take a random value here. The short suite passes on the same bench, apart from its two known misses.
