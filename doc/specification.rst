Recorder cache controller specification
=======================================

The controller takes sector writes from the payload processor over two LVDS links, commits them to a
stripe cache in SDR SDRAM, acknowledges them, and later writes them to flash as RAID-6 stripes of NDATA
data chunks, P and Q on NDATA + 2 eMMC devices. It is built for the LFE5U-85F-8 in CABGA756. Every
control state machine is triplicated with voters, and every stored word carries a (72,64) SECDED code
from the link receiver to the eMMC bus.

NDATA is the top-level parameter of ``hr_top`` and ``hr_core``. The first release uses 8, the later
release 9. No unit assumes that NDATA, the stripe size or the set count is a power of two.

This document describes the design as it stands in ``rtl/``. Parts that are not yet written are marked
"not yet built" where they appear, and the list at the end collects them.


Geometry and formats
--------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Rule
   * - Protected word
     - 72 bits, data in [63:0], check bits in [71:64]
   * - Sector
     - 512 B, 64 words. Byte b is in word b/8, bits [8(b mod 8)+7 : 8(b mod 8)] (little-endian)
   * - Chunk
     - 16 sectors, 1024 words, 8 KiB, exactly one SDRAM row
   * - Stripe
     - NDATA data chunks, P and Q. SECTORS_PER_STRIPE = 16·NDATA
   * - Host address
     - 32-bit LBA. stripe = LBA / (16·NDATA), chunk = (LBA mod 16·NDATA) / 16, sector = LBA mod 16
   * - Device address
     - stripe s occupies device sectors 16s to 16s+15 on every device, chunk sector j at 16s+j
   * - Rotation
     - NDEV = NDATA + 2. P on device s mod NDEV, Q on (s+1) mod NDEV, data chunk i on (s+2+i) mod NDEV
   * - GF(2^8)
     - polynomial 0x11D, generator 2. P = XOR of D(i), Q = XOR of 2^i·D(i), bytewise, i = 0 to NDATA-1
   * - Cache
     - 4-way set associative. set = stripe mod NSETS, tag = stripe / NSETS, slot = set·4 + way
   * - SDRAM word address
     - slot_row = slot·NDATA + chunk, address = {slot_row[13:0], column[9:0]}. Bank = slot_row[1:0],
       row = slot_row[13:2], column = word in chunk. Sector j of a chunk is columns 64j to 64j+63

The stripe engine computes Q in Horner order. It streams chunks NDATA-1 down to 0 and sets
Q = 2·Q XOR D(i) at each chunk, so P and Q leave the engines while chunk 0 streams. For a partial
stripe the engine adds 2^i·(D(i)old XOR D(i)new) to the old Q with a run-time GF constant.

The stripe engine needs s mod NDEV for the rotation. It forms it with a restoring division, one
quotient bit per cycle over the 28 bits of the stripe number (every stripe is below 2^28, so that its
device sector 16s fits 32 bits), which takes 28 core cycles per command.

SECDED code
~~~~~~~~~~~

One Hsiao (72,64) code is used in every RAM, in the SDRAM, in the FIFOs and in the staging rings.

- Column h(k) of data bit k: list the 56 byte values of Hamming weight 3 in increasing order, then
  the 8 smallest values of weight 5 in increasing order, and take entry k. So h(0) = 0x07,
  h(1) = 0x0B, h(55) = 0xE0, and h(56) to h(63) are 0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57.
- Check bit j is the XOR of the data bits k whose h(k) has bit j set. There is no inversion, so the
  XOR of two codewords is a codeword and P keeps valid check bits without re-encoding.
- Decode: syndrome = recomputed check XOR stored check. Zero is good. A syndrome equal to h(k) flips
  data bit k. A syndrome of weight 1 marks a check-bit error and the data is good. Any other value is
  uncorrectable. A corrected word leaves the decoder with its check bits recomputed.
- Row weights are 28, 28, 28, 27, 27, 26, 23 and 21 for check bits 0 to 7.
- Known answers: data 0x0000000000000001 gives check 0x07, data 0x0123456789ABCDEF gives 0x42,
  and all ones gives 0xD8.

Two NDATA values
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - NDATA = 8
     - NDATA = 9
     - Derivation
   * - Sectors per stripe
     - 128
     - 144
     - 16·NDATA
   * - Stripes over the LBA range
     - 33,554,432
     - 29,826,162
     - ceil(2^32 / (16·NDATA))
   * - Sets (NSETS)
     - 512
     - 455
     - floor(2048·8 / (4·NDATA)), the same 128 MiB of slots
   * - Slots
     - 2048
     - 1820
     - 4·NSETS
   * - Tag bits
     - 16
     - 17
     - ceil(stripes / NSETS) is 65,536 and 65,553
   * - SDRAM rows used
     - 16,384
     - 16,380
     - slots·NDATA, of 16,384
   * - Devices (NDEV)
     - 10
     - 11
     - NDATA + 2
   * - Directory bitmap words per set
     - 8
     - 9
     - 4 ways · 16·NDATA bits / 64

For NDATA = 9 the address path divides by 144 (sectors per stripe) and by 455 (sets). Neither is a
power of two. The cache manager forms stripe, chunk and set with one sequential divider, which the
two links take in turn.


Units
-----

The table lists each unit, the clocks it uses, its memories and its triplicated control state. Bit
counts are the widths of the packed state of one copy at NDATA = 8.

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 24 18 10

   * - Unit
     - Modules
     - Clocks
     - Memories
     - Control state per copy
     - Status
   * - Link receiver, 2
     - ``link_rx``, ``link_rx_ctl``
     - rx_a, rx_b
     - none
     - 45 bits: lock, alignment, training count, frame phase, committed count, word strobes
     - built
   * - RX FIFO, 2
     - ``link_rx_fifo``
     - rx write, core read
     - 1024 × 72, 8 frame slots of 128 words
     - scrub sequencer, 14 bits
     - built
   * - Clock monitor, 2
     - ``link_clkmon``, ``link_clkmon_ctl``
     - core
     - none
     - 25 bits: phase, quiet and alive counts
     - built
   * - Command reader, 2
     - ``link_cmd``, ``link_cmd_ctl``
     - core
     - none
     - 86 bits: frame kind and sequence flags, E, seq_valid, link_up, FIFO counts, header writes
     - built
   * - Return link, 2
     - ``link_tx``, ``link_tx_ctl``
     - core write, tx
     - return FIFO 512 × 72, header words 16 × 72 in LUT RAM
     - 70 bits: byte sequence, read count, ACK handshake, repeat timer
     - built
   * - Cache manager and lock table
     - ``cache_manager``, ``cache_manager_ctl``, ``lock_table``, ``lock_table_ctl``
     - core
     - lock table 3 × 64 × 72, one ``ecc_ram_sdp`` per copy
     - 534 bits (netlist check), lock sequencer 64 bits
     - built
   * - Stripe directory
     - ``stripe_directory``, ``stripe_directory_ctl``
     - core
     - tag RAM 2·NSETS × 72, bitmap RAM NDATA·NSETS × 72
     - set buffer and way flags, 358 bits (427 at NDATA = 9), held three times and voted
     - built
   * - Stripe engine
     - ``stripe_engine``, ``stripe_engine_ctl``, ``stripe_engine_tmr``
     - core
     - none
     - 405 bits voted and 248 derived: loader, two stripe contexts, device state, event slot and
       lost-sector scan, registered port pulses
     - built
   * - Parity engines, 2
     - ``parity_engine``
     - core
     - P and Q accumulators, 1024 × 72 each
     - none (datapath pipeline)
     - built
   * - SDRAM controller
     - ``sdram_top``, ``sdram_tmr``, ``sdram_ctl``
     - core, sdram clock at the pads
     - scrub buffer 8 × 72 in flip-flops
     - 422 bits: sequencer, bank timers, refresh, arbiter, scrub, pipelines, port strobes
     - built
   * - eMMC channel, NDEV
     - ``emmc_channel``, ``emmc_port_ctl``, ``emmc_bus_ctl``, ``emmc_datapath``
     - core port, emmc bus
     - staging ring 2048 × 72
     - core side 23 bits, emmc side 68 + 17 bits (bus control, ring sweep)
     - built
   * - Registers and error log
     - ``regs_top``, ``regs_ctl``
     - core
     - error log and counters 1024 × 72, event queues 2 × 4 × 48 in LUT RAM
     - 74 bits; settings, flash address, captured request and counter select held three times and voted
     - built
   * - Configuration-flash updater
     - ``cfg_flash_ctl``
     - core
     - none
     - 12 bits
     - built
   * - Device top
     - ``hr_top``
     - all
     - none
     - none
     - built
   * - Reset control
     - ``reset_ctl``, ``reset_pulse_ctl``
     - all
     - none
     - 25 bits: pulse counters of the core, emmc and tx resets, core hold
     - built
   * - Core top
     - ``hr_core``, ``event_merge``, ``event_merge_ctl``
     - all
     - none
     - counter map, STATUS word, event routing
     - built
   * - I/O registers
     - ``hr_io``
     - all
     - none
     - none
     - built

Host link
~~~~~~~~~

The receiver runs on the forwarded rx clock. It trains on the pattern 0x12 0x34 0x56 0x78, tries both
nibble alignments, and locks after 64 consecutive bytes that follow the pattern. Lock is held until
the rx domain is reset. It hunts for the start word only between frames, checks the header CRC and
the payload CRC, and forms data bits and check bits of each FIFO word from the same byte register. An
upset in that register therefore fails a CRC instead of being encoded. Only CRC-good whole frames are
committed, and only when a FIFO slot was free at the start word. The committed count is published as
a 4-bit Gray count that steps by one per frame.

The command reader takes the two header words of a slot and applies the sequence rules given in
"Recorder cache controller interface". It issues one request at a time to the cache manager, the
registers or the SDRAM write port, and moves write data from the FIFO to SDRAM port 0 or 1 on the
controller's pulls, so a sector goes from FIFO to SDRAM with its check bits untouched.

Every output of the command reader toward the core is a register. Valids, cancel, move done, event
ready and the status bits are fields of the copy state, and the reader votes them from the three
copies' registers, so each passes one LUT level. A valid is decoded from the next state, so it rises
with its phase and is low in the clock after the transfer. The count pulses leave the copies through
the output voter into one register each, because an upset there only moves a count. The LBA,
sequence number and register address (data bits 63:16 of header word 0) and the register data or
SDRAM address (arg1, replaced by the grant address of a WRITE) are held registers: three registers
loaded together and voted where read, so an upset in one of them is outvoted until the next frame
loads them again. These outputs come a clock after their cause:

- cm_move_done is the clock after sd_wr_done.
- Count pulses and rx_locked are one clock after the event.
- Register read data is encoded into its own register as reg_resp_valid arrives, and the REG_DATA
  header takes it a clock later, so no logic of the register block and the header encoder shares a
  clock.

The LBA of a FLUSH request is the field of the frame, which the cache manager does not use.
sd_wr_data is the exception to the rule, because the SDRAM takes the word exactly two clocks after the
pull and the RX FIFO has a latency of two. It passes the two LUT levels of the FIFO correction after
the read registers.

The copies select their next counts (the next E, the FIFO word index and the FIFO read count) from
values that the reader forms once from the voted state. The RAM addresses and enables are formed
from the voted state as well. Only the return-slot arithmetic stays in the copies, because in the
reader it would put a voter, the 4-bit sums and the copies' decisions in one clock. The receiver,
return link, clock monitor and scrub sequencers step their counts in the same way.

The return link keeps eight frame slots. Payload words sit in the return FIFO and header words in a
small LUT RAM, both SECDED-coded. A payload word whose code no longer matches when it reaches the byte
register spoils the payload CRC of its own frame, so the host asks again. The check starts with the
frame's first word, because the word register holds the previous frame's last word until then. ACK
frames are built in the tx domain from a bundle {ack_seq, status} that crosses with a toggle handshake
and is held stable meanwhile, and the tx side adds 8 for credit_seq. The bundle is a single register
with a parity bit on each side of the crossing. A parity error spoils the ACK header CRC, so the host
drops that ACK and takes a later one.

Cache manager ports
~~~~~~~~~~~~~~~~~~~

Every output of the cache manager is formed from registers only: the voted state of the three
control copies, passed through the output voter, and the address records described below. No input
reaches an output in the same clock. The port pulses, the readies and the SDRAM, engine and event
valids are fields of the copies' state that the unit top votes once, straight from the three
registers, as it does for the lock and directory controls. Through the copy's own voter and the
output voter they would put two voters in front of the link command copies. Handshakes keep the valid/ready rule, and their timing differs
from a combinational port as follows.

- A link request is taken one clock after it is first seen. Ready rises in the clock after valid when
  the request can be taken (a FLUSH while that link has none pending, any other request when the
  divider is free, the two links in turn), and the transfer is made in that clock.
- A link withdraws a request not yet taken when its clock is lost, which the valid/ready rule would
  not allow. The transfer needs valid and the registered ready in one clock, so a valid that falls
  before ready rises is never taken, and a ready raised for it falls again a clock later unused.
- The SDRAM read and the stripe engine command are held in the copies' state from the clock after
  they are decided until they are taken. A link whose flash read is on the engine port ignores its
  cancel, and the grant that follows the transfer answers it.
- A link's SDRAM read releases its lock a clock after the last word, because sd_rd_done comes
  through the SDRAM controller's voter and is registered first.
- Grant, done, cancel acknowledge, the statistics pulses, the error flags and the SDRAM read data
  towards the links come one clock after the state or input that makes them. The read data is held
  in one 72-bit register, because it keeps its check bits. An uncorrectable word enters it as zeros,
  a valid codeword, because its READ_DATA already carries arg1 = 1. The directory's error and
  scrub-pass flags are registered in the directory. The scrub sequencer registers its pass pulse as
  well, so dir_scrub_pass comes two clocks after the scrub step.
- A stripe engine result (se_done_valid) loads the keep bitmap in its own clock. The copies register
  it first and move the flush or the link on one clock later, because it arrives through the
  engine's voter.
- Addresses, the stripe, slot and sector of an engine command and the FLUSH_DONE argument are formed
  from the address records and the voted state. They are valid while their valid signal is high.
  The grant address (cm_grant_addr, also the SDRAM read address) is itself a record, loaded every
  clock from the link's way, set and sector, so it follows a new way one clock later, which is the
  clock of the grant pulse.
- The dirty-slot count and the lock count follow the voted state with no further register.
- The lock table result is a field of the sequencer state, one clock after the decision. The copies
  register it once more and decide on it a clock later, so the sequencer's voter and the port voter
  are not in front of the pipeline's decision.

The fields that decide no step of the sequence are datapath registers of the unit top. They are
loaded under controls that the copies form from their voted state, held in three registers that all
clear in reset (see the TMR scheme), and voted where they are used. Every record is loaded before it
is read.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Record
     - Bits (NDATA = 8)
     - Loaded
   * - Link tag, set and sector, per link
     - 33
     - Sector bits 3:0 when the request is taken, bits 7:4 at the end of the first division, tag and
       set at the end of the second
   * - Divider dividend and remainder
     - 38
     - LBA[31:4] when a request is taken, then one quotient bit per clock
   * - Job tag and sector
     - 24
     - From a link, the flush record or a run record, one clock after the pipeline picks the job
   * - Flush tag
     - 16
     - From the directory's way tag or the job tag, one clock after the decision that starts a flush
   * - Run tag, per run record
     - 32
     - From the flush tag, one clock after the stripe engine takes the flush
   * - Stored keep bitmap, per run record
     - 256
     - From the engine result of the record's flush, in the clock of se_done_valid
   * - Keep bitmap
     - 128
     - From the stored bitmap of its record, one clock after a FLUSH_DONE pass is picked
   * - Pending and FLUSH_DONE sequence numbers, per link
     - 32
     - When a FLUSH is taken, and when the sweep that answers it starts
   * - Grant address, per link
     - 48
     - Every clock, from the link's way and its set and sector records

The job, flush and run tags are loaded a clock late, which keeps the decision logic away from the
record registers. Nothing reads them in that clock, and the scheduler cannot start a new flush
within a clock of a take, so the flush tag still holds when the run tag copies it. The lock table first compares its key five clocks after
its start, the directory decides on its flags after the whole read pass, and a new flush waits a
clock in its new phase before a job can take it.

The lock and directory controls leave the copies one clock after the phase that makes them, and
every control has the same lag. The pipeline order is therefore unchanged: a job takes its lock
before its first directory read, its reads, decision and write-back follow each other with no other
job's access in between, and the next job's first read still comes two clocks after the last write.

Flush scheduler
~~~~~~~~~~~~~~~

The stripe engine has two ring-half contexts, and its loader fills one half while the devices write
the other. The cache manager keeps up to two commands on the engine so that the loader is never
idle while the devices write. We split a flush into a front part, which is one at a time, and a run
part, which has a record per engine context.

- The flush record (``flush``) follows a new flush from its start (a full slot, an eviction or a
  sweep candidate) through its lock, its directory pass and the wait for the engine. Its phases are
  IDLE, NEW, TARGET, WAIT (lock refused) and ISSUE (command on the engine port).
