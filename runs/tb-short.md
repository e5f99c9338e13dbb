# Top-level testbench, short suite

`make -C tb short` builds hr_core inside the shared I/O ring (`rtl/top/hr_io.sv`) with the C++ host,
SDRAM and eMMC models and runs the twelve short cases side by side, after the twelve model self-tests.

## First runs: what the integration found

| Symptom | Cause | Fix |
|---|---|---|
| READ_DATA frames with a bad payload CRC; the flush retried forever on uncorrectable SDRAM words, always the last word of a burst | With the SDRAM clock 72 degrees behind clk_core the part drives word 0 across the core edge CAS latency after the pins, one clock before the controller took it. The words read were the next word, and the last one fell into the model's invalid window (data XOR 3, a double error) | `READ_LATENCY = CL + 1`; the unit SDRAM model drives data in the same clock as the part |
| Every eMMC command at 50 MHz timed out after initialization at 400 kHz had worked | The bench delayed device answers by 16 ns but let each new clock edge overwrite the answer still pending from the edge 20 ns before | The answer due is applied before the next edge |
| eMMC devices saw a start bit on DAT0 only | The device sampled its own busy through the 16 ns answer delay | A device samples the lines with its own drive as it is now; only the FPGA pads see the delay |
| All links stopped after the first flush | A READ of a flushed sector went to READ_SECTOR, which the stripe engine did not build, and the link waited for it | READ_SECTOR built |
| seq_full_stripes and aliasing_streams: one READ_DATA not in time | Eight reads of flushed sectors in turn, each a chunk read that may wait behind a stripe write, take about 5 ms, not 2 | Read-back limit 8 ms, derived in the case |
| reset_rx_b: link B not down within 100 us; reset_tx: a return frame with a bad header CRC | The case timed the reset from when the DOMAIN_RESET write was queued on the host, but the write waited 4.6 ms behind link A's queued frames. The bad CRC was the frame the tx reset cut at 11,527.5 us, which a host discards and asks again for | The reset is timed from the write's acknowledgement, and return-link CRC errors are allowed during a tx reset |

## Run on the code of commit f5e7b15

| Case | Result |
|---|---|
| 12 model self-tests | pass |
| seq_full_stripes | pass: 512 acknowledged writes, 4 stripes checked on flash with P and Q |
| aliasing_streams | pass: 512 writes, link B from stripe 512 (set 0); 108.1 + 107.9 MB/s acknowledged, 117.7 MB/s flushed over the short run |
| short_frames_stalls | pass: 178 writes, 7 stripes, bad CRCs, truncated frames and dropped ACKs exercised |
| clock_loss | pass: 466 writes, 4 outages at header, payload, CRC and gap |
| restart_sync | pass: 504 writes, restarts idle and with frames behind a flush |
| reset_rx_a, reset_emmc | pass |
| random_sectors | fail: FLUSH_DONE never comes after scattered partial-stripe writes |
| reset_core | fail: CORE_RESET not on both links within 100 us; AUTO REFRESH 4 clocks after AUTO REFRESH; a later FLUSH unanswered |
| reset_rx_b | fail: link B not down within 100 us of its software rx reset (case timing, fixed after this run; passes, 506 writes) |
| reset_tx | fail: a return frame with a bad header CRC 4.6 ms after the tx reset was queued (the cut frame, fixed after this run; passes, 506 writes) |
| reset_board | fail: writes stop being acknowledged before the board reset |

The failing cases are listed in `tests/known_misses.txt`. The slowest case takes about 13 minutes of
wall time with twelve cases side by side, so the per-case limit is 900 s.

## Causes of the failing cases

We traced the three failing cases with a monitor on the voted cache manager state, the SDRAM command
pins and the event path. There were five faults, four in the RTL and one in the SDRAM model, and one
case limit was shorter than the design allows.

