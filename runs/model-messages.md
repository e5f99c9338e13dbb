# Message model runs

Command: `make -C model model` on the models of commit `a482bb5` (rumur 2025.02.02, `cc -O2 -mcx16`, 3 threads for good runs, 1 thread for variants, 300 s limit per run, on a host of 15 hardware threads shared with other jobs at a load of 16 to 24). Times are wall clock and include the liveness proof, which takes most of the time in the larger runs. The whole of `make model`, with the pipeline models, took 18 minutes 22 seconds.

A second `make model` on the models of commit `bab76a9` (the same message model, with run.sh's check for rumur) gave the same states, rules fired and results for every run. At a host load of 20 to 24 it took 21 minutes 55 seconds, and the longest runs were msg-host-restart (205 s) and msg-lost-sector-degraded (203 s), which leaves under 100 s of the 300 s limit on a busy host.

The last `make model`, from the top level on commit `4db3bd2` with the pipeline model's reads, passed all 26 runs in 19 minutes 3 seconds with the same states and rules fired; its longest message runs were msg-lost-sector-degraded (176 s) and msg-host-restart (139 s).

The latest `make model`, from the top level on commit `14e06af` with `THREADS=2` in the environment, passed all 42 runs in 28 minutes 28 seconds. It added the READ configuration and its two variants below, the two-flush model (runs/model-flushes.md) and the pipeline model's two flush records. Every earlier message configuration gave the same states and rules fired as on `4db3bd2`:

| Run | States | Time in the table below, 3 threads | Time on `14e06af`, 2 threads |
|---|---|---|---|
| msg-drops | 370,190 | 12 s | 15 s |
| msg-clock-loss | 1,547,227 | 62 s | 81 s |
| msg-host-restart | 4,253,951 | 159 s | 212 s |
| msg-core-reset | 3,730,837 | 123 s | 153 s |
| msg-flash-faults | 2,946,864 | 95 s | 112 s |
| msg-degraded | 2,354,819 | 74 s | 89 s |
| msg-lost-sector-degraded | 5,692,323 | 169 s | 213 s |
| msg-events | 1,366,995 | 41 s | 48 s |

With 2 threads msg-host-restart leaves 88 s of the 300 s limit and msg-lost-sector-degraded 87 s. A first run of the same `make model` on the models of `0892964` had msg-lost-sector-degraded at 234 s. A busier host can push them over, which fails the target rather than passing it.

The runs before the one on `a482bb5` used 8 threads. The states and rules fired of every earlier configuration are the same on these runs, and the times differ by at most 42 s, because the liveness proof runs on one thread.

## Good configurations

| Run | Faults | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| msg-drops | 1 frame drop, 1 ACK drop | 370,190 | 2,397,088 | 12 s | no error |
| msg-clock-loss | 1 frame drop, 1 clock loss | 1,547,227 | 9,749,605 | 62 s | no error |
| msg-host-restart | drops, 1 host restart | 4,253,951 | 27,160,775 | 159 s | no error |
| msg-core-reset | drops, 1 core reset | 3,730,837 | 23,246,954 | 123 s | no error |
| msg-flash-faults | failed write, lost ring, uncorrectable word, aging | 2,946,864 | 20,332,279 | 95 s | no error |
| msg-degraded | device lost, lost ring, failed write, aging | 2,354,819 | 16,276,651 | 74 s | no error |
| msg-lost-sector-degraded | device lost, lost ring, uncorrectable word, aging | 5,692,323 | 35,051,518 | 169 s | no error |
| msg-events | event path, 2 uncorrectable words | 1,366,995 | 7,992,073 | 41 s | no error |
| msg-read-clock-loss | read script, 1 frame drop, 1 clock loss | 892,827 | 5,442,722 | 49 s | no error |

The first version enabled every fault at once and let the host time out and the return link repeat at any moment. It reached 256 million states in 30 minutes without finishing and was stopped. The faults were then split into the configurations above, the host timeout was allowed only when the controller holds no frame of that link and no ACK is on the wire, and ACK repeats were kept only where they can change the host. msg-clock-loss with both drops took 253 s, too close to the limit, so it runs without the ACK drop, which msg-drops covers. msg-lost-sector-degraded has the least margin (169 s on this run, 211 s on the run before).

## Counterexamples

Every variant below must report its error. The model's README names the test that covers each one. MSG-8 has none, because the RTL cannot yet reach it (see the README).

| Case | Setting | States | Time | Reported |
|---|---|---|---|---|
| MSG-1 clock-loss-without-drain | CLOCK_LOSS_DRAIN = 0 | 1,021 | 0 s | every lock is held by an active owner |
| MSG-2 restart-without-sync | SYNC_HANDSHAKE = 0, host restart | 17,251 | 0 s | acknowledged sector readable with its latest value |
| MSG-3 core-reset-without-sync | SYNC_HANDSHAKE = 0, core reset | 327,688 | 19 s | liveness, links finish |
| MSG-4 restart-keeping-clock | RESTART_DROPS_CLOCK = 0, host restart | 6,493 | 0 s | ACK outside the host window |
| MSG-5 unbounded-flush-retry | RETRY_LIMIT = 0, uncorrectable word | 253,411 | 17 s | liveness, links finish |
| MSG-6 scrub-split-grant | SCRUB_ONE_GRANT = 0 | 1,729 | 0 s | acknowledged sector readable with its latest value |
| MSG-7 degraded-recompute-without-rebuild | DEGRADED_REBUILD = 0, device lost, lost ring | 13,633 | 1 s | acknowledged sector readable with its latest value |
| MSG-8 lost-sector-without-parity | LOST_SECTOR_PARITY = 0, device lost, lost ring, uncorrectable word | 25,007 | 1 s | acknowledged sector readable with its latest value |
| MSG-9 no-ack-repeat | ACK_REPEAT = 0, 1 ACK drop | 69,839 | 4 s | liveness, links finish |
| MSG-10 flush-wait-blocks-events | DRAIN_WHILE_FLUSH_WAITS = 0, event path, 2 uncorrectable words | 1,366,995 | 68 s | liveness, links finish |
| MSG-11 drain-waits-for-flash-read | READ_DRAIN = 0, read script, 1 clock loss | 1,239 | 0 s | a draining reader waits for no flash read |
| MSG-12 read-words-never-taken | READ_DISCARD = 0, read script, 1 clock loss | 320,978 | 25 s | liveness, links finish |

MSG-1. Link A's WRITE to stripe 0 is granted, and then its clock is lost. The reader resets at once and forgets the move, so the lock of stripe 0 stays with link A forever and link B's write to stripe 0 could never run.

MSG-2. Link A's WRITE (seq 0) is taken, then the host restarts. The drain finishes the write and E becomes 1. The restarted host trains, numbers its new WRITE from 0 and receives ACK 1, which it reads as the acknowledgement of the new frame. The frame is discarded as a replay, and sector 0 still reads the old value.

MSG-3. Link A's WRITE is executed, then the core resets and E returns to 0 while the host's next seq is 1. Every frame the host sends is ahead of E and is dropped, and the host replays forever.

MSG-4. Link A has run its handshake and sent WRITE seq 0, then the host restarts with its clock running. The controller is still locked with link_up = 1, so the host takes the repeated ACK (ack_seq 0) as the answer to a SYNC that it has not yet sent and adopts 0. The old frame then executes, and ACK 1 arrives for a frame the new host never sent.

MSG-5. A dirty sector of the slot turns uncorrectable and the flush retries forever while it holds the stripe lock. The writes still waiting for that stripe or for the set can no longer finish.

MSG-6. The scrubber reads the burst of sector 0 before link A's move, the move writes 1, the dirty bit is set and the host is acknowledged, then the scrub write-back restores the old 0.

MSG-7. Device 1 is lost, link A writes chunk 0 of stripe 0, and the partial flush writes chunk 0 to device 0. The staging ring is then lost, so the flush recomputes. Chunk 1 is rebuilt from the new chunk 0 and the old P, which is wrong, and the new P stores that wrong value. Chunk 1 of stripe 0 now reads 1 instead of 0.

MSG-8. Link A's chunk 0 of stripe 0 is written to device 0, the ring is lost, and on the recompute the SDRAM word of that sector is uncorrectable. After two retries it is reported lost, no dirty sector is left, and the flush ends without writing P. When device 1 is lost later, chunk 1 rebuilds from the new chunk 0 and the old P and reads wrong. The model found this case with the first design. The rule that followed is that parity is always rewritten once a device write has begun.

MSG-9. Both links run, and the ACK that acknowledges link B's final frame is lost. Host B's replays are behind E and are discarded without a change of status, so no ACK is sent again and host B waits forever.

## Event path

The event path was added to the model for design review row 16 (top-level case sector_lost_flushes). It is off in every earlier configuration, whose states are unchanged. A FLUSH now waits at the reader for the cache manager's ready, a taken FLUSH waits for a sweep, the flushed stripe keeps its lock until the merge has taken its SECTOR_LOST events, and the link queues are drained only by their readers. The sizes are cut down (a queue of one slot per link, the merge's output stages left out), so two lost sectors stand for the eight of the top-level case. The model's README lists what the event runs leave out.