- The engine slots keep the user of every command that the engine has taken (link 0, link 1, flush
  or rebuild) in the order of the takes. The engine reports its results oldest first (the done
  report always reads the oldest context and then turns to the other), so every result belongs to
  the head slot and the cache manager needs no tag on it.
- A run record (``run[0]`` and ``run[1]``) takes the set, way, lock entry and sweep flag of a flush
  from the flush record when the engine takes the command. The run tag and the keep bitmap of the
  record are held in the unit top with the other address records.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Meaning
   * - ``engine.busy[1:0]``, ``engine.user[1:0]``, ``engine.record[1:0]``
     - Slot taken by the engine, its user, and the run record of a flush in it
   * - ``engine.head``, ``engine.tail``
     - Slot of the next result, and slot of the next take
   * - ``run[r].busy``
     - The record's flush is on the engine
   * - ``run[r].done``
     - Its result is in and its FLUSH_DONE pass waits
   * - ``run[r].swept``
     - The flush was started by the running sweep
   * - ``run[r].failed``
     - The result had status 2, so the pass clears only the lost sectors

A command is offered when an engine slot is free. The slots fill and empty in order, so the tail
slot is free whenever either is. A flush also needs a free run record, which is free from the end of
its FLUSH_DONE pass. The record of a flush is chosen when the engine takes it, so a READ or rebuild
stripe that takes the engine between a flush's pick and its take cannot leave the flush without a
record. The slot flag (slots_full) is registered from the next state and is exact. The record flags
that the offer and the pick read (flush_go, pick_room) are registered a clock late to keep the
decision within its logic depth. That is safe because only a flush take fills a record, and the next
flush needs a lock lookup of 69 clocks before it can be offered. The user and record of a result are
registered with it, so the phase changes a clock later need no slot select.

The result of a flush loads the stored keep bitmap of its record and sets the record's failed flag
in its own clock. One clock later the slot is freed and the record is marked done. The FLUSH_DONE
pass reads the record's set, way, entry and tag, and one clock after its pick the record's stored
bitmap is copied into the keep bitmap that the directory reads, long before the pass's write-back.
Two results that arrive before either pass therefore keep their own bitmaps, and the record select
stays out of the directory's modify logic.

A full flush has every dirty bit set, so its command is formed from the flush record, the flush tag
and an all-ones bitmap, and the pipeline goes on with other jobs while the command waits for the
engine. A partial flush takes its bitmap from the directory's set buffer, so the pipeline stays in
its ISSUE phase until the engine takes the command. A flush job is therefore picked only when the
tail slot and a run record are free, which bounds that wait to the rest of the loader's current
stripe. Without the full-flush rule the second flush of a pair would hold the pipeline for the whole
load of the first, about 92 us, and host writes would queue behind it.

A full flush is offered no sooner than 16,383 clocks (182 us) after the engine's last take while the
engine holds a command (take_wait). A stripe loads from SDRAM in about 92 us, and the SDRAM arbiter
grants one whole row per turn, so two loads back to back leave each link about one sector per row
read for some 180 us. Without the spacing, host writes were acknowledged up to 113.6 us late when
the first two slots filled together (``runs/rates.md``, ``a04f521``).
In steady state the takes are about 410 us apart and the spacing does not act. Partial flushes, READs
and rebuild stripes are not spaced, because a partial flush holds the pipeline while it waits.

Both stripes on the engine stay locked until their FLUSH_DONE passes. A write, READ or rebuild
stripe that meets one of them is refused by the lock table and waits for the release like any
other request. A sweep started by a host FLUSH visits every set and then waits (sweep.closing, with
sweep.active low, so the pipeline's pick of a sweep job is unchanged) until no run record holds a
flush that it started. No new sweep starts meanwhile. Only then is FLUSH_DONE raised, so FLUSH_DONE still
follows every flush of a slot that was dirty at the FLUSH. Flushes started by full slots or
evictions meanwhile do not delay it.

We limit the engine to two commands from the cache manager, one per context. The engine itself
would take a third into its loader while both contexts are full, and would then fill a ring half
chunk by chunk as each device finishes the previous stripe of that half. We do not use that,
because a third record and keep bitmap cost 384 flip-flops and a third partial flush would hold
the pipeline until a device finished. As a consequence the loader never meets a ring half that a
device still writes, and the engine's wait for the device (FULL_WAIT) is never exercised by
flushes.

Rebuild sequencer
~~~~~~~~~~~~~~~~~

The rebuild is a fourth client of the pipeline beside the two links and the flush scheduler
(owner 3 in the lock table). Its state is part of the copies' state and is voted with it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Phase
     - Action
   * - IDLE
     - Takes a DEVICE_REPLACE write with a bit set (rb_request), with its devices and REBUILD_END.
   * - CHECK
     - Drops the request if the replaced and lost devices together are more than two. Otherwise it
       waits until the stripe engine is idle, because the host may replace a device that a command
       in the engine still writes, and no new engine command starts meanwhile.
   * - INIT
     - Pulses lost_clear for the replaced devices and holds channel_reinit for 128 clocks, which
       resets the eMMC side of their channels, and no engine command starts meanwhile. The channels
       then initialize their devices again while flushes and reads go on, since the replaced devices
       already count as lost, and the phase ends when every replaced device's channel reads ready, so
       an empty rebuild (REBUILD_END = 0) raises REBUILD_DONE only after the identification. A
       channel that gave its device up also reads ready.
   * - LOSE
     - Pulses lost_declare for the replaced devices whose channels show given up. The stripe engine
       takes the pulse as the end of their retries, so it sets their lost bits and queues a
       DEVICE_LOST for each, lowest device first. The phase waits until the registered lost devices
       include them, so that NEXT decides on them, and passes through in two clocks when no device
       was given up.
   * - NEXT
     - Ends the rebuild at REBUILD_END, or when every replaced device has been lost again.
   * - TARGET, LOCK, WAIT
     - A pipeline job takes the lock of stripe REBUILD_PROGRESS. A refused lock waits for the next
       release, like a link request. Any entry of the stripe refuses it, a WRITE's too.
   * - ISSUE, RUN
     - The REBUILD command waits for the engine and runs.
   * - DONE
     - A pipeline job releases the lock and REBUILD_PROGRESS advances.
   * - REPORT
     - Waits until the stripe engine holds no DEVICE_LOST (device_event low), then raises
       REBUILD_DONE.
   * - END
     - REBUILD_DONE waits for the event merge. The rebuild counts as running until it is taken.

A rebuild job needs no directory pass, because the lock key is the progress itself. A flush and a
rebuild stripe that both wait for the engine take turns (the turn bit), so neither stops the other,
and host writes go through the pipeline between rebuild jobs. REBUILD_DONE carries the devices that
were not lost again, and bit 31 when a stripe came back with status 1 or 2 or a device was lost again.
The event shares the fourth source of the event merge with CORE_RESET. A core reset clears the
sequencer, so the two never wait together.

The wait in REPORT orders the events. device_event is high while a DEVICE_LOST is pending in the
stripe engine's control or held in its event register, and it falls in the clock after the merge
takes the last one. From then on the merge holds that event, and it stages the engine's source ahead
of the others, so a REBUILD_DONE raised after the fall always leaves after it. Without the wait, a
DEVICE_LOST still held behind a busy merge could be overtaken by REBUILD_DONE, most easily with two
given-up devices, whose events leave one after the other. The wait applies to a device lost again
in a rebuild write as well.

The given-up flag of each channel, the given-up replaced devices (rebuild.lose), their lost test and
device_event are registered in the copies every clock, so the phase logic reads single bits. The
flag leaves the channel a clock before ch_ready, which is a field of the port state, so the mask that
the pulse carries was sampled from the synchronizer a clock after the ready flag that ended INIT.
That clock covers a level synchronizer taking one bit a clock later than another, so a channel that
has given up is never taken for an identified one. LOSE ignores its done flag in the pulse clock,
because that flag was formed before the pulse. A device given up outside a
rebuild, after power-up or an emmc reset, is not declared lost from the flag. It is found by its
first read or write, which fails past RETRY_LIMIT at once, as described under eMMC channel.

channel_reinit is a register field ANDed with the devices, which hold still while it is high, so it
cannot glitch on its way to the asynchronous reset input of the channels' reset synchronizers.

Stripe directory
~~~~~~~~~~~~~~~~

The directory keeps two RAMs and a buffer of the set being worked on. It is accessed one
72-bit word per cycle. A modified word is held in three registers and voted, and it is encoded after
the vote on its way to the RAMs, so the check-bit trees do not follow the modify logic in one clock.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - RAM
     - Size
     - Contents
   * - Tag RAM
     - 2·NSETS words (1024 at NDATA = 8, 910 at 9)
     - Word 0 holds way 0 and way 1 entries and the 3-bit pseudo-LRU tree. Word 1 holds ways 2 and 3.
       An entry is {age[2:0], count[7:0], busy, valid, tag}, tag in the low bits, TW + 13 bits
       (29 at NDATA = 8, 30 at 9). Word 0 uses 61 of 64 data bits at NDATA = 8 and 63 at 9.
   * - Bitmap RAM
     - NDATA·NSETS words (4096 at NDATA = 8, 4095 at 9)
     - The four 16·NDATA-bit dirty bitmaps of a set, packed. Way w starts at bit 16·NDATA·w of the
       set's NDATA words, and bit chunk·16 + sector marks a dirty sector. At NDATA = 8 every way is
       exactly two words. At NDATA = 9 a way straddles words, so the set buffer holds a three-word window.

The count field holds the number of dirty sectors of the way, so the eviction choice (fullest dirty
way) needs no bitmap read. The age field is a 3-bit saturating count advanced on valid, idle, dirty
ways by each age sweep, which the cache manager starts once per AGE_LIMIT ticks of a sixth of a
millisecond, and the busy bit marks a way under a flush. The pseudo-LRU tree follows the usual 3-bit
scheme: bit 0 points to the victim half, bits 1 and 2 to the victim inside each half.

The cache manager decides on registered results of the buffered set. The directory forms, from the
voted buffer and the job's tag, the hit of each way, whether each way has no, all or all but one
sector dirty, whether it is dirty and idle (not busy), idle and full, or idle at age 6 or 7, and the
fullest idle dirty way, and registers them with the buffer together with the addressed sector bit.
The sweep's aged set is then the idle ways at age 7, and those at age 6 in the visit that advances
the ages. It also registers the way that a missing write takes (the first
invalid way, else the pseudo-LRU clean idle way) and whether there is one, so the cache manager's
decision starts from registers. The copies reduce the flags once more in a register of their own,
loaded every clock: whether a way hits and the lowest one that does, whether a hit way is busy,
whether a way is dirty and idle, the hit, busy, zero, last and full flags of the job's way, the
sector bit, and the sweep's candidates without and with the automatic flushes (whether there is
one, and the lowest). The buffer holds still to the end of the pass, so the decision comes a clock
after the directory's flags settle and reads this register with the room, victim and fullest flags.
The dirty count of a replaced bitmap is a popcount of 16-sector groups registered with the buffer,
then their sum, so it is ready two clocks after the buffer. Both
the popcount and the sum are balanced adder trees.
The bitmap RAM address at NDATA = 8 is the set, way and word bit side by side, with no adder. The
count of each way plus one is registered too, and a DIR_DIRTY pass takes it from there, which keeps
the adder out of the write word.

The buffer holds copies of RAM words and the results derived from them, so it is datapath. It is held
in three registers that all clear in reset and read through one voter. A pass reads its words before
it uses them.

A word enters the buffer three clocks after the pass's own read of it, because both directory RAMs
have the read register of ``ecc_ram_tdp``. The directory delays its read enable by three clocks in
three voted registers and masks the capture enable with it. The cache manager's pass raises the capture enable for one clock after its last read. The RAM output then
holds that last word again, or a scrub read that took the free port cycle. Without the mask that
output entered the word after the pass, and its error flag counted in counter 57 or 58 a second time.

A single entry of tag, state and a 128-bit bitmap would need three (72,64) words per way and 24 EBR.
Splitting tags from bitmaps gives 2 + NDATA words per set and 20 EBR (derived under Budgets).

Lock table
~~~~~~~~~~

The lock table holds 64 entries of {valid, stripe[24:0], op[1:0], owner[1:0]}. The entries are
triplicated control state, but they are held in three SECDED RAMs (one ``ecc_ram_sdp`` of 64 words per
copy) instead of flip-flops. A lookup reads entry k of all three copies in the same cycle, votes the
three corrected words, compares the voted entry with the key and writes it back to all three copies.
A lookup scans the 64 entries one per cycle and takes 69 cycles, against 288 cycles between lookups
at the full rate of both links. A grant or release is written to all three copies. When no lookup is
waiting, the sequencer sweeps the table in the same way, so an upset in one copy is outvoted and
overwritten within one sweep. The voted entry register that feeds the compare and the write-back is
itself a held register (``held_reg``, see TMR scheme), so one upset there cannot reach all three
copies.

The entries are kept in RAMs because a table in flip-flops, with a voter and a load multiplexer per
bit and three 64-entry compares, took 18,738 LUT4 in whole-design synthesis (``runs/synth-whole.md``,
run 1).

Every entry of the key's stripe refuses a lookup, except that a rebuild entry (op 3) lets a WRITE
(op 0) through. A WRITE only fills the cache slot and the rebuild only reads flash and writes
the replaced devices, so the two never touch the same state, while a flush, an eviction or a READ of
the stripe must wait for the rebuild's release. The WRITE then takes an entry of its own, which
refuses everything else as before, and the stripe has two entries until one of them is released.
Releases are written by entry index, so neither release can clear the other entry. The
refusal is formed from the voted entry and lk_op before the entry register, whose held copies carry
it as one more bit, so the stripe compare behind that register has the depth it had before.

The table never fills. A link holds at most one entry, a flush record one and the rebuild one, so at
most 5 of the 64 are valid, with or without a WRITE beside the rebuild. A core reset releases every
entry in J_INIT whatever its op. The refresh sweep rewrites each entry as voted and never reads the
refusal bit, which is formed again on every read.

The result, the grant flag, the free entry and the count of used entries are fields of the sequencer
state (56 bits), so every output leaves through the copy's voter and then the output voter. The lock table unit test (``tb/unit/lock/run.sh``) makes 97 checks. It fails
on a broken vote, on a release that leaves the refresh reads in flight, on a RAM without the
bypass of the delayed write, and on a rebuild entry that refuses a WRITE.

Stripe engine and parity engines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stripe engine owns SDRAM port 2, the core port of every staging ring, every channel command port
and both parity engines. Its loader fills one ring half per stripe, and a context per ring half keeps
the stripe's pending device writes and the result status. Each device keeps one count of its failed
transfers, reads and writes alike, which any transfer that ends well clears. A device with a write
left in a ring half takes no read, so a read never clears the count between two tries of a write.
Two contexts let the loader fill one half while the devices write the other.

- FULL_WRITE reads the slot from SDRAM in whole-row requests of 128 bursts, chunk NDATA-1 first. Each
  word goes with its check bits to its device's ring and into both engines.
- PARTIAL_WRITE reads old P, old Q and the old data chunks of every dirty chunk from flash into the
  ring half, then streams old P and old Q, each old dirty sector and each new dirty sector from
  SDRAM through the engines, and finally drains P' and Q' into the rings.
- No device write of a stripe starts before the engines have agreed on every word of it. A failed
  device write is retried from the ring half. The (RETRY_LIMIT + 1)th failed transfer of a device in
  a row, read or write, declares it lost and raises a DEVICE_LOST event, and the stripes waiting for
  it complete degraded (status 3).
- A mismatch between the engines or an uncorrectable word that an engine takes aborts the attempt
  before any flash write (the ring half of a lost P or Q device is streamed but never taken),
  and the stripe is retried from SDRAM up to RETRY_LIMIT times. After that the sectors with
  uncorrectable words are reported lost with status 1, their dirty bits are cleared, a SECTOR_LOST
  event is sent for each of them, and the rest goes out as a partial stripe. If nothing can be
  attributed to a sector, the stripe fails with status 2 and nothing is written.
- READ_SECTOR reads one sector from its device into the ring and returns it to the link. When the
  sector's device is lost, the sector is solved from the members that are not lost: from P and the
  other data chunks, from Q when P's device is lost too, and from P and Q when a second data device
  is lost. With three lost members the sector goes out as zeros with status 2. An uncorrectable ring
  word, or every word of a solve that took one, goes out as zeros with rd_status set. A failed
  member read retries the attempt. When the failure declares the member's device lost, the read goes
  back to START, whose five clocks let the lost masks follow, and is planned again as a solve.
- REBUILD reads every member that is neither lost nor replaced into the ring half, solves the
  replaced members' chunks in the accumulators and drains them into the replaced devices' rings,
  which are then written. A replaced device counts as lost for every stripe at or above
  REBUILD_PROGRESS. A stripe with three lost members writes nothing and reports the sectors of its
  replaced data chunks lost (status 1).
