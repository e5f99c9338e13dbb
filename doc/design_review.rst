Design review
=============

The architecture was reviewed before design work by working concrete cases through it: ordinary
operation, limits, errors and mode changes, and the budgets. Rows 1 to 10 are the faults found in the
plan. Rows 11 to 15 are the cases of a second review of the protocol (clock loss, scrub, restarts,
degraded writes and error retries). Each row gives the failing case, the fix as built or the reason
for none, and the test or run that covers it.

Top-level testbench cases are named as in ``tb/cases.cpp``, Murphi runs as in ``runs/model-*.md``, and
unit cases as in ``tb/unit``. The results of top-level cases are kept with the repository's README. A
test that does not exist yet is marked "planned, not yet run".

.. list-table::
   :header-rows: 1
   :widths: 3 25 7 27 25 13

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - 1
     - Link A writes from LBA 0, link B from 1 GiB (stripe 16384, the same slot). With direct-mapped
       slots each sector evicts the other stream's one-sector stripe by read-modify-write, about
       1 MB/s instead of 160. In a flash stall, streams d slots apart absorb only min(d, 2048 - d)
       slots.
     - high
     - 4-way set associative directory, 512 sets (455 at NDATA = 9). Victim is an invalid way, then the
       pseudo-LRU clean way, then eviction of the fullest dirty way. Each of two aliasing streams keeps
       two ways per set.
     - aliasing_streams, top-level result: see README. Unit case ``case_full_set_eviction``.
       Rate cases (runs/rates.md): rate_aliasing passes on the RTL of 6d566c7, with 160 MB/s
       acknowledged and flushed and two streams in every set, and rate_aliasing_stall passes on the
       RTL of b9dd22d, with 128 MiB absorbed in 0.84 s
     - built
   * - 2
     - Stripe 5 flushes under its lock. A write to stripe 5 looks up first, hits and waits. The flush
       frees the slot, link B allocates it for stripe 2053 and is acknowledged, then the waiting write
       acts on its stale hit and overwrites B's entry.
     - high
     - The lock is taken first and the lookup made after the grant. Lookup and allocation are one
       atomic pass of the single-issue directory pipeline, and a waiting request runs its lookup
       again. The lock key is the whole stripe number, so flush, degraded read and rebuild of one
       stripe exclude each other whether it is cached or not.
     - runs/model-messages.md (good runs pass) and runs/model-pipeline.md (PIPE-1 and PIPE-2 show
       the rejected orders). Unit cases ``case_stale_lookup`` and ``case_lock_collision``
       (tb/unit/cache). random_sectors, top-level result: see README
     - built
   * - 3
     - An asynchronous rx reset clears eight Gray bits at once, or a commit moves a word pointer by a
       whole frame (65 to 130 changes three Gray bits). The core samples a mixed value, takes stale
       words with valid check bits as a frame, acknowledges it, and drops the real frame as a replay.
     - high
     - Fixed frame slots and a 4-bit Gray count of committed frames that steps by one per frame. On
       link down the reader stops, treats the FIFO as empty and resets its count, and only then is the
       rx reset asserted. The link resumes after the synchronized count has read zero twice.
     - clock_loss, with the clock lost in header, payload, CRC and gap while the reader is busy,
       top-level result: see README. Unit testbench tb/unit/link/link_tb.sv, clock-loss scenario
     - built
   * - 4
     - A read-modify-write writes D2new and P', and the Q write fails. The retry reads D2new as old
       data and P' as old P, computes Q'' = Qold, and leaves a stale Q with good check bits. A later
       loss of two devices rebuilds D2 wrong.
     - high
     - No device write of a partial stripe starts before P' and Q' are complete and both engines
       agree. Data, P' and Q' stay in the ring half until every device write has ended, and a failed
       write is retried from the ring. A stripe is never recomputed by read-modify-write after a write
       has begun.
     - Top-level case rebuild_rmw_q_crc: a CRC error on a block of the Q write of a read-modify-write,
       then the devices of the written chunk and of P lost, the chunk read back through Q and both
       devices rebuilt and checked against the reference model (top-level result: see README). Unit
       testbench tb/unit/parity/stripe_engine_tb.sv, write retried from the ring, and degraded
       stripes solved from P
     - built
   * - 5
     - SDRAM read data is corrected, then bit 9 flips in the register that feeds the ring and both
       engines. Both engines multiply the same bad byte by 2^3, re-encode, agree, and a wrong Q reaches
       flash.
     - high
     - Each engine has its own input register and SECDED decoder in front of the GF product, for words
       from SDRAM and from the rings. The shared register keeps the check bits, so the upset is
       corrected in each engine.
     - Upset campaign (runs/upset.md): the SDRAM read-data register (bits 9 and 66) and each engine's
       input register (bit 9) flipped during a flush, Q on flash checked: masked, the engine input
       upsets detected by the engine compare and the stripe retried. Unit testbench
       tb/unit/parity/parity_engine_tb.sv, single error in an input word. Planted SECDED fault F03
       caught (runs/planted-faults.md)
     - built
   * - 6
     - Channel 4 writes word 700 of its ring between the core-side scrub read and the write-back 33 ns
       later. The stale corrected word overwrites fresh CRC-checked data. The RX FIFOs have the same
       race.
     - high
     - Write-back only in RAMs whose every write comes from the scrub's own port (directory tag and
       bitmap RAMs, parity accumulators). FIFOs, rings and the error log are swept read-only, errors
       are counted, and every reader corrects.
     - Upset campaign (runs/upset.md): a word of channel 4's ring flipped 8 words ahead of the
       channel's write port during a READ, and of the core's during a flush: masked, each RAM judged
       after its sweep had passed three times. The sweep period of every RAM measured under 160 MB/s
       in the rate runs (runs/rates.md): at most 3.9 ms (a lock table copy) on the RTL of 6d566c7, and
       13.1 ms in the stall cases on b9dd22d
     - built
   * - 7
     - The core returns all credits in one ACK, a bit error drops it, the host has no credit and the
       core nothing new to acknowledge. The link carries 0 MB/s with its clock present.
     - medium
     - Cumulative ACK and absolute credit (credit_seq = E + 8). The latest ACK is repeated 2 us after
       the previous one while the return link runs.
     - short_frames_stalls with dropped ACK frames, top-level result: see README. msg-drops passes and
       MSG-9 (no ACK repeat) fails, runs/model-messages.md. Unit testbench tb/unit/link/link_tb.sv,
       ACK repeat
     - built
   * - 8
     - With one-chunk rings, P and Q of stripe k exist only after D7(k) is loaded, 7 · 1024 clocks =
       79.6 us after D0(k). With rotation each device waits once every 10 stripes, so 10 stripes take
       at least 10 · 409.6 + 79.6 = 4,176 us, which is 156.9 MB/s.
     - high
     - Rings of two chunks (2048 words, 8 EBR per channel) and two stripe contexts, so the loader
       fills one half while the devices write the other.
     - seq_full_stripes, top-level result: see README. Unit testbench
       tb/unit/parity/stripe_engine_tb.sv, loading overlaps device writes. Unit cases
       ``case_two_flushes`` (tb/unit/cache) and top-level case slow_device. Rate case
       rate_sequential (runs/rates.md) passes on the RTL of 6d566c7: the cache manager keeps two
       commands on the engine, the flush keeps up with 160 MB/s at 20.0 MB/s on every device, the
       dirty slots stay at 8 to 9, and no write is acknowledged more than 100 us late
     - built
   * - 9
     - A 128-bit bitmap, a 14 to 16-bit tag and state make 144 bits or more per way. With the (72,64)
       code that is three words, 216 bits, and 24 EBR against 18.
     - medium
     - Separate RAMs. The tag RAM holds two words per set (four entries of tag, valid, busy, dirty
       count and age, and the pseudo-LRU tree), the bitmap RAM NDATA words per set. 4 + 16 = 20 EBR,
       derived in the specification.
     - Whole-design synthesis: 138 EBR in all, 20 in the directory, as derived in the specification
     - built
   * - 10
     - 64 keys of about 31 bits in three copies, each bit with a voter and a load multiplexer, plus
       three 64-entry compares: about 9,400 to 14,800 LUT4 against 12,000 for cache manager and lock
       table together.
     - medium
     - The flip-flop table took 18,738 LUT4 in whole-design synthesis, so it was replaced by three
       SECDED RAM copies scanned one entry per cycle (69 cycles per lookup against 288 between
       lookups), with voted write-back and a triplicated voted-entry register. In ``make test`` on
       3a8d1a7 the cache manager with its lock table and directory takes 12,285 LUT4 against 14,500
       estimated, and the whole design 67,575 LUT4 of the 83,640 of the device.
     - Whole-design synthesis (README, runs/synth-whole.md). Unit test tb/unit/lock/run.sh, which
       fails on a broken vote. Netlist TMR check of the whole design, see README. The
       pipeline model with the RAM table passes, and PIPE-3 and PIPE-4 (refresh kept over a release,
       no bypass of the delayed write) fail, runs/model-pipeline.md
     - built
   * - 11
     - The forwarded clock stops while a write is in flight. The core either leaves a torn sector in
       SDRAM with its dirty bit set, or keeps a stripe lock for a request that can no longer finish.
     - high
     - A move whose SDRAM grant was given is finished, because its data is already whole in the FIFO.
       A request still waiting for its lock is cancelled and its lock released. Only then is the rx
       reset asserted.
     - clock_loss, top-level result: see README. msg-clock-loss passes and MSG-1 (no drain) fails,
       runs/model-messages.md. Unit case ``case_cancel`` (tb/unit/cache). Unit testbench
       tb/unit/link/link_tb.sv, clock loss with a waiting request
     - built
   * - 12
     - The SDRAM scrub reads a burst, a host write to that burst is committed and acknowledged, and
       the scrub writes back its corrected old words over it. The acknowledged sector is lost.
     - high
     - Scrub read, check and write-back of a burst are one grant of the SDRAM arbiter, so no write can
       fall between them.
     - Unit testbench tb/unit/sdram/sdram_tb.sv, scrub atomicity check. MSG-6 (split grant) fails,
       runs/model-messages.md. Planted SDRAM fault F02 caught (runs/planted-faults.md)
     - built
   * - 13
     - After a restart of the host, or of the core, the two ends disagree on seq. The host starts again
       at 0 while E = 100, so new writes are "behind" E, acknowledged and thrown away.
     - high
     - SYNC handshake after training and after any loss of link_up. seq_valid, cleared only by a core
       reset, tells which end restarted. A restarting host holds its clock off until the link shows
       down. A core reset requested through DOMAIN_RESET raises CORE_RESET on both links.
     - restart_sync and reset_core, top-level result: see README. msg-host-restart and
       msg-core-reset pass, MSG-2, MSG-3 and MSG-4 fail, runs/model-messages.md. Unit case
       ``case_core_reset`` (tb/unit/cache)
     - built
   * - 14
     - Device 3 is lost. A partial write to a stripe updates P and Q, a device write fails, and the
       stripe is recomputed as a reconstruct write from whole rows. The rows of device 3 are neither in
       SDRAM nor readable, so the new P and Q no longer hold D3, and its data is gone.
     - high
     - A partial stripe with a dirty chunk on a lost device is written whole. The stripe engine reads
       every member that is not lost, solves the lost data chunks into their own staging rings, which
       are idle, and forms P and Q over every data chunk with the dirty sectors from SDRAM. The stripe
       stays in the rings until every device write has ended and a failed write is retried from
       them, so no stripe is recomputed after its first write, and the solved sectors are not put
       into the SDRAM slot.
     - msg-degraded passes and MSG-7 (recompute without rebuild) fails, runs/model-messages.md. The
       "whole write" cases of tb/unit/parity/stripe_engine_tb.sv (one data chunk lost, with P, with
       Q, two data chunks, a clean lost chunk beside a dirty one, a failed member read, three lost
       members). Top-level case degraded_partial_write: with device 3 lost, partial writes of a chunk on
       a present device and of the chunk on device 3, each with a CRC error on its P write, then the
       lost chunks read back and device 3 rebuilt and checked against the reference model
       (top-level result: see README)
     - built
   * - 15
     - A word of a dirty sector is uncorrectable in SDRAM. Every flush attempt of the stripe aborts on
       it and is retried without end, so the stripe's other sectors never reach flash and the cache
       fills.
     - high
     - At most RETRY_LIMIT retries from SDRAM. After that the sectors with uncorrectable words are
       reported lost, their dirty bits cleared, and the rest is flushed as a partial stripe.
     - Unit testbench tb/unit/parity/stripe_engine_tb.sv, uncorrectable word retried to the limit.
       msg-flash-faults and msg-lost-sector-degraded pass, MSG-5 (no retry limit) and MSG-8 (lost
       sector without parity) fail, runs/model-messages.md. Unit case ``case_keep_and_lost``
       (tb/unit/cache)
     - built

