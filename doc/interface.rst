Recorder cache controller interface
===================================

The controller is seen through its device pins, through frames on two host links, and through
registers reached by frames. Each link has a receive side (host to controller, 4 LVDS data pairs and a
forwarded clock) and a return side (2 data pairs and a forwarded clock). Link A is index 0 and link B
index 1. Both links are identical and independent, except where this document says how they meet.

Every part of the behaviour described here is built in ``rtl/``, and the tables give each its status.


Device ports
------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Port
     - Width
     - Dir
     - Function
   * - ``clk_osc``
     - 1
     - in
     - 25 MHz board oscillator, reference of both PLLs
   * - ``rst_board_n``
     - 1
     - in
     - asynchronous board reset, low active, also resets both PLLs
   * - ``rx_a_clk``, ``rx_b_clk``
     - 1
     - in
     - forwarded 125 MHz receive clock, center aligned, LVDS
   * - ``rx_a_data``, ``rx_b_data``
     - 4
     - in
     - receive data pairs, DDR, LVDS, each delayed by 76 DELAYG taps before its IDDRX1F
   * - ``tx_a_clk``, ``tx_b_clk``
     - 1
     - out
     - forwarded 125 MHz return clock, 90 degrees after the data, LVDS
   * - ``tx_a_data``, ``tx_b_data``
     - 2
     - out
     - return data pairs, DDR, LVDS
   * - ``sdram_clk``
     - 2
     - out
     - 90 MHz SDRAM clock, two copies, 243 degrees after the command registers
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - 1 each
     - out
     - SDRAM control, shared by the nine devices
   * - ``sdram_ba``, ``sdram_a``
     - 2, 12
     - out
     - bank and row or column address
   * - ``sdram_dqm``
     - 9
     - out
     - byte masks, one per device, held low
   * - ``sdram_dq``
     - 72
     - inout
     - data, device n on bits 8n+7 to 8n. Bits 71 to 64 carry the check bits
   * - ``emmc_clk``
     - NDEV
     - out
     - eMMC clock, 390.6 kHz during initialization, then 50 MHz
   * - ``emmc_rst_n``
     - NDEV
     - out
     - eMMC hardware reset
   * - ``emmc_cmd``
     - NDEV
     - inout
     - eMMC command line
   * - ``emmc_dat``
     - NDEV · 8
     - inout
     - eMMC data lines, channel c on bits 8c+7 to 8c
   * - ``cfg_cs_n``, ``cfg_mosi``, ``cfg_miso``, ``cfg_wp_n``, ``cfg_hold_n``
     - 1 each
     - out, in
     - configuration flash (SPI mode 0). ``cfg_wp_n`` and ``cfg_hold_n`` are held high. The SPI clock
       leaves on the dedicated MCLK pin through USRMCLK and has no ball of its own in the table below

Every SDRAM signal and every eMMC output passes through a register in the I/O cell of its pin, and
the eMMC inputs through a fabric register beside the pad. The register values after configuration
(deselect, bus not driven) are given in "Pinout and bank plan". The table
below is taken from ``constraints/pinout.csv`` for NDATA = 8. A differential pair is given as true
and complement ball. At NDATA = 9 channel 10 is added in bank 4.

+-----------------------------+-------------------------------------------------+------+----------+-----------+
| Port                        | Balls, highest bit first                        | Bank | I/O type | Direction |
+=============================+=================================================+======+==========+===========+
| clk_osc                     | AD1                                             | 6    | LVCMOS33 | input     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| rst_board_n                 | AM28                                            | 4    | LVCMOS33 | input     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| rx_a_clk                    | P6/P7                                           | 7    | LVDS     | input     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| rx_a_data[3:0]              | J3/K3 K1/L1 J4/K4 K5/L4                         | 7    | LVDS     | input     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| tx_a_clk                    | K6/K7                                           | 7    | LVDS     | output    |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| tx_a_data[1:0]              | L2/L3 H6/H5                                     | 7    | LVDS     | output    |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| rx_b_clk                    | P27/P26                                         | 2    | LVDS     | input     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| rx_b_data[3:0]              | J30/K30 K32/L32 J29/K29 K28/L29                 | 2    | LVDS     | input     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| tx_b_clk                    | K27/K26                                         | 2    | LVDS     | output    |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| tx_b_data[1:0]              | L31/L30 H27/H28                                 | 2    | LVDS     | output    |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| sdram_clk[1:0]              | D19 A15                                         | 0,1  | LVCMOS33 | output    |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| sdram_cke                   | B16                                             | 0    | LVCMOS33 | output    |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| sdram_cs_n                  | F16                                             | 0    | LVCMOS33 | output    |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| sdram_ras_n                 | E16                                             | 0    | LVCMOS33 | output    |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| sdram_cas_n                 | D16                                             | 0    | LVCMOS33 | output    |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| sdram_we_n                  | C16                                             | 0    | LVCMOS33 | output    |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| sdram_ba[1:0]               | A17 A16                                         | 0    | LVCMOS33 | output    |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| sdram_a[11:0]               | C19 B19 A19 F18 D18 C18 A18 F17 E17 D17 C17 B17 | 0,1  | LVCMOS33 | output    |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| sdram_dqm[8:0]              | A31 E25 F23 C22 C15 A13 F11 D9 B7               | 0,1  | LVCMOS33 | output    |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| sdram_dq[7:0]               | C7 D7 A5 A4 A3 A2 B4 B3                         | 0    | LVCMOS33 | bidir     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| sdram_dq[15:8]              | F9 A8 B8 C8 D8 E8 F8 A7                         | 0    | LVCMOS33 | bidir     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| sdram_dq[23:16]             | A10 B10 C10 D10 E10 F10 A9 C9                   | 0    | LVCMOS33 | bidir     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| sdram_dq[31:24]             | C13 D13 F13 A11 B11 C11 D11 E11                 | 0    | LVCMOS33 | bidir     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| sdram_dq[39:32]             | D15 F15 A14 B14 C14 D14 E14 F14                 | 0    | LVCMOS33 | bidir     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| sdram_dq[47:40]             | B22 A22 F20 D20 C20 A20 F19 E19                 | 1    | LVCMOS33 | bidir     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| sdram_dq[55:48]             | E23 D23 C23 B23 A23 F22 E22 D22                 | 1    | LVCMOS33 | bidir     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| sdram_dq[63:56]             | D25 C25 B25 A25 F24 D24 C24 A24                 | 1    | LVCMOS33 | bidir     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| sdram_dq[71:64]             | A30 A29 A28 D26 C26 B26 A26 F25                 | 1    | LVCMOS33 | bidir     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| emmc_clk[4:0]               | AD4 AB5 U1 R3 T6                                | 6    | LVCMOS33 | output    |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| emmc_clk[9:5]               | AD29 AB28 U32 R30 T27                           | 3    | LVCMOS33 | output    |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| emmc_cmd[4:0]               | W2 AB6 V1 T3 U7                                 | 6    | LVCMOS33 | bidir     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| emmc_cmd[9:5]               | W31 AB27 V32 T30 U26                            | 3    | LVCMOS33 | bidir     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| emmc_rst_n[4:0]             | AC1 AC5 AC6 T1 P3                               | 6    | LVCMOS33 | output    |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| emmc_rst_n[9:5]             | AC32 AC28 AC27 T32 P30                          | 3    | LVCMOS33 | output    |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| emmc_dat[7:0] (channel 0)   | P2 V7 V6 U4 U5 T4 T5 R4                         | 6    | LVCMOS33 | bidir     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| emmc_dat[15:8] (channel 1)  | Y3 W3 T2 R1 U3 U2 P1 N1                         | 6    | LVCMOS33 | bidir     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| emmc_dat[23:16] (channel 2) | AB7 W4 Y4 W5 Y5 Y6 Y7 W1                        | 6    | LVCMOS33 | bidir     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| emmc_dat[31:24] (channel 3) | AB4 AB3 AE4 AE5 AE6 AD6 AD7 AC7                 | 6    | LVCMOS33 | bidir     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| emmc_dat[39:32] (channel 4) | AB1 AE2 AC2 AB2 AC3 AE3 AD3 Y1                  | 6    | LVCMOS33 | bidir     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| emmc_dat[47:40] (channel 5) | P31 V26 V27 U29 U28 T29 T28 R29                 | 3    | LVCMOS33 | bidir     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| emmc_dat[55:48] (channel 6) | Y30 W30 T31 R32 U30 U31 P32 N32                 | 3    | LVCMOS33 | bidir     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| emmc_dat[63:56] (channel 7) | AB26 W29 Y29 W28 Y28 Y27 Y26 W32                | 3    | LVCMOS33 | bidir     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| emmc_dat[71:64] (channel 8) | AB29 AB30 AE29 AE28 AE27 AD27 AD26 AC26         | 3    | LVCMOS33 | bidir     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| emmc_dat[79:72] (channel 9) | AB32 AE31 AC31 AB31 AC30 AE30 AD30 Y32          | 3    | LVCMOS33 | bidir     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| cfg_cs_n                    | AG3                                             | 8    | LVCMOS33 | output    |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| cfg_mosi                    | AK2                                             | 8    | LVCMOS33 | output    |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| cfg_miso                    | AJ2                                             | 8    | LVCMOS33 | input     |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| cfg_wp_n                    | AM2                                             | 8    | LVCMOS33 | output    |
+-----------------------------+-------------------------------------------------+------+----------+-----------+
| cfg_hold_n                  | AL1                                             | 8    | LVCMOS33 | output    |
+-----------------------------+-------------------------------------------------+------+----------+-----------+