- A partial stripe whose dirty chunk lies on a lost device is written whole. The engine first runs
  the REBUILD steps with the lost data chunks as targets, so every member that is not lost is read
  from flash and the lost data chunks are solved into their own rings, which are otherwise unused.
  It then feeds every data chunk into P and Q with the constants 2^i, each sector from SDRAM if it
  is dirty (and into the ring) or from the ring if it is not, and drains P and Q. Every member that
  is not lost is written. A retry repeats both passes from flash. The solved sectors are not written
  back to the SDRAM slot, because no stripe is recomputed once its first device write has started.
- With more than two members lost, no write can bring back a lost data chunk, and a stripe that stays
  dirty would never drain from the cache. A FULL_WRITE or PARTIAL_WRITE whose dirty sectors lie on a
  lost data chunk therefore reports those sectors lost (status 1, a SECTOR_LOST each) and writes the
  rest. In ATTEMPT the loader first sweeps the bitmap words with OP_LOSE, which marks the lost data
  chunks' sectors as lost in this attempt, and then with OP_DROP, which moves their dirty sectors into
  the finally lost sectors and drops those chunks from the stripe. START then forms the flags again
  before the attempt is made. A full stripe is then written as usual, P and Q over all its
  data from SDRAM, and its members that are not lost take their chunks. A partial stripe is written
  by read-modify-write of its remaining dirty chunks, and a partial stripe left with no dirty chunk
  writes nothing. The flags behind this choice (more than two lost, dirty chunks on lost devices)
  are registered from the lost members, and the compare of the stripe with REBUILD_PROGRESS is
  registered before it, so START takes five clocks. An OP_DROP sweep after too many
  uncorrectable SDRAM words also ends in START. A device lost after the choice
  is handled as before: a full stripe completes degraded, and a partial stripe that then finds a
  dirty chunk on a lost device fails with status 2 in REBUILD_START.
- A member declared lost during an attempt sets the replan flag, whether its own read failed or
  another context's write. An attempt that fails with the flag set is always repeated from ATTEMPT,
  also past RETRY_LIMIT, because the attempts were spent on the device and not on the stripe. The
  attempt count keeps counting and is compared with less-than, so a count past the limit allows no
  further retry without a new loss. The new plan leaves the device out. A read-modify-write whose
  dirty chunk lies on it is written whole from the solve, one that needed its P or Q updates only
  the other parity, and a rebuild stripe solves from the members left. Each replan needs a new lost
  device, so a stripe is replanned at most NDEV times.
- The stripe engine does not see which channel failures came from an uncorrectable ring word. Such a
  chunk is retried from the same ring like any failed write, and after RETRY_LIMIT attempts the device
  is declared lost although the device is healthy. The message model recomputes the stripe from SDRAM
  in this case. Status: recompute after ring loss not yet built.

Lost sectors are reported from the done report. Once the report register holds the lost bitmap of
the oldest context, the report turns it right by one bit per step, 16·NDATA steps in all, so it
ends in the order in which the cache manager reads it with se_done_valid. A step is taken at most
every other clock, because the register turns in the clock after the step. Bit 0 shows the sector
at the scan index, and a set bit loads a SECTOR_LOST event with the LBA

  LBA = stripe · 16·NDATA + 16·chunk + sector = stripe · 16·NDATA + index,

which inverts the host address map, because the scan index is 16·chunk + sector. The LBA is a
voted register beside the stripe numbers. It starts at stripe · 16·NDATA, formed with shifts and
adds, and counts the steps. The scan passes a set bit only once its event has been taken, and
se_done_valid follows the last step. A stripe with k lost sectors therefore raises exactly k events
in increasing LBA order, and its done report waits as long as the event merge holds one of them.

The control keeps one event in its state (valid, kind, device number, scan index and step) and hands
it to an event register behind the voters, which holds it on the port until ev_ready (the merge's
accepted strobe for this source). The control sees the register's empty flag as its ready, so the
merge's strobe ends in that register. A lost device has the control's slot before a lost sector, and
a new event is loaded only into an empty slot or register, so the merge never sees a request in the
clock after it took one, and an event leaves at most every other clock. Lost devices wait for the
slot in a pending set, one bit per device, and the lowest goes first. The next pending set is the
old one without the device being loaded, together with every device declared lost in that clock, so
each declaration gives exactly one DEVICE_LOST, also when it comes in the clock of a load. The done report waits for an
empty event register as well, so the merge has taken the stripe's last SECTOR_LOST before
se_done_valid rises. The merge stages this source ahead of its round robin. Every SECTOR_LOST of a
stripe is therefore queued for the links before any FLUSH_DONE that the cache manager raises after
the stripe's done report. Every source of the merge holds its
request until it is taken, so the merge has no drop path, and counter 51, which counted dropped
events, is reserved. The merge unit test (``tb/unit/parity/event_merge_tb.sv``) checks the order and
that every event comes out once while the register block stalls.

Each parity engine has its own input register and its own SECDED decoder, so an upset in the shared
word register is corrected twice and never reaches a GF product. The pipeline has five stages: input
register, decode, a held stage aligned with the accumulator reads, P sum and GF product, Q re-encode.
The accumulator RAMs use the wrapper's read register (see ECC and scrub), so their words arrive three
cycles after the read. A word is read again at the earliest 64 cycles after its last read, when a
solved sector passes its next member, so no result needs a bypass, and the accumulator RAMs are
built without the wrapper's owner bypass. The stripe engine unit testbench checks in every clock
that no accumulator read meets the write in flight. P keeps the XOR of the data check bits and is
never re-encoded. The two engines' results are compared field by field (valid, address, tag, P and
Q) one cycle later.

A word enters Q multiplied by the GF constant of its member: c·2^i XOR k for data chunk i, k for P and
c for Q. A read-modify-write and a full stripe keep c = 1 and k = 0. The solve constants c and k of a
read or rebuild are chosen by the control's solve fields (kind, first and second lost chunk) in two
registered steps of the store, one for the fields and one for the entry of the pair table, and the
store takes them while the control holds coef_load. Each engine forms the constant of the word's
member from the voted c and k and the staged chunk number and registers it, so an upset in one
engine's constant is caught by the compare.

Past the ring read, the steering fields of each word (address, device, strobes, kind and chunk) travel
in single registers with one parity bit, and the word select in front of the engines is one-hot. Only
the valid and host bits of that pipeline are triplicated. A parity error, or a select with no bit or
two bits set, blocks the ring write and fails the attempt, which is then retried like a mismatch.

The stripe numbers and the slot decide nothing in the sequence, so they are held outside the control
copies. The loader's stripe, the stripe of each ring-half context, the slot and the command sector
are each kept in three plain registers, one inverted and one with a reset, and voted where they are
read. Every register takes the voted value back each clock, so an upset lasts one clock and is never
seen past the voter. The modulo loop reads the top bit of the loader's stripe, which turns left once
per cycle for 28 cycles and so ends as it began. A context takes its stripe a clock after the loader
finishes, together with its other fields. The command sector follows the offer every clock, so
ch_cmd_sector leaves a register through one voter. The SDRAM row address is formed from the slot and
the voted chunk after the voters.

Every control output toward another unit is a field of the control state, so it passes only the
state voter and the output voter, and every input from another unit meets a register within five LUT
levels. The ports behave as follows:

- se_cmd_ready is a registered strobe in the last clock of the bitmap load. It does not depend on
  se_cmd_valid in that clock, and the command is taken only if the valid is still high.
- Every count pulse leaves one clock after the cycle that causes it. se_done_valid with
  se_done_status, and ev_valid with ev_code and ev_arg, leave a register behind the voters, two clocks
  after the cycle that causes them. Each field of that register is held three times and voted, and
  se_done_valid and ev_valid reach the cache manager and the event merge one LUT level after a
  flip-flop. ev_valid stays high with ev_code and ev_arg unchanged until ev_ready is seen, and it is
  low in the clock after that. ev_ready reaches only the event register.
- se_done_lost is the voted report register, read a clock after the control's done pulse. The
  register does not move until the next report captures its first chunk, at least four clocks after
  the pulse, and the unit testbench checks that it is unchanged in the clock before every
  se_done_valid.
- A channel completion, ch_ready and the retry limit are registered before they are used, so a device
  stays busy for one clock after its ch_done_valid.
- The device command is a registered offer, held until the channel takes it. It reaches the channel
  two clocks after it is made. Its write and half flags are formed in the first clock from the wants
  that chose it, and the command sector register follows them in the second. A channel takes a
  command only in a clock in which its own ch_ready is high, and the control counts the command taken
  on the same ch_ready, so the offer leaves the unit unmasked. No path runs from an input to an output
  of the unit.
- sd_req_ready, sd_rd_valid and sd_rd_done end in registers. The last word of a request is followed
  by one clock in which the loader decides what comes next.

The loader takes one clock of its own between two sectors of a partial stripe, between two chunks of
a full stripe and before each attempt (phases NEXT_SECTOR, NEXT_CHUNK and ATTEMPT), because the
sector and chunk compares behind the choice that ends a sector put the phase register over the logic
depth of the copies. For the same reason a failed read completion, a device lost on a read or a
write, the start of the done report, a lost member of the current read and the member walk of a
solved sector are registered flags of the control state.

The loader's phase is held one-hot (32 bits), so a phase test is one voted bit and the choice over
the phases is an AND-OR of those bits. The handshakes of the cache manager and SDRAM port move only
the bits of the phase they leave and enter. The dirty-chunk flags of a command (every chunk for a
full stripe) pass a held register before the copies take them, so they are a clock behind
se_cmd_dirty. The command is held until it is taken and is taken NDATA - 1 clocks into LOAD at the
earliest, so the flags taken are those of the command.

Lost sectors and the stripe lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flush holds its stripe's lock from the lookup before its engine command until the FLUSH_DONE pass
after the engine's done report, and the done report waits until the merge has taken every SECTOR_LOST
of the stripe. Writes, READs and flushes of the stripe wait for the lock meanwhile. The rule keeps a
write from landing in the slot while its lost sectors are still being reported, because the cache
manager clears their dirty bits only with the done report.

The events need no stripe lock on their way out:

- The merge takes the stripe engine's event once its own pending flag is clear, which needs only its
  staged word to move to its output word, and the output word waits only for the register block.
- The register block takes an event when every link queue that it goes to has room (4 events per
  link) and drains a queue whenever its link takes the oldest event.
- The command reader of a link takes an event into a free return-frame slot in its idle phase and
  while a request waits for the cache manager's ready or for its lock grant (``C_IDLE``,
  ``C_CM_REQ``, ``C_CM_WAIT``). A READ reserves one of the 8 slots, and the others free themselves as
  the return link sends frames.
- The return link sends its frames on the tx clock whatever the host and the core do. It keeps
  running through a clock loss of its receive side, and a tx reset ends after 127 core clocks.

The wait for ready must take events. A WRITE or READ waits there a few clocks, but a FLUSH waits
until the previous FLUSH of its link has been taken by a sweep, that is until the running sweep ends.
When that sweep is flushing a stripe with lost sectors and the link's queue fills, the sweep waits for
the events, so a reader that took none there would never see its FLUSH taken (row 16 of the design
review, top-level case sector_lost_flushes). In its other phases the reader takes no event: while it
moves a sector to SDRAM, waits for the done of a granted request, or writes READ_DATA, REG_DATA or
SEQ_GAP, which share the header encoder and the return slot count with the events. None of these
waits for an event to be taken.

The wait is bounded by what the return link sends ahead of the events. A READ_DATA frame with its idle
gap is 539 bytes, 8.62 us at 62.5 MB/s, and an EVENT or ACK frame 23 bytes, 0.37 us. The first
SECTOR_LOST waits at most for 8 frames in the slots with an ACK after each and for the 4 events
queued before it, 8 · (8.62 + 0.37) + 4 · (0.37 + 0.37) = 75 us. Each further one waits at most for
one READ_DATA frame that a READ queued in between, its own frame and an ACK, 9.36 us. A stripe with
all its 16·NDATA sectors lost therefore releases its lock at most 75 us + 16·NDATA · 9.36 us after
its last device write, 1.27 ms at NDATA = 8 and 1.42 ms at NDATA = 9, and a stripe with a few lost
sectors well under 0.1 ms.
The scan itself adds two clocks per sector. The argument is made by reading the RTL, and no test
measures the bound. The message model's event path holds the lock until the merge has taken the
stripe's events and drains one-slot link queues through the readers. It shows the deadlock of row 16
and that a reader taking events while its FLUSH waits removes it, but it has no time, so it does not
check this bound.

SDRAM controller
~~~~~~~~~~~~~~~~

The controller drives nine x8 SDR devices as one 72-bit memory of 16M words in 4 banks of 4096 rows of
1024 columns, with burst length 8 and CAS latency 2. It keeps one row open per bank and arbitrates round
robin over the four requester ports and the scrub, one whole request per grant (at most one row). The
next grant is chosen every clock from sd_req_valid and registered, and IDLE grants that choice, so
sd_req_ready rises two clocks after sd_req_valid on an idle controller. A request that waits behind
another is granted in the first IDLE clock, as before. Every port strobe (sd_req_ready, sd_wr_pull,
sd_wr_done, sd_rd_valid, sd_rd_done) is a field of the control state and passes only the state voter and
the output voter, except that sd_wr_pull takes one LUT to decode its port. Commands leave four cycles
after their decision, so write data pulled at the decision meets its WRITE. Reads are decoded in one
stage after the input register, and every requester gets the corrected word with its flags. Words are
never re-encoded, except that the scrub writes back corrected words.

The SDRAM clock leaves on ``clk_sdram``, 243 degrees (7.50 ns) behind ``clk_core``, and every command
and data pin passes a register in its I/O cell. READ_LATENCY is CL + 2 = 4 clocks from a READ on the
controller outputs to its first word in the input I/O register. Taking the core edge that puts the
READ on the pins as 0, the SDRAM takes the READ on its clock edge E at 7.50 ns plus the clock's way out
(global buffer route, ODDRX1F, pad and board, 3.3 to 4.1 ns), and drives word 0 at most tAC = 5.4 ns
after E + 11.11 ns. With the way back (board and pad, 1.3 to 2.2 ns) the word reaches the input
register by 30.3 ns and is held until 36.1 ns or later, and the register takes it on the core edge at
33.33 ns. The margins with the routed delays are given under I/O timing (Budgets).

Both figures follow from the budget rather than from a sweep. The pads and board add 4.4 to 6.2 ns
to the read round trip, so at READ_LATENCY 3 the word would have to arrive within 22.22 ns, which
asks for the SDRAM edge before about 2 ns, while the command window needs it at least 3 ns after
the core edge. One more clock of read latency moves the capture edge 11.11 ns later, and the phase
that balances the command hold against the read hold and setup is about 245 degrees. 243 degrees
is the nearest 9 degree step.

The READ to WRITE spacing of 11 clocks leaves the bus free. The last read word is released tHZ after
the SDRAM edge E + 9 periods, about 120 ns after 0 at the FPGA pins at most, and the WRITE leaves
the FPGA at 122.2 ns plus its tristate and pad delay. READ_LATENCY must be checked again whenever
SDRAM_CLK_PHASE changes, and ``scripts/test_iobudget.sh`` fails when the budget's read latency
differs from ``sdram_pkg``.

The timing parameters are those of a generic 133 MHz, 128 Mbit x8 part and are assumed, not taken
from a chosen device.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Parameter (assumed part)
     - Clocks at 90 MHz
     - Note
   * - CL
     - 2
     -
   * - tRCD, tRP
     - 2, 2
     - 20 ns each
   * - tRAS min, tRC, tRFC
     - 4, 6, 6
     - 44, 66, 66 ns
   * - tRRD, tWR, tMRD
     - 2, 2, 2
     -
   * - Refresh interval
     - 1374
     - tREFI is 64 ms / 4096 = 15.625 us = 1406 clocks. The timer runs 32 clocks early to absorb the
       wait for an open burst and tRP.
   * - Power-up
     - 9001
     - 100 us of NOP with CKE high, precharge all, 8 refreshes, load mode 0x023

eMMC channel
~~~~~~~~~~~~

Each channel initializes its device at 390.6 kHz (CMD0, CMD1 with 0x40FF8080 until the OCR is ready,
CMD2, CMD3 with RCA 1, CMD7, CMD6 0x03B70200 for the 8-bit bus, CMD6 0x03B90100 for high speed) and
then runs 8-bit SDR at 50 MHz. The slow clock is one 50 MHz pulse on ``emmc_clk_en`` every
128 emmc clocks, so the pad only ever carries the emmc clock or nothing. The divider is a power of two
because it is also the low end of the timeout prescaler, which then needs no wrap compare. In slow
mode the channel samples its inputs and steps its outputs in the last cycle of each period, and the
pulse comes at mid-period, so CMD and DAT are stable for about 1.3 us on either side of the edge.
Each step of the sequence that sends a command has the code of that command, so the sequence register
also selects the command frame and its response check. A failed
initialization step, or a device that stays busy through 1 s of CMD1 tries, restarts from the reset pin.

