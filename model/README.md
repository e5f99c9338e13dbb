# Murphi models

Four models are checked with rumur. `messages.m` covers the message protocol between the hosts, the links, the cache manager, the flush engine, the devices and the event path back to the hosts. `flushes.m` is the cache manager part of it at two flushes in flight, with a flush record for each of the stripe engine's two contexts, and in a second configuration with a rebuild whose lock entry lets writes through. `pipeline.m` follows the lock table and directory pipeline of the cache manager clock by clock as the RTL builds it. `pipeline_order.m` is the stage order that was planned before the RTL was written, kept for the two design rules it decided. Each model carries its design rules as constants (1 = as specified). Setting one to 0 selects the rejected variant, and the model must then find a counterexample.

rumur comes from the Debian package of the same name (`apt-get install -y rumur`). `.ci/run` does not install it, because the models run outside CI. `make model` (or `make -C model`) runs every configuration through `run.sh`, which sets the constants, generates the verifier with `rumur --deadlock-detection off`, compiles it with `cc -O2 -mcx16 -lpthread` and runs it with a 300 s limit. Good configurations use 3 threads (`THREADS`, taken from the environment when set), and the variants use one, so that the same counterexample is found every time. A good configuration passes only with "No error found". A variant passes only when its run reports the expected error. A timeout, a build failure, a missing tool or any other result fails the target. Outputs go to `build/model/`.

Deadlock is checked as liveness, which is stronger than rumur's stuck-state check because a link that resends forever into a lossy wire is never stuck. Rumur's `liveness` requires that from every reachable state a state where the property holds can still be reached.

## Message model

The model has two links, each with a host, a forward wire into a 2-slot RX FIFO, a core reader, and a return wire that holds one ACK frame. Stripes 0 and 1 both map to the only way of the one set. Each stripe has two data chunks of one sector and P. Sector values are single bits and P is their XOR.

| Host | First life | After a restart |
|---|---|---|
| Link A | WRITE stripe 0 chunk 0 = 1, FLUSH | WRITE stripe 0 chunk 0 = 0 |
| Link B | WRITE stripe 1 chunk 0 = 1, WRITE stripe 0 chunk 1 = 1 | WRITE stripe 1 chunk 0 = 0 |

Link B's first write misses into a set held by stripe 0, so it evicts a partial stripe by RMW. Its second write meets link A on the lock of stripe 0.

Seq is kept modulo 8 with the contract's rule scaled down: a frame is behind when (E - seq) mod 8 is 1 to 4 and ahead when (seq - E) mod 8 is 1 to 3. The window is RX_SLOTS = 2 frames, below half the range, so every frame that can be in flight is classified as it would be with 16 bits. A restarted host, or a core reset, puts the two counters at arbitrary distances, which is the case that the handshake must handle.

Checks:
- One owner per stripe lock, and every lock is held by an owner that is using it (a granted link or the flush engine on that stripe).
- Dirty data in the way was written for the way's tag.
- Every acknowledged sector reads back its latest acknowledged value, from SDRAM when dirty and otherwise from flash, rebuilt from P when its device is lost. A host read takes the stripe lock, so the check is skipped while the flush engine holds that stripe. A sector is exempt from the moment an SDRAM word of it is uncorrectable until the host writes it again.
- Frames of one host life are executed in script order, each once (a replay never rewrites).
- Liveness: both hosts finish their scripts, every FLUSH completes and no lock is held. With the event path, every FLUSH has also been answered and every event taken by its link's reader.
- Unexpected messages are errors: an ACK outside the host window, a SYNC answer outside the window, a SYNC whose oldest seq is ahead of E while seq_valid = 1, a lock release by a non-owner, a grant into a slot of another stripe.

### Event path