msg-events passes with the rule of the fix, which the link reader now follows: a reader whose FLUSH waits for ready still takes events. MSG-10 uses the earlier reader and gives a liveness counterexample. Link A writes chunk 0 of stripe 0 and link B chunk 1. Link A's first FLUSH is taken and starts a sweep, which gives stripe 0 to the flush engine under its lock, and the second FLUSH is taken for the next sweep. The third waits for ready at link A's reader. Both dirty words then turn uncorrectable, and after two retries both sectors are reported lost. The first SECTOR_LOST fills link A's queue and link B's, and link B's reader takes it. The second cannot leave the engine while link A's queue is full, so the done report waits and stripe 0 stays locked. The sweep never ends, link A's second FLUSH never gets its sweep, the third is never taken, and link A's reader never takes an event. The trace ends with:

```
Rule "uncorrectable SDRAM word in dirty sector", c: 0 fired.
Rule "uncorrectable SDRAM word in dirty sector", c: 1 fired.
core[0].reader:R_FLUSH_WAIT   flush_pending[0]:true   sweep_active:true
liveness property "links finish and flushes complete" violated
```

The top-level case sector_lost_flushes covers the counterexample, with the link unit testbench's case of six events taken while a FLUSH waits for ready. Both fail on the earlier reader and pass on the fixed one, as recorded with the link fix.