A slip in the plan's rates was also corrected: at 80 MB/s a sector arrives every 512 B / 80 MB/s =
6.4 us, so a lock lookup comes every 576 core cycles per link and every 288 for both links.

Changed architecture
--------------------

The architecture was reviewed again after these changes: the lock table moved from flip-flops into
three SECDED RAM copies scanned one entry per clock, wide fields left the voted control state for
three held registers in the cache manager, the stripe engine and the lock table, directory passes
take a clock more and the cache manager's controls come from the voted state a clock later, eMMC
channels 0, 1, 5 and 6 are placed away from their pins, the scrub sequencers sweep on every idle
cycle, ``ecc_ram_sdp`` writes a clock late with a bypass, and a stripe with SECTOR_LOST events keeps
its lock until the event merge has taken them. The review read the requirements, the specification
and the interface, and the RTL only to confirm a case. Rows 16 to 19 are the faults it found.

.. list-table::
   :header-rows: 1
   :widths: 3 25 7 27 25 13

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - 16
     - Eight sectors of a dirty stripe have uncorrectable SDRAM words, and link A sends three FLUSHes
       in a row. The first starts a sweep, the second is taken for the next sweep, and the third
       waits for the cache manager's ready, which rises only when the first sweep ends. A link's
       reader takes events only while it is idle or waits for a grant, so link A takes none. Its
       queue of 4 and the merge's two stages hold six SECTOR_LOST events, and the seventh stays in
       the stripe engine's event slot. The done report, the stripe's lock and the sweep never end, no
       FLUSH_DONE comes, and link A executes nothing more.
     - high
     - The reader takes events while a request waits for the cache manager's ready, as it did while
       one waits for its grant, so link A drains its queue while the third FLUSH waits and the sweep
       ends. The fault was local to the reader, so the merge and the cache manager needed no
       change, and a FLUSH is still taken only while its link has none pending.
     - Top-level case sector_lost_flushes: passes, all three FLUSH_DONE on link A and link B's, eight
       SECTOR_LOST on each link. Unit testbench tb/unit/link/link_tb.sv, six events taken while a
       FLUSH waits for ready (fails on the earlier reader). The message model's event path: msg-events
       passes with this reader, and MSG-10, the earlier reader, deadlocks (runs/model-messages.md)
     - built
   * - 17
     - Link A leaves 24 partial stripes dirty and sends three FLUSHes, so the third waits for ready
       until the first sweep has flushed them all. Link A's clock stops for 25 us. The reader drains
       only from idle or from a grant wait, so the rx reset waits for the sweep, where the
       specification bounds the drain by one SDRAM wait (rx reset within 15.6 us). Link A is back
       19.4 ms after its clock stopped. With a cache full of dirty stripes it stays down for about a
       second, and in the case of row 16 it never returns.
     - medium
     - On a clock loss the reader withdraws a request that the cache manager has not taken and drops
       its frame unexecuted, as it cancels one that waits for its lock. The cache manager takes a
       request only while valid and its registered ready are high together, so a withdrawn request is
       never taken. The drain is bounded by one SDRAM wait again, apart from a READ served from flash
       (see the README's known issues).
     - Top-level case clock_loss_flush: passes, link A back 36.9 us after its clock stopped
       (runs/tb-short.md, RTL of 3a8d1a7). Unit
       testbench tb/unit/link/link_tb.sv, rx reset within 3.3 us of the loss with ready held low, the
       withdrawn FLUSH never taken and replayed once after SYNC (fails on the earlier reader)
     - built
   * - 18
     - Channels 0 and 5 sit 24 to 62 columns from their pins. The eMMC budget takes the capture
       register as next to its pad and the round trip as assumed (2.5 to 11 ns fits, the bench uses
       8 ns), but nothing holds the register there, and nextpnr times no path from an input pad. In
       a route before the fix (seed 1, router1) no channel has every capture register within
       2 tiles of its pad. Channel 5's lie 20 to 28 tiles away with 1.26 to 1.98 ns of route, and
       channel 0's 4 to 27 tiles away with 0.61 to 2.01 ns, 1.40 ns apart between two DAT lines of one
       channel. That takes up to 2 ns of the 3 ns between the assumed round trip and its limit, and
       another placement can take more.
     - medium
     - Each capture register is fixed by the pre-place script to a flip-flop site in the logic tile
       beside its pad, two tiles from it (specification, Regions). One-tile regions were tried first
       and stopped the static placer in its final legalisation. The I/O budget ``flow/iobudget.py``
       counts the routed pad-to-register delay of every pin of every channel and applies the same
       two-tile rule.
     - ``flow/capture.py`` on the four routed seeds of run 37 (netlist of 3a8d1a7): passes, every
       register 2 tiles from its pad with 0.40 to 1.30 ns of route, and the capture to retiming path
       0.77 to 0.94 ns against its 4 ns bound (runs/pnr-whole.md). Its self-test
       ``scripts/test_capture.sh`` passes with the registers beside their pads and fails with them
       30 columns away. ``flow/iobudget.py`` on seed 1
       of commit ``4543529``, before the fix: margins positive on all ten channels, every channel
       failed by the two-tile rule (runs/io-budget.md)
     - fixed
   * - 19
     - With no lookup waiting, the lock sequencer reads its RAMs in every clock. The scrub sequencers
       of the three lock RAM copies advance only in the few free clocks at the end of a lookup, and
       never while the table is idle, so the 3 us sweep of the specification's scrub table does not
       hold, and the lock RAMs' scrub counts are not connected. The parity accumulators sit in
       ``ecc_ram_sdp``, whose sweep only counts, while the scrub table and row 6 give them write-back.
     - low
     - No upset goes unmasked. Every lookup and every idle sweep of the lock sequencer writes all 64
       voted entries back to the three copies, and every accumulator word is loaded at the start of
       a stripe before it is read and is corrected on every read. The scrub table must give these as
       the lock table's and the accumulators' coverage, or the sweeps must be changed to match it.
     - Read in ``lock_table_ctl`` and ``parity_engine``. The upset campaign (runs/upset.md) flips one
       bit of every word of each lock RAM copy under traffic and finds all 64 words rewritten within
       1.4 us (run 3). A unit case that flips a bit of one lock RAM copy while the table is idle
       and finds it rewritten within 64 clocks: planned, not yet run. In the rate runs the lock RAM copies'
       sweeps came up to 3.9 ms apart on the RTL of 6d566c7 and 13.1 ms apart in the stall cases on
       b9dd22d (runs/rates.md)
     - open

Rebuild and degraded array
--------------------------

The rebuild, the degraded read and the degraded partial write were reviewed from the requirements,
the specification and the interface as built, and so was the plan to keep a flush on each of the
stripe engine's two contexts. We worked each case as a top-level testbench case where the RTL
exists. These showed no fault: the degraded read and the degraded partial write at every rotation
position of one and of two lost devices (degraded_rotation_one and degraded_rotation_two), a device
that falls silent in a chunk write (device_silent), a core reset during a rebuild
(rebuild_core_reset), lost SDRAM sectors in a write from the solve (degraded_sector_lost), a device
lost between the choice and the write of a flush (lost_between_flushes), a rebuild whose stripes are
flushed around it (rebuild_under_writes) and a rebuild whose next stripe is locked by a READ and
writes waiting behind it (rebuild_read_ahead). With two commands on the stripe engine a READ of the
next stripe finishes right behind the rebuild stripe and releases its lock first, so
rebuild_read_ahead now fills the engine's second context with a READ from the other link, and counts
the refused rebuild locks. Most rebuild cases were also run at NDATA = 9 by hand (top-level results:
see README). The plan for two flushes in flight was worked on paper, before its RTL existed. With
two flushes in flight the flush of a stripe can be loaded while its device is being lost and can
hold a lock that the rebuild waits for, so lost_between_flushes and rebuild_under_writes were run
again on that RTL, and both pass (top-level results: see README). Rows 20 to 22 are the faults
found. Row 23 was found by the rate run of a rebuild under full host load, and its fix changed the
lock rule, which the flush model checked before the RTL was changed.

The lock rule of row 23, the given-up replaced device and the stripe engine's held copy of the
replaced devices and REBUILD_PROGRESS were then reviewed again on ``6d566c7``, from the same
documents. We worked these cases and found no fault in them:

- A stripe left dirty in its chunk on the replaced device and in one other chunk when the rebuild
  reaches it, WRITEs of those sectors granted beside the rebuild, a whole stripe written beside it
  so that its full-slot flush waits for the release, READs that wait for it, and a clock loss of
  the writing link in the middle of a stripe. The rebuild solves the old stripe from flash, the
  flush follows its release with the replaced device present, and every sector and rebuilt chunk
  matches the reference model (rebuild_dirty_beside). On the lock table that refuses WRITEs, the
  same case counts no write beside the rebuild and fails. The case does not show which of the two
  releases came first, and on paper the order is free, because releases are written by entry index.
- The table holds at most 5 entries with the rule (two links, two flushes, the rebuild), so it never
  fills. A full table refuses every lookup (lock table testbench).
- A replaced device given up while another is identified, two given up at once, and a core reset
  in LOSE or REPORT, worked on paper. The given-up flag and ready may leave the synchronizer a clock apart, which
  the clock between INIT and the pulse covers. A DEVICE_LOST moves from the control's slot to the
  event register with device_event high in every clock, so REPORT cannot open early.
  rebuild_no_identify and rebuild_given_up_empty pass.
- The held rebuild position against every change of its inputs, worked on paper. A DEVICE_REPLACE sets the devices
  and progress 0 in CHECK, and no command starts between lost_clear and the end of the channel
  reset. A step of the progress changes the comparison only for the stripe whose lock the rebuild
  has just released, and a command of that stripe needs a lock lookup of 69 clocks first. At
  REBUILD_DONE the devices clear, which changes nothing below REBUILD_END, and a core reset clears
  the register with the sequencer. The RTL comment's argument of 28 clocks in MODULO does not cover
  the returns to START after a failed member read or an OP_DROP sweep, but the lock argument does.

Row 24 is the fault found, with a core reset while the engine holds two stripes.

.. list-table::
   :header-rows: 1
   :widths: 3 25 7 27 25 13

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - 20
     - Device 2 stops answering while the array is idle, so no write to it has failed. Four READs of
       its sectors come back within 0.35 ms with arg1 = 1, although P and the other chunks are on
       flash and the interface gives arg1 = 1 only for three lost devices or an uncorrectable word.
       Link A then rewrites three sectors of stripe 0's chunk on device 2 and three of a chunk of
       stripe 2, whose P lies on device 2. Both read-modify-writes need the silent device. FLUSH_DONE
       reaches both links, yet STATUS still shows both slots dirty, flash holds the old sectors, and
       device 2 is never declared lost, so the two stripes are never written.
     - high
     - Reads and writes share one count of failed transfers per device, cleared by any good transfer,
       and the (RETRY_LIMIT + 1)th failure in a row declares the device lost. An attempt in which a
       member is declared lost is planned again without it, also past RETRY_LIMIT, so the
       READ is solved and the read-modify-write is written whole from the solve or without the lost
       parity. A flush no longer leaves a stripe dirty for a device that stopped answering. A slot is
       left dirty after FLUSH_DONE only by a stripe that fails with status 2 for a reason other than a
       device, which the interface now lists.
     - Top-level case device_silent_read passes at NDATA = 8 and 9: the device is declared lost during
       the READs, every READ is answered from the solve, no slot is dirty after FLUSH_DONE. Unit
       testbench tb/unit/parity/stripe_engine_tb.sv, read failing past the retry limit (DEVICE_LOST,
       sector solved). device_silent passes as before
     - fixed
   * - 21
     - Device 3 is declared lost and no spare is fitted yet. A core reset clears DEVICE_LOST, which is
       read-only, so the host cannot declare the device lost again and the controller takes it as
       present. The four READs of its sectors after the reset come back with arg1 = 1, and partial
       writes to stripe 1 (dirty chunk on device 3) and stripe 3 (P on device 3) leave two slots
       dirty and unwritten after FLUSH_DONE, as in row 20. The interface only tells the host to write
       DEVICE_REPLACE again, which needs a device that answers.
     - high
     - The core reset keeps DEVICE_LOST, because it is state of the array and not of the core. A
       triplicated record on the board reset only follows DEVICE_LOST, and the stripe engine loads
       its lost devices from it in the first clock after a core reset, with no event. A writable
       DEVICE_LOST was not chosen, because it leaves the array wrong until the host acts, and
       rediscovery by the fix of row 20 costs RETRY_LIMIT + 1 failed transfers per dead device. The
       devices of a rebuild stopped by the reset stay in DEVICE_LOST as well, so their blank chunks
       are solved rather than read. The interface said that a core reset clears DEVICE_LOST, and
       rebuild_core_reset checked DEVICE_LOST = 0 after the reset. That case now expects the replaced
       device's bit and also reads the device's chunks after the reset, which must come from the
       solve.
     - Top-level cases lost_core_reset and rebuild_core_reset pass at NDATA = 8 and 9. Unit testbench
       tb/unit/parity/stripe_engine_tb.sv, lost devices through a reset
     - fixed
   * - 22
     - A rebuild runs while both links write at 160 MB/s. Every surviving device must read one 8 KiB
       chunk per rebuilt stripe (at least 164 us on the 50 MB/s bus) besides writing one chunk per
       flushed stripe (409.6 us at 20 MB/s), so even with a flush and a rebuild stripe overlapped in
       the two contexts the flush carries at most 64 KiB per 573.6 us, 114 MB/s, and the cache fills
       128 MiB / (160 − 114) MB/s = 2.9 s into the rebuild. With the turn rule as built, one engine
       command at a time, a flush (537 us, runs/rates.md) alternates with a rebuild stripe (at least
       164 + 409.6 us), which gives about 59 MB/s and a full cache after 1.3 s. The requirements ask
       for 160 MB/s and for rebuild without a rate for the two together, and neither the
       specification nor the interface gives the host rate or the rebuild time under load.
     - medium
     - Partly fixed. The budget of 20 MB/s per device leaves no time for rebuild reads at the full
       host rate, so the flush and the rebuild share the surviving devices. The specification (Budgets,
       Rebuild under host load) now derives the rates as built, two flushes per rebuilt stripe because
       the engine's freed context goes to a waiting flush before the rebuild has locked its next
       stripe, and the interface states them for the host. No pace setting is built, so the host can
       shorten a rebuild only by writing less.
     - Rate case rate_rebuild (make rate-rebuild) on ab2b85f: 160.0 MB/s acknowledged, 96.7 MB/s of
       data flushed and 757 stripes/s rebuilt, the cache full 2.1 s into the rebuild. The same
       figures on f6ccd63, where the case passes since the fix of row 23
     - open
   * - 23
     - During the rebuild of rate_rebuild link B writes stripes 96 to 191 in a ring, and its front
       reaches REBUILD_PROGRESS at about stripe 145, 276 ms into the run. Each of its next writes is
       to the stripe being rebuilt, which stays locked until the replaced device has written its
       chunk, so the link advances at the rebuild rate, 757 stripes/s or 49.6 MB/s, against 80 MB/s.
       Its queue grows to 3,583 sectors and writes are acknowledged up to 23.6 ms late until
       REBUILD_DONE, while at most 131 of the 2048 slots are dirty.
     - medium
     - A rebuild entry refuses flushes, evictions and READs of its stripe and lets a WRITE take an
       entry of its own beside it, because a WRITE only fills the cache slot and the rebuild only
       reads and writes flash. A rebuild lookup is still refused by a WRITE's entry. The flush
       model worked it through first (rebuild of one device over three stripes, full-slot flushes,
       an eviction, a READ, a rebuild that starts while a WRITE holds the stripe) and passes, and
       FLUSH-7, a rebuild entry that lets a flush through, loses an acknowledged write. The lock
       table holds at most 5 entries with or without the change, a core reset releases them all,
       and the scrub never reads the refusal, as the specification argues (Lock table). The
       refusal is formed in front of the entry register, so the lock compare keeps its depth.
     - rate_rebuild on f6ccd63 passes with no write later than 92.5 us and the flush and rebuild
       rates of ab2b85f. Unit case case_rebuild_lock (tb/unit/cache), a write granted while the engine holds
       the stripe's REBUILD and a READ and a flush of it held back, and the lock table testbench,
       both failing on the lock table of 8a41166. Flush model runs flush-rebuild and FLUSH-7
     - fixed
   * - 24
     - Device 6 is lost and stripes 0 to 6 were flushed whole before. Stripe 2's P lies on a device
       that is slow to program. Link B writes stripe 12 whole and link A then rewrites stripe 2
       whole, so both full-slot flushes are on the engine. The fast devices finish stripe 12 and
       write their chunks of stripe 2, while its P write waits behind the slow device's chunk of
       stripe 12. A core reset now drops the P write, so stripe 2 holds new data chunks and Q with
       the old P. The acknowledged rewrite may be lost by the reset, but device 6's chunk is then
       solved from the old P and the new chunks into data that was never written. READs return it,
       and the next rebuild writes it onto the replaced device. Any degraded READ or rebuild of a
       stripe torn this way loses sectors that were on flash before the reset.
     - high
     - None built. The stripe engine cannot finish a stripe whose rings it loses in the reset. A core
       reset requested through DOMAIN_RESET could be held until neither context has a device write
       left, which the rings allow, since they keep every chunk until its write ends. The wait is
       bounded by the writes of two stripes and their retries, or by the loss of the device. A board
       reset cannot wait and leaves the same hole, which only a record of the stripes in flight kept
       outside the device could close.
     - Top-level case rebuild_torn_stripe fails on ``6d566c7`` with 37 failures: the 16 sectors of
       device 6's chunk of stripe 2 as solved and Q of stripe 2 just after the reset, three READs of
       that chunk, and the chunk again after the rebuild. It is listed in tests/known_misses.txt. A
       copy of the case without the reset passes, with P written after the slow device's chunk of
       stripe 12
     - open