With `EVENTS = 1` the model follows the event path of the RTL. The reader hands a FLUSH to the cache manager, which takes it only while that link has no FLUSH pending, as `cm_req_ready` does. A taken FLUSH waits for a sweep, and a sweep starts only for a link whose last FLUSH_DONE has left the cache manager. The flush engine keeps the stripe lock until the merge has taken every SECTOR_LOST event of the stripe (the done report waits for the scan). The merge holds one pending event per source and passes a SECTOR_LOST to both link queues once both have room, ahead of any FLUSH_DONE. A link's reader takes an event from its queue while it is idle or waits for a grant, and with the fix (`DRAIN_WHILE_FLUSH_WAITS = 1`) also while a FLUSH waits for ready.

The sizes are cut down to keep the run short. Each link queue has one slot (4 in the RTL), the merge's two output stages are left out, and the stripe engine's event slot stands for the merge's pending event of that source. Two lost sectors therefore fill the path the way eight do in the RTL, where the queue and the stages hold six and the seventh stays in the engine's slot. The hosts run a script of their own:

| Host | Script |
|---|---|
| Link A | WRITE stripe 0 chunk 0 = 1, FLUSH, FLUSH, FLUSH |
| Link B | WRITE stripe 0 chunk 1 = 1 |

The event runs leave out frame and ACK drops, clock loss (so the reader's drain around a waiting FLUSH, design review row 17, is not modeled), restarts, core reset, device faults, DEVICE_LOST and CORE_RESET events, and the register frames that share the return link.

### Flash READs and the drain

With `READS = 1` the hosts run a script with READ frames, and a READ of a sector that is not dirty is served by the stripe engine:

| Host | Script |
|---|---|
| Link A | READ stripe 0 chunk 0, WRITE stripe 0 chunk 0 = 1 |
| Link B | WRITE stripe 0 chunk 1 = 1, READ stripe 1 chunk 0 |

A READ takes the stripe lock in its lookup. The engine takes it when it is not flushing, and its words then wait at the engine's return port until the link's reader takes them. The reader sends READ_DATA, advances E and pops the frame, and the cache manager then releases the lock. The cache manager takes no further request of that link until the lock is released. A READ of a dirty sector is served from SDRAM in one step, because the SDRAM path is the one the write moves already cover.

On a clock loss the reader stops waiting for a READ's words at once and drains. A READ that the engine has not taken is withdrawn and its lock released, as is one granted under the cancel. One that the engine has taken leaves a discard mark, and the reader takes its words whenever they arrive, in any phase and with the link down, drops them and clears the mark. The frame is not executed, so the host sends the READ again after SYNC. The checks added for reads are that a draining reader never waits for the stripe engine, that words are taken only as the answer to the READ they belong to ("READ_DATA answers another READ"), and that a lock held for a READ belongs to a link whose read is still with the engine or its release. The liveness property also requires that no READ is left with the cache manager.

The read run has one frame drop and one clock loss and leaves out ACK drops, restarts, core reset, device faults and the event path. No frame of its script starts a flush, so a READ never waits for the engine behind one. The engine serves one READ at a time, and READ_DATA frames and their slots on the return link are not modeled.

### Configurations

The fault budget is one of each kind per run, and the event run has two uncorrectable words. The full combination does not finish in 300 s, so `make model` runs these configurations:

| Run | Faults enabled |
|---|---|
| msg-drops | one forward frame drop, one ACK drop |
| msg-clock-loss | one forward frame drop and one clock loss |
| msg-host-restart | drops and one host restart |
| msg-core-reset | drops and one core reset |
| msg-flash-faults | one failed device write, one lost staging ring, one uncorrectable SDRAM word, aging flushes |
| msg-degraded | one device lost, one lost staging ring, one failed device write, aging flushes |
| msg-lost-sector-degraded | one device lost, one lost staging ring, one uncorrectable SDRAM word, aging flushes |
| msg-events | event path, two uncorrectable SDRAM words |
| msg-read-clock-loss | read script, one forward frame drop and one clock loss |

The model leaves out:
- Q and two-device loss. Single-device loss is solved from P, which is enough to show the degraded hazards.
- READ frames outside the read run, READ_DATA frames and register frames. Elsewhere reads are the data check above.
- More than one set, more than one way, and the 2 us and 10 us timers as times.
- A core reset while a request is granted or a flush is running. The reset is allowed only when both readers and the flush engine are idle, and the directory and SDRAM keep their contents.
- A device lost while a flush is in its write phase.
- Combinations of faults from different rows of the table above.
- Repeats of the ACK that cannot change the host (an idle running host with everything acknowledged), second copies of a SYNC that was delivered, and host replay timeouts while the controller still holds frames of that link or an ACK is on the return wire.

## Two flushes in flight

`flushes.m` keeps the message model's cache manager and stripe engine and gives them what the RTL adds for two flushes in flight:

- Two flush records in the cache manager and two contexts in the stripe engine, one per ring half. A flush job takes the victim's lock, checks that the way still holds a dirty stripe that no one else uses, marks it busy and then waits in J_ISSUE, holding the pipeline, until the engine takes the command. A job is picked only while a context is free.
- The engine loads the contexts in order, and every device finishes the older context's write before it takes the younger one's. A result comes for the oldest context only, and the cache manager gives it to the oldest record in flight.
- Each record keeps its own failed flag and keep bitmap. Its FLUSH_DONE pass frees the way, or after a failed stripe (status 2) leaves it dirty, and then releases the lock.
- A write miss into a full set starts an eviction of the first dirty way that no lock holds if a record is free, and waits for the next release. Every release wakes every waiting request and record.
- A host FLUSH starts a sweep. The sweep job runs only with a free record and picks every dirty way once. The sweep ends, and FLUSH_DONE is raised, once it has nothing left to pick and every flush it started has had its FLUSH_DONE pass.

One set has 2 ways and 3 stripes. Each stripe is one data chunk of one sector and P, so P equals the data. The hosts are reduced to their scripts, with no wire, replay or clock loss.

| Host | Script |
|---|---|
| Link A | WRITE stripe 0 = 1, FLUSH, WRITE stripe 0 = 0 |
| Link B | WRITE stripe 1 = 1, WRITE stripe 2 = 1 |

Link B's second write misses into the full set and waits for an eviction. Both ways can then be flushed at once, by two evictions, by the sweep, or by one of each, and link A's last write meets a flush of stripe 0 on its lock.

Faults are a failed device write retried from the ring half, an attempt aborted before its first device write and loaded again from SDRAM (an uncorrectable word or an engine mismatch), a stripe that ends with status 2 and nothing written, and age sweeps at any time.

Checks:
- Every lock is held by an active owner, and every stripe in the engine is locked by the record that issued it.
- Two ways never hold one stripe, and a busy way is locked by its stripe.
- Every acknowledged sector reads back its latest acknowledged value, and P on flash matches its data, for every stripe that no flush holds.
- FLUSH_DONE is raised only when every stripe dirty at the FLUSH has had a FLUSH_DONE pass.
- Liveness: both hosts finish, the FLUSH is answered and taken, and no lock or record is held.

The model leaves out the link wires and their faults, more than one sector per chunk and more than one chunk per stripe, lost sectors and their events, and the age values. READs, device loss, the full-slot flush after WRITE_DONE and the rebuild appear only in the rebuild runs below, and the rebuild there does not share the engine. A stripe that fails with status 2 stays dirty and the sweep does not pick it again, so its FLUSH_DONE comes without it on flash. The model takes that as the RTL has it and exempts the stripe from the FLUSH_DONE check.

| Run | Faults enabled |
|---|---|
| flush-pairs | one failed device write, one aborted attempt |
| flush-failed-stripe | the same and one stripe with status 2 |
| flush-aging | the same as flush-pairs and age sweeps |

All four kinds together passed in 179 s on 2 threads (7,054,840 states), too close to the limit on a busy host, so `make model` runs the three above.

### Rebuild beside writes

With `REBUILD = 1` device 0 (the data chunk) is lost from the start, and a DEVICE_REPLACE can come at any time. The rebuild then takes stripes 0, 1 and 2 in turn. For each it takes its own lock entry, reads P from flash, writes device 0's chunk from it in a later step and releases the entry, and a stripe counts device 0 as present once the rebuild has passed it. A flush of a stripe that the rebuild has not passed leaves device 0 out, and a read of such a stripe is solved from P.

The rebuild's entry refuses flushes (evictions, full-slot flushes and sweep flushes alike) and READs of its stripe. A write is granted beside it and takes and releases its own entry, which stays exclusive against other writes, flushes and READs. A rebuild lookup is refused by any entry of its stripe, so a rebuild that starts while a write holds the stripe waits for its release, and every release wakes the rebuild as well as the links and records. With `FULL_SLOTS = 1` a stripe has one sector, so every write fills its slot, and the write done pass starts the slot's flush after the write's own release when a record is free. In this configuration link B reads stripe 1 between its writes, which finds the sector dirty or flushed:

| Host | Script |
|---|---|
| Link A | WRITE stripe 0 = 1, FLUSH, WRITE stripe 0 = 0 |
| Link B | WRITE stripe 1 = 1, READ stripe 1, WRITE stripe 2 = 1 |

The data check reads device 0 only for a stripe that the rebuild has passed, and the parity check applies only to those stripes. A READ checks its value against the acknowledged ones when it is answered. Probes run by hand, each an extra invariant that then failed within 2,200 states, confirmed that a write is granted while the rebuild holds its stripe, that a flush and a READ of that stripe are refused by the rebuild's entry, and that a rebuild is refused by a write's entry.

| Run | Settings |
|---|---|
| flush-rebuild | `REBUILD = 1`, full slots, no device fault |
| flush-rebuild-partial | `REBUILD = 1`, no flush after the write done pass, no device fault |
| flush-rebuild-write-fail | `REBUILD = 1`, no flush after the write done pass, one failed device write |
| flush-rebuild-writes-wait | as flush-rebuild with `WRITE_PASSES_REBUILD = 0`, the lock rule before the change |

The rebuild has no engine context here and no turn bit, so it never waits for the engine, and its chunk write cannot fail. It covers one replaced device, and a core reset, the lock table's size and its scrub are left out (the table holds an entry per holder with no limit). The specification gives the argument for those three (Lock table).

## Pipeline model

`pipeline.m` follows the RTL of the cache manager, the lock table and the directory. Only one job runs at a time. A job is picked in J_IDLE, takes its lock, reads its set, decides, writes the set back and then releases a lock if it has one to release. Every control to the lock table and the directory is a register loaded from the voted state, so it acts a clock after the phase that forms it. The job's tag is a record loaded a clock after the pick, and the lock key and the directory's hit compare read that record.

A write's lookup runs as follows, with clock 0 the pick and N lock entries (64 in the RTL, 2 in the model).

| Clock | Cache manager | Lock table and directory |
|---|---|---|
| 0 | J_IDLE picks the link, steers the tag load | sweep |
| 1 | J_LOCK | job tag loaded at the end of the clock |
| 2 | J_LOCK_WAIT | lk_start seen, scan starts |
| 3 to N+2 | J_LOCK_WAIT | entry k read in clock 3+k |
| 7 to N+6 | J_LOCK_WAIT | entry k compared in clock 7+k, after the EBR, read, syndrome and voted entry registers |
| N+7 | J_LOCK_WAIT | decision, the grant written (it lands a clock later, with a bypass for a read of that word) |
| N+8 | J_LOCK_WAIT, result registered | result in the sequencer state, sweep restarts at entry 0 |
| N+9 | J_LOCK_WAIT decides on the registered result | |
| r = N+10 | J_READ, T words (2, or 3 with the bitmap window in the model) | word c read in clock r+c+1, captured in r+c+4 |
| r+T+6 | J_DECIDE on the copies' view of the way flags, registered two clocks after the buffer | |
| w, w+1 to w+W | J_WRITE | word c prepared in w+c+1 and written in w+c+2, the bitmap window first |
| w+W+1 | J_RELEASE, or J_IDLE with LINK_MOVE and the grant | release seen in w+W+2 and written, refresh reads in flight dropped |

WRITE_DONE and FLUSH_DONE jobs hold their lock already and go from the pick straight to J_READ with the bitmap window. A READ reads the tag words, and on a hit reads the way's bitmap word in a second pass. A dirty sector is then read from SDRAM under the lock, and any other sector by the stripe engine, which takes the pipeline's flush first. The lock of a read is released by a job of its own once the data has come. A refused lookup sends its requester to wait and ends the job. A write that finds its set full releases its own lock, starts an eviction of the fullest idle dirty way if the flush scheduler is idle, and waits. A new flush spends a clock in FS_NEW before a job can take it, and the flush job waits in J_ISSUE until the stripe engine has taken its command. Every release wakes every waiting requester.

The lock table is modeled as the RTL has it: one RAM copy (the three copies and their votes are left out), a sweep that reads one entry per clock and writes it back as read, a lookup scan, a release that wins the write port only in the sweep and drops the refresh reads in flight, and a RAM write that lands a clock late with a bypass for a read of that word. The directory has a tag word per way and one bitmap word per way, read into the set buffer three clocks after the read (EBR, read register and correction register), with the way flags registered from the buffer a clock later and registered again in the cache manager's view a clock after that.

Sizes are one set of 2 ways, 3 stripes of 2 sectors and 2 lock entries.

| Link | Script (pipe) | Script (pipe-writes, READS = 0) |
|---|---|---|
| A | WRITE stripe 0 sector 0, READ stripe 1 sector 0, WRITE stripe 2 sector 0 | WRITE stripe 0, WRITE stripe 2 |
| B | WRITE stripe 1 sector 0, READ stripe 0 sector 0, WRITE stripe 0 sector 1 | WRITE stripe 1, WRITE stripe 0 sector 1 |

The third stripe finds the set full and evicts, both links meet on stripe 0, and the second sector of stripe 0 makes it a full stripe, which WRITE_DONE sends to the flush scheduler. A read holds the lock of a way that is not busy, so an eviction can choose that way and its flush then waits for the lock. A link request, the end of an SDRAM move or read (after the grant pulse), the stripe engine taking its command and its result can come after any number of clocks.

Checks:
- One owner per stripe lock, two ways never hold one stripe, a busy way is locked by its stripe, and the granted way still holds the stripe when the move ends.
- An SDRAM read finds its sector still dirty in its way, and a flash read of an acknowledged sector finds it on flash.
- The dirty count of every valid way matches its bitmap outside a write-back.
- Every acknowledged sector is dirty in its way or on flash.
- Every lock entry that reaches the compare, and every refresh that writes an entry back, carries the entry as last written ("stale lock compare", "stale lock write-back"). The lock key equals the job's stripe when it is compared.
- A decision is made on way flags formed from words captured in this pass and the job's own tag.
- No lookup or release reaches the lock table while a lookup runs, and a release never comes with a lookup.
- Liveness: both links finish and every lock is released.

The model leaves out the rebuild, so no lock entry is refused or passed by its op, and it leaves out cancel, the age and host-FLUSH sweeps, the sweep that resumes a full slot left while the scheduler was busy or flushes were disabled (flush_enable is taken as 1), the initial clearing of the directory, the divider, the pseudo-LRU tree (the first clean way is the victim), the directory RAMs' scrub, upsets, and the TMR copies and voters. With these scripts a flush never finds its way gone or clean, so that branch is not reached.

### Two flush records

With `RECORDS = 2` the pipeline model has two flush records and the stripe engine two contexts, so a flush can start while another one is in the engine. A flush is picked while a context is free instead of while the engine is idle, an eviction or a full stripe starts a flush while a record is free, and the engine result goes to the user of the oldest context a clock after it came. Each record keeps its way, its lock entry (loaded when the engine takes the command) and its flush tag (loaded a clock after the decision). The FLUSH_DONE pass takes the entry, way and tag of its own record. With the scripts above a full-stripe flush of stripe 0 and an eviction run together, and a flush and a link's flash read share the engine. `RECORDS = 1` is the RTL as built and gives the same states as before.

## Stage order model

`pipeline_order.m` is the pipeline as planned before the RTL: a single-issue pipeline of six stages (two lock compare stages, the lock update, the set read, the decision and the write-back) serving link A, link B and the flush scheduler, on the sizes of the pipeline model. It decided two rules: a request takes the stripe lock before it reads the directory, and the next request enters only after the previous one has written the directory back. The RTL keeps both by running one job at a time.

## Counterexamples and the tests that cover them

| Variant | Error found | Test that covers it |
|---|---|---|
| MSG-1 clock loss without drain | every lock is held by an active owner | top-level clock_loss; unit case ``case_msg1_grant_under_cancel`` (tb/unit/cache) |
| MSG-2 restart without SYNC | acknowledged sector readable | top-level restart_sync |
| MSG-3 core reset without SYNC | liveness, links finish | top-level reset_core; unit case ``case_core_reset`` |
| MSG-4 restart keeping its clock | ACK outside the host window | top-level restart_sync |
| MSG-5 unbounded flush retry | liveness, links finish | unit case ``case_msg5_failed_flush``; stripe engine testbench, uncorrectable word retried to the limit |
| MSG-6 scrub in two grants | acknowledged sector readable | SDRAM unit testbench, scrub atomicity check |
| MSG-7 degraded recompute without rebuild | acknowledged sector readable | unit case ``case_msg7_rebuilt_sectors_kept``; top-level degraded_partial_write |
| MSG-8 lost sector without parity | acknowledged sector readable | none yet. The RTL cannot reach the case, because an uncorrectable word aborts an attempt before its first device write and a recompute after a device write has begun is not built. The stripe engine testbench checks the partial stripe written after a lost sector on flash, with its parity, for a sector lost before any device write |
| MSG-9 no ACK repeat | liveness, links finish | top-level short_frames_stalls with dropped ACK frames; link unit testbench, ACK repeat |
| MSG-10 no event taken while a FLUSH waits | liveness, links finish | top-level sector_lost_flushes; link unit testbench, six events taken while a FLUSH waits for ready |
| MSG-11 drain waits for a flash READ | a draining reader waits for no flash read | top-level read_clock_loss, the rx reset within the drain bound while the engine still reads |
| MSG-12 withdrawn READ's words never taken | liveness, links finish | link unit testbench, a READ withdrawn by a clock loss whose words come after the rx reset, with the engine's return port and the lock free afterwards; top-level read_clock_loss, the other link's READ and writes going on |
| FLUSH-1 results in completion order | a stripe in the engine is locked by its flush | stripe engine case ``stripe_order_tb`` (tb/unit/parity): the older context is held up by two failed device writes while the younger one, after two attempts aborted on an uncorrectable SDRAM word, finishes its device writes first, and the results come oldest first. An abort on the older context itself cannot be reached in the RTL, because the loader takes the younger command only after the older one is in its context and an attempt aborts only in the loader |
| FLUSH-2 result given to the newest record | a stripe in the engine is locked by its flush | cache manager case ``flush2_own_records`` (tb/unit/cache/cache_flush_tb.sv), two flushes of one set in flight with results in order, each FLUSH_DONE pass on its own way and lock entry |
| FLUSH-3 one result register | acknowledged sector readable | cache manager case ``flush3_failed_then_good``, a status 2 result on the older flush and a good one on the younger two clocks later, before the older pass. The failed stripe stays dirty and is flushed again with its own bitmap |
| FLUSH-4 flush issued before its lock | a stripe in the engine is locked by its flush | cache manager case ``flush4_eviction_waits_for_lock``, an eviction chosen while both contexts are busy waits while a write to the victim's stripe holds its lock, and no engine command comes before the write's release |
| FLUSH-5 sweep ends with a flush in flight | FLUSH_DONE before the flushed stripes are on flash | cache manager cases ``flush5_done_after_both_passes`` (host FLUSH with two sweep flushes in flight), ``flush5_done_after_eviction`` (host FLUSH taken while an eviction is in the engine) and ``flush5_done_after_full_slot`` (host FLUSH whose only dirty stripe is a full-slot flush in the engine). Every FLUSH_DONE of the testbench is checked against the stripes dirty when its FLUSH was taken |
| FLUSH-6 release wakes the links only | liveness, links finish | cache manager case ``flush6_refused_flush_after_release``, the second flush of a host FLUSH is refused by a write's lock and is taken after the write's release, with the first flush's result still held |
| FLUSH-7 rebuild lets a flush through | acknowledged sector readable | cache manager case ``case_rebuild_lock`` (tb/unit/cache), a write granted while the engine holds the stripe's REBUILD, and a READ and the host FLUSH's flush of that stripe held back until the rebuild's result |
| PIPE-6 command issued again after the take | flush command issued twice | cache manager case ``pipe6_one_command_per_flush``, a partial and a full-slot flush taken with the second context free, one command each at the engine port |
| PIPE-7 one lock entry register | a busy way is locked by its stripe | cache manager case ``flush2_own_records``, with the lock entries read from the three lock RAM copies after each pass |
| PIPE-1 issue after the lock update | stale lock compare | unit case ``case_pipe1_release_then_lookup`` |
| PIPE-2 lookup before the lock | stale directory read | unit cases ``case_pipe2_lookup_after_lock`` and ``case_stale_lookup`` |
| PIPE-3 refresh kept over a release | stale lock write-back | lock table unit testbench, entry 20 released under the sweep (fails with the refresh kept) |
| PIPE-4 lock RAM write without bypass | stale lock write-back | lock table unit testbench, "stripe 5 refused while held" right after the grant of entry 0 (fails without the bypass) |
| PIPE-5 decision before the flags are registered | decision on way flags older than this pass | unit case ``case_full_set_eviction`` (tb/unit/cache), with ``case_stale_lookup`` and ``case_flush_disabled``, which fail with the decision a clock early |

## Rules for the RTL

These rules were decided to write the models, and the RTL must follow them.

Links and sequence handshake:
- A restarted host keeps its forwarded clock stopped until an ACK shows rx_locked = 0, then trains and sends SYNC. It takes an ACK as the SYNC answer only if it carries link_up = 1 and arrived after that rx_locked = 0. A restart with the clock running lets the host adopt a stale ack_seq (MSG-4).
- A running host treats an ACK outside [oldest unacknowledged, highest sent] as a protocol error, and the SYNC answer with pending = 1 must fall inside the same range.
- A SYNC with pending = 1 whose oldest seq is ahead of E while seq_valid = 1 means acknowledged writes are gone. The model treats it as an error, and the RTL reports it with SEQ_GAP.
- On clock loss the reader finishes a granted move, withdraws a waiting request with cm_cancel, and empties the FIFO only when it is idle. A lookup that grants while cm_cancel is raised must be completed (MSG-1 shows the leaked lock otherwise).
- A reader that waits for the words of a flash READ does not wait for them on a clock loss (MSG-11). The READ is withdrawn unexecuted. If the engine has taken it, the reader marks its words for discard and takes and drops them whenever they come, with the link down or up again, so the engine's return port never stays full (MSG-12). The cache manager keeps the link's lock until the words have gone and takes no further request of that link before, so the late words can never answer a later READ.
- The return link repeats the latest ACK. Without the repeat one lost ACK stalls the link (MSG-9).
- A core reset also resets both rx domains, so both links retrain and run the handshake. It drops pending FLUSH requests, and the CORE_RESET event tells the host to send FLUSH again.
- A reader whose FLUSH waits for the cache manager's ready must still take events. Otherwise a stripe whose SECTOR_LOST events fill that link's queue keeps its lock, the sweep never ends and the FLUSH is never taken (MSG-10).

Cache manager and flush:
- A request takes the stripe lock before it reads the directory, and a waiting request keeps no lookup result (PIPE-2).
- The next request enters the pipeline only after the previous one has written the directory back. Starting it once the lock table is updated lets a write-back release change the table between its compare and its update (PIPE-1).
- A release written to the lock table drops the refresh reads in flight (PIPE-3), and a lock RAM read of the word written in the clock before takes the written word (PIPE-4). Either lapse lets the sweep write an entry back as it was before a grant or a release.
- The decision waits two clocks after the last word is captured, because the way flags are registered in the directory and again in the cache manager's view (PIPE-5).
- A miss into a set whose ways are all dirty or locked asks the flush scheduler to evict the fullest dirty way that no lock holds (lowest way on a tie), releases its own lock and waits. If the scheduler is busy the request only waits. Every lock release wakes every waiting request, which then reruns from its lock lookup.
- With two flushes in flight, each flush record keeps its own victim way, flush tag, lock entry, failed flag and keep bitmap. The engine reports its contexts oldest first, also when an aborted attempt lets the younger context finish first (FLUSH-1), and the cache manager gives each result to its oldest record in flight (FLUSH-2). A result register shared by the records lets a good result overwrite a failed one before its pass, which frees a way whose data never reached flash (FLUSH-3). A lock entry register shared by the records makes the first FLUSH_DONE pass release the second flush's lock (PIPE-7).
- A flush command leaves for the engine only from J_ISSUE, after the flush's own lock grant and busy mark, never when its victim is chosen (FLUSH-4). It leaves once: J_ISSUE ends a clock after the take, so the command must also check that its record has not been taken, or a free second context takes the same flush again (PIPE-6).
- Every lock release wakes both flush records as well as the links. A record left waiting keeps its sweep from ending (FLUSH-6).
- A sweep ends, and its FLUSH_DONE is raised, only when it has nothing left to pick and every flush it started has had its FLUSH_DONE pass. The sweep job may run while one record is free, so without the wait FLUSH_DONE overtakes a flush still in the engine (FLUSH-5).
- A way carries a busy bit while its stripe lock is held, so the decision never reuses or evicts a held way without reading the lock table.
- A rebuild entry refuses flushes and READs of its stripe, and a rebuild lookup is refused by any entry of its stripe. A write only fills the slot and the rebuild only reads and writes flash, so a write may take its own entry beside the rebuild's. A flush let through reads P before or after the rebuild has read it, and the rebuilt chunk then holds the old data under new parity (FLUSH-7).
- A flush takes the victim's lock, clears the dirty bits and invalidates the way only after every device write has finished, and holds the lock throughout, and until its SECTOR_LOST events have been taken. A flush that finds its victim gone or clean releases the lock and ends.
- A host read takes the stripe lock, so a degraded read never sees a stripe halfway through a flush.
- A flush that finds an uncorrectable dirty sector retries at most FLUSH_RETRIES times (2 in the model), then reports SECTOR_LOST, clears that dirty bit and flushes the rest as a partial stripe (MSG-5 shows unbounded retry holding the lock forever).
- If a sector is dropped as lost after a device write of the stripe has begun, the flush must still rewrite parity as a reconstruct write from what the devices hold. Ending the flush with no dirty sector left leaves new data under old parity (MSG-8).
- A degraded partial stripe rebuilds the lost device's affected sectors into the slot and marks them dirty before its first flash write (MSG-7).
- A failed device write is retried from the staging ring. A recompute after a write began is a reconstruct write from the slot and flash.
- The SDRAM scrubber reads, corrects and writes back a burst in one arbiter grant, for every word whether or not it holds dirty data (MSG-6).

Open point: a stripe that ends with status 2 stays dirty, and the sweep that picked it does not pick it again, so the FLUSH_DONE of that sweep comes while the stripe is not on flash, although the interface promises every slot dirty at the FLUSH on flash. `flushes.m` takes this as built and exempts such a stripe.

Open point: a sector reported lost keeps its older value on flash, and a later READ returns that value with status good unless the read path checks the lost-LBA log. The model exempts such sectors from the data check.