After IDENT_ATTEMPTS (4) failed identifications since the channel's reset the device is given up.
Each failed identification counts as a channel timeout (counter 43). A given-up device is held in
reset with its pad clock stopped, and the channel reports ready and ends every command at once with
status 2, without a bus transfer. The stripe engine counts these as failed attempts, so the device
is declared lost by the usual rule after RETRY_LIMIT retries of a write. Only a reset of the channel
tries the device again, that is an emmc reset or a DEVICE_REPLACE that names it. The given-up state
crosses to the core in the status synchronizer with ready, busy and acknowledge, and leaves the
channel as ch_given_up. Only the rebuild sequencer reads it, at the end of INIT. Each attempt is the
reset pulse, 128 slow clocks of power-up, CMD0 and a CMD1 that waits out its response window, about
0.8 ms, so a device that never answers CMD1 is given up 3.19 ms after the reset (3,195 us in the
channel unit testbench). One that stays busy in CMD1 is given up after about 4 s.

A chunk is CMD23 (16 blocks) and then CMD25 or CMD18. Write data is read from the ring, corrected,
and fed to the eight CRC16 generators. A ring word that cannot be corrected inverts the CRC of its
block, so the device rejects the block, and the chunk ends with status 1 without a retry. Read data
is SECDED-encoded before it enters the ring. After a CRC error or a timeout the channel sends CMD12
and retries the whole chunk up to the retry limit given with the command. The channel reports its
results as event pulses, which ``hr_core`` counts. The ring's core port is raw, and the channel side
decodes and sweeps the ring read-only.

The core-side port takes a command in a clock with ch_cmd_valid, ch_cmd_ready and ch_ready high.
ch_ready is a field of the port's own control state, the synchronized bus ready one clock later, so
the port and the stripe engine decide on the same registers in the same clock, and the stripe engine
withdraws an offer a clock after ch_ready falls. The sector bus reaches every channel across the
device, so it is caught every clock in two input registers, one of them with a reset so that synthesis
keeps both. The sector register and its CRC7 load from different input registers a clock after the
take, and the request to the emmc side rises in the same clock. An upset in either input register
therefore gives a sector that does not match its CRC, and the device rejects the command.

The bus I/O is timed as follows. Every register sits in ``hr_io``.

- The pad clock leaves an ODDRX1F on ``clk_emmc`` with D0 = 0 and D1 = ``emmc_clk_en``, so it rises
  in the middle of the cycle. Command and data outputs pass one fabric register more than the clock
  enable, then the output register of the I/O cell, so every output bit is held about 10 ns on each
  side of the pad clock edge that samples it.
- Inputs are captured on ``clk_emmc_capture`` (PLL A CLKOS3, 50 MHz, 270 degrees) in a fabric register
  next to the pad, then moved to ``clk_emmc``. An ECP5 I/O cell has one clock, and the output registers
  of these pads already use ``clk_emmc``, so the capture register cannot sit in the I/O cell.
- The capture edge falls 25 ns after the pad clock edge that the device answers. With the device's
  13.7 ns output delay and 2.5 ns output hold (high-speed SDR), the capture lies inside the window
  when the round trip through pads and board lies between about 2.5 and 11 ns.
- The channel's SAMPLE_DELAY is 4, the number of ``clk_emmc`` cycles from a clock enable to the input
  that answers its edge.

The routed margins of these paths, with the board delays ASSUMED, are given under Budgets (I/O
timing). The unit testbench models the round trip as a fixed 8 ns.


TMR scheme
----------

Every protected unit follows one pattern.

- The control state of unit X is one packed struct. Module ``X_ctl`` holds one copy. It votes its own
  register with the two other copies (``state_other0``, ``state_other1``) in ``tmr_vote``, computes
  the next state and its outputs from the voted state, and registers the next state in ``state_q``.
  An upset copy is therefore corrected on the next clock.
- Module ``X_tmr`` (or the unit top) instantiates ``copy_a``, ``copy_b`` and ``copy_c``, feeds each
  copy's ``state_q`` to the other two, and votes every output with its own ``tmr_vote`` before it
  leaves the unit.
- ``X_ctl`` carries ``(* keep_hierarchy *)``, and synthesis reads the design with
  ``read_slang --keep-hierarchy``, so no optimization can merge the three copies.
- Synchronizers and reset synchronizers are three ``sync_copy`` or ``reset_sync_copy`` instances
  with one output voter. Each copy resamples its input every cycle, so an upset clears itself.
- Datapath registers (72-bit words, CRC state) are single. SECDED and the CRCs cover them.
- The cache manager copies also register their lock table and directory controls, formed from the
  voted state, so the directory and the lock table see them one clock after the phase that makes
  them. A read pass therefore waits five clocks after its last read before the decision, one for
  this register, one for the read register of the directory RAMs (see ECC and scrub) and one for the
  copies' register of the way flags (see Stripe directory). The copies do not read these bits
  back, and the unit top votes them straight from the three ``state_q`` registers.
- The eMMC port copies keep the last toggles seen and the settle count in their state, but the event
  pulses are decoded once in ``emmc_port_tmr`` behind a vote of these fields from the three
  ``state_q`` registers, because each copy would only pass its pulses to a voter.

The stripe engine control also has derived registers (``derived_t``, 248 bits at NDATA = 8), which
each copy keeps outside ``state_q`` and never votes. They hold the registered lookups, the lost and
live masks, the registered channel inputs and retry limit, the device wants and the valid and host
bits of the ring pipeline. Each is loaded on every clock from the voted state, the inputs and other
derived registers, and none depends on its own old value except as a shift. An upset in one of them
is therefore gone after at most as many clocks as the longest chain of derived registers, which is
four (``retry_limit``, ``retry_left``, ``out_of_retries`` and ``member_lost``). Meanwhile it can
only mislead its own copy, which is outvoted, and the unit votes the copies' outputs. We took these
registers out of the vote to cut the vote wires that cross the middle control strip, where the
routing of the whole design is most congested. The voted state is 405 bits at NDATA = 8. The stripe
engine unit testbench inverts every derived register of one copy every 11 clocks, the copies in
turn, through a full and a partial stripe, and both stripes must reach flash exactly with no retry.

The following flip-flops are intentionally outside the pattern: the pending counts of the statistics
counters and the registered source flags in front of them (their totals sit two to a word in the
register RAM, and each word takes its two counts every NCOUNTERS cycles), the data shift register of
the flash updater (PROGRAM and read data, which the update procedure checks, while command bits come
from voted state and address bits from a held register), the link error toggles and the edge
registers that count them, the parity-checked ACK bundle registers of the links, the rx clock-alive
divider (an upset only shifts the toggle phase), the event queue words (SECDED-coded in LUT RAM), the
SDRAM scrub buffer (its words keep their check bits, so an upset there is written back as a
correctable error), the tx90 retiming register of
the forwarded return clock, and the stripe engine's ring steering fields past ring0 and its one-hot
word select (parity-checked).

The lock table's held entry, the cache manager's address records and keep bitmap (sectors that a
flush left dirty, or lost), the directory's set buffer, its prepared write word, its delayed read
enable and its error flags, the stripe engine's lost-sector report and the register block's captured
request are held registers: three registers voted where they are used. Every field is loaded again for
each request, job, flush or directory pass that uses it, and each register keeps its own value
between loads, so an upset in one register lasts no longer than that. The stripe engine holds its
stripe numbers, slot, command sector, report and ports the same way, but each register is loaded from
the voted value every clock, so an upset there lasts one clock, and so are the reset controller's
flags and pulses, the channel reinit, the register block's counter select and the delayed write and
bypass select of ``ecc_ram_sdp``. The register block's settings (CONTROL, AGE_LIMIT, RETRY_LIMIT,
DEVICE_REPLACE, REBUILD_END, CFG_ADDR and the flash operation) take their voted value back on every
clock that does not write them too, because a setting can stay unwritten for the whole mission and
must not keep an upset until a second one arrives. Their reset values are those of the register map.
The address of a flash operation is held from its start in the same way as the captured request.

Every held register is an instance of ``held_reg``:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Port
     - Use
   * - ``load``
     - One enable per bit. A bit whose enable is low keeps its own value in each register.
   * - ``d``
     - The next value, formed by the user from the voted value and the voted controls.
   * - ``q``
     - The vote of the three registers, the only reader of them.
   * - ``rst_n``
     - Asynchronous reset of the domain. ``RESET_VALUE`` is the same in all three registers.

The three registers are the instances ``reg_a``, ``reg_b`` and ``reg_c`` of ``held_copy``, one
flip-flop per bit that takes ``d`` on its data input and ``load`` on its clock enable, so no LUT sits
in front of any of them. They have one input and one reset, so they are the same logic, and only their
module boundaries keep them apart: ``held_copy`` carries ``(* keep_hierarchy *)``, and ``opt_merge``
works inside one module. The vote in ``held_reg`` is flattened into the user, where it can share a LUT
with the logic that reads it. ``held_copy`` takes an active-high reset, made once in ``held_reg``,
because a copy with ``rst_n`` gets an inverter LUT of its own from ``synth_ecp5``.

Different reset values do not serve to keep the three registers apart. A complemented register costs
one more LUT level in front of it (81 of the 89 registers over the depth limit on ``b9dd22d``), a
synchronous clear brings the core and read-port resets to about 1,400 flip-flops as a data input,
and synthesis merges an offset copy bit by bit with another register wherever their reset values
match (``runs/held-registers.md``).

On a test design of two 8-bit held registers (one loaded, one turned from its voted bits),
``synth_ecp5 -nowidelut`` keeps all 48 flip-flops in six ``held_copy`` modules with no cell other
than ``TRELLIS_FF`` in them, and the logic-depth check sees each register at the depth of its ``d``
logic. A bit that is constant in the user is still three flip-flops, because a copy's input is a
module port (``runs/held-registers.md`` compares the two forms on the whole design).

The datapath registers whose upset would reach flash with good check bits are protected as follows.
Parity checked before use was not chosen for any of them, because the ring and SDRAM ports are used in
the clock the register is loaded, and folding the address into the check bits would change the code of
every SDRAM and ring word.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Register
     - Protection
     - Reason
   * - Stripe engine SDRAM request address and burst count
     - Held register, loaded every clock
     - A wrong row or length reads other words with good check bits, which both engines would agree on.
       The SDRAM controller takes the request in its ACCEPT clock, so a check after the take would come
       too late to stop the read.
   * - Stripe engine ring write enable and address
     - Held register, loaded every clock
     - A lost or misplaced ring write leaves an old or foreign word with good check bits in the ring
       half that goes to flash. The word itself is covered by its check bits and stays single.
   * - Stripe engine ring read enable and address
     - Held register, loaded every clock
     - A wrong old P, Q or data word of a read-modify-write enters both engines alike and makes P and Q
       wrong on flash.
   * - Lost-sector report sent to the cache manager
     - Held register, loaded at each capture and step from the voted bits
     - A flipped bit clears the dirty bit of a sector that never reached flash, or raises a wrong
       SECTOR_LOST. The register holds its bits for the whole report, so a check at the end would come
       after the events.
   * - Register block captured request
     - Held register, loaded at each take
     - A flipped address or write bit writes another register (an AGE_LIMIT write can clear CONTROL) or
       turns a read into a write, and the host sees an acknowledged write. The address is decoded
       before the capture, so the voter adds no level in front of the control copies.

Each site has a unit check that flips one register for a clock where the upset matters
(``tb/unit/parity/stripe_engine_tb.sv``, upset cases 1 to 6, and ``captured_request_upset`` in
``tb/unit/regs/regs_tb.sv``). With ``OLD_SITES`` defined the checks name the single registers that
these sites had before they were voted. The six stripe engine cases fail on that earlier RTL, and the
register case fails with its voter removed (``runs/upset-sites.md``).

Regions
~~~~~~~

Each unit gets a box on the 126 × 95 tile grid, split into three strips side by side or three bands
stacked (``flow/floorplan.py``). The nextpnr pre-place script ``flow/regions.py`` constrains every
cell whose innermost copy instance is ``copy_a``, ``copy_b`` or ``copy_c`` (``u_lost_keep_a`` to ``_c``
for the lost-device record) to its unit's region of that letter, and stops the run when a region is
more than 85% full. Every triplicated copy has a unit in the floorplan, the event merge, the reset
controller and the lost-device record included, and the placement check fails on a copy cell of no
unit. Voters, datapath and the three registers of a held register are not constrained. Boxes follow
the pins where the device allows it: SDRAM under the top edge, the links at the left and right edges
beside their pairs, the cache manager and the stripe engine in the middle, and six eMMC channels in the
lower corners beside their pins.

Held registers stay out of the regions because nextpnr packs the LUT that forms ``d`` with one of
the three flip-flops, always the same letter, and feeds the other two through their ``M`` inputs.
With each register in its letter's region, those LUTs filled the cache manager's region C to 95% on
the netlist of ``d92ab6e``, over the 85% limit of the pre-place fill check (``runs/pnr-whole.md``,
runs 26 to 32). Two registers of one held register can therefore share a slice, which is listed in
the README's known issues.

The copies of one unit are separated by exactly one tile column (strips) or one logic row (bands),
the ``GAP`` of the floorplan. One tile keeps two copies out of the same slice, routing switch box and
carry chain, so a single upset of a configuration or logic cell cannot reach two copies, and every
further tile only lengthens the routes from each copy to the voters of the other two.
``scripts/check_placement.py`` enforces the rule both ways: it fails when two placed copies of a unit
come closer than ``GAP`` tiles, and when the floorplan draws two neighbouring copy regions more than
``GAP`` tiles apart.

The lower half of the device holds the stripe engine and would hold all ten channels, about 84% of its
logic sites against 77% above, and it did not route. Channels 0 and 5 therefore sit in the middle band
under the cache manager, channels 1 and 6 in the top corners, and the register block in a box beside
the SDRAM box. Bands are used where a box is wide, because the outer copies exchange their votes
across the middle copy: in strips that traffic crosses a cut as high as the box, in bands a cut as wide
as the box. The SDRAM box and the boxes of the lower six eMMC channels are therefore bands, because
in strips they were the most congested areas of the device (``runs/pnr-whole.md``, runs 6 and 9).

.. list-table::
   :header-rows: 1
   :widths: 14 26 10 16 16 16

   * - Unit
     - Box (x0, y0, x1, y1)
     - Split
     - Copy a
     - Copy b
     - Copy c
   * - regs
     - 79, 2, 98, 21
     - strips
     - X79-84
     - X86-91
     - X93-98
   * - sdram
     - 33, 2, 78, 21
     - bands
     - Y2-6
     - Y8-13
     - Y15-19
   * - link_a
     - 2, 17, 21, 47
     - strips
     - X2-7
     - X9-14
     - X16-21
   * - link_b
     - 105, 17, 124, 47
     - strips
     - X105-110
     - X112-117
     - X119-124
   * - cache
     - 22, 23, 104, 40
     - bands
     - Y23-27
     - Y29-33
     - Y36-40
   * - stripe
     - 38, 55, 86, 93
     - strips
     - X38-52
     - X54-68
     - X70-84
   * - emmc0, emmc5
     - 37, 41, 62, 54 and 63, 41, 87, 54
     - strips
     - first 8 or 7 columns
     - middle
     - last
   * - emmc1, emmc6
     - 2, 2, 30, 15 and 99, 2, 124, 16
     - strips
     - first 9 or 8 columns
     - middle
     - last
   * - emmc2 to 4, emmc7 to 9
     - 2 to 36 or 88 to 124, rows 48-62, 63-77, 78-93
     - bands
     - first 4 logic rows
     - middle 4
     - last 4
   * - events
     - 97, 41, 104, 47
     - strips
     - X97-98
     - X100-101
     - X103-104
   * - reset
     - 22, 41, 36, 47
     - strips
     - X22-25
     - X27-30
     - X32-35
   * - lost
     - 88, 41, 95, 47
     - strips
     - X88-89
     - X91-92
     - X94-95

The stripe engine's strips are 15 columns wide and the cache manager's bands 5 logic rows deep,
because the static placer's strict legalisation did not end on most seeds with a copy region over
about 80% full (``runs/pnr-whole.md``, runs 17, 20 and 21). On the netlist of ``3a8d1a7`` the
fullest regions are the cache manager's bands and channel 5's strips at 72 to 75% (run 37). The link
boxes are 20 columns wide, because the strip at the pads also takes the link's datapath of the rx
and tx clocks, and a narrower strip left a core-clock flip-flop no legal site (run 23). The event
merge, the reset controller and the lost-device record (``u_events``, ``u_reset``, ``u_lost_keep_a``
to ``_c``) are small and take the free columns between the cache manager's box and the channels
below it.

The staging rings of each channel are held to one EBR row (22, 46, 70 or 82, the only EBR rows of
the device) in or next to the channel's box, in the channel's own columns. Channels 0 and 5 use row
46 inside their boxes, channels 1 and 6 row 22 below theirs, channels 2, 3, 7 and 8 row 70 and
channels 4 and 9 row 82. The unit is found from the ``hr_core`` instance name (``u_link_a``,
``u_sdram``, ``u_emmc[n]`` and so on), so the instance names in ``hr_core`` are part of the flow.