## Flash READs and the drain

The specification's drain bound of one SDRAM wait did not hold for a READ served from flash. Its grant comes when the stripe engine takes it, and the reader then waited for the words before it drained, so the rx reset could come a whole chunk read later. The model now has READ frames (`READS = 1`) and a reader that drops such a wait on a clock loss. The READ is withdrawn unexecuted. If the engine has taken it, the reader marks its words for discard and takes and drops them whenever they come. The cache manager releases the link's lock only after the words, and takes no other request of the link before that. The host sends the READ again after SYNC.

msg-read-clock-loss passes with one frame drop and one clock loss. The checks it adds are that a draining reader never waits for the engine, that words only answer the READ they belong to, and that a READ's lock belongs to a link whose read is still with the engine or its release. The time bound itself is not in the model, so "a draining reader waits for no flash read" stands for it.

MSG-11. Link A's READ of sector 0 waits for its lookup when link A's clock is lost. The lookup grants it under the cancel, and the earlier reader then waits in the drain for the words from the engine:

```
Rule "reader takes frame", i: 0 fired.
Rule "forwarded clock lost", i: 0 fired.
Rule "cache manager looks up READ", i: 0 fired.
invariant "a draining reader waits for no flash read" failed
```

MSG-12. Link A's READ is served, link B writes sector 1, and the engine takes link B's READ of sector 2. Link B's clock is then lost, its reader withdraws the READ and drains, and the rx reset follows. Without the discard no one takes the words. They stay at the engine's return port, so the engine serves no other READ and starts no flush, link B keeps the lock of stripe 1, and its READ, sent again after SYNC, is never taken.

Both variants need a test on the RTL with the fixed reader: the top-level case read_clock_loss and a link unit case of a READ withdrawn by a clock loss, named in the model's README. Neither had run when these figures were taken.

## Not checked

The event path is not combined with drops, clock loss, restarts, resets or device faults, so the drain of a reader whose FLUSH waits (design review row 17) is not modeled. The faults of different rows are not combined in one run, the core reset is not taken during a granted request or a running flush, and a device is never lost while a flush is writing. READ frames appear only in the read configuration, without ACK drops, restarts, resets, device faults or the event path, and with one READ at a time in the engine. READ_DATA and register frames on the return link, and the DEVICE_LOST and CORE_RESET events, are not modeled.