Host link physical layer
------------------------

Receive side (host to controller):

- The forwarded clock runs at 125 MHz and is center aligned with the data. Each of the 4 pairs
  carries 250 Mb/s DDR, one byte per rx clock. Pair n carries byte bit n in the half-cycle sampled at
  the rising edge and bit n+4 in the half-cycle sampled at the falling edge.
- There is no line code. Idle bytes are 0x00.
- Training: the host sends the repeating bytes 0x12 0x34 0x56 0x78 until an ACK frame shows
  rx_locked = 1. The receiver locks after 64 consecutive bytes that follow the pattern in any phase,
  and it tries both the normal nibble alignment and a half-cycle slip, in which a byte is formed from
  the falling-edge nibble of one cycle and the rising-edge nibble of the next. A stuck or missing
  pair shows as no lock, and the receiver keeps trying.
- Once locked, the receiver stays locked until its domain is reset by a clock loss.

Return side (controller to host):

- The return clock is a 125 MHz copy of the tx clock, 90 degrees after the data. It runs once the
  return link has left reset and stops while it is in reset.
- One byte takes two tx clocks, 62.5 MB/s. The first clock carries bits [3:0] (rising edge: pair 0 bit
  0, pair 1 bit 1, falling edge: pair 0 bit 2, pair 1 bit 3), the second clock bits [7:4] in the same
  way.
- Idle bytes are 0x00. The host finds the byte alignment from the start word. At least 5 idle bytes
  separate return frames.


Frames
------

Both directions use one frame format. Multi-byte fields are little-endian.

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - Field
     - Bytes
     - Content
   * - SOF
     - 4
     - 0xFB 0x47 0x3A 0xD5, in this order
   * - type
     - 1
     - frame type, see the tables below
   * - flags
     - 1
     - SYNC: bit 0 = pending. Otherwise 0
   * - seq
     - 2
     - sequence number
   * - arg0
     - 4
     - first argument
   * - arg1
     - 4
     - second argument
   * - hcrc
     - 2
     - CRC-16/CCITT-FALSE (polynomial 0x1021, init 0xFFFF, not reflected, no final XOR) over the 12
       bytes type to arg1. Check value of "123456789" is 0x29B1
   * - payload
     - 512
     - WRITE and READ_DATA only, sector bytes 0 to 511 in order
   * - pcrc
     - 4
     - WRITE and READ_DATA only. CRC-32/ISO-HDLC (reflected 0xEDB88320, init and final XOR
       0xFFFFFFFF) over the 512 payload bytes. Check value of "123456789" is 0xCBF43926

A WRITE frame is 534 bytes, a frame without payload 18 bytes. At least 4 idle bytes must separate
frames sent to the controller. The receiver hunts for SOF only between frames.

A received frame is dropped and counted when:

- its header CRC is wrong, or its type is not one of the six below (counted as a header CRC error),
- its payload CRC is wrong,
- it is good but no FIFO slot was free when its SOF arrived (counted as an overflow).

A dropped frame has no other effect. Go-back-N recovers it.

Host to controller
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 14 24 18 12 24

   * - type
     - name
     - seq
     - arg0
     - arg1
     - answer
   * - 0x01
     - WRITE
     - next seq
     - LBA
     - 0
     - ACK once the sector is committed
   * - 0x02
     - READ
     - next seq
     - LBA
     - 0
     - READ_DATA, and the ACK that covers it, in either order
   * - 0x03
     - FLUSH
     - next seq
     - 0
     - 0
     - ACK when accepted, FLUSH_DONE event when every dirty slot is on flash
   * - 0x04
     - REG_WRITE
     - next seq
     - register byte address
     - data
     - ACK
   * - 0x05
     - REG_READ
     - next seq
     - register byte address
     - 0
     - REG_DATA, and the ACK that covers it, in either order
   * - 0x10
     - SYNC
     - oldest unacknowledged seq, or the next seq if none
     - 0
     - 0
     - ACK with link_up = 1

Controller to host
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 14 16 30 32

   * - type
     - name
     - seq
     - arg0
     - arg1
   * - 0x81
     - ACK
     - 0
     - ack_seq in bits 15:0, credit_seq in bits 31:16
     - bit 0 rx_locked, bit 1 link_up, bit 2 seq_valid
   * - 0x82
     - READ_DATA
     - seq of the READ
     - LBA
     - 0 good, 1 sector cannot be served (lost, uncorrectable, or a solve that needs Q). 512-byte
       payload follows
   * - 0x83
     - REG_DATA
     - seq of the REG_READ
     - register byte address
     - register value
   * - 0x84
     - EVENT
     - 0
     - event code
     - event argument

A READ_DATA frame whose payload word was uncorrectable in the return FIFO, or whose check bits no
longer matched at the output register, is sent with a wrong payload CRC, so the host drops it. The
frames after it are not affected.


Sequence numbers, acknowledgement and credit
--------------------------------------------