| Case and symptom | Cause | Fix |
|---|---|---|
| random_sectors, reset_core, reset_board: FLUSH_DONE never comes on link B | Both hosts send FLUSH after their streams. Link B's FLUSH was taken in the clock in which the sweep for link A's FLUSH started, and the sweep start cleared both pending bits (`cache_manager_ctl`, `flush_pending`) | The sweep start clears only the requests it takes, and the age tick likewise |
| reset_core: CORE_RESET on neither link | The pulse generator offers CORE_RESET through the core reset. The event merge, itself in reset, still raised its accept, so the generator counted the event as reported while the merge cleared it | The merge takes nothing until the clock after its reset (`event_merge_ctl`, `running`) |
| reset_core, after the fix above: CORE_RESET sent, but committed only 2 core clocks before the return link sampled the count of frames to skip after its reset | A return frame committed while the return link starts up is skipped, and CORE_RESET comes in the first clocks after the core reset. With other clock phases the event is lost | The return link takes its first ACK bundle only after the skip, and the reader takes no event before that handshake (`link_tx_ctl`, `link_cmd_ctl`, `tx_started`) |
| reset_core: AUTO REFRESH 4 clocks after AUTO REFRESH | The controller's re-initialization is legal (8 refreshes 6 clocks apart, LOAD MODE, a refresh 4 clocks later). The model restarted its refresh-interval count at the new LOAD MODE by moving the time of the last refresh, which its tRFC check also reads | The interval has its own start in the model |
| reset_board: no write acknowledged after the board reset | The lock RAMs keep their words through a reset. A lock held at the reset stayed valid, and every later lookup of that stripe waited for a release that never came | The cache manager's init pass releases lock entry n at set n |
| reset_board: the first 240 writes not acknowledged within 20 ms | Five stripes share set 0, so writes wait for partial-stripe evictions of 0.71 ms each (64,000 core clocks from engine command to result, one eviction at a time). Only about 190 writes are done at 20 ms | The case allows 60 ms. The writes and the FLUSH now end at 32.4 ms |

Each fault has a unit check that fails without its fix: `case_flush_both` and `case_reset_under_lock`
in tb/unit/cache, the event after a core reset in tb/unit/link (fails for an event offered 1 clock
after the release), and a core-reset re-initialization in the sdram_clean model self-test.

| Run | Model self-tests | Top-level cases |
|---|---|---|
| Before the fixes (commit e6bddd8) | 12 pass | 9 pass; random_sectors, reset_core, reset_board fail |
| After the fixes | 12 pass | 12 pass (reset_board 353 s, the slowest, with four cases side by side) |

## Run after merging the unit reworks (commit 175c79a)

With the area reworks of every unit merged, one case failed again: reset_core reported tRAS max
(bank 3, row 7 open longer than 100 us) at the core reset. A core reset requested through
DOMAIN_RESET restarted the SDRAM controller's 100 us power-up wait with a row still open from
before. The controller now precharges at once after a requested reset, which the always-on reset
sequencer tells it (`warm_start`). On the merged code every case passes.

| Case | Result |
|---|---|
| 12 model self-tests | pass |
| seq_full_stripes, aliasing_streams, clock_loss, restart_sync | pass |
| random_sectors | pass: 120 writes, 6 stripes |
| short_frames_stalls | pass: 178 writes, 7 stripes |
| reset_core, reset_emmc, reset_tx, reset_rx_a, reset_rx_b | pass: 506 writes, 8 stripes each |
| reset_board | pass: 360 writes, 6 stripes, 423 s with eight cases side by side |

The same results came from `make test` in a fresh clone of the main line (see the README).

## Commit `37c81e3`: thirteen cases

The fresh-clone CI run of `37c81e3` (12 minutes 1 second) adds the sector_lost case: six planted
uncorrectable SDRAM words give one SECTOR_LOST event each, with its LBA, on both links and in the
error log before the FLUSH_DONE, and the scoreboard accepts exactly those sectors as lost. All 13
short cases and the 12 model self-tests pass.

```
PASS sector_lost: 140 acknowledged writes, 2 stripes checked, 0 flash failures; 6 sectors of stripe 2597 lost, each reported once on both links and in the log
13 passed, 0 failed
PASS make test: 3376 passed, 0 failed, 0 known misses in 9 checks
```

## Lost devices and rebuild, commit `397cf31`

