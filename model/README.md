# Murphi models

Two models are checked with rumur before the link and cache-manager RTL is written. `messages.m` covers the message protocol between the hosts, the links, the cache manager, the flush engine and the devices. `pipeline.m` covers the lock and directory pipeline of the cache manager clock by clock. Each model carries its design rules as constants (1 = as specified). Setting one to 0 selects the rejected variant, and the model must then find a counterexample.

`make model` (or `make -C model`) runs every configuration through `run.sh`, which sets the constants, generates the verifier with `rumur --deadlock-detection off`, compiles it with `cc -O2 -mcx16 -lpthread` and runs it with a 300 s limit. A good configuration passes only with "No error found". A variant passes only when its run reports the expected error. A timeout, a build failure or any other result fails the target. Outputs go to `build/model/`.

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
- Liveness: both hosts finish their scripts, every FLUSH completes and no lock is held.
- Unexpected messages are errors: an ACK outside the host window, a SYNC answer outside the window, a SYNC whose oldest seq is ahead of E while seq_valid = 1, a lock release by a non-owner, a grant into a slot of another stripe.

The fault budget is one of each kind per run. The full combination does not finish in 300 s, so `make model` runs these configurations:

| Run | Faults enabled |
|---|---|
| msg-drops | one forward frame drop, one ACK drop |
| msg-clock-loss | one forward frame drop and one clock loss |
| msg-host-restart | drops and one host restart |
| msg-core-reset | drops and one core reset |
| msg-flash-faults | one failed device write, one lost staging ring, one uncorrectable SDRAM word, aging flushes |
| msg-degraded | one device lost, one lost staging ring, one failed device write, aging flushes |
| msg-lost-sector-degraded | one device lost, one lost staging ring, one uncorrectable SDRAM word, aging flushes |

The model leaves out:
- Q and two-device loss. Single-device loss is solved from P, which is enough to show the degraded hazards.
- READ frames, READ_DATA, EVENT frames and register frames. Reads are the data check above.
- More than one set, more than one way, and the 2 us and 10 us timers as times.
- A core reset while a request is granted or a flush is running. The reset is allowed only when both readers and the flush engine are idle, and the directory and SDRAM keep their contents.
- A device lost while a flush is in its write phase.
- Combinations of faults from different rows of the table above.
- Repeats of the ACK that cannot change the host (an idle running host with everything acknowledged), second copies of a SYNC that was delivered, and host replay timeouts while the controller still holds frames of that link or an ACK is on the return wire.

## Pipeline model

A single-issue pipeline serves link A, link B and the flush scheduler. Every lock-table and directory write happens in it, including the passes that set a dirty bit and release the lock after a move (WRITE_DONE) and that invalidate a way after a flush (FLUSH_DONE).

| Stage | Action |
|---|---|
| 0 | compare lock entries below SPLIT, register match and first free entry |
| 1 | compare the other entries |
| 2 | take a free entry, or send the request back to wait if the stripe is locked or the table is full |
| 3 | read the directory set |
| 4 | decide from the registered set: hit, allocate an invalid way, reuse a clean way that no lock holds, or evict |
| 5 | write the set back, grant, start an eviction, release a lock, wake every waiting request |

Sizes are one set of 2 ways, 3 stripes of 2 sectors, and 2 lock entries split 1 + 1 over stages 0 and 1. Link A writes stripes 0 then 2, link B writes stripes 1 then 0, so the third stripe finds the set full and both links meet on stripe 0. The SDRAM move and the flash writes take any number of clocks.

Checks are one owner per stripe lock, two stripes never own one way, a way marked busy is locked by its stripe, the granted way still holds the stripe when the move ends, every acknowledged sector is dirty in its way or on flash, no lock compare sees a table that changed before its update, no write-back uses a set read that changed since, and liveness that both links finish. The model leaves out aging flushes, host FLUSH, reads and the SECDED and TMR of the tables.

## Rules for the RTL

These rules were decided to write the models, and the RTL must follow them.

Links and sequence handshake:
- A restarted host keeps its forwarded clock stopped until an ACK shows rx_locked = 0, then trains and sends SYNC. It takes an ACK as the SYNC answer only if it carries link_up = 1 and arrived after that rx_locked = 0. A restart with the clock running lets the host adopt a stale ack_seq (MSG-4).
- A running host treats an ACK outside [oldest unacknowledged, highest sent] as a protocol error, and the SYNC answer with pending = 1 must fall inside the same range.
- A SYNC with pending = 1 whose oldest seq is ahead of E while seq_valid = 1 means acknowledged writes are gone. The model treats it as an error, and the RTL reports it with SEQ_GAP.
- On clock loss the reader finishes a granted move, withdraws a waiting request with cm_cancel, and empties the FIFO only when it is idle. A lookup that grants while cm_cancel is raised must be completed (MSG-1 shows the leaked lock otherwise).
- The return link repeats the latest ACK. Without the repeat one lost ACK stalls the link (MSG-9).
- A core reset also resets both rx domains, so both links retrain and run the handshake. It drops pending FLUSH requests, and the CORE_RESET event tells the host to send FLUSH again.

Cache manager and flush:
- A request takes the stripe lock before it reads the directory, and a waiting request keeps no lookup result (PIPE-2).
- The next request enters the pipeline only after the previous one has written the directory back. Starting it once the lock table is updated lets a write-back release change the table between its compare and its update (PIPE-1).
- A miss into a set whose ways are all dirty or locked asks the flush scheduler to evict the fullest dirty way that no lock holds (lowest way on a tie), releases its own lock and waits. If the scheduler is busy the request only waits. Every lock release wakes every waiting request, which then reruns from stage 0.
- A way carries a busy bit while its stripe lock is held, so the decide stage never reuses or evicts a held way without reading the lock table.
- A flush takes the victim's lock, clears the dirty bits and invalidates the way only after every device write has finished, and holds the lock throughout. A flush that finds its victim gone or clean releases the lock and ends.
- A host read takes the stripe lock, so a degraded read never sees a stripe halfway through a flush.
- A flush that finds an uncorrectable dirty sector retries at most FLUSH_RETRIES times (2 in the model), then reports SECTOR_LOST, clears that dirty bit and flushes the rest as a partial stripe (MSG-5 shows unbounded retry holding the lock forever).
- If a sector is dropped as lost after a device write of the stripe has begun, the flush must still rewrite parity as a reconstruct write from what the devices hold. Ending the flush with no dirty sector left leaves new data under old parity (MSG-8).
- A degraded partial stripe rebuilds the lost device's affected sectors into the slot and marks them dirty before its first flash write (MSG-7).
- A failed device write is retried from the staging ring. A recompute after a write began is a reconstruct write from the slot and flash.
- The SDRAM scrubber reads, corrects and writes back a burst in one arbiter grant, for every word whether or not it holds dirty data (MSG-6).

Open point: a sector reported lost keeps its older value on flash, and a later READ returns that value with status good unless the read path checks the lost-LBA log. The model exempts such sectors from the data check.