Each link has a 16-bit next expected number E, held in triplicated state that survives a clock loss,
and a flag seq_valid that only a core reset clears. The controller takes frames from its FIFO one at a
time, in arrival order, and compares each frame's seq with E.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Frame
     - Outcome
   * - seq = E
     - executed. E advances when the frame finishes (see Commands)
   * - (E - seq) mod 65536 in 1..32768 (behind)
     - discarded without effect and counted, acknowledged by the next ACK. Never executed again
   * - (seq - E) mod 65536 in 1..32767 (ahead)
     - discarded without effect and counted
   * - any frame but SYNC while link_up = 0
     - discarded without acknowledgement and counted
   * - header word uncorrectable in the FIFO
     - discarded and counted

ACK frames carry ack_seq = E, which means every frame below E is committed (for WRITE, in SDRAM with
its dirty bit set), and credit_seq = E + 8. The host may send seq in [oldest unacknowledged,
credit_seq). The acknowledgement is cumulative and the credit absolute, so a lost ACK costs nothing
but time.

The return link sends an ACK frame whenever ack_seq, credit_seq or the status bits differ from the
last ACK it sent, and repeats the latest one 2 us (250 tx clocks) after the previous ACK in any case.
ACK frames are inserted between other return frames, never inside one. Status bit 0 reads
rx_locked and bit 1 link_up, both forced to 0 while the clock monitor does not report the link clock
as up.

E advances when a READ_DATA or REG_DATA frame is queued, so an ACK can cover a READ or REG_READ whose
answer still waits behind other return frames. The answer then follows the ACK in queue order. The
return queue holds eight frames, so at most seven are ahead of it (about 60 us when they are all
READ_DATA). A host must not take such an ACK for a lost answer, because a repeated REG_READ of
LOG_POP would remove a second log entry.

A host that has not received an ACK for a frame within its own timeout sends again from its oldest
unacknowledged frame (go-back-N). Replays below E are discarded, so a sector is never written twice by
a replay.

SYNC handshake
~~~~~~~~~~~~~~

After training, and after any loss of link_up, the controller discards everything but SYNC. A SYNC
frame carries O in its seq field (the host's oldest unacknowledged seq, or its next seq if it has none
outstanding) and p in flags bit 0 (1 if the host has unacknowledged frames).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - State at SYNC
     - Result
   * - seq_valid = 0 (the core was reset)
     - E = O, whatever p
   * - seq_valid = 1, p = 0 (host restarted or idle)
     - E kept. The host adopts ack_seq as its next seq
   * - seq_valid = 1, p = 1, (E - O) mod 65536 ≤ 32768
     - E kept. The host drops its frames below ack_seq as acknowledged and resumes at ack_seq
   * - seq_valid = 1, p = 1, (E - O) mod 65536 > 32768
     - E = O, and a SEQ_GAP event with arg1 = O is sent on this link

After a SYNC, seq_valid = 1 and link_up = 1. The host waits for an ACK with link_up = 1 and then
resumes at ack_seq. A SYNC may be sent at any time and is handled the same way.

A restarting host stops its forwarded clock and keeps it stopped until an ACK shows rx_locked = 0
(the controller sees a clock loss). Only then does it train and send SYNC with p = 0. A restart with
the clock running can take a repeated ACK of the old life as the answer to its SYNC. The controller keeps E, so frames that the host
sent before its restart and that were executed are never executed again, and the host's new frames
start at ack_seq.

Clock loss, seen from the host
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the forwarded clock of a link stops for 2 us the link is declared down: ACK frames show
rx_locked = 0 and link_up = 0, and no further frame of that link is executed. The return link keeps
running on the controller's own clock. A write whose SDRAM move had been granted completes and is
acknowledged. Frames waiting in the FIFO, a request not yet taken by the cache manager (such as a
FLUSH behind a running sweep) and a request waiting for its stripe lock are dropped without effect.
A READ already granted is not answered and not executed, so E stays at its seq. When the clock has
been back for 10 us the receiver starts training. The host trains, sends SYNC, and resumes at
ack_seq, which sends such a READ again. The other link is not affected.