No unit's datapath is held to an area, because every area tried either stalled the static placer's
strict legalisation or lengthened the routes and lowered clk_core (``runs/pnr-whole.md``, runs 13,
15 and 18 to 20a). An area in ``DATAPATH_BOXES`` of ``flow/floorplan.py`` must be one rectangle,
because the annealer gives no legal move to a cell pushed into a hole of any other shape (run 18a).

The return RAMs of each link sit on EBR row 46 in the link's own columns. Each eMMC input capture
register is fixed to a flip-flop site in the logic tile nearest its pad, in column 2 or 124 on the
pad's row, which is two tiles from the pad. The registers of one pad row share their clock and have
no enable or reset, so up to four of them take slices A and B of that tile. The sites are given
outright, because the static placer's final legalisation did not end with 30 one-tile regions
(run 12).

A LUT that feeds the flip-flop beside it is packed with that flip-flop into one placement cluster,
so a LUT outside the copies that feeds a copy's register (usually a voter) is given that copy's
region as well. A carry chain is placed as one cluster too, the first cell that nextpnr's packer
adds to start the carry included, so every cell of a chain takes the region of its constrained
cells. Without that rule the packer's first cell of a chain has no region, and the chain cannot be
legalised (runs 29 and 30). The static placer's last annealing pass can still leave copy and
datapath cells a few tiles outside their regions, and the pre-route script ``flow/legalise.py``
moves each of them to the nearest legal site in its region before routing, a LUT and the flip-flop
it feeds together.

Checks
~~~~~~

- ``scripts/check_tmr.py`` reads the synthesized JSON with hierarchy kept. A TMR copy is any module
  with ports ``state_q``, ``state_other0`` and ``state_other1``. It evaluates the copy's LUT netlist
  on 64 random vectors to show that flipping any one copy of any state bit changes no next value of
  any flip-flop in the copy and no output. In the parent, every copy must be one of exactly three
  instances of one module, each fed by the other two. Any cell it cannot evaluate is a failure.
- A flip-flop of a copy that does not drive ``state_q`` is taken as a derived register, a registered
  lookup or input register that is loaded every clock from the voted state and the inputs. An upset
  there misleads only its own copy, for one clock per derived flip-flop on its longest chain, and
  is outvoted in the state and at the outputs.
  The check accepts derived flip-flops only when all of the following hold, and reports each
  violation with its own message:

  - No derived flip-flop reaches its own D, CE or LSR input through the copy's LUTs, either directly
    or through other derived flip-flops.
  - Flipping a state copy changes none of their next values (part of the random evaluation above).
  - Each has the asynchronous reset of the copy's state flip-flops.
  - In the parent, every output bit of the three copies is read only by LUT4 cells that also read the
    same bit of the two sibling copies and whose function depends on the three only through their
    majority. The check evaluates the LUT's INIT and does not rely on names.

  It prints the voted and derived bits per copy module and the longest chain of derived
  flip-flops, which is the number of clocks for which an upset there can leave wrong derived values
  in its copy. ``--sites`` lists each copy's derived register for the upset campaign by its source
  name (such as ``PATH.derived``) and the bits that are flip-flops. Synthesis often leaves the
  register's name on stale nets, so a flip-flop is also named by its D input where that is one bit
  of the next value (``derived_next`` for ``derived``). Any flip-flop left unnamed after that is only
  counted.
- The same script checks every held register, found as the three ``held_copy`` instances ``reg_a``,
  ``reg_b`` and ``reg_c`` of one ``held_reg``. The three must share one clock, reset, ``load`` and
  ``d`` net, the reset must not be a constant, and in each copy every bit must be one ``TRELLIS_FF``
  that takes ``d`` and ``load`` directly, with an asynchronous reset and the same reset value in all
  three. With the three holding one value, a flip of any one of them must change no next state, no
  module output and no input of another cell of the module. A ``held_copy`` flattened into its parent
  and a triplet written by hand (``X_true``, ``X_inverted`` and ``X_reset``, or the older ``X_plain``
  namings) fail. A missing member of the known list (keep bitmap, address records, lock table and set
  buffer entries, prepared directory word and error flags, lost-sector report, engine store and
  ports, captured request, counter select) fails the check. ``--list-held`` prints the three
  registers of each, and ``--sites`` lists them for the upset campaign as ``PATH.reg_a.value`` and so
  on.
- ``scripts/test_check_tmr.sh`` runs the check on a good triplicated counter and two planted faults,
  on a good counter with derived registers and five planted faults (a derived register that holds its
  own value, one read by an output that the parent does not vote, one loaded from the unvoted own
  state copy, derived registers without a reset, and two that load each other), and on good held
  registers and seven planted faults: a register left out of a vote term, one read
  past the vote, three registers without their own modules (which synthesis merges), one without a
  reset, one fed the complement and read inverted, one with another reset value, and a triplet
  written by hand. Every fault must fail, each with its own reason.
- ``scripts/check_placement.py`` reads the routed JSON, or the list of placed cells that
  ``flow/paths.py`` writes before routing, and reports, per unit and copy, the cell count and
  bounding box. It fails on a cell outside its region, on a copy cell of no unit, on two copies of a unit placed closer than
  ``GAP`` tiles, on copy regions drawn further apart than ``GAP``, on a unit with fewer than three
  copies placed, and on a netlist with no copy cells. ``scripts/test_check_placement.sh`` runs it on
  copies filling their regions to the corners, which must pass with the committed floorplan and fail
  with the regions drawn without the gap, with twice the gap and with a copy cell of no unit added.
- ``flow/regions.py`` stops the run before placement when a copy region is more than 85% full.
- ``scripts/depth.sh`` flattens the synthesized netlist and ``scripts/logic_depth.py`` counts the LUT
  levels in front of every clk_core register (a carry step counts 0.1 to 0.3 of a level), grouped by
  the units and copies that the worst path crosses. It fails when any register is behind more than 8
  levels. The limit comes from the routed paths of ``runs/pnr-whole.md``, run 14a: a LUT level costs
  0.18 ns in the cell and 0.66 ns of route inside a copy region (90th percentile), and the route from
  one copy's region into another's, which every voted path has, costs up to 2.80 ns. A path of n
  levels that starts with such a vote takes at most 0.40 + 2.80 + 0.18 + 0.84 (n - 1) + 0.66 ns, which
  is within the 11.11 ns period for n up to 9, so 8 levels leave one level for a unit boundary. On that
  route the slowest 8-level register ended at 10.81 ns. ``scripts/test_logic_depth.sh`` runs it
  on a chain of 3 levels, which must pass, and of 12, which must fail.
- ``flow/endpoints.py`` reads each routed netlist of ``scripts/pnr_seeds.sh`` again and writes the
  worst routed path into every clk_core register, with its LUT levels, route, the crossings from one
  copy region into another copy's region of the same unit, unit boundaries, long and high-fanout
  nets and cells 6 or more tiles outside their unit's box, and the route per LUT level and per vote
  over the worst 300 paths. Its worst path agrees with nextpnr's own figure (``runs/pnr-whole.md``,
  run 14a). A seed without the report fails the summary.
- ``flow/crossings.py`` runs after routing. It traces every clocked input back through LUTs to its
  clocked sources and reports, per pair of clocks and kind of crossing, the number of paths and the
  worst routed delay plus 1 ns per LUT level, against the bound of that kind (Crossing bounds).
  ``scripts/pnr_seeds.sh`` fails a seed whose report has a crossing over its bound or no report.
  ``scripts/test_crossings.sh`` routes a bundle held across to a 250 MHz clock through 3 LUT levels,
  which must pass as a held bundle and fail under the one-period rule, through 8 levels, which must
  fail, and with a table that names a bundle the design lacks, which must fail.
- ``scripts/hold_check.py`` reads the SDF that nextpnr writes after routing and computes the hold
  slack of every register input against every register of the same clock that reaches it, at the
  min and at the max column of the SDF: launch clock arrival, clock to output and the earliest data
  path, less the latest capture clock arrival and the hold time. nextpnr-ecp5 0.11.1 applies clock
  skew to hold with the wrong sign and prints its hold section only when it finds a violation
  (``runs/hold-check.md``), so its report is not used. ``scripts/pnr_summary.py`` lists every clock's
  worst hold slack per seed and fails on a violation or a missing report. ``scripts/test_hold.sh``
  routes two registers with the capture clock six LUTs late, which must fail, with the launch clock
  late and with no delay, which must pass. The primary clock network has no delay in the timing
  database, so the check sees no clock tree skew within a global clock.
- ``flow/capture.py`` is the post-route script of ``scripts/pnr_seeds.sh``. It runs the crossing
  report first, then reports per eMMC channel the tile distance from each input capture register to
  its pad and the routed delay between them, which nextpnr does not time. A seed fails when a capture
  register lies more than 2 tiles (``CAPTURE_TILES``) from its pad, or when the report is missing.
  ``scripts/test_capture.sh`` runs it on a small design with its registers held beside their pads,
  which must pass, and 30 columns away, which must fail.
- ``flow/iobudget.py`` computes the setup and hold margin of every SDRAM, eMMC and link pin of a
  routed netlist against ``flow/io_budget.csv`` (I/O timing, under Budgets). ``scripts/pnr_seeds.sh``
  runs it on each seed's routed JSON and fails a seed whose report has a failing pin, a section
  without its figures, a located pin with no path, or no report. ``scripts/test_iobudget.sh`` routes
  ``hr_top`` around a core of plain registers in seconds and runs it with figures under which every
  pin passes, which must pass, and with tODLY raised to 30 ns, with the host's receive figures
  removed, with the two-tile rule applied and with a located pin that the design lacks, each of
  which must fail in the planted section.


ECC and scrub
-------------

Every EBR is used through ``ecc_ram_sdp`` or ``ecc_ram_tdp``. Both register the raw word and its
syndrome behind the EBR and correct after that register, because the EBR output delay and the whole
decode do not fit one core cycle. Read data is therefore valid two cycles after the read enable.

``ecc_ram_sdp`` has a parameter READ_REGISTER (default off). With it, the raw word passes one more
register before the syndrome, so the EBR output delay and the syndrome fall in separate cycles and
read data is valid three cycles after the read enable. The scrub sequencer still looks at the
decode three clocks after it leaves its waiting phase, so the wrapper feeds it the read of the clock
before. In every waiting clock in which the owner leaves the port idle the wrapper reads the scrub
address, and the sequencer sees the port free only in a clock that follows such a read, with the
address unchanged because it moves only outside the waiting phase. The parity engines' accumulators
and the three lock table RAMs use it. The engine unit test plants a single error in a P word and a
double error in a Q word while short passes keep the port busy, and checks that every report comes
while the scrub address names the planted word. It fails with the port-busy input taken straight
from the read enable. In the lock table the bypass of a write in flight sits between the EBR and the
syndrome as well, and out of context at 120 MHz 20 to 24 endpoints a seed failed on that path until
the register was added (``runs/ooc-cache.md``, runs 7 to 9). With the register every entry reaches
its compare and write-back a clock later, and a lookup takes 69 cycles.

``ecc_ram_tdp`` has the same parameter, for both ports, and the stripe directory's tag and bitmap
RAMs use it. The bitmap RAM is deeper than one EBR, so its word is selected in a LUT behind the EBR
outputs, and out of context at 120 MHz the EBR clock-to-out, that LUT and the syndrome took 9.97 ns
against 8.33 ns (seed 1 on b9dd22d, ``runs/ooc-cache.md``). The port carries a write-back scrub, so
the wrapper cannot feed the sequencer the read of the clock before, as ``ecc_ram_sdp`` does, because
an owner write in the clock after a scrub read must still make the correction stale. The sequencer
instead takes one more phase (READ_LATE) between READ1 and READ2, in which it adds an owner write of
READ1 to its stale flag. The cache unit testbench ``ecc_ram_tdp_tb`` checks the read latency with
and without the register, a corrected word written back, and an owner write one to six clocks after
the scrub read, which must survive. It fails with READ_LATE not adding the hit to the stale flag,
with READ_LATE skipped, and with the write-back request raised while the correction is stale.

Both ports of ``ecc_ram_sdp`` must run on one clock. Its write lands one clock late, and a read of the
word in flight takes the delayed write data, so a read returns the word as it was before a write in
the same clock. The EBR itself leaves such a read undefined, and the emulation that Yosys builds for
it put the lock table's read address nine LUT levels in front of a register.

A user whose reads never meet its own write in flight sets OWNER_BYPASS to 0, which removes the
72-bit bypass multiplexer and its data register. A scrub read can still meet the write in flight.
Its word is left as the EBR gives it and its error flags are dropped on the way to the sequencer, so
that word counts as clean in that sweep and is checked again in the next one. The parity engines'
accumulators use it.

Each wrapper has a triplicated scrub sequencer on its owner port. It reads the next word on every
idle port cycle and looks at the decode two cycles later (three with the read register). Write-back
of a corrected word is allowed only where every write comes from the scrub's own port, and it is skipped when the owner wrote the
same address in between. The owner's write to the scrub word is registered in the sequencer state
before any choice reads it. A write-back waits for a clock that the owner leaves free, so a write
seen one clock late is still caught. The read request is raised in every waiting clock and the
write-back request in every clock of a pending write-back, and every wrapper gives the owner
priority on the port, so the owner's enable does not pass through the sequencer into the port
enable. In dual-clock FIFOs and rings the other port can write the word between scrub read and
write-back, so there the sweep only counts, and every reader corrects the words it
takes.

The sequencer forms its double-error flag after its input register, from the single flag and the
double flag, which it masks. The ECC wrappers give it any nonzero syndrome as the double flag,
because the double flag of the decode sits one level behind the single flag. The end of a sweep (scrub_pass) is a field of the sequencer state and leaves one
clock after the last word, so the owner's address compare ends at the sequencer's own register.

A sweep takes 4 cycles per word on an idle port, one more per written-back word. The sweep runs
continuously.

The RX FIFO and the return FIFO use ``link_ram_sdp`` instead. Its EBR reads on every clock, at the
owner's address when r_en is high and at the scrub address otherwise, so its sequencer
(``link_scrub``) makes one scrub read in every clock that the owner leaves free and moves the address
on at once. A pipe of 2 + OUTREG + 1 bits records which reads were scrub reads, and the registered
decode flags are counted when the oldest bit is set. The sweep is read-only, so nothing has to wait
for a write-back, and a word with a persistent error is counted once per sweep. That costs EBR read power, but a paced sweep needs an interval counter in each of the
75 sequencer copies, about 2,000 LUT4 in all.

.. list-table::
   :header-rows: 1
   :widths: 26 16 14 14 30

   * - RAM
     - Words
     - Scrub clock
     - Mode
     - Sweep time
   * - RX FIFO, 2
     - 1024
     - core 90 MHz
     - read-only
     - 1024 / 90 MHz = 11.4 us
   * - Return FIFO, 2
     - 512
     - tx 125 MHz
     - read-only
     - 512 / 125 MHz = 4.1 us
   * - Staging ring, NDEV
     - 2048
     - emmc 50 MHz
     - read-only
     - 2048 · 4 / 50 MHz = 164 us
   * - Directory tag RAM
     - 1024
     - core
     - write-back
     - 46 us
   * - Directory bitmap RAM
     - 4096
     - core
     - write-back
     - 4096 · 4 / 90 MHz = 182 us
   * - Parity accumulators, 4
     - 1024
     - core
     - write-back
     - 46 us
   * - Lock table copies, 3
     - 64
     - core
     - read-only
     - 3 us
   * - Error log and counters
     - 1024
     - core
     - read-only
     - 1024 · 5 / 90 MHz = 57 us (read port busy every other cycle)

The longest sweep is well under 1 ms at an idle port, more than 500 times inside the 100 ms
requirement, so even a port busy nine cycles in ten keeps the sweep far inside it. A sweep needs one idle owner
cycle per word, which every port leaves at the rates of this design (the busiest, the RX FIFO read
port, is busy 66 of every 576 cycles at full rate). The directory, engine and ring wrappers report
each completed sweep. The link FIFOs and the error log do not, and their sweep time rests on the
arithmetic above. The header LUT RAM of the return link and the event queue words are rewritten for
every frame or event and are decoded on read, not swept. The counter words of the register RAM (35 at
NDATA = 8, 36 at NDATA = 9) are also read, corrected and rewritten by the counter sequencer every
NCOUNTERS cycles.

The SDRAM scrub reads one 8-word burst every 256 core clocks, checks it, and writes the burst back
with its words corrected when any word had a single error. Read, check and write-back are one grant,
so no host write can fall between them. An uncorrectable word is counted and left as it is. The
sweep starts at burst 0 (slot row 0, column 0) after a board or core reset, and the
scrub address advances through the columns of a row, then banks, then rows. It may owe up to 15
bursts, and once it owes 4 it wins the next grant outright, so the sweep rate holds under any load.
While CONTROL scrub_enable is 0 the scrub holds its interval timer, its debt and its burst address and
makes no request, so the sweep resumes where it stopped. The on-chip sweeps do not look at the enable.