Six cases cover lost devices and the rebuild. We wrote them from the interface document ("Lost
devices", "Rebuild", the registers and the events) and the reference model, before the stripe engine
has the solve from Q, the degraded partial write or REBUILD. A device is lost by having its model
return a CRC error token for every block while a full stripe is flushed, so that its chunk write fails
past RETRY_LIMIT. DEVICE_LOST must then reach both links and show in the DEVICE_LOST register. The
model is killed next, so it answers nothing and counts any read or write command sent to it, which
fails the case. The closing flash check solves the lost devices' chunks with the reference model
from the others, and after a rebuild every chunk of each replaced device below REBUILD_END must equal
the reference model's solve from the other devices, with all 16 sectors written.

| Case | Sequence |
|---|---|
| degraded_read_one | four stripes written and flushed, device 3 lost, its sectors read back through P |
| degraded_read_two | as above, then device 4 lost: READs that need P and Q, Q alone (data and P lost), P alone (data and Q lost) and no solve (P and Q lost) |
| rebuild_one | device 6 lost, a blank device fitted, 8 stripes rebuilt while both links write, read and FLUSH; REBUILD_END and DEVICE_REPLACE written meanwhile must be ignored |
| rebuild_two | device 4 lost and device 5 replaced by the host's choice, 10 stripes rebuilt, among them data and data, data and P, data and Q, P and Q; a DEVICE_REPLACE that would leave three devices out must be ignored |
| rebuild_rmw_q_crc | design review row 4: a CRC error on the Q write of a read-modify-write, then the devices of the written chunk and of P lost, the chunk read through Q and both devices rebuilt |
| degraded_partial_write | design review row 14: device 3 lost, partial writes of a chunk on a present device and of the chunk on device 3, each with a CRC error on its P write, the lost chunks read through P, then device 3 rebuilt |

During a rebuild link B reads REBUILD_PROGRESS, DEVICE_REPLACE and DEVICE_LOST every 100 us. The
stripe must never go back or past REBUILD_END, DEVICE_REPLACE must read the replaced devices and
DEVICE_LOST must include them while stripes are left, and at the poll after each running one link A
reads a sector of a replaced device, alternately below and at or above the rebuild. The case waits for
REBUILD_DONE on both links with the replaced devices in its argument and bit 31 clear, then checks
the registers again and that both links had writes acknowledged during the rebuild.

The short suite ran with 3 jobs in 7 minutes 10 seconds (1,262 s of case time in all, reset_board the
longest at 147 s):

```
PASS degraded_read_one: 640 acknowledged writes, 5 stripes checked, 0 flash failures; device 3 lost, 6 of its sectors solved from P, 4 read from the others (25.0 s)
FAIL degraded_read_two: 6 failures, first: 8622.638us host B: READ_DATA for LBA 0x0000117f reports the sector lost (25.4 s)
FAIL rebuild_one: 1 failures, first: 6239.078us rebuild: REBUILD_PROGRESS 0x00000000: not running, and REBUILD_END 8 not reached (19.7 s)
FAIL rebuild_two: 2 failures, first: 7466.100us rebuild: DEVICE_REPLACE 0x060 with device 4 lost not ignored: DEVICE_REPLACE reads 0x060, REBUILD_PROGRESS 0x00000000 (22.7 s)
FAIL rebuild_rmw_q_crc: 6 failures, first: 5735.982us host A: READ_DATA for LBA 0x00000120 reports the sector lost (16.1 s)
FAIL degraded_partial_write: 2 failures, first: 5837.815us bench: 0 CRC errors given on the P write of stripe 1, 1 planted (23.6 s)
7 known misses, each listed with its reason in tests/known_misses.txt
30 passed, 0 failed
```

The five failures are the parts not yet built, and each is a known miss. In degraded_read_two the
READs that fail are exactly those needing Q (stripes 34 and 35), while the solve from P with Q's
device lost passes. In rebuild_rmw_q_crc the read-modify-write with the retried Q block leaves P and Q
correct on flash (0 flash failures before the losses).

After this run degraded_partial_write got a flash check right after the FLUSH_DONE of its partial
writes. On the same RTL it finds the three sectors written to the chunk on the lost device still
missing from flash (`LBA 0x00000085 (stripe 1 chunk 0 sector 5, device 3 sector 0x00000015, solved)
holds stale data`), so FLUSH_DONE is sent while that stripe is left unwritten.

rebuild_empty was added after this run as well. Device 7 is replaced by choice before anything is
written, and a rebuild with REBUILD_END = 0 must only identify it at 400 kHz, clear its bits and
raise REBUILD_DONE, after which two stripes and scattered sectors written and flushed must land on
it. On the same RTL it fails at its first poll (`REBUILD_PROGRESS 0x00000000 with DEVICE_REPLACE 0x080
and REBUILD_END 0`) and is a known miss.

Planted faults:

- One bit of P flipped on flash under a chunk of the lost device in degraded_read_one (an edit made
  for this run and taken out again): the READ of that sector fails (`READ of LBA 0x00001179 on link 1:
  holds unknown data`), and so does the flash check (`stripe 34 chunk 7 sector 9 ... solved` and
  `stripe 34 Q on device 5 wrong at sector 9 byte 100`).
- The model self-test rebuild_checks builds a consistent image, replaces two devices with the chunks a
  correct rebuild writes, and catches 6 of 6 planted faults: a wrong byte in a rebuilt chunk, a
  nonzero byte in a rebuilt stripe the host never wrote, a sector never rebuilt, a chunk of the wrong
  stripe, a P byte under a solved chunk and a wrong byte on a surviving device.

To try the rebuild sequence of the bench before the RTL has one, we ran rebuild_one,
rebuild_rmw_q_crc and degraded_partial_write of commit `a120954` once on a throwaway copy of the bench
in which C++ stood in for the rebuild. It answered REBUILD_PROGRESS, DEVICE_REPLACE, DEVICE_LOST and
REBUILD_END, waited 2.5 ms as for the identification at 400 kHz, then wrote one solved stripe to the
replaced devices every 500 us and raised REBUILD_DONE on both links. The copy was not kept. In
rebuild_one the polls saw 7 stripe steps in 56 readings, and the FLUSHes, the interfering writes and
the READs of the replaced device went out. The poll checks passed in all three cases, and the register
checks after REBUILD_DONE and the event checks of the closing step passed in rebuild_one and
degraded_partial_write. rebuild_rmw_q_crc stopped after REBUILD_DONE on a READ that needs Q. The other
failures were the parts not built as well: stale sectors at the closing flash check (25 in
rebuild_one, 8 in degraded_partial_write) from partial stripes with a dirty chunk on the lost device.
rebuild_two and rebuild_empty could not be run this way, because the RTL neither identifies a device
replaced by choice nor stops writing it.

Not run: the rebuild cases against a rebuild in the RTL, which does not exist yet, and rebuild_two
and rebuild_empty past their start. At NDATA = 9 (commit `b4d82bb`, 11 devices) only
degraded_read_one and degraded_read_two were run: the first passes (720 acknowledged writes, 6 sectors solved from P), and
the second fails on the READs that need Q, as at NDATA = 8.

On commit `a120954`, with rebuild_empty, the flash check after the degraded partial writes and the
READs of replaced devices spread over both sides of the rebuild, the short suite ran with 3 jobs in
7 minutes 50 seconds (1,343 s of case time, reset_board the longest at 157 s). The 15 model
self-tests and the 15 cases that passed before pass again, and the 8 known misses fail as listed:

```
8 known misses, each listed with its reason in tests/known_misses.txt
30 passed, 0 failed
```

## Commit `8151878`: the FLUSH wait and resets against live writes

Two cases of the design review of the changed architecture failed on the main line: sector_lost_flushes
(no FLUSH_DONE within 40 ms) and clock_loss_flush (link A back 19.4 ms after its clock stopped). Both
came from the command reader's wait for the cache manager's ready, in which it took no event and did
not drain. The reader now takes events in that wait and withdraws the request on a clock loss
(`link_cmd_ctl`). The link unit testbench has two new scenarios for this, which fail on the earlier
reader (10 failed checks in the scenarios themselves).

The six live_reset cases reset one domain, or the board, while both hosts write sequential stripes.
The bench reads the domain resets through a probe in `tb/tb_top.sv` and notes the state of both
hosts in the clock in which the reset is asserted and in the first clock after its release.

| Case | Reset asserted | First clock after release |
|---|---|---|
| live_reset_core | 2,092.7 us, 2 and 2 writes in flight, 10 devices in a chunk write | 3 and 2 writes in flight |
| live_reset_emmc | 2,092.7 us, 2 and 2, 10 devices | 2 and 1 |
| live_reset_tx | 2,092.7 us, 2 and 2, 10 devices | 2 and 2 |
| live_reset_rx_a | 2,093.6 us, 1 and 2, 10 devices | 2 and 1 |
| live_reset_rx_b | 2,093.5 us, 1 and 2, 10 devices | 2 and 2 |
| live_reset_board | 2,078.4 us, 2 and 2, 10 devices | 4 and 3 |

Each case then acknowledges all 1,280 writes and finds them on flash with P and Q, apart from the
sectors that a core or board reset may lose. We planted two faults in copies of the tree to see the
cases fail:

- The reset requested only after both streams were acknowledged: live_reset_core fails with "no WRITE
  in flight when the core reset was asserted".
- A reader that adopts the SYNC after a core reset only with p = 0: live_reset_core and reset_core
  fail, the hosts seeing "ACK seq 0 moved back". A first version of this fault, which kept the adopt
  for a SYNC ahead of E, passed, because after a core reset E = 0 and every host seq is ahead of it.

| Run | Model self-tests | Top-level cases |
|---|---|---|
| Main line before the fix (`4543529`) | 13 pass | sector_lost_flushes and clock_loss_flush fail (known misses) |
| `8151878`, `make -C tb short JOBS=2` | 13 pass | 22 of 22 pass in 10 minutes; each live_reset case takes 14 to 24 s |
| `792b7c0` (merged with the hardening and the degraded-array cases), `make tb JOBS=2` | 15 pass | 25 of 31 pass and the six degraded-array cases fail as listed known misses, in 16 minutes 29 seconds; each live_reset case takes 20 to 37 s, with the same snapshots as above |

On `792b7c0` the unit suites (18 of 18), `make depth` and the netlist TMR check pass as well.

## Commit `53e8d4a` and on: the degraded array from the interface

We wrote ten more cases from the interface ("Lost devices", "Rebuild", the registers and the events)
and the specification's rebuild sequencer, without reading the rebuild RTL first. All of them ran on
the RTL of `53e8d4a` at NDATA = 8, and the first five also at NDATA = 9 (`make -C tb tb-build NDATA=9`,
then the cases by name).

| Case | Sequence |
|---|---|
| degraded_rotation_one | stripes 20 to 19 + NDEV written whole and device 5 lost, so it holds P, Q and every data chunk once. A READ at each position, then three sectors of the lost data chunk and two of a present chunk rewritten in every stripe, FLUSH, and the written sectors and some unwritten neighbours read back |
| degraded_rotation_two | the same with devices 3 and 4 lost, so the stripes hold every pair of roles (two data chunks, data and P, data and Q, P and Q) |
| device_silent | device 2 stops answering three blocks into a chunk write, with no CRC error before. It must be declared lost, the stripe completed degraded and every sector read back through the solve |
| rebuild_core_reset | device 6 lost and rebuilt over 12 stripes, and a core reset from link A with both links idle once the rebuild has passed stripe 3. REBUILD_PROGRESS, DEVICE_REPLACE and DEVICE_LOST must then read 0 with no REBUILD_DONE. A blank device is fitted again and the whole rebuild runs with the usual polls, READs and FLUSHes |
| device_silent_read | device 2 stops answering while the array is idle. READs of its sectors, then partial writes whose read-modify-write needs its data chunk (stripe 0) or its P (stripe 2), FLUSH and the closing check |
| lost_core_reset | device 3 lost and left dead, then a core reset, READs of its sectors and partial writes that need it, as in device_silent_read |
| degraded_sector_lost | device 3 lost, stripe 1 written whole with its data kept, then six sectors of its chunk on device 3 and two of chunk 4 rewritten and one SDRAM word of three of them made uncorrectable. The three must be reported lost and read back with exactly their earlier content |
| lost_between_flushes | device 7 rejects writes, stripe 11 is left dirty in its chunk on device 7 and in one other chunk, stripe 10 is written whole and both links FLUSH, so the flush of stripe 11 is chosen while device 7 is present and written after it is lost |
| rebuild_under_writes | device 6 lost in stripe 15 and rebuilt over 16 stripes while link A writes stripes 0 to 7 whole and link B stripes 8 to 15, so the rebuild and the flushes meet on every stripe |
| rebuild_read_ahead | device 6 rebuilt over 10 stripes written whole before. Each time REBUILD_PROGRESS moves to a stripe p, link A reads four sectors of stripe p + 1 and link B rewrites two, so the rebuild's next stripe is locked by a request that waits behind the running rebuild stripe |

The last two are aimed at a cache manager with a flush on each engine context as well, where the
flush of stripe 11 would be loaded while stripe 10 is still written and a flush can take a stripe's
lock while the rebuild waits for it.

| Case | NDATA = 8 | NDATA = 9 |
|---|---|---|
| degraded_rotation_one | pass, 44 partial writes, 63 READs | pass, 49 partial writes, 69 READs |
| degraded_rotation_two | pass, 68 partial writes, 101 READs | pass, 76 partial writes, 113 READs |
| device_silent | pass, declared lost 92.3 us after it fell silent | pass |
| rebuild_core_reset | pass, 12 stripes rebuilt in 17.37 ms after the reset | pass, 17.51 ms |
| device_silent_read | fail, known miss | fail the same way, known miss |
| lost_core_reset | fail, known miss | not run |
| degraded_sector_lost | pass | not run |
| lost_between_flushes | pass | not run |
| rebuild_under_writes | pass, 2,048 writes acknowledged during the rebuild | not run |
| rebuild_read_ahead | pass, READs and writes ahead of the rebuild at 6 of its 10 steps | not run |

At NDATA = 9 the seven earlier degraded-array cases pass as well: degraded_read_one, degraded_read_two,
rebuild_one, rebuild_two (11 stripes, Q+D0, P+Q, D8+P and D7+D8 rebuilt), rebuild_empty,
rebuild_rmw_q_crc and degraded_partial_write.

```
FAIL device_silent_read: 12 failures, first: 4865.038us host B: READ_DATA for LBA 0x0000000c reports the sector lost
READs of the silent device answered 347.2 us after it fell silent
device 2 not declared lost
STATUS 0x000802ff after the FLUSH_DONE: 2 dirty slots, 0 locks in use
  15641.074us flash: LBA 0x00000136 (stripe 2 chunk 3 sector 6, device 7 sector 0x00000026) holds stale data of write 57 on link 1, allowed: acked 265/0
FAIL lost_core_reset: 10 failures, first: 6092.582us host A: READ_DATA for LBA 0x00000012 reports the sector lost
DEVICE_LOST 0x000 after the core reset
after the FLUSH_DONE: 2 dirty slots, DEVICE_LOST 0x000, 0 reads or writes sent to the dead device since it was declared lost
```

Both failures are design faults, rows 20 and 21 of the design review, and both cases are listed in
`tests/known_misses.txt`. In device_silent_read every READ of the silent device comes back with
arg1 = 1, 85 us apart, and the two stripes whose read-modify-write needs it stay dirty after their
FLUSH_DONE. The READs of the rewritten sectors are still answered from SDRAM, so no acknowledged data
is lost while the core runs, but a core reset would lose it. In lost_core_reset the device model's count of
CMD17, CMD18, CMD24 and CMD25 received while dead stays at 0, so every attempt ended at an earlier,
unanswered command.

The bench needed two fixes of its own. The rotation cases first timed out on their READs, because
the READ helper of the array cases allows 10 ms for any number of READs, and each link took about
0.52 ms per READ of these stripes with one lost device as with two. The new cases use a helper whose
limit grows with the number of READs and which prints how many were answered and when. The first
rebuild_under_writes lost its device in stripe 20, outside its REBUILD_END of 16, so the closing check
found that stripe's chunk on the rebuilt device blank (18 failures), as the interface says it must be.
The device is now lost in stripe 15.

Planted faults: device_silent_read and lost_core_reset fail on the RTL itself, and degraded_sector_lost
fails on a copy of the bench that expects the lost sectors to hold their rewritten data (`READ of
lost sector 0x00000083 does not return its earlier content`, 3 failures). The rotation cases,
device_silent, rebuild_core_reset, lost_between_flushes, rebuild_under_writes and rebuild_read_ahead
have not been seen to fail on a planted fault.

Not run: a READ of a device that answers commands but times out on data (100 ms per attempt at the
specification's READ_TIMEOUT), three lost devices in one stripe (a READ, a flush and a rebuild
stripe), a replaced device that never completes identification, and a rate run with a rebuild.

`make tb JOBS=2` on commit `555bd0e` (RTL of `53e8d4a`, the 40 cases) took 40 minutes 22 seconds on
the shared machine, 4,585 s of case time, of which the nine new cases take 1,315 s and
degraded_rotation_two is the longest at 351 s:

```
38 passed, 2 failed
KNOWN MISS device_silent_read: ...
KNOWN MISS lost_core_reset: ...
2 known misses, each listed with its reason in tests/known_misses.txt
53 passed, 0 failed
```

The 15 model self-tests and the 31 earlier cases pass as before.

rebuild_read_ahead was added after this run, because coverage showed that no case made a rebuild
stripe wait for its lock. It passed on the coverage build (179 s) and on the plain build (117 s), where it
has not been run as part of `make tb`.

## The merged suite on `5df8f02`

`make test` on the merged main (two flushes in flight, the reader, directory and identification
fixes, the held-register reset form, the stripe engine's port register and the degraded-array cases)
ran 45 short cases and the 15 model self-tests:

```
FAIL device_silent_read: 12 failures, first: 4542.654us host A: READ_DATA for LBA 0x00000001 reports the sector lost
FAIL lost_core_reset: 10 failures, first: 5770.814us host A: READ_DATA for LBA 0x00000012 reports the sector lost
FAIL rebuild_read_ahead: 1 failures, first: 18701.692us bench: reads ahead of the rebuild at 3 stripes only
42 passed, 3 failed
```

device_silent_read and lost_core_reset fail on the design faults of review rows 20 and 21, as on
`555bd0e`. rebuild_read_ahead passed on the RTL of `53e8d4a` and now fails its own scenario check:
the bench's 50 us polls of REBUILD_PROGRESS see 3 of the 10 rebuilt stripes (seeds 1, 2 and 3 alike),
so the READs and writes it places ahead of the rebuild are made for too few stripes to show the
rebuild waiting for a lock. No data check failed. The cause is not traced, and the case is a known
miss.

## Commit `6351205`: rebuild_given_up_empty

The case fits a device that never answers CMD1 in place of device 4 and starts a rebuild with
REBUILD_END = 0. It expects DEVICE_LOST for device 4 on both links, REBUILD_DONE 0x80000000, DEVICE_LOST
still reading 0x010, REBUILD_PROGRESS not running, at least four timeouts in counter 43, no block
written to or read from the device, and its sectors of stripes 0 and 1 solved from the others. The
RTL that declares the device lost again is built separately, so on this commit the case fails as
intended and is a known miss:

```
7817.248us host A: REBUILD_DONE 0x00000010, one with 0x80000000 expected (bit 31 set, bit 4 clear)
7817.248us host A: DEVICE_LOST events for devices none, device 4 expected
7820.570us rebuild: after REBUILD_DONE: REBUILD_PROGRESS 0x00000000, DEVICE_REPLACE 0x000, DEVICE_LOST 0x000; not running, 0 and 0x010 expected
```

REBUILD_DONE came 3,196.6 us after DEVICE_REPLACE, with counter 43 moved by 4, and the case simulates
10.1 ms.

`make tb JOBS=3` took 63 minutes on a machine shared with other simulations (load average 13 to 19
on 15 cores). The 15 model self-tests and 44 of the 46 cases passed. rebuild_given_up_empty failed as
listed, and reset_board hit the 900 s wall-clock limit at 69 ms of its 73.6 ms:

| Case | `make tb JOBS=3` | Alone, limit 2,400 s |
|---|---|---|
| reset_board | FAIL: wall-clock timeout after 900 s | PASS in 786.3 s: 360 acknowledged writes, 6 stripes checked, 0 flash failures |
| rebuild_given_up_empty | FAIL (known miss) | not rerun |

The suite's result is therefore a failure on this machine's load, not on a check. The 900 s limit
was not changed, and reset_board was not rerun inside the suite.

## Writes beside the rebuild, `f6ccd63`

`make tb JOBS=3` on the RTL of `f6ccd63`, whose lock table lets a WRITE take its own entry beside the
rebuild of its stripe, ran the 15 model self-tests and the 45 short cases in about 48 minutes on a
shared machine:

```
PASS rebuild_under_writes: devices 0x040 rebuilt over 16 stripes in 19.84 ms with 1024 + 1024 writes acknowledged and 4 + 4 READs of replaced sectors below and above the rebuild meanwhile; 2688 acknowledged writes, 16 stripes checked, 0 flash failures
PASS rebuild_read_ahead: 1298 acknowledged writes, 10 stripes checked, 0 flash failures; 10 replaced chunks compared with the reference model's solve, 0 failures; device 6 rebuilt over 10 stripes with READs and writes of the next stripe at 9 steps, 2 refused rebuild locks
45 passed, 0 failed
0 known misses, each listed with its reason in tests/known_misses.txt
60 passed, 0 failed
```

Every case passed, also the seven rebuild cases and the degraded ones. rebuild_read_ahead still sees
2 refused rebuild locks, held by READs or writes of the next stripe, because an entry of either
still refuses the rebuild. The short cases were not
run at NDATA = 9, and no short case counts writes granted beside a rebuild entry. The rate case
rate_rebuild does meet that situation and passes (`runs/rates.md`).

## Review cases on `6d566c7`

We added two cases while reviewing the lock rule, the given-up device and the stripe engine's held
rebuild position (design review, "Rebuild and degraded array"). Both ran by name on a build of
`6d566c7` with the cases added, at NDATA = 8 and 9, seed 1.

| Case | Sequence |
|---|---|
| rebuild_dirty_beside | device 6 rebuilt over 8 stripes, with stripes 1 to 6 left dirty before DEVICE_REPLACE in three sectors of device 6's chunk and one of another. At each step k of REBUILD_PROGRESS link A rewrites them and reads them back, and writes stripe 3 whole. Link B rewrites them 300 us later, and link A's clock stops for 25 us at stripe 5. It counts the writes sent and acknowledged while the polls read k |
| rebuild_torn_stripe | device 6 lost after stripes 0 to 6 were flushed whole, stripe 12 and then stripe 2 written whole with stripe 2's P on a device busy for 250 us after every block, and a core reset once Q of stripe 2 is on flash. Device 6's chunk of stripe 2 is then read and rebuilt with REBUILD_END = 13 |

| Case | Result |
|---|---|
| rebuild_dirty_beside | pass, 160 of 172 writes beside the rebuild on 6 stripes, 1,220 writes checked on flash and 8 rebuilt chunks against the reference model (207 s) |
| rebuild_dirty_beside, lock table refusing WRITEs (a copy with `refuses_now = voted_now.valid`) | fail: `writes beside the rebuild on 0 stripes only` |
| rebuild_torn_stripe | fail, 37 failures, known miss (design review row 24) |
| rebuild_torn_stripe without the core reset (a copy) | pass, 1,438 writes checked and 13 rebuilt chunks |
| rebuild_dirty_beside, NDATA = 9 | pass, 176 of 188 writes beside the rebuild on 6 stripes, 1,364 writes checked (208 s) |
| rebuild_torn_stripe, NDATA = 9 | fail the same way, 37 failures |

The torn stripe is seen in these lines of the failing run:

```
Q of stripe 2 on device 3 at 8473.7 us, device 2 (P) has 3 of its 16 blocks of stripe 12 and 0 of stripe 2
core reset at 8473.7 us; device 2 later wrote 16 blocks of stripe 12 and 0 of stripe 2
stripe 2 after the core reset: 17 flash failures
  14573.755us flash: LBA 0x00000120 (stripe 2 chunk 2 sector 0, device 6 sector 0x00000020, solved) holds unknown data, allowed: acked 291/0 acked 677/0
  14573.755us flash: stripe 2 Q on device 3 wrong at sector 0 byte 8: 0x18, expected 0x1e
  15107.086us scoreboard: READ of LBA 0x00000120 on link 0: holds unknown data, allowed: acked 291/0 acked 677/0
  30273.810us flash: LBA 0x00000120 (stripe 2 chunk 2 sector 0, device 6 sector 0x00000020) holds unknown data, allowed: acked 291/0 acked 677/0
```

A first form of the torn case failed P with a CRC error three times and reset the core at the first
error. It passed, because the channel retries a failed block on its own and the emmc side is not
reset, so the P write still ended. A first run of the two-stripe form set REBUILD_END to 8 and also
failed on stripe 12's P and Q, which the interface's REBUILD_END rule explains, so REBUILD_END was
raised to 13.

The existing rebuild cases passed on `6d566c7` with the bench before these additions:
rebuild_one, rebuild_under_writes, rebuild_read_ahead, rebuild_core_reset, rebuild_no_identify and
rebuild_given_up_empty. The lock table testbench gave 97 passed, 0 failed. Not run: `make test`,
the whole short suite, the cache manager and stripe engine unit testbenches, the Murphi models and
the rate cases.

## `make test` on `4198674` (RTL of `3a8d1a7`)

`make test` from a fresh clone with an empty HOME on a new machine, commit `4198674`, whose RTL is
that of `3a8d1a7`. It passed in 18 min 12 s: 3,432 passed, 0 failed, 1 known miss. All 17 model
self-tests pass, and 50 of the 51 top-level cases, with rebuild_torn_stripe failing as listed
(37 failures, first at 14,533.8 us on LBA 0x120, design review row 24).

Figures of some cases in this run:

| Case | Result |
|---|---|
| clock_loss_flush | link A back 36.9 us after its clock stopped, third FLUSH waiting at the stop (214.6 s) |
| read_clock_loss | rx reset 2.09 us after the stop, READs answered on both links (56.7 s) |
| aliasing_streams | acknowledged 103.5 + 103.4 MB/s, flushed 117.0 MB/s (85.1 s) |
| slow_device | two commands on the engine 79.6% of the clocks, 11 engine commands (115.4 s) |
| age_flush_limit | AGE_LIMIT 3 flushed at 3,113.8 us, AGE_LIMIT 1 at 1,109.2 us (92.8 s) |
| rebuild_under_writes | device 6 rebuilt over 16 stripes in 19.32 ms with 2,048 writes acknowledged meanwhile |
| reset_board | the longest case, 700.4 s |