The controller takes no frame of the link until the flash or SDRAM read of a READ it left has
ended, so the answer to SYNC can come that much later (a chunk read from flash, about 0.2 ms, more
behind a chunk write on that device). The host repeats its SYNC meanwhile as usual.


Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Frame
     - Behaviour
     - Status
   * - WRITE
     - Takes the stripe lock, looks up or allocates a slot, writes the 64 words to SDRAM, sets the
       sector's dirty bit and releases the lock. E advances and the frame is acknowledged after that.
       Each sector write is atomic: a later read returns the whole old or the whole new sector.
     - built
   * - READ
     - Waits for a free return slot, takes the stripe lock, returns the sector from SDRAM if it is
       dirty in the cache, otherwise from flash by a READ_SECTOR of the stripe engine, as READ_DATA.
       When the sector's device is lost it is solved from the other data chunks and P, or from Q
       when P's device is lost too or a second data device is lost (see "Lost devices"). A read of
       the sector's device that fails counts toward that device's retry limit, and a READ that
       makes the device lost is answered from the solve. A sector that cannot be served (three
       devices lost, or an uncorrectable word) is sent with arg1 = 1 and a good payload CRC, with
       zeros in place of an uncorrectable word.
       E advances after the READ_DATA frame is queued. A READ is executed once. To read the sector
       again the host sends a new READ with a new seq.
     - built
   * - FLUSH
     - Accepted by the cache manager, acknowledged, then every slot dirty at that time is written to
       flash. FLUSH_DONE (arg1 = seq of the FLUSH) goes to the link that sent it. A slot can still be
       dirty after its FLUSH_DONE only if its stripe failed (see "Failed transfers and lost
       devices"). A link has at most
       one FLUSH waiting for a sweep to start, so a further FLUSH of that link waits until the
       running sweep ends and holds back the frames after it. Events still reach the link meanwhile.
     - built
   * - REG_WRITE
     - Writes the register when the register block takes the request. Acknowledged after that.
     - built
   * - REG_READ
     - Waits for a free return slot, reads the register, returns REG_DATA.
     - built
   * - SYNC
     - Sequence handshake, see above.
     - built

A link executes one frame at a time, so a READ or REG_READ waiting for a return slot also holds back
the frames after it.

Failed transfers and lost devices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data of a WRITE that fails its flash write is never dropped silently. A sector whose SDRAM words
stay uncorrectable after RETRY_LIMIT attempts is reported with a SECTOR_LOST event and its dirty bit is
cleared. The rest of its stripe is written, and flash keeps the sector's earlier content, which a
later READ returns.

Every device has one count of failed transfers. A chunk write or chunk read that ends with a CRC
error, a timeout or a refused command adds one, and any transfer of the device that succeeds clears
it. The device is declared lost, with a DEVICE_LOST event, when RETRY_LIMIT + 1 of its transfers in a
row have failed, and each failure before that is retried. A read fails this way when the device has
stopped answering, also while the array is idle and no write has reached it. The read that declares
the device lost does not fail its command, which is planned again without the device, also when its
own retries are used up:

- a READ of a sector on the device is solved from the other members and answered as usual,
- a read-modify-write that needed the device's chunk is written whole from the solve, and one that
  needed its P or Q is written without it,
- a rebuild stripe is solved from the members that are left.

Stripes already waiting for their device writes complete degraded. A flush therefore never leaves a
stripe dirty because a device stopped answering, and FLUSH_DONE follows the degraded writes. A
stripe can stay dirty after FLUSH_DONE only when its flush failed for another reason (status 2): an
uncorrectable word in the old data, P or Q read from flash, an engine mismatch, or an uncorrectable
word of the stripe engine's bitmap RAM, each still there after RETRY_LIMIT attempts. Its slot stays
dirty, as STATUS shows.

Lost devices
~~~~~~~~~~~~

A lost device is neither read nor written. With one or two devices lost every sector can still be
read and written, and every stripe keeps as much redundancy as the lost devices leave. Which chunks a
sector's solve reads depends on what the lost devices hold in its stripe, because the rotation moves
P and Q from stripe to stripe:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Lost in the stripe
     - A READ of a sector on a lost data device
   * - one data device
     - solved from the other NDATA-1 data chunks and P
   * - the data device and P's device
     - solved from the other data chunks and Q
   * - the data device and Q's device
     - solved from the other data chunks and P
   * - two data devices
     - solved from the other NDATA-2 data chunks, P and Q
   * - P's device, Q's device or both
     - read from its own device, no solve

A flush of a stripe writes every chunk that does not lie on a lost device. A partial stripe whose
dirty chunk lies on a lost device is written whole, with new P and Q, and never by a
read-modify-write that reads a lost chunk. The chunks that are not lost are read from flash, the lost
data chunks are solved from them, and P and Q are formed over every data chunk, with the dirty
sectors taken from SDRAM and the others from flash or the solve. The solved sectors stay inside the
stripe engine and are not written back to the cache. A third lost device in one stripe makes its lost
chunks unreadable: a READ returns arg1 = 1, and a flush writes what it can and reports each dirty
sector on a lost data chunk with a SECTOR_LOST event. Those sectors leave the
cache, so the slot drains. A device that is lost while its stripe is already being flushed does not
take part in this choice, and a partial stripe that then finds a dirty chunk on it stays dirty.

Status: built.

Rebuild
~~~~~~~

A rebuild writes the chunks of one or two replaced devices from the other eight or nine. The host
fits the new device (a device declared lost, or one it chooses to replace), writes REBUILD_END with
the number of stripes in use and then DEVICE_REPLACE with a bit for each replaced device. The
controller then:

1. initializes each replaced device at 400 kHz and then runs it at 50 MHz, as after a reset, and
   declares a device lost again if its channel gives it up (see below),
2. sets the replaced devices' DEVICE_LOST bits if they were clear, so that the devices are treated as
   lost in every stripe not yet rebuilt,
3. rebuilds stripes 0 to REBUILD_END-1 in order. Each stripe takes its stripe lock, reads the chunks of
   the devices that are not replaced or lost, solves the replaced devices' chunks, writes them
   (one CMD25 of 16 blocks per chunk) and releases the lock,
4. clears the DEVICE_LOST and DEVICE_REPLACE bits of the rebuilt devices and raises REBUILD_DONE.

REBUILD_PROGRESS shows the next stripe. A stripe below it counts the replaced devices as present, and
a stripe at or above it as lost, so a flush, READ or write of any stripe during the rebuild is served
as the tables above say. Host writes, reads and flushes go on during a rebuild. When a flush and the
next rebuild stripe both wait for the stripe engine they take turns, so neither stops the other.

REBUILD_END must lie above every stripe that is written between the DEVICE_REPLACE write and
REBUILD_DONE. A stripe at or above REBUILD_END that is flushed during the rebuild is written without
the replaced devices, and once REBUILD_DONE has cleared their bits they count as present in it, so
their chunks of that stripe are never written. A rebuild is slower than the hosts can write new
stripes, so a host that writes ever higher stripes must set REBUILD_END to the end of the area it
will write, not to the end of what it has written. No testbench case writes above REBUILD_END during
a rebuild.

Under full load from both links the flush and the rebuild share the surviving devices:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure, NDATA = 8, one device replaced
     - Derived
     - Measured (rate_rebuild on ``f6ccd63``, ``runs/rates.md``)
   * - Data flushed while the rebuild runs
     - 112.5 MB/s
     - 96.7 MB/s
   * - Stripes rebuilt per second
     - 858
     - 757
   * - Growth of the dirty data at 160 MB/s of writes
     - 47.5 MB/s
     - 62.6 MB/s
   * - Time until the cache is full, from a level cache
     - 2.8 s
     - 2.1 s
   * - Stripes rebuilt per second with the links idle
     - 2,441
     - not run

Writes are acknowledged at 160 MB/s until the cache is full and at the flush rate after that. A
rebuild of REBUILD_END stripes under full load takes about REBUILD_END / 757 s after the replaced
device has been identified (5 ms in the run), so one of more than about 1,600 stripes holds the hosts
to about 97 MB/s for the rest of its time. There is no pace setting. The host trades its write rate
against the rebuild time only by writing less.

A write to the stripe that is being rebuilt is granted and acknowledged as at any other stripe, so a
link whose sequential writes reach REBUILD_PROGRESS keeps its rate. A READ of that stripe, dirty or
not, and the stripe's flush wait until the replaced devices have written their chunks. A write that
holds the stripe when the rebuild reaches it makes the rebuild wait for that write's release.

A rebuilt chunk is written from the solve only. A stripe whose solve cannot be made (a third device
lost, or an uncorrectable word left after RETRY_LIMIT attempts) is skipped, its sectors on the
replaced devices are reported with SECTOR_LOST events, and REBUILD_DONE carries bit 31. A write to a
replaced device that still fails after RETRY_LIMIT retries declares it lost again with DEVICE_LOST,
and its rebuild ends with REBUILD_DONE bit 31 set and its bit in [NDEV-1:0] clear.

The channel of a replaced device gives the device up after four failed identifications, and each
failed identification counts once in counter 43. A device that never answers CMD1 is given up about
3.2 ms after its channel is reset at the start of the rebuild, and one that stays busy in CMD1 after
about 4 s. When every replaced device's channel has either identified its device or given it up,
each given-up device is declared lost again at once, before any stripe is rebuilt and whatever
REBUILD_END is:

- DEVICE_LOST is raised on both links with the device number, once for each given-up device, in
  increasing device order.
- Its DEVICE_LOST bit stays set, and no command reaches the device from then on.
- A replaced device that was identified is rebuilt over stripes 0 to REBUILD_END-1 as above. When
  every replaced device was given up, the rebuild ends at once and no stripe is rebuilt.
- REBUILD_DONE is raised after every one of these DEVICE_LOST events on each link, with bit 31 set
  and the given-up devices' bits clear.

Once REBUILD_DONE has been taken into the event queues, DEVICE_REPLACE reads 0, DEVICE_LOST has the
given-up devices' bits set and the rebuilt devices' bits clear, and REBUILD_PROGRESS has bit 31
clear. When every replaced device was given up, the stripe field of REBUILD_PROGRESS is 0. A later
DEVICE_REPLACE that names the device tries it again. For example, in an array with no lost device, a
rebuild of device 4 alone onto a device that never answers, with REBUILD_END = 0 or with any other
value, gives DEVICE_LOST with argument 4 and then REBUILD_DONE with argument 0x80000000 on both
links, after which DEVICE_REPLACE reads 0x000, DEVICE_LOST 0x010 and REBUILD_PROGRESS 0x00000000.

A device that is given up outside a rebuild's initialization, that is after power-up or an emmc
reset, is not declared lost by its channel alone. The channel reads ready and ends every command at
once with status 2, so the device is declared lost with DEVICE_LOST on its first read or write, once
RETRY_LIMIT retries have failed. Until then a READ or flush of a stripe counts it as present.

A write of DEVICE_REPLACE or REBUILD_END while a rebuild runs is ignored. A rebuild runs, with bit 31
of REBUILD_PROGRESS set, from the DEVICE_REPLACE write until its REBUILD_DONE has been taken into the
event queues. A DEVICE_REPLACE write that would leave three devices lost or replaced is ignored. A
rebuild with REBUILD_END = 0 only initializes the devices, clears the bits of those that were
identified and raises REBUILD_DONE.

A core reset stops a rebuild and clears DEVICE_REPLACE, but it leaves DEVICE_LOST as it was, because
that is state of the array and not of the core. Only a board reset clears DEVICE_LOST. The devices of
the stopped rebuild are in DEVICE_LOST, since a rebuild sets their bits, so after CORE_RESET they
count as lost in every stripe, also in the stripes that the rebuild had reached, and the host writes
DEVICE_REPLACE again to rebuild them. A dead device that was declared lost before the reset stays
lost, and no READ or flush reaches it. After a board reset a dead device is found again by its first
failed transfers.

Status: built. The unit testbenches of the cache manager, the stripe engine and the register block
cover it, and so do the top-level cases named under "Where requests meet".


Events
------

.. list-table::
   :header-rows: 1
   :widths: 8 18 34 20 20

   * - Code
     - Name
     - arg1
     - Sent to
     - Status
   * - 1
     - FLUSH_DONE
     - seq of the FLUSH
     - link of the FLUSH
     - built
   * - 2
     - SECTOR_LOST
     - LBA
     - both links
     - built
   * - 3
     - DEVICE_LOST
     - device number
     - both links
     - built
   * - 4
     - SEQ_GAP
     - adopted seq
     - link of the SYNC
     - built
   * - 5
     - CORE_RESET
     - 0
     - both links
     - built
   * - 6
     - REBUILD_DONE
     - [NDEV-1:0] devices rebuilt, [31] a stripe could not be rebuilt or a device was lost again.
       The bit of every replaced device that was neither given up nor lost again is set, also when
       some or all of its stripes were skipped and their sectors reported with SECTOR_LOST, so the
       device counts as present in every stripe afterwards
     - both links
     - built

Every event except SEQ_GAP also goes into the error log. Each link has a queue of 4 events, and an
event waits until every queue it goes to has room. A link sends queued events between frames and
while a frame waits for the cache manager to take or grant it (a FLUSH behind a running sweep, or a
request behind a stripe lock). An EVENT frame lost on the return link (a tx reset or a CRC error) is
not sent again, but the entry stays in the log. CORE_RESET tells the host that the sequence state was
lost, that a pending FLUSH_DONE will not come, and that acknowledged sectors not yet flushed are lost. CORE_RESET is raised only after a core reset requested through DOMAIN_RESET. It
is not raised after a board reset or power-up, where the host starts from training anyway.

A stripe flush sends one SECTOR_LOST per lost sector, in increasing LBA order, and none is dropped.
While a queue is full the events wait, and the flush of that stripe completes only after its last
SECTOR_LOST has been taken, so writes, READs and flushes of the stripe wait for its lock meanwhile.
The return links send their frames whatever the host does, so the wait is bounded by the frames
queued ahead of the events (see "Lost sectors and the stripe lock" in the specification, which derives
the bound). The SECTOR_LOST events of a stripe reach each link before the FLUSH_DONE of any FLUSH that waited for
that stripe.


Registers
---------

Registers are 32 bits wide at byte addresses (arg0 of REG_WRITE and REG_READ, bits 15:0). Reads of an
unused address return 0, writes to a read-only or unused address are ignored. The register block
takes one request at a time, at most one per four cycles, and none in reset or in the two cycles
after it. When both links request in the same cycle, the link that was not served last goes first.
Most reads are answered three cycles after the request is taken. A counter read waits for the next
capture of its counter word and is answered 6 to 75 cycles after the request at NDATA = 8 (77 at
NDATA = 9). It counts every increment made 4 or more cycles before the request was taken. A log read
is answered a few cycles after the request. Events are taken at most every other cycle. Inside the
core, reg_req_ready and event_ready rise in the cycle after the register block sees the request or
event, so the link and the event merge hold it until it is taken.

.. list-table::
   :header-rows: 1
   :widths: 9 17 8 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - R
     - 0x48524136
     - "HRA6"
   * - 0x004
     - VERSION
     - R
     - 0x00010008
     - [31:16] version 1, [7:0] NDATA (0x00010009 at NDATA = 9)
   * - 0x008
     - CONTROL
     - RW
     - 0x3
     - [0] flush_enable, [1] scrub_enable, see "Flush and scrub enables"
   * - 0x00C
     - AGE_LIMIT
     - RW
     - 100
     - [15:0] time in ms after the last write at which a partly dirty slot is flushed (used by the
       cache manager)
   * - 0x010
     - RETRY_LIMIT
     - RW
     - 3
     - [3:0] retries after a failed attempt, for SDRAM stripe attempts and for device writes
   * - 0x014
     - DEVICE_REPLACE
     - RW
     - 0
     - [NDEV-1:0] one bit per device. A write with bits set starts a rebuild of those devices (see
       "Rebuild"). Reads return the devices being rebuilt, and a bit clears when its rebuild ends
   * - 0x018
     - DEVICE_LOST
     - R
     - 0
     - [NDEV-1:0] one bit per device declared lost or being rebuilt. A board reset clears it and a
       core reset leaves it unchanged
   * - 0x01C
     - STATUS
     - R
     -
     - [1:0] rx_locked, [3:2] link_up, [5:4] seq_valid, [7:6] clock_ok, one bit per link (link A
       in the lower bit). [8] cache manager fault, [9] cache manager idle, [16:10] locks in use,
       [29:18] dirty slots
   * - 0x020
     - DOMAIN_RESET
     - W
     -
     - a write makes a one-cycle request for every bit set: [0] core, [1] emmc, [2] tx, [3] rx_a,
       [4] rx_b. Reads return 0
   * - 0x024
     - REBUILD_END
     - RW
     - 0
     - [24:0] number of stripes a rebuild covers, stripes 0 to REBUILD_END-1
   * - 0x028
     - REBUILD_PROGRESS
     - R
     - 0
     - [24:0] next stripe of the running rebuild, or REBUILD_END after the last one. When every
       identified replaced device was lost again, [24:0] keeps the stripe at which the rebuild ended.
       [31] running
   * - 0x100
     - LOG_STATUS
     - R
     - 0
     - [9:0] entries in the log (0 to 512), [31] overflow, set when an entry was overwritten, cleared
       only by a core reset
   * - 0x104
     - LOG_POP
     - R
     -
     - argument of the oldest entry. The read removes the entry
   * - 0x108
     - LOG_TIME
     - R
     -
     - oldest entry: [23:0] timestamp, [30] corrected on read, [31] uncorrectable
   * - 0x10C
     - LOG_CODE
     - R
     -
     - oldest entry: [7:0] event code
   * - 0x200
     - CFG_CMD
     - RW
     - 0
     - write [2:0] operation, ignored while busy. Read [0] busy, [1] refused
   * - 0x204
     - CFG_ADDR
     - RW
     - 0
     - [23:0] flash byte address
   * - 0x208
     - CFG_WDATA
     - W
     - 0
     - data for PROGRAM, byte at CFG_ADDR in [31:24]. Reads return 0
   * - 0x20C
     - CFG_RDATA
     - R
     - 0
     - data of the last operation
   * - 0x400 + 4n
     - COUNTER n
     - R
     - 0
     - n = 0 to 59 + NDEV, 32-bit saturating counters, cleared by a core reset

A core, emmc or tx request holds that domain in reset for 127 core clocks (1.4 us). An rx request
runs the link's clock-loss sequence: the link goes down, the reader drains, the rx domain is reset
and released after 10 us, and the host sees rx_locked = 0, trains and sends SYNC.

A DOMAIN_RESET write of the core bit resets the register block with the rest of the core, so the
REG_WRITE that asked for it may not be acknowledged. The host must count such a write as done and
must not send it again. It takes the write out of its window and numbers the frames after it down by
one, so its sequence has no gap. The host sees the reset as an ACK with seq_valid = 0 and then
rx_locked = 0, and the CORE_RESET event follows. It trains and sends SYNC by the usual rule: O is
its oldest unacknowledged seq (its next seq if none is outstanding) and p = 1 if frames are
outstanding. The controller adopts E = O whatever p says, and the host sends its unacknowledged
frames again from O. A frame that was executed before the reset is executed once more: a WRITE
lands again in the emptied cache, and a REG_WRITE writes its value again after the register was
reset.

Flush and scrub enables
~~~~~~~~~~~~~~~~~~~~~~~

Both enables are set after reset. With flush_enable = 1 the controller starts a flush of a slot when
its last sector is written (full slot), when no sector of it was written for AGE_LIMIT (age flush),
for a host FLUSH, and when a write finds the four ways of its set dirty (eviction).

With flush_enable = 0 the controller starts no full-slot or age flush, so data stays in the cache and
flash is left alone. Flushes already started finish. Slots keep ageing meanwhile.

- A FLUSH is served as always: every slot dirty when the FLUSH is taken goes to flash, and FLUSH_DONE
  follows. The host can therefore drain the cache at a time of its choosing.
- A write into a set whose four ways are dirty still evicts the fullest way. Writes never wait for
  the enable, and the cache keeps taking data at the rate at which evictions free ways.
- When flush_enable returns to 1, every full slot left meanwhile is flushed by one sweep of the
  directory. The sweep takes 8 core clocks for a set where it picks nothing (4,096 clocks, 46 us, over
  the 512 sets at NDATA = 8) plus the flushes it starts. Slots past AGE_LIMIT are flushed by the next
  age sweep, within AGE_LIMIT / 6.

With scrub_enable = 0 the SDRAM scrub stops after the burst in progress and makes no further SDRAM
access. Its burst address, its interval timer and its owed bursts are held, so when the enable returns
the sweep goes on from the next burst. The time with the enable at 0 adds to the 10 s
sweep period of the SDRAM. The sweeps of the on-chip RAMs are not affected by the enable. They use
only idle port cycles, so turning them off would win no bandwidth, and they keep a second upset from
building up in a word of the directory or the lock table, which the cache manager reads as control
state.

Error log
~~~~~~~~~

The log holds 512 entries in a SECDED RAM. Every event sent to a link is logged with a timestamp, the
low 24 bits of a free-running core clock counter (11.1 ns steps, wrapping every 186 ms). When the log
is full a new entry overwrites the oldest and sets the overflow bit.

An entry is {timestamp[23:0], code[7:0], argument[31:0]}. To read the oldest entry, read LOG_TIME and
LOG_CODE first and LOG_POP last, because the read of LOG_POP removes the entry and the next read of
LOG_TIME shows the following entry. Bits 30 and 31 of LOG_TIME tell whether the stored entry had to be
corrected or could not be corrected.

Counters
~~~~~~~~

The counters count events, not bytes, and stop at 0xFFFFFFFF. A counter marked "all" adds up the
events of several channels or engines, and events of several sources in the same cycle each count.
Link B's counters are link A's plus 15. The last counter is at 0x514 at NDATA = 8 and at 0x518 at
NDATA = 9, and every counter address beyond it reads 0.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - n
     - Counts
   * - 0
     - link A frames taken
   * - 1
     - link A frames discarded while link_up = 0
   * - 2
     - link A replays (seq below E)
   * - 3
     - link A frames ahead of E
   * - 4
     - link A uncorrectable header words
   * - 5
     - link A SEQ_GAP
   * - 6
     - link A requests cancelled by clock loss, granted READs left on a clock loss among them
   * - 7, 8
     - link A RX FIFO words corrected, uncorrectable (on read and by the sweep)
   * - 9, 10
     - link A header CRC errors, payload CRC errors
   * - 11
     - link A frames dropped for want of a slot
   * - 12, 13
     - link A return FIFO words corrected, uncorrectable
   * - 14
     - link A clock losses, counted as the link goes down, so a DOMAIN_RESET request for rx_a while
       the link is up counts as one
   * - 15 to 29
     - link B, in the order of 0 to 14
   * - 30, 31, 32
     - SDRAM scrub words corrected, uncorrectable, completed passes
   * - 33, 34
     - stripes done, stripe retries from SDRAM
   * - 35, 36, 37
     - engine mismatches, uncorrectable words, corrected words
   * - 38
     - device write retries (all devices)
   * - 39, 40, 41
     - parity accumulator scrub corrected, uncorrectable, completed passes (all four RAMs)
   * - 42, 43, 44
     - channel CRC errors, timeouts, retries (all channels). A failed identification counts as a
       timeout
   * - 45
     - chunks read (all channels)
   * - 46, 47, 48
     - staging ring sweep corrected, uncorrectable, completed passes (all channels)
   * - 49, 50
     - staging ring words corrected, uncorrectable on the channel's read (all channels)
   * - 51
     - reserved, reads 0
   * - 52, 53
     - cache hits, misses. Each WRITE and READ counts once, at its lookup. A WRITE hits when its
       stripe is cached and a READ when its sector is dirty in the cache, and every other lookup is
       a miss. A WRITE that waits for an eviction counts when it is placed, and a READ that a clock
       loss cancels or leaves after its lookup counts again when the host sends it again
   * - 54, 55
     - evictions, flushes
   * - 56
     - lock waits
   * - 57, 58
     - directory words corrected, uncorrectable. A corrected word of the tag RAM and one of the bitmap
       RAM in the same cycle count once
   * - 59
     - directory sweeps completed (both RAMs)
   * - 60 + c
     - chunks written by channel c, c = 0 to NDEV - 1

Configuration flash
~~~~~~~~~~~~~~~~~~~

The configuration flash is a 128 Mbit SPI NOR part with 64 KiB sectors and 256-byte pages. It holds
the golden image, the update image and the jump table that sends a failed configuration back to the
golden image (see "Configuration images and boot" in the specification).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Bytes
     - Content
     - PROGRAM and ERASE
   * - 0x000000 to 0x3FFFFF
     - golden image from 0x000000
     - refused
   * - 0x400000 to 0x7FFFFF
     - update image from 0x400000
     - accepted
   * - 0x800000 to 0xFFFFFF
     - unused, and the jump table at 0xFFFF00
     - refused

A refused operation sends nothing to the flash and sets the refused bit, which stays set until the
next accepted operation. The golden image and the jump table are therefore never changed through the
links. The SPI clock is the core clock divided by 4 (22.5 MHz), mode 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Op
     - Name
     - SPI sequence and result
   * - 0
     - READ_ID
     - 0x9F, then 4 bytes into CFG_RDATA, first byte in [31:24]
   * - 1
     - READ
     - 0x03, CFG_ADDR, then 4 bytes into CFG_RDATA, first byte in [31:24]
   * - 2
     - PROGRAM
     - 0x06, chip select high, then 0x02, CFG_ADDR and the 4 bytes of CFG_WDATA, [31:24] first
   * - 3
     - ERASE
     - 0x06, chip select high, then 0xD8 and CFG_ADDR (64 KiB sector erase)
   * - 4
     - READ_STATUS
     - 0x05, then the status byte into CFG_RDATA[7:0]. CFG_RDATA[31:8] are undefined after it
   * - 5-7
     -
     - refused

The updater does not wait for the flash to finish programming or erasing, and a CFG_CMD write while
busy is ignored without a trace. Each PROGRAM writes one word, so a word address that is a multiple
of 4 never crosses a page.

A host writes an update image as follows:

#. Read CFG_CMD until busy is 0.
#. For each 64 KiB sector the image covers, ERASE with CFG_ADDR in that sector, read CFG_CMD until busy
   is 0 and check that refused is 0, then READ_STATUS until CFG_RDATA bit 0 (write in progress) is 0.
#. For each word of the image, write CFG_ADDR and CFG_WDATA, PROGRAM, read CFG_CMD until busy is 0 and
   check refused, then READ_STATUS until write in progress is 0.
#. READ every word back and compare it with the image.
#. Reconfigure the device through its PROGRAMN pin. The golden image's boot address then loads the
   update image, or the golden image again if the update image fails. The VERSION register, which an
   update build must change, tells the host which image runs.

If the link goes down, the rx domain is reset or the host restarts during these steps, the host
cannot tell which of its frames were executed. It then waits for busy 0 and write in progress 0,
reads back the page it was writing up to the word in flight, and goes on from the first word that
still reads 0xFFFFFFFF. Any other difference means a word was corrupted, and the host erases the
sector and starts it again. A core reset stops an operation on the SPI bus, so after a CORE_RESET
event the host erases and writes the sector it was in again.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource. The lock is
always taken on the whole stripe number, whether the stripe is cached or not. "Covered by" names the
top-level testbench case (``tb/cases.cpp``), the unit testbench or the model run. The results of the
top-level cases are kept with the repository's README.

.. list-table::
   :header-rows: 1
   :widths: 22 46 16 16

   * - Case
     - Outcome
     - Status
     - Covered by
   * - Two links write one sector
     - Order free. The stripe lock serializes the two writes, each is atomic per sector, and the one
       granted later is the final content. Both are acknowledged.
     - built
     - random_sectors, top-level result: see README
   * - Two links write different sectors of one stripe
     - Both land, one after the other under the stripe lock.
     - built
     - random_sectors, top-level result: see README
   * - Read against write of one sector
     - A READ taken after the ACK of a WRITE returns that WRITE's data (from SDRAM while dirty, from
       flash after the flush). A READ that meets an unacknowledged WRITE returns the whole old or the
       whole new sector.
     - built
     - random_sectors, top-level result: see README
   * - Write against flush of its stripe
     - The write waits for the stripe lock, which the flush holds until its last device write ends.
       It then looks up again and lands in a fresh slot, or in the same slot if the flush left it
       valid. Credits throttle the host meanwhile.
     - built
     - unit case ``case_stale_lookup`` (tb/unit/cache), runs/model-messages.md and
       runs/model-pipeline.md (PIPE-2)
   * - Two flushes on the stripe engine
     - The cache manager keeps up to two engine commands (flushes, READs or rebuild stripes), and the
       engine finishes them in the order it took them. Each stripe stays locked until its own
       FLUSH_DONE pass. A result that fails (status 2) or comes back degraded (status 3) with kept
       sectors affects only its own stripe's slot.
     - built
     - unit cases ``case_two_flushes`` and ``case_eviction_behind_flushes`` (tb/unit/cache), top-level
       case slow_device, top-level result: see README
   * - READ or rebuild stripe against a stripe on the engine
     - Waits for the stripe lock, which the flush holds until its FLUSH_DONE pass, then runs.
     - built
     - READ: unit case ``case_read_and_rebuild_behind_flushes`` (tb/unit/cache). Rebuild: unit case
       ``case_rebuild_lock`` with one flush on the engine, and no case with two
   * - Host FLUSH with flushes on the engine
     - FLUSH_DONE comes after the result of every flush that the sweep for the FLUSH started. Flushes
       of full slots or evictions that are still on the engine at that time may end after it, and
       they hold no sector that was dirty at the FLUSH and not yet flushed by the sweep.
     - built
     - unit case ``case_two_flushes`` (tb/unit/cache)
   * - Write to a stripe of the same set as a flush, other link
     - Served by another way of the set. A lookup is made only after the lock is held, and lookup and
       allocation are one pass, so two stripes never get one way.
     - built
     - aliasing_streams, top-level result: see README
   * - Write into a full set (eviction)
     - The fullest dirty way is flushed, the write waits for it and then looks up again.
     - built
     - unit case ``case_full_set_eviction``, aliasing_streams, top-level result: see README
   * - Partial-stripe flush (read-modify-write) against writes
     - The write waits for the stripe lock. New data, P and Q stay in the rings until all device
       writes end, and a failed write is retried from them.
     - built
     - unit testbench tb/unit/parity/stripe_engine_tb.sv, partial stripe and write retry
   * - Degraded read against writes
     - Excluded by the stripe lock, also for uncached stripes.
     - built
     - unit testbench tb/unit/parity/stripe_engine_tb.sv, degraded reads and solves. Top-level cases
       degraded_read_one and degraded_read_two, top-level result: see README
   * - Rebuild stripe against writes
     - A WRITE to the stripe under rebuild is granted and acknowledged without waiting, because it
       only fills the cache slot and the rebuild only reads and writes flash. The order is free. The
       stripe's flush waits for the rebuild, so the write reaches flash after the rebuilt chunk. A
       rebuild stripe whose lock a WRITE holds waits for that WRITE's release.
     - built
     - unit case ``case_rebuild_lock`` (tb/unit/cache), runs/model-flushes.md (FLUSH-7). Top-level
       cases rebuild_one, rebuild_two and rebuild_under_writes, and rate_rebuild, top-level result:
       see README
   * - Rebuild of a stripe against its flush
     - Excluded by the stripe lock. A flush before the rebuild reaches the stripe does not write the
       replaced device, whose chunk the rebuild then solves from the flushed stripe. A flush after it
       writes the replaced device like any other.
     - built
     - unit cases ``case_rebuild_lock``, ``case_rebuild_turns`` and ``case_rebuild_start_and_end``
       (tb/unit/cache); stripe_engine_tb.sv, rebuild patterns. Top-level cases rebuild_one,
       rebuild_two, rebuild_rmw_q_crc and degraded_partial_write, with a FLUSH from each link during
       the rebuild, top-level result: see README
   * - Rebuild against a READ of a replaced device's sector
     - Below REBUILD_PROGRESS the sector is read from the replaced device, at or above it the sector
       is solved. The READ and the stripe's rebuild are excluded by the stripe lock, also when the
       sector is dirty and would be read from SDRAM.
     - built
     - stripe_engine_tb.sv, read below the rebuild progress; unit case ``case_rebuild_lock``. The same
       four top-level cases, with READs on both sides of REBUILD_PROGRESS, top-level result: see README
   * - READ or flush against a device that has stopped answering
     - Each failed read counts toward the device's retry limit. At the limit the device is declared
       lost with DEVICE_LOST, the READ is answered from the solve, and a read-modify-write that needs
       the device is written degraded before FLUSH_DONE.
     - built
     - device_silent_read (idle array), device_silent (silent in a chunk write). Unit testbench
       tb/unit/parity/stripe_engine_tb.sv, read failing past the retry limit
   * - Core reset with a lost device, or during a rebuild
     - The lost device stays lost, and its sectors are solved after the reset. The devices of the
       stopped rebuild count as lost until the host writes DEVICE_REPLACE again.
     - built
     - lost_core_reset and rebuild_core_reset. Unit testbench tb/unit/parity/stripe_engine_tb.sv,
       lost devices through a reset
   * - Rebuild of a replaced device that never completes identification
     - The channel gives the device up after four attempts. At the end of the initialization the
       device is declared lost again with DEVICE_LOST, whatever REBUILD_END is, and REBUILD_DONE
       follows with bit 31 set and the device's bit clear. Writes and reads of other devices go on
       meanwhile, and the device's sectors are solved afterwards.
     - built
     - rebuild_no_identify, top-level result: see README. Unit testbenches
       tb/unit/emmc/emmc_channel_tb.sv, identification given up, and tb/unit/cache, unit case
       ``case_rebuild_given_up``
   * - DEVICE_REPLACE or REBUILD_END written during a rebuild
     - Ignored. The running rebuild goes on with the devices and end it started with.
     - built
     - unit cases ``case_rebuild_sweep`` and ``case_rebuild_start_and_end`` (tb/unit/cache), register
       unit testbench tb/unit/regs/regs_tb.sv, top-level case rebuild_one (result: see README)
   * - Write into a set of four dirty ways with flush_enable = 0
     - The fullest way is evicted as with the enable set, and the write waits for it.
     - built
     - unit case ``case_flush_disabled`` (tb/unit/cache)
   * - FLUSH with flush_enable = 0
     - Served as with the enable set: every slot dirty at the FLUSH goes to flash before FLUSH_DONE.
     - built
     - flush_disabled, top-level result: see README. Unit case ``case_flush_disabled``
   * - SDRAM scrub against scrub_enable = 0
     - A scrub burst already granted finishes. No later scrub access is made, and the sweep goes on from
       the next burst when the enable returns.
     - built
     - scrub_disabled, top-level result: see README. Unit testbench tb/unit/sdram/sdram_tb.sv, scrub
       pause
   * - Register writes from both links
     - One at a time, the later one wins, order between links free.
     - built
     - unit testbench tb/unit/regs/regs_tb.sv
   * - Log pop from both links
     - One at a time, each entry is removed by exactly one read.
     - built
     - unit testbench tb/unit/regs/regs_tb.sv
   * - Configuration command while busy
     - The later command is ignored. The host checks the busy bit before writing CFG_CMD.
     - built
     - unit testbench tb/unit/regs/regs_tb.sv
   * - Configuration update cut by a link loss, an rx reset or a host restart
     - A frame executed before the cut is not executed again, and one cut or dropped is executed
       once when the host sends it again. The host resumes by the read-back above.
     - built
     - top-level case cfg_update
   * - SDRAM scrub against a host write
     - Scrub read, correction and write-back of a burst are one grant, so the write lies wholly before
       or wholly after them. The scrub never writes old data over an acknowledged sector.
     - built
     - unit testbench tb/unit/sdram/sdram_tb.sv, scrub atomicity check
   * - Clock loss against an in-flight write
     - A write whose SDRAM move was granted finishes and is acknowledged. A request still waiting for
       its lock is cancelled, its lock released, and it is not executed. A request the cache manager
       has not taken (a FLUSH behind a sweep) is dropped. The host replays either after SYNC.
     - built
     - clock_loss and clock_loss_flush, top-level result: see README. Unit case ``case_cancel``
       (tb/unit/cache), unit testbench tb/unit/link/link_tb.sv, clock-loss scenarios. MSG-1 in
       runs/model-messages.md
   * - Clock loss against a granted READ
     - The READ is left at once, not answered and not executed, and the rx reset follows within the
       drain bound. Its words are dropped when they come, its lock is released by the cache manager,
       and the link takes its next frame after the READ's done. The host sends the READ again after
       SYNC. The other link's READs and writes go on.
     - built
     - read_clock_loss, top-level result: see README. Unit testbench tb/unit/link/link_tb.sv, READ
       granted before the loss and READ granted at the cancel
   * - Restart of the host
     - SYNC with p = 0 keeps E. Frames executed before the restart are not executed again.
     - built
     - restart_sync, top-level result: see README. MSG-2 and MSG-4 in runs/model-messages.md
   * - Reset of the core
     - seq_valid = 0, both links need training and SYNC, E adopts the host's seq. Acknowledged
       sectors not yet on flash are lost and CORE_RESET says so. DEVICE_LOST keeps its value, and a
       running rebuild stops with its devices left in DEVICE_LOST.
     - built
     - reset_core and live_reset_core, top-level result: see README. Unit case ``case_core_reset``
       (tb/unit/cache). MSG-3 in runs/model-messages.md
   * - Reset of one domain, or of the board, against writes from both links
     - Every sector acknowledged after the reset, and every one acknowledged before it and not lost by a
       core or board reset, reaches flash. An emmc reset ends the chunk writes in flight, which the
       stripe engine retries from the rings. A tx reset loses return frames, so the hosts replay and
       their duplicates are acknowledged. An rx reset runs the clock-loss sequence on its own link
       while the other link goes on writing.
     - built
     - live_reset_core, live_reset_emmc, live_reset_tx, live_reset_rx_a, live_reset_rx_b and
       live_reset_board, top-level result: see README
   * - FLUSH from both links
     - Order free. Each link gets its own FLUSH_DONE after every slot dirty at its FLUSH is on flash.
     - built
     - unit case ``case_host_flush`` (tb/unit/cache)
   * - Return frames of one link
     - Sent in the order they were queued. ACK frames go between them.
     - built
     - unit testbench tb/unit/link/link_tb.sv
   * - Several lost sectors of one stripe against full event queues and FLUSH
     - One SECTOR_LOST per sector on both links, in LBA order, each also logged. The stripe's flush
       waits until the last is taken, so they come before the FLUSH_DONE that covers the stripe.
     - built
     - top-level cases sector_lost and sector_lost_flushes (three FLUSHes in a row on one link). Unit
       testbench tb/unit/parity/stripe_engine_tb.sv, lost sectors