- One pass: 2^21 bursts · 256 clocks = 536,870,912 clocks = 5.97 s at 90 MHz, inside the 10 s
  requirement.
- Scrub read traffic: 64 B per 256 clocks = 22.5 MB/s, more than the 128 MiB / 10 s = 13.4 MB/s
  that the 10 s requirement alone would need.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 36 40

   * - Clock
     - MHz
     - Source and setting
     - Users
   * - clk_osc
     - 25
     - board oscillator on AD1 (LLC_GPLL0T_IN)
     - PLL A and PLL B reference
   * - clk_core
     - 90
     - PLL A CLKOP. CLKI_DIV 5, CLKFB_DIV 18, CLKOP_DIV 5, VCO 25 / 5 · 18 · 5 = 450 MHz
     - all core logic, SDRAM command and data I/O registers
   * - clk_emmc
     - 50
     - PLL A CLKOS, CLKOS_DIV 9, zero phase
     - eMMC bus side of every channel and its pad registers
   * - clk_sdram
     - 90
     - PLL A CLKOS2, CLKOS2_DIV 5, CPHASE 7, FPHASE 3, which is 243 degrees after clk_core
       (SDRAM_CLK_PHASE, 9 degree steps)
     - the two ``sdram_clk`` pads through ODDRX1F
   * - clk_emmc_capture
     - 50
     - PLL A CLKOS3, CLKOS3_DIV 9, CPHASE 14, FPHASE 6, which is 270 degrees after clk_emmc
       (EMMC_CAPTURE_PHASE, 5 degree steps)
     - eMMC input capture registers
   * - clk_tx
     - 125
     - PLL B CLKOP. CLKI_DIV 1, CLKFB_DIV 5, CLKOP_DIV 5, VCO 625 MHz
     - return links
   * - clk_tx90
     - 125
     - PLL B CLKOS, CPHASE 5, FPHASE 2, 90 degrees after clk_tx
     - forwarded return clocks
   * - clk_rx_a, clk_rx_b
     - 125
     - forwarded by the host on PCLKT7_0 and PCLKT2_0
     - receivers and RX FIFO write ports

PLL A is pinned to the lower-left PLL, which the oscillator pin reaches without fabric routing. Both
PLLs are held in reset by the board reset pin. The pin plan, the PLL site choice and the phase
arithmetic are given in the document "Pinout and bank plan".

Clock crossings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - From, to
     - Method
   * - RX FIFO data
     - rx, core
     - dual-clock EBR. Word addresses are derived locally on each side from the slot number
   * - RX committed count
     - rx, core
     - 4-bit Gray count stepping once per frame, three-copy two-flop synchronizer
   * - RX read count
     - core, rx
     - 4-bit Gray count, synchronizer
   * - rx clock alive, rx_locked, rx error toggles
     - rx, core
     - toggle or level, synchronizer
   * - Return FIFO data and headers
     - core, tx
     - dual-clock EBR and LUT RAM, written before the committed count steps
   * - Return committed and read counts
     - core, tx and back
     - 4-bit Gray counts, synchronizers
   * - ACK bundle
     - core, tx
     - 20-bit bundle with parity held stable, toggle request and toggle acknowledge
   * - Return error toggles
     - tx, core
     - toggle, synchronizer
   * - Chunk command descriptor
     - core, emmc
     - 38-bit descriptor held stable while the request level is high or the bus is busy. The emmc
       side takes a request only while the port's busy bit is high, and a core reset clears that bit
   * - Channel request
     - core, emmc
     - level, synchronizer
   * - Chunk sector and its CRC7
     - core, emmc
     - 39-bit register loaded with the descriptor and held for the whole command
   * - Channel ready, busy, acknowledge, given up
     - emmc, core
     - levels, synchronizer. The report is held stable while acknowledge is high, and reads status 3
       while ready is low
   * - eMMC CMD and DAT inputs
     - emmc_capture, emmc
     - capture register on clk_emmc_capture, retimed on clk_emmc a quarter cycle later, every cycle
   * - Staging ring
     - core, emmc
     - dual-clock EBR, ring half chosen by the descriptor
   * - tx_clk_en
     - tx, tx90
     - single retiming register, changes only when a return link starts or stops
   * - Resets
     - any, each domain
     - asynchronous assert, synchronous release through a three-copy synchronizer

Crossing bounds
~~~~~~~~~~~~~~~

nextpnr does not time paths between unrelated clocks, so ``flow/crossings.py`` bounds them after routing.
Its delay is the routed wire delay from the source register's output to the destination pin plus 1 ns
per LUT level, without clock to output or setup. Each crossing path falls into one of four kinds.

- A synchronized crossing (a Gray count, a toggle or a level into a synchronizer's first stage) must
  settle within one period of the faster clock, so that a count moves by at most one step between
  two samples. tx_clk_en into clk_tx90 is held to the same bound, because the retiming register
  resamples a level that changes only when a return link starts or stops, and a late sample is taken
  one period later.
- A held bundle is data held stable while its enable crosses through a synchronizer. Its bound is
  derived below.
- The eMMC inputs move from clk_emmc_capture to clk_emmc every cycle, so they get only the phase lag
  between the two clocks, less the same 1 ns as a held bundle. Both are PLL A outputs with divider
  9, and the capture clock lags clk_emmc by 270 degrees, so the next clk_emmc edge follows a capture
  edge by 90 degrees, 5 ns. The report reads the phases from the PLL's CPHASE and FPHASE parameters
  in the routed netlist, and the bound is 4 ns.
- A reset from another domain into a flip-flop's set or reset pin (a domain reset pulse from
  clk_core into the emmc and tx reset synchronizers, a rebuild's channel reset) gets one period of
  the faster clock, so that the three copies of a reset synchronizer see the release at most one
  destination edge apart.

For a held bundle, let the source edge at t0 load the data and toggle the enable, and let the enable
reach the first synchronizer stage after e. That stage can take the new level at the first
destination edge t1 after t0 + e - w, where w is its hold window. With N stages, the register that
takes the data is enabled by the last one and samples at t1 + N Td at the earliest. The data is
launched with the enable and must be set up by then::

  tco + d + tsu <= e - w + N Td - skew

The enable's own delay e only adds time, so the bound takes it as zero. The timing database gives the
primary clock network no delay, so the skew is zero in the model as well. With tco = 0.40 ns, tsu at
most 0.29 ns and w = 0.23 ns in the speed-8 database, the bound on the reported delay is::

  d <= N Td - 1 ns

Each bundle also relies on its handshake: the data changes no later than the enable, and not again
until the destination has acknowledged it. ``flow/held_bundles.csv`` lists the bundles by their source
and destination registers, with the first synchronizer stage of the enable, and the report fails on a
listed bundle that it cannot find or whose enable stage is missing or on another clock. A path from a
held register into any register not listed as its destination is a synchronized crossing and gets
the one-period bound.

.. list-table::
   :header-rows: 1
   :widths: 18 12 30 26 14

   * - Bundle
     - From, to
     - Held registers, taken by
     - Enable, stages
     - Bound, ns
   * - ACK bundle
     - core, tx
     - ``link_cmd`` bundle, taken into ``link_tx``
     - bundle_req through ``sync_req``, 2
     - 2 x 8 - 1 = 15
   * - Chunk command descriptor
     - core, emmc
     - port control state with its busy bit, taken by the bus sequencer copies
     - request level through ``sync_req``, 2
     - 2 x 20 - 1 = 39
   * - Chunk sector
     - core, emmc
     - sector and CRC7, taken by the bus datapath
     - request level through ``sync_req``, 2
     - 39
   * - Channel report
     - emmc, core
     - bus sequencer state, taken by the port control copies
     - acknowledge through ``sync_status``, 2
     - 2 x 11.11 - 1 = 21.2

The descriptor and the report are loaded on the same edge as the request and the acknowledge, and
the sector with the descriptor. On the four routed seeds of run 37 (netlist of ``3a8d1a7``) every
crossing is within its bound except the core reset into clk_tx, which reaches 8.50 to 9.03 ns against
8.00 ns (``runs/pnr-whole.md``, run 37).

Resets
------

Each domain has an active-low reset, asserted asynchronously and released synchronously on its own
clock by a triplicated reset synchronizer (``reset_ctl``). The sources are:

- core: board reset and PLL A lock, or a DOMAIN_RESET request,
- emmc: board reset and PLL A lock, or a DOMAIN_RESET request,
- tx: board reset and PLL B lock, or a DOMAIN_RESET request,
- rx_a, rx_b: board reset or the clock monitor's hold. A DOMAIN_RESET request for an rx domain is
  taken by the link's clock monitor as a clock loss and runs the same sequence.

DOMAIN_RESET bits 0 to 2 (core, emmc, tx) go to ``reset_ctl``, which holds the domain in reset for
127 core clocks (1.4 us). The emmc and tx pulses and each channel's rebuild reset are registered once
more after their vote, in held registers, so that the last register can be placed between the pulse
generator and the synchronizer it resets; each of these resets starts and ends one core clock later.
The register block has a reset synchronizer of its own beside the core one, released in the same
clock. The flag that marks a requested core reset is registered twice, once for the event merge and
once for the SDRAM controller. Bits 3 and 4 (rx_a, rx_b) go to the clock monitors. The pulse generator is
reset by the board reset only, so a core pulse outlives the reset it causes, and it remembers that
the core reset was requested until the CORE_RESET event has been accepted.

The lost-device record is the other state on the board reset only. It keeps the value of DEVICE_LOST
(the stripe engine's lost devices and the devices of a running rebuild) in three copies of
``lost_keep_ctl`` beside ``reset_ctl``, and it follows that value only while the stripe engine
reports it valid. The engine's control state clears in the core reset, but the reset net is not
timed and can reach its sinks more than a core clock after it is asserted, so the record could take
a lost set that is partly cleared while the valid flag is still high. The pulse generator therefore
raises a voted hold (``core_reset_hold``) in the clock in which it starts the core pulse, and the
record keeps its value while the hold is high. The hold reaches the copies over a timed register
path and falls after the first core clock out of reset. In that clock the engine loads its lost
devices from the record and raises the flag, so the record goes on following a value that is
already equal to it. A device that the engine declares lost in the clock in which the pulse starts
is not kept, because the reset clears that declaration. No DEVICE_LOST event is sent for the loaded devices. A dead device therefore
stays lost through a core reset, and the devices of a rebuild that the reset stopped count as lost
in every stripe until the next DEVICE_REPLACE.

No port accepts a transfer while the logic behind it is in reset. The units keep to this as
follows: a receiver in reset writes nothing into its FIFO, a command reader in reset takes nothing
from it, a channel port takes no command while its emmc side is not ready or still busy, and the
SDRAM controller raises no ready until its power-up sequence has finished.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Domain
     - What the reset does
     - Consequence and recovery
   * - core
     - Resets every core-domain copy: command readers (E = 0, seq_valid = 0, link_up = 0), clock
       monitors (both rx domains held in reset), both return links (their reset is the AND of the tx
       and core resets), directory set buffer, stripe engine contexts, channel ports (a request still
       in a channel's synchronizer is not taken), SDRAM controller, registers, counters, log
       pointers and the flash updater, but not the lost-device record. After release
       the stripe engine takes its lost devices from the record, and the cache manager clears the
       directory and the lock table before it takes a request.
     - The directory, the lock table and the sequence state are lost. SDRAM contents remain, but
       acknowledged writes not yet flushed to flash are lost, because no directory entry points to
       them any more. After a board reset or a loss of PLL A lock the SDRAM controller repeats its
       power-up sequence (100 us, then 8 refreshes). After a core reset requested through
       DOMAIN_RESET it skips the 100 us, because the SDRAM stays powered and clocked and its contents
       are discarded anyway. CKE is low during the reset, PRECHARGE ALL follows the release at once,
       and after 8 AUTO REFRESH and LOAD MODE 0x023 the controller takes requests about 0.6 us after
       the release.
       After a core reset requested through DOMAIN_RESET, a CORE_RESET event is sent on both links.
       A board reset raises no event. A return frame on the wire when the reset starts is cut, and the
       host sees it as a CRC error. Both links need training and the SYNC handshake, in which E
       adopts the host's seq.
   * - emmc
     - Resets the bus side of every channel. Each channel drives its device reset low for 100 emmc
       clocks, waits 128 slow clocks (328 us) and initializes again.
     - Each core-side port sees ready fall and ends its command in flight with status 3 (device not
       ready), also when the acknowledge of a failed command is still in its synchronizer. The rings
       keep their content. The stripe engine counts the failure as one write attempt, waits for
       ready and retries from the ring. An interrupted RMW read aborts and the
       stripe is retried from SDRAM.
   * - tx
     - Resets both return links. The forwarded return clocks stop. After release each return link
       skips every frame committed before the reset, then restarts ACK frames.
     - READ_DATA, REG_DATA and EVENT frames in the return FIFO are lost. The host sees no ACK,
       replays its unacknowledged frames, and the replays are discarded as duplicates and
       acknowledged. The host asks again for lost read data. Lost events remain in the error log.
   * - rx_a, rx_b
     - Resets the receiver of one link. It is asserted only by the clock monitor after the core
       reader has drained, also for a DOMAIN_RESET request.
     - Follows the clock-loss sequence below, with the request in place of the 2 us of silence. The
       host sees rx_locked = 0, then trains and sends SYNC.

Clock loss of a host link
~~~~~~~~~~~~~~~~~~~~~~~~~

The clock monitor watches a toggle that the rx domain flips every 4 rx clocks.

#. No synchronized edge for 180 core clocks (2.00 us) declares the link down. The last edge can be
   up to 32 ns old and the synchronizer adds two core clocks, so the link is down 2.00 to 2.06 us
   after the clock stops. From then on the ACK bundle shows rx_locked = 0 and link_up = 0, and no
   further frame is executed.
#. The reader finishes a frame whose SDRAM move has been granted, withdraws a request that the cache
   manager has not taken, and cancels one still waiting for its lock (the lock is released). It
   leaves a READ that has been granted at once, also one whose grant answers the cancel. A withdrawn,
   cancelled or left frame is not executed. The reader then treats the FIFO as empty and resets its
   read count.
#. Only then does the monitor assert the rx reset.
#. After 900 core clocks (10.0 us) with edges, the rx reset is released. The monitor waits until the
   synchronized committed count has read zero twice, and training restarts.

The drain is bounded by one SDRAM wait. In the worst case the link's write request arrives just after
the stripe engine was granted a whole row: 1024 data clocks with a row miss and turnaround (1,031),
then the host-read port and the scrub ahead of it in the round robin (69 and 30), two refreshes (20),
and the sector write itself (69). That is 1,219 clocks, 13.5 us, so the rx reset is asserted at most
2.06 + 13.5 = 15.6 us after the clock stops. The link is down, as required, within 2.06 us. The rx
reset comes later than 10 us only in this worst case, and it has no effect at the ports because the
rx clock is already gone.

A granted READ adds nothing to the drain, because the reader does not wait for its words. A READ
served from flash is granted when the stripe engine takes it, and its 64 words can come as late as
the end of a chunk read from flash (about 0.2 ms, more behind a chunk write on that device). The
reader keeps one flag in its copies for such a READ:

- The words of the READ that arrive later are dropped, and nothing is written to the return FIFO.
  The stripe engine's return port has no ready, so the engine is never held up by them.
- The cache manager releases the stripe lock after the last word as usual and then raises the done
  of the READ, which clears the flag. The lock is never held by the reader.
- While the flag is set the reader takes no frame from the FIFO. It still takes events, and it
  reports idle to the clock monitor, so the rx reset follows the clock loss within the bound above.

If the clock returns before the flash read ends, the host's SYNC waits in the FIFO until the done
arrives, so the link comes up at most that much later. The READ was not executed and E was not
advanced, so the host sends it again after SYNC. The counter of requests cancelled by clock loss
counts a left READ too.



Configuration images and boot
-----------------------------

The 128 Mbit configuration flash holds two images of the design and a jump table. We keep the golden
image at address 0, where the device starts after power-up, and never write it in orbit. Both images
are packed by ``ecppack`` from one routed configuration, each with its own boot address.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Bytes
     - Content
     - Boot settings
   * - 0x000000 to 0x3FFFFF
     - golden image
     - multi-boot, BOOTADDR 0x400000
   * - 0x400000 to 0x7FFFFF
     - update image
     - multi-boot, BOOTADDR 0x000000
   * - 0xFFFF00 to 0xFFFFFF
     - jump table
     - JUMP to 0x000000

An uncompressed LFE5U-85F bitstream is 13,294 frames of 142 bytes, each followed by its CRC and a
dummy byte (1.93 MB), and the initial contents of 208 EBR blocks add 2,318 bytes each (0.48 MB). At
most 2.41 MB thus fills 57% of a 4 MiB region. The images of run 37 are 2.25 MB each
(``runs/flash-image.md``).

Boot sequence
~~~~~~~~~~~~~

#. At power-up the device configures from address 0 and runs the golden image.
#. The payload processor pulses PROGRAMN. The device reconfigures from the golden image's BOOTADDR,
   0x400000, and runs the update image.
#. A later PROGRAMN pulse while the update image runs goes to its BOOTADDR, 0x000000, so the host can
   return to the golden image without a power cycle. Another pulse then tries the update image again.

The host writes the update image through the register block while either image runs, by the
procedure in the interface document ("Configuration flash"). The updater refuses every PROGRAM and
ERASE outside 0x400000 to 0x7FFFFF, so neither the golden image nor the jump table can be changed over
the links. A power loss in the middle of an update leaves a partial update image, and the next
power-up still starts from the golden image.

A bad update image is one without a preamble (an erased or half-written region), with a frame CRC
error, or for another device. Its configuration fails, the device reads the jump table and
configures from 0x000000, so the golden image runs again. An update image that configures but does
not work is left by a PROGRAMN pulse or a power cycle, both of which end in the golden image. PROGRAMN
is a dedicated configuration pin and takes no user ball. The line from the payload processor to it is
assumed to be on the board.

Assumed device behaviour
~~~~~~~~~~~~~~~~~~~~~~~~

The sequence relies on the following behaviour of the ECP5 in master SPI mode. It is assumed, not
taken from the vendor's "ECP5 and ECP5-5G sysCONFIG User Guide", whose dual and multiple boot section
we have not read, and it has not been seen on hardware.

- After power-up the device reads its bitstream from address 0.
- A bitstream with the multi-boot bit of control register 0 set (bit 20, written by ``ecppack
  --bootaddr``) makes the next reconfiguration through PROGRAMN or REFRESH start at its BOOTADDR word,
  address bits 23 to 16 in 64 KiB steps.
- When a configuration from flash fails, the device reads the last 256 bytes of a 16 MiB flash
  (0xFFFF00) and configures from the address in the JUMP command found there.

The second and third items follow Project Trellis: ``ecppack --bootaddr`` sets the BOOTADDR word of
tile EFB1_PICB1 and the multi-boot bit, and ``ecpmulti --golden`` writes the jump table at the top of
the flash, which Project Trellis gives as the layout of the vendor's deployment tool. We do not use ``ecpmulti`` for the
layout, because it takes an address of 0 as missing and so cannot name a golden image at 0, puts 256
bytes of padding in front of every image, and sets each BOOTADDR by the image's position in its list.
``flow/flash_image.py`` places the two ``.bit`` files at their region starts and writes the same
jump table as ``ecpmulti``, which the check's self-test compares byte for byte.

Flash-image check
~~~~~~~~~~~~~~~~~

``make flash-image`` (outside CI) packs both images from ``build/pnr/seed1/hr_top.config`` (or
``FLASH_CONFIG``), lays out the 16 MiB flash file and runs ``scripts/check_flash_image.py`` on it. The
check walks the bitstream commands of each image from its region start rather than trusting file
names, and fails unless:

- a ``.bit`` header or the preamble begins exactly at 0x000000 and at 0x400000,
- each image carries the LFE5U-85F IDCODE, all 13,294 frames and good CRCs, and reaches PROGRAM_DONE
  before the end of its region,
- the golden image has the multi-boot bit and BOOTADDR 0x400000, and the update image the multi-boot
  bit and BOOTADDR 0x000000, the BOOTADDR bits being located through the Trellis database,
- the jump table at 0xFFFF00 jumps to 0x000000.

The self-test (``scripts/test_check_flash.sh``, in the unit suite) packs an empty LFE5U-85F
configuration, which takes seconds, and runs the check on the good layout and on eleven bad ones. It
also compares the decoded BOOTADDR with what ``ecpunpack`` reads from the golden image.

Budgets
-------

Host link
~~~~~~~~~

A WRITE frame is 4 (SOF) + 12 (header) + 2 (header CRC) + 512 (payload) + 4 (payload CRC) = 534 bytes,
and at least 4 idle bytes separate frames, so a sector costs 538 bytes of link time.

- Raw rate: 4 pairs · 250 Mb/s = 125 MB/s.
- Payload ceiling: 125 · 512 / 538 = 119.0 MB/s per link.
- Requirement: 80 MB/s per link, 160 MB/s for both. Margin (119.0 - 80) / 119.0 = 33%.
- Frame time 538 B / 125 MB/s = 4.30 us. At 80 MB/s one frame arrives every 512 / 80 = 6.4 us, which
  is 576 core clocks per link and 288 for both links. This is the rate of lock lookups.

The requirement gives both 125 MB/s raw and 80 MB/s payload. They do not contradict each other, and
the framing leaves 39 MB/s above the payload figure.

RX FIFO depth: credit_seq = E + 8 lets the host have 8 frames, 8 · 4.30 = 34.4 us of link time, in
flight. The link never waits for credit if an ACK reaches the host within 34.4 - 4.3 = 30 us of a
frame's end. The worst round trip is one SDRAM wait (13.5 us, see the clock-loss section) plus one READ_DATA
frame ahead of the ACK on the return link (8.6 us) plus the ACK itself (0.4 us), 22.5 us, inside 30 us.

Return link
~~~~~~~~~~~

The return link carries 2 pairs · 250 Mb/s = 62.5 MB/s, one byte per 16 ns. An ACK frame is
4 + 12 + 2 = 18 bytes, and the return link leaves 5 idle bytes before the next frame, so an ACK costs
23 bytes, 368 ns.

- Repeat: one ACK every 2 us (250 tx clocks), 23 B / 2 us = 11.5 MB/s.
- On change: at most one per executed frame, 23 B / 6.4 us = 3.6 MB/s at full write rate.
- ACK load: 15.1 MB/s, 24% of 62.5 MB/s.
- A READ_DATA frame is 534 + 5 = 539 bytes, 8.6 us. The remaining 47.4 MB/s carry read payload at
  up to 47.4 · 512 / 539 = 45.0 MB/s per link.

SDRAM
~~~~~

The bus moves 90 MHz · 8 B = 720 MB/s of data (72-bit words). The requirement allows 70% of it, 504 MB/s.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Demand
     - MB/s
     - Note
   * - Host writes
     - 160
     - 312,500 sectors/s
   * - Flush reads
     - 160
     - 19,531 chunks/s, full stripes
   * - Scrub reads
     - 22.5
     - as built, write-back only on a corrected word
   * - Total
     - 342.5
     - 68% of 504 MB/s, margin 161.5 MB/s

Overheads from the controller's command spacing: a row miss costs 5 clocks after a write (precharge 9
clocks after the last WRITE instead of the next WRITE at 8, then tRP 2 and tRCD 2) and 4 after a read. A
write after a read costs 3 clocks of turnaround. Arbitration takes two cycles after the previous request
(grant and acceptance), because the choice is registered while that request runs, and they are hidden
behind the previous burst. A sector write stays in one row (8 bursts, 64 clocks), and a chunk read is
one row (128 bursts, 1024 clocks). We count a miss for every request.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Traffic
     - Clocks per event
     - Mclocks/s
   * - Host sector writes
     - 64 + 5 = 69, 312,500/s
     - 21.6
   * - Flush chunk reads
     - 1024 + 4 + 3 = 1,031, 19,531/s
     - 20.1
   * - Scrub bursts
     - 8 + 5 + 3 = 16, 351,563/s
     - 5.6
   * - Refresh
     - precharge all 2, tRFC 6, four row reopens 20, about 29, 65,502/s
     - 1.9
   * - Total
     -
     - 49.2, which is 55% of 90

Host reads and the old-data reads of partial stripes come on top. A partial stripe reads only its
dirty sectors from SDRAM, so it costs less SDRAM time than a full stripe.

Flash and eMMC bus
~~~~~~~~~~~~~~~~~~

The per-device write rate of 20 MB/s is ASSUMED. It is not a figure of a chosen device.

Bus time of one chunk write at 50 MHz, as the channel sequences it:

- Two commands (CMD23, CMD25): 8 gap + 48 command + about 8 to the response + 48 response, about
  112 clocks each, 224 in all.
- Per block: 4 gap + 1 start + 512 data + 16 CRC + 1 end + about 5 to the status token + 4 token +
  2 skip = 545 clocks, plus the device's programming busy time.
- Chunk: 224 + 16 · 545 = 8,944 clocks = 179 us without busy time, 8192 B / 179 us = 45.8 MB/s.
- At the assumed 20 MB/s a chunk takes 8192 / 20 MB/s = 409.6 us, so the device may be busy
  409.6 - 179 = 231 us per chunk (14 us per block) before the channel falls below 20 MB/s.

A chunk read costs 224 + 16 · 530 = 8,704 clocks (174 us) plus the device's access time per block.

Full stripes at 160 MB/s of data need 160 MB/s / 64 KiB = 2,441 stripes/s, one chunk per device per
stripe, 2,441 · 8 KiB = 20.0 MB/s per device and 200 MB/s in all, of which 160 is data. Ten devices at
the assumed 20 MB/s give exactly 200 MB/s, so the flash budget has zero margin. Sustained 160 MB/s
holds only for full-stripe writes and only while every device keeps 20 MB/s, and the cache absorbs any
shortfall for 0.84 s. At NDATA = 9 the same 160 MB/s needs 160 / 72 KiB = 2,170 stripes/s, 17.8 MB/s
per device and 195.6 MB/s in all, against 220 MB/s, a margin of 11%.

Staging rings
~~~~~~~~~~~~~

With a one-chunk ring, P and Q of stripe k exist only after D7(k) has been loaded, which is
7 · 1024 clocks = 79.6 us after D0(k). With rotation each device waits for this once every 10
stripes, so 10 stripes take at least 10 · 409.6 + 79.6 = 4,176 us for 655,360 B, which is 156.9 MB/s
and below 160. The ring therefore holds two chunks (2048 words, 8 EBR). The loader fills one half
while the devices write the other, and a stripe loads in 8 · 1,031 clocks = 92 us, far inside the
409.6 us a device spends on a chunk. Each device finds its next chunk ready when it finishes the
current one, and the flush reaches the device rate.

The cache manager keeps up to two commands on the engine (see "Flush scheduler"), so the load of
one stripe overlaps the device writes of the other. In the full-length rate runs on the RTL of
``6d566c7`` the flush kept up with 160 MB/s of host writes with 8 to 9 dirty slots, where one flush
at a time had reached only 121.9 MB/s of data (``runs/rates.md``).

Flash stall
~~~~~~~~~~~

The cache holds 128 MiB = 134,217,728 B, which absorbs 134,217,728 / 160e6 = 0.84 s of writes while
flash is stalled. At NDATA = 9 it holds 1820 · 72 KiB = 134,184,960 B, also 0.84 s.

With two streams, one per link, whose stripes fall in the same sets, each stream keeps two of the four
ways in every set: 2 · 512 · 64 KiB = 64 MiB per stream, written at 80 MB/s, is again 0.84 s. This
depends on the victim rule of the cache manager (invalid way, then pseudo-LRU clean way, then eviction
of the fullest dirty way), which the cache manager applies.

Rebuild under host load
~~~~~~~~~~~~~~~~~~~~~~~

A flushed stripe costs every device that is not lost one chunk write. A rebuilt stripe costs every
surviving device one chunk read and the replaced device one chunk write. We take the device's read
access as 5 us per block (ASSUMED, the figure of the testbench's device model), so a chunk read takes
174 + 16 · 5 = 254 us against 409.6 us for a chunk write. With f stripes flushed and r stripes rebuilt
per second, the surviving devices need

  409.6 us · f + 254 us · r ≤ 1 s,

and the replaced device needs 409.6 us · r ≤ 1 s.

- Links idle: the replaced device sets the limit, r = 2,441 stripes/s, and the surviving devices are
  62% busy with the reads.
- Full host load: 160 MB/s needs f = 2,441, which leaves the surviving devices no time, so a rebuild
  and 160 MB/s of flushing cannot go on together. What each gets depends on the engine's turn rule.

As built, the rebuild keeps one stripe on the engine at most, and that stripe holds its context from
the reads until the replaced device has written its chunk. When its result comes, the rebuild needs
its DONE job and the lock of the next stripe before it can ask again, so the freed context goes to a
waiting flush. The turn bit then gives the rebuild the next context. Under full load every rebuilt
stripe is thus followed by two flushes, and per cycle each surviving device reads one chunk and
writes two, 254 + 2 · 409.6 = 1,073 us. The flush that takes the context freed by the rebuild is
loaded from SDRAM only then (92 us), so the cycle is at least 1,165 us:

- flush 2 · 65,536 B / 1,165 us = 112.5 MB/s of data,
- rebuild 1 / 1,165 us = 858 stripes/s,
- dirty data growing at 160 - 112.5 = 47.5 MB/s, so a cache that starts empty fills after
  134,217,728 B / 47.5 MB/s = 2.8 s.

The rate run rate_rebuild on the RTL of ``f6ccd63`` (``runs/rates.md``) measured
96.7 MB/s of data flushed and 757 stripes/s rebuilt, about two flushes per rebuilt stripe and a cycle of 1,321 us. The 156 us per
cycle above the estimate was not traced. The dirty slots grew by 955 per second (62.6 MB/s), and the
cache would fill 128 MiB / (160 - 96.7) MB/s = 2.1 s into the rebuild. From then on the hosts are held
to the flush rate, about 97 MB/s, until the rebuild ends.

A rebuild of E stripes under full load therefore takes the identification of the replaced device
(5 ms in the run) plus E / 757 s. The run rebuilt 192 stripes in 257.4 ms against 5 + 254 = 259 ms.
A range above 757 · 2.1 s, about 1,600 stripes, outlasts the cache.

A write to the stripe being rebuilt does not wait for the rebuild, because the rebuild's lock entry
lets a WRITE take its own entry (see Lock table). A link whose sequential writes reach
REBUILD_PROGRESS therefore keeps its 80 MB/s. The stripe's flush and READs of it still wait for the
rebuild's release, at least the 254 + 409.6 us of the chunk read and write. A full-slot flush of that
stripe waits in the flush scheduler meanwhile, and further full slots are left to the next sweep.

Without this rule a link that reaches REBUILD_PROGRESS is held to the rebuild rate,
757 · 64 KiB = 49.6 MB/s, and rate_rebuild acknowledged writes up to 23.6 ms late (design review
row 23, ``runs/rates.md``).

I/O timing
~~~~~~~~~~

Every external pin but those listed at the end of this section has its setup and hold margin
computed from a routed netlist by ``flow/iobudget.py``, which ``make pnr`` runs on each seed. The
delays come from three places:

- route delays of the routed design, read from nextpnr, from each PLL output or clock pad to its
  global buffer, from each pad to the register that takes its input, and along the configuration
  flash's fabric paths to USRMCLK and to its pads,
- the I/O register and pad buffer delays of the Trellis timing database for speed grade 8 (clock to
  output of OREG, TSREG and ODDRX1F, setup and hold of IREG, IDDRX1F and a slice flip-flop, and the
  pad delays of LVCMOS33 and LVDS), because nextpnr gives the I/O cells fixed guesses and the pads
  no delay, and the slice flip-flop and LUT delays of the flash paths,
- the device and board figures of ``flow/io_budget.csv``, which the table below repeats.

The database's fast and slow columns are applied as two corners to the whole die, and a margin is
the smaller of the two. The PLL phases are read from the routed PLL's CPHASE and FPHASE, so a change
of SDRAM_CLK_PHASE or EMMC_CAPTURE_PHASE is budgeted without editing the figures. The primary clock
network has no delay in the database. Where both ends of a path hang on it, we subtract an assumed
skew. Where only one end does (the link receive clock), we add an assumed insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 24 14 12 50

   * - Figure
     - ns
     - Kind
     - Source
   * - SDRAM access tAC (CL = 2)
     - 5.4 max
     - datasheet
     - Micron data sheet "128Mb: x4, x8, x16 SDRAM", Electrical Specifications, table Electrical
       Characteristics and Recommended AC Operating Conditions, speed grade -7E
   * - SDRAM data-out hold tOHN
     - 1.8 min
     - datasheet
     - same table, the no-load figure, because the FPGA pin is a lighter load than the 50 pF of tOH
   * - SDRAM input setup, hold
     - 1.5, 0.8
     - datasheet
     - same table, tCMS, tAS, tCKS, tDS and tCMH, tAH, tCKH, tDH
   * - eMMC input setup tISU, hold tIH
     - 3.0, 3.0
     - datasheet
     - JEDEC JESD84-B51, Embedded MultiMediaCard (e.MMC) Electrical Standard 5.1, bus timing
       specification, high-speed interface timing
   * - eMMC output delay tODLY, hold tOH
     - 13.7 max, 2.5 min
     - datasheet
     - same table
   * - Host transmit skew
     - ±0.3
     - ASSUMED
     - data edge against the centre between forwarded clock edges, at the host's pins
   * - Host receive setup, hold
     - 0.6, 0.6
     - ASSUMED
     - host's window at its pins
   * - Board, SDRAM clock
     - 0.5 to 0.9
     - ASSUMED
     - ball to SDRAM clock pins
   * - Board, SDRAM command and DQ
     - 0.3 to 1.2
     - ASSUMED
     - one way, nine loads on a command line
   * - Board, eMMC clock and CMD/DAT
     - 0.2 to 0.8
     - ASSUMED
     - one way, each
   * - Board, LVDS pair to its clock pair
     - ±0.1
     - ASSUMED
     - each direction
   * - Primary clock network insertion
     - 1.0 to 2.5
     - ASSUMED
     - global buffer to an I/O cell, used for the link receive clock only
   * - Input delay, one DELAYG tap
     - 0.020 to 0.030
     - ASSUMED
     - about 25 ps nominal, with no insertion at zero taps. Neither the timing database nor a table
       we can cite gives the figure.
   * - Primary clock skew
     - 0.3
     - ASSUMED
     - between two sinks of clocks from one PLL
   * - PLL jitter and output offset
     - 0.15
     - ASSUMED
     - between two outputs of one PLL
   * - SPI flash output valid tV, output hold tHO
     - 8.0 max, 2.0 min
     - ASSUMED
     - the worked example of the Cypress knowledge-base article "Sampling Output Data from Cypress SPI
       NOR Flash Devices" (30 pF, 2.7 to 3.6 V). No flash part is chosen.
   * - SPI flash input setup, hold
     - 5.0, 5.0
     - ASSUMED
     - MOSI and chip select against SCK rising at the flash, no part chosen
   * - USRMCLK input to the MCLK ball
     - 1.8 to 5.0
     - ASSUMED
     - in neither the timing database nor any document we found. The database's LVCMOS33 output
       buffer (1.82 to 2.19 ns) and up to about 3 ns more through the configuration block.
   * - Board, flash clock and signals
     - 0.2 to 0.8
     - ASSUMED
     - one way, each

Each interface is timed as follows, with time 0 at the clock edge that launches the data.

- SDRAM command and write data (100 pins, each against both ``sdram_clk`` balls). The OREG or TSREG
  launches on ``clk_core`` at 0, and the SDRAM takes it at the first ``clk_sdram`` edge after 0,
  SDRAM_CLK_PHASE later, which leaves an ODDRX1F with D0 = 1. Both paths run through a pad and the
  board.
- SDRAM read capture (72 pins). That same SDRAM edge E takes a READ. Word 0 is valid from tAC after
  E + (CL - 1) periods until tOHN after E + CL periods, and the IREG takes it at READ_LATENCY - 1
  periods (READ_LATENCY also counts the controller's own output register).
- eMMC outputs (90 pins). CMD and DAT leave their OREG and TSREG on a ``clk_emmc`` edge, and the pad
  clock rises half a period later, because its ODDRX1F carries the enable in D1.
- eMMC input capture (90 pins). The device answers that pad clock edge within tOH to tODLY, and the
  capture register takes the answer at the first ``clk_emmc_capture`` edge a whole period after the
  ``clk_emmc`` edge, 25 ns after the pad clock edge at 270 degrees. A pin also fails when its capture
  register lies more than 2 tiles from its pad (``CAPTURE_TILES``, the rule of ``flow/capture.py``),
  because the margin of a distant register depends on its route.
- Link receive (8 pins). The host centres its clock in the 4 ns bit, so 2 ns less the host and board
  skews remain on each side. The clock passes its pad, the global buffer and the primary network,
  whose insertion delay moves the sample late in the eye. The data passes its pad and a DELAYG of
  LINK_RX_DELAY taps, which the budget reads from the routed IOLOGIC, before the IDDRX1F.
- Return link (4 pins). Data leaves an ODDRX1F on ``clk_tx``, and the clock an ODDRX1F on
  ``clk_tx90`` 2 ns later, so at the balls each clock edge sits in the middle of a bit.
- Configuration flash (3 pins). SCK is ``clk_core`` divided by 4 and leaves voted fabric logic
  through USRMCLK to the MCLK pin, and MOSI and CS_n leave voted fabric logic through their pads,
  none of them through an I/O register. Their registers change only on the core edge that launches
  SCK low or starts a command, and SCK rises from the edge two core clocks (22.2 ns) later. The
  flash drives MISO within tV of SCK falling, and the fabric flip-flop behind the MISO pad takes it
  on the edge that launches SCK high. The route to USRMCLK, the USRMCLK delay, both traces, tV, the input pad, the route to the
  flip-flop and its setup must therefore fit in 22.2 ns. MOSI and CS_n must meet the flash's setup and
  hold at SCK rising, and they next change two core clocks after it. The routed netlist gives the
  delay up to the USRMCLK input and nothing beyond it, so the rest of the way to the ball is assumed.

The eMMC output and input paths between a channel's logic and the ``hr_io`` registers are
``clk_emmc`` paths timed by nextpnr itself, wherever the channel is placed. Only the capture
register's route from the pad depends on placement, and every channel's route is measured.

The link receive delay is derived from the same sums. Without an input delay, seed 1 of ``4543529``
left 2.49 ns of setup at the shortest assumed insertion (1.0 ns) and -1.30 ns of hold at the longest
(2.5 ns), a window of 1.19 ns that sits 1.9 ns too early. N taps take N times the longest tap from
the setup side and give N times the shortest tap to the hold side:

- setup = 2.49 - 0.030 N and hold = -1.30 + 0.020 N (ns),
- both are equal at N = 75.8, so LINK_RX_DELAY is 76, for 0.21 ns of setup and 0.22 ns of hold,
- any N from 65 to 83 passes, and a tap spread of more than ±31% around its mean leaves no N.

The window is narrow because the budget takes the network's insertion and the tap delay as
independent, although both grow in the slow corner. Both are assumed, so the margin rests on them.
A PLL on each forwarded clock with feedback through the network would remove the insertion, but it
takes the last two PLLs of the device and must lock again after every clock loss.

The results below are the worst over the four seeds of run 37 on the netlist of ``3a8d1a7``
(SDRAM_CLK_PHASE 243, READ_LATENCY 4, LINK_RX_DELAY 76), with the eMMC capture registers on their
fixed sites (``runs/pnr-whole.md``, ``runs/io-budget.md``).

.. list-table::
   :header-rows: 1
   :widths: 28 8 14 14 36

   * - Section
     - Pins
     - Worst setup, ns
     - Worst hold, ns
     - Result
   * - SDRAM command and write data
     - 100
     - 4.53
     - 2.03
     - pass
   * - SDRAM read capture
     - 72
     - 2.40
     - 1.91
     - pass
   * - eMMC outputs
     - 90
     - 5.63
     - 6.22
     - pass
   * - eMMC input capture
     - 90
     - 3.94
     - 1.20
     - pass, every capture register 2 tiles from its pad
   * - Link receive
     - 8
     - 0.21
     - 0.22
     - pass, on the assumed insertion and tap figures
   * - Return link
     - 4
     - 0.85
     - 0.85
     - pass
   * - Configuration flash
     - 3
     - -14.08
     - 10.56
     - FAIL, MISO setup on every seed

- The SDRAM window cannot be met at READ_LATENCY 3 by any SDRAM_CLK_PHASE (seed 1 of ``4543529``
  gave -3.43 ns of read setup at 72 degrees). At READ_LATENCY 4 both SDRAM sections pass for every
  phase from 189 to 306 degrees on every seed of run 37, which the report lists, and 243 degrees sits
  in the middle of that window.
- The eMMC capture margins hold on every channel and seed, with each capture register on its fixed
  site beside its pad (Regions).
- Link receive passes with 0.21 ns of setup and 0.22 ns of hold, and every figure it rests on beyond
  the routed pads is assumed. A tap spread wider than 20 to 30 ps, or an insertion outside 1.0 to
  2.5 ns, can fail it.
- The flash margins depend on placement. USRMCLK sits at the bottom left corner (tile 0, 95) beside
  the flash pads, while the register block's box is in the top right corner (columns 79 to 98, rows
  2 to 21). On run 37 the MISO flip-flop lies 157 to 162 tiles from its pad (7.21 to 8.27 ns of
  route) and SCK reaches USRMCLK 9.44 to 12.16 ns after its core edge, which leaves -14.08 to
  -12.15 ns of MISO setup. MOSI and CS_n pass. The self-test places the flash logic beside its pads
  and leaves MISO 3.45 ns of setup (``runs/io-budget.md``).
- Chip select stays high for four core clocks (44.4 ns) between WREN and the PROGRAM or ERASE
  command, which must cover the flash's deselect time.

The interfaces left out of the budget are ``emmc_rst_n``, the board reset, the oscillator input and
the constant ``cfg_wp_n`` and ``cfg_hold_n``.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Interface
     - Balls
     - Derivation
   * - Host links
     - 32
     - 2 links · (5 input + 3 output pairs) · 2
   * - SDRAM
     - 102
     - 72 DQ + 9 DQM + 12 A + 2 BA + 5 command + 2 clock
   * - eMMC
     - 110
     - 10 channels · 11 (clk, cmd, dat[7:0], rst_n)
   * - Configuration flash
     - 5
     - CS, MOSI, MISO, WP, HOLD (the clock leaves on the dedicated MCLK pin)
   * - Oscillator, reset
     - 2
     -
   * - Total
     - 251 of 365
     - 262 at NDATA = 9 (eleventh channel in bank 4)

Balls per bank are given in "Pinout and bank plan": bank 0 56, bank 1 46, bank 2 16, bank 3 55,
bank 4 1 (12 at NDATA = 9), bank 6 56, bank 7 16, bank 8 5.

The requirement gives "about 262" balls and "110 for eMMC" together. These do not add up: with ten
channels (110 eMMC balls) the total is 251, and 262 is reached only with eleven channels (121 eMMC
balls), which is the 9 + 2 release. We keep the counts of the pin plan, 251 now and 262 in the later
release, in which channel 10 takes 11 of the 24 balls of bank 4.

EBR
~~~

ECP5 EBR blocks hold 18 Kbit (2048 × 9, 1024 × 18, or 512 × 36 in pseudo-dual-port mode), so a
72-bit RAM takes 2 blocks per 512 words, 4 per 1024 and 8 per 2048, and a 4096-word RAM takes 16.

.. list-table::
   :header-rows: 1
   :widths: 30 35 15 20

   * - Unit
     - RAMs
     - Derived EBR
     - Requirement
   * - Links, 2
     - RX FIFO 1024 (4), return FIFO 512 (2)
     - 12
     - 12
   * - Stripe directory
     - tag RAM 1024 (4), bitmap RAM 4096 (16)
     - 20
     - 18
   * - Parity engines, 2
     - P and Q accumulators 1024 each (4 + 4)
     - 16
     - 64
   * - SDRAM controller
     - none, scrub buffer in flip-flops
     - 0
     - 8
   * - eMMC channels, 10
     - ring 2048 (8)
     - 80
     - 40
   * - Registers
     - error log and counters 1024 (4)
     - 4
     - 2
   * - Lock table
     - three copies of 64 words (2 each)
     - 6
     -
   * - Total
     -
     - 138 of 208 (66%)
     - 146

At NDATA = 9 the rings add 8 EBR and the directory stays at 20 (910 and 4095 words), 146 in all. The
engines need no double buffer, because P and Q drain into the rings while the last chunk streams.
Whole-design synthesis at NDATA = 8 gives the 138 EBR derived here (``make test`` on ``3a8d1a7``).

LUT
~~~

Whole-design synthesis (Yosys with hierarchy kept, no wide LUTs, CCU2C counted as two LUT4) gives
67,575 LUT4 and 138 EBR at NDATA = 8 in ``make test`` on ``3a8d1a7``, 81% of the 83,640 LUT4 of the
device. After packing it needs 69,529 TRELLIS_COMB (83%). ``build/synth/units.txt`` gives the units
against the requirements' estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - LUT4
     - Requirement estimate
     - Ratio
   * - Host links, 2
     - 9,351
     - 4,400
     - 2.1
   * - Cache manager, lock table and directory
     - 12,285
     - 14,500
     - 0.8
   * - Parity path (stripe engine, parity engines)
     - 14,012
     - 8,000
     - 1.8
   * - SDRAM controller
     - 4,791
     - 4,500
     - 1.1
   * - eMMC channels, 10
     - 22,038
     - 14,000
     - 1.6
   * - Registers, error log and configuration-flash updater
     - 3,940
     - 2,000
     - 2.0

Every unit but the cache manager is above its estimate, because the triplication, not the datapath,
sets the size. The stripe engine's three control copies take 7,470 of its LUT4. The out-of-context
timing of each unit is kept in the README (Open) and in ``runs/ooc-*.md``.


Protocol models
---------------

The message protocol is modeled in Murphi in ``model/messages.m``: two links with replay, a lossy
return channel, the SYNC handshake, clock loss with drain, a host restart, a core reset, writes to two
stripes that share one set, flush, a failed device write retried from the ring, loss of a ring and
recompute, device loss, an uncorrectable SDRAM word and the SDRAM scrub. A separate configuration
adds the event path: FLUSH taken through the cache manager's ready, sweeps, SECTOR_LOST events that
hold the stripe lock until the merge takes them, FLUSH_DONE, and link queues drained by the reader.
A third configuration adds READ frames served from flash and a clock loss while the reader waits
for their words. Each design rule has a switch, so the rejected variant can be run to show its
counterexample. Its invariants are one owner per stripe lock, every lock held by an active owner,
dirty data in a way belonging to its tag, and every acknowledged sector readable with its latest
value.

``model/flushes.m`` is the cache manager part of the message model at two flushes in flight: two
flush records against the stripe engine's two contexts, one set of two ways holding three stripes,
a host FLUSH and its sweep, an eviction waiting for a flush, a failed device write, an aborted
attempt and a stripe failed with status 2. It checks lock ownership, that every stripe in the
engine is locked by the flush that issued it, the data and parity of every stripe that no flush
holds, that FLUSH_DONE comes only after the stripes dirty at the FLUSH have had their FLUSH_DONE
pass, and liveness. A second configuration adds a rebuild of one lost device over the three stripes,
full-slot flushes and a READ, with the rebuild's lock entry letting writes through.

Decisions taken in the model:

- A restarting host holds its forwarded clock off until an ACK shows rx_locked = 0, then trains and
  sends SYNC. A restart therefore always passes through the clock-loss sequence.
- A core reset is modeled only while both readers and the flush engine are idle.
- A reader whose FLUSH waits for ready must still take events, or a stripe with more lost sectors
  than the event path holds deadlocks the sweep (design review, row 16).
- On a clock loss a reader waiting for a flash READ's words withdraws the READ at once and drains.
  If the engine has taken the READ, the reader takes and drops its words whenever they arrive, link
  down or not, so the engine's return port is never left full. The cache manager keeps the link's
  lock until the words have gone and takes no other request of that link before, so late words
  never answer a later READ.
- The engine reports its contexts oldest first, even when an aborted attempt lets the younger one
  finish first, and the cache manager gives each result to its oldest flush record in flight.
- Each flush record keeps its own way, flush tag, lock entry, failed flag and keep bitmap, and the
  FLUSH_DONE pass uses those of its own record.
- A flush command leaves for the engine only after the flush's own lock grant and busy mark, and
  only once. J_ISSUE ends a clock after the take, so the command also checks that its record has
  not been taken.
- A sweep ends, and raises FLUSH_DONE, only when it has nothing left to pick and every flush it
  started has had its FLUSH_DONE pass.
- A stripe that fails with status 2 stays dirty and is not picked again by the same sweep, so that
  sweep's FLUSH_DONE comes without it on flash. This is left open.
- A rebuild entry refuses flushes and READs of its stripe and lets WRITEs take their own entry. A
  flush let through changes P between the rebuild's read and its chunk write, so the rebuilt chunk
  holds old data under new parity, and an acknowledged sector reads back its old value once the
  rebuild has passed the stripe (FLUSH-7).

The cycle-level model ``model/pipeline.m`` follows the cache manager, the lock table and the
directory as built: one job at a time, controls a clock after the voted state, the job tag loaded a
clock after the pick, the lock table in a RAM scanned one entry per clock with its refresh sweep, the
late RAM write and its bypass, and the registered way flags. A second configuration gives it two
flush records and two engine contexts. ``model/pipeline_order.m`` is the stage
order planned before the RTL, which decided that the lock is taken before the lookup and that the
next request waits for the previous write-back. The runs are recorded in ``runs/model-messages.md``,
``runs/model-flushes.md`` and ``runs/model-pipeline.md``, and ``model/README.md`` names the test
that covers each counterexample.


Not yet built
-------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Effect
   * - Timing of the routed whole design
     - clk_core misses 90 MHz on every seed, rx_a misses 125 MHz on one, and the core reset into
       clk_tx and the configuration flash's MISO exceed their bounds (README, Open).
   * - Recompute after an uncorrectable ring word
     - The device is declared lost after RETRY_LIMIT retries of the same ring data.
