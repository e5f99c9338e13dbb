# Out-of-context area and timing of the host link

One link (link_top with the receiver, RX FIFO, clock monitor, command reader and return link) was synthesized alone and placed out of context. The targets are a third above the running clocks: rx and tx 166 MHz, core 120 MHz.

```
yosys -q -l synth.log synth.ys        # read_slang <rtl/common, rtl/link> --top link_top --keep-hierarchy
                                      # synth_ecp5 -top link_top -nowidelut -json link_top.json
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --json link_top.json --pre-pack clocks.py --log pnr.log
python3 scripts/check_tmr.py link_top.json
```

clocks.py calls `ctx.addClock` for clk_rx (166), clk_tx (166) and clk_core (120). Without `--keep-hierarchy` read_slang inlines every module and the three control copies are merged, so the option is required for any TMR netlist.

## Results

The first column is the previous link. Its LUT4 count was 8,008 in the flow without `-nowidelut`, and the same netlist gives 6,492 with it. The current link gives 7,204 LUT4 without `-nowidelut`.

| Figure | Before | After |
|---|---|---|
| LUT4 (`-nowidelut`) | 6,492 | 5,755 |
| CCU2C | 259 | 259 |
| TRELLIS_FF | 2,424 | 2,105 |
| DP16KD | 6 | 6 |
| TRELLIS_DPR16X4 | 36 | 18 |
| clk_rx, MHz (target 166) | 179.7 | 163.1 |
| clk_tx, MHz (target 166) | 128.0 | 122.3 |
| clk_core, MHz (target 120) | 115.7 | 116.9 |

The netlist check passes: 18 copy instances, 963 voted state bits, every copy one of three. The unit testbench passes 140 of 140 checks.

LUT4 per block after the change (`-noflatten` run, one copy shown, voters separate):

| Block | LUT4 |
|---|---|
| command reader copy, with its state voter | 3 x 415 |
| return-link copy, with its state voter | 3 x 277 |
| receiver copy, with its state voter | 3 x 172 |
| clock monitor copy, with its state voter | 3 x 68 |
| scrub sequencers of the two RAMs (rtl/common) | about 500 |
| return-link datapath (header decode, byte select, CRCs, word check) | 781 |
| command datapath (held header decode, header encode) | 495 |
| receiver datapath | 335 |
| RAM decoders, RX FIFO and return FIFO | 237 + 240 |
| output voters, command, return link, receiver | 105 + 57 + 32 |

## Changes

- Header fields, the LBA, arg1 and the grant address left the command copies. Header word 0 is held as the 72-bit word that left the FIFO decode, and word 1 keeps arg1, or the SECDED-encoded grant address of a WRITE. Both are decoded where their fields are used. The copies keep a 3-bit frame kind, the SYNC pending flag and two sequence bits (seq = E, and bit 15 of seq - E) computed when word 0 arrives.
- READ_DATA and REG_DATA headers reuse the held word 0 and its check bits, with only the type byte changed, so the header fields stay covered from the RX FIFO to the return link. One register replaces the two header-word registers.
- The return link has no header register. Header bytes are selected from the corrected words, or from the voted ACK bundle, and every byte enters two registers, one sent and one fed to the CRCs. A held header word whose syndrome changes after the load spoils the header CRC, and a payload word that fails its code check spoils the payload CRC on any clock of the payload.
- The ACK bundle is no longer replaced while an ACK frame is sent, so a one-bit "changed" flag replaces the 19-bit copy of the last bundle sent.
- The header words (16 x 72, two per return slot) are read one after the other through one port of the distributed RAM, which halves it to 18 DPR16X4. Every word is SECDED encoded when written and corrected when read.
- link_ram_sdp replaces ecc_ram_sdp for both FIFOs. Its EBR reads on every clock and r_en only steers the address, so neither the voters nor the scrub sequencer reach the EBR clock enable, and a scrub read takes the word read on a free clock. The return FIFO adds a register after the EBR (latency three), and its sequencer also treats the clock before a port read as busy so that its decode flags arrive on time.
- The receiver decodes SOF and frame type for both alignments and selects with the voted alignment last.
- rx_reset_request enters the clock monitor as a clock loss, so the drain, cancel, read-count reset, rx reset and 10 us retrain run unchanged.

## Critical paths after the change

- clk_core, 8.55 ns: command copy state, output voter, header source select, 32-bit SECDED encode, header word register.
- clk_tx, 8.18 ns: return-link copy state, output voter (byte index, ACK select), 12-way header byte select from the corrected words, byte register.
- clk_rx, 6.13 ns: receiver copy state, output voter (byte position), check bits of one byte, check register. This path is unchanged from the previous link, whose run gave 179.7 MHz, so part of the loss is placement spread of the static placer.

## Open

- Area is 5,755 LUT4 against the 4,500 asked for. The five SECDED decoders (two RAMs, two held command words, two return header words) are about 1,300 LUT4, and the command copies still hold E, the ACK bundle, four counts with their Gray codes and the header-write sequencing.
- No clock meets its target. The return header byte select and the command header encoder each need a register stage, and the receiver byte-check path needs its position decoded a clock ahead.
- The move still reads the RX FIFO in the clock of sd_wr_pull, because the SDRAM port takes the word exactly two clocks after the pull and the RAM has a latency of two. A registered read would need a prefetch buffer of about four words.

## Return-link byte pick

The header byte select was moved ahead of the byte register. The return link now picks the header or payload byte of the next slot during the present one, in two registered steps: a 4-to-1 select inside each 32-bit group (three header groups, two payload groups), then the group select on the second clock of the slot. byte_q then takes the picked byte with one more select. The control copies carry the pick index, a payload flag and a prefetched-word flag one slot ahead. Every pick register and the CRC byte register are held twice, the CRC copy inverted. The previous netlist held byte_q and byte_crc in one set of flip-flops, because synthesis merges identical registers, and the inversion keeps the two copies apart. The count comparisons in the control copies are now written as bit tests, which removes their carry chains.

The bytes on the wire are unchanged to the clock. A trace of tx_d0, tx_d1 and tx_clk_en over the whole unit testbench matches the previous link on every tx clock, and the testbench passes 140 of 140 checks. The netlist check passes with 981 voted state bits.

| Figure | Before | After |
|---|---|---|
| LUT4 (`-nowidelut`) | 5,755 | 5,979 |
| CCU2C | 259 | 234 |
| TRELLIS_FF | 2,105 | 2,227 |
| clk_tx, MHz, seed 1 / seed 2 (target 166) | 125.9 / 131.5 | 135.7 / 132.6 |
| clk_rx, MHz, seed 1 / seed 2 (target 166) | 166.0 / 158.2 | 151.4 / 162.0 |
| clk_core, MHz, seed 1 / seed 2 (target 120) | 114.3 / 117.6 | 109.8 / 115.5 |

The clk_rx and clk_core logic is unchanged, so their spread between runs is placement alone.

clk_tx still misses its target. The critical path is now inside a return-link copy, 7.4 to 7.5 ns: the voted count, the 9-bit count incrementer, four LUT levels to the next phase, then the decodes taken from the next phase (crc_init, header_read, ack_frame). The next step is to register the phase-end tests a slot ahead (count at 3, 11, 1 and 511) so that the next phase no longer waits on the incrementer, and to decode the strobes from the present phase and those flags rather than from the next phase.

## Control state and timing, commits e63b9d4 to 007dc8e

Most of the link's area was in the three control copies, where every state bit costs a voter and its next-state logic three times over, and in single-bit decisions that the copies recomputed from wide fields. We kept in the copies only what decides the sequence and moved the rest to single registers that are checked or that only feed counters.

- The ACK bundle {ack_seq, status} left both the command and return-link copies. It is now a datapath register with a parity bit on each side of the toggle handshake. The tx side compares the core bundle with the one it holds for the "changed" flag, and a parity error in the held bundle spoils the ACK header CRC, so the host drops that ACK and takes the next one (repeated within 2 us). The unit testbench flips a bundle bit during an ACK frame and checks that the frame arrives with a bad header CRC and that the next ACK is whole. With the parity check removed from `link_tx` the testbench fails two of these checks.
- The error toggles of the receiver and return link, the edge registers that turn them into count pulses, and the RX FIFO read-flag pipe are single registers, because an upset there only moves an error count.
- Counts crossing a clock domain are kept in Gray code only. The binary value is derived where an address or a difference needs it, and the command reader compares the synchronized commit count with its read count in Gray code.
- The sequence compare (seq - E) and the frame-type decode are made once in the command datapath from the voted E, so the copies take three flags instead of 25 bits.
- The receiver trains on one 6-bit count and the candidate alignment, since the pattern cannot follow itself in both nibble alignments at once.
- The SECDED single and double flags of the two RAM decoders and the two return header decoders are a nibble-split column test of the registered syndrome rather than the OR of the 64 correction terms. This is smaller and four LUT levels deep. A first version used a constant table indexed by the syndrome, which Yosys turned into a ROM and moved the syndrome register behind, and clk_core fell to 91.4 MHz.

The timing fixes are structural:

- clk_tx: the return-link copies register an end-of-phase flag on the first clock of each byte and use it on the second, so the count compare and the 9-bit incrementer are no longer in series with the next phase and its strobes. The CRC copies of the pick and byte registers reset to ones instead of being held inverted, which removes an inverter level and about 50 LUT4. Outputs that are plain register bits (pick index, byte select, strobes) are voted in `link_tx` and `link_rx` directly from the three copies' registers, one LUT level ahead of the copies' own voters.
- clk_core: the command header register now takes its word select from a voted register set a clock ahead, so the capture strobe drives only the clock enable. The READ_DATA status joins the last word's status in the datapath instead of in the copies.

A trace of tx_d0, tx_d1 and tx_clk_en over the whole unit testbench is identical on every tx clock before and after commits a995c37 to 007dc8e. The first commit moves the read start one core clock earlier (the commit count is no longer re-registered in the copies), so its trace is shifted against the older one. The unit testbench passes 144 of 144 checks, the netlist check passes (18 copies, 705 voted state bits), and the lint passes.

| Figure, one link | e6bddd8 | 007dc8e |
|---|---|---|
| LUT4 (`-nowidelut`, CCU2C as two) | 6,117 | 5,086 |
| CCU2C | 208 | 177 |
| TRELLIS_FF | 2,179 | 2,003 |
| DP16KD | 6 | 6 |
| TRELLIS_DPR16X4 | 18 | 18 |
| clk_tx, MHz, seeds 1 / 2 / 3 (target 166) | 137.0 / 137.2 / 130.9 | 159.5 / 166.4 / 156.8 |
| clk_core, MHz, seeds 1 / 2 / 3 (target 120) | 114.9 / 116.7 / 110.0 | 118.2 / 119.3 / 113.2 |
| clk_rx, MHz, seeds 1 / 2 / 3 (target 166) | 149.0 / 144.1 / 157.8 | 149.8 / 173.4 / 155.0 |

| Block, LUT4 | e6bddd8 | 007dc8e |
|---|---|---|
| datapath (`link_top` with everything not kept) | 2,535 | 2,314 |
| command reader copies, 3 | 1,389 | 1,068 |
| return-link copies, 3 | 981 | 633 |
| receiver copies, 3 | 624 | 483 |
| clock monitor copies, 3 | 261 | 261 |
| scrub sequencer copies, 6 | 294 | 294 |
| synchronizer copies | 33 | 33 |

Copy state per copy went from 109 to 72 bits (command reader), 91 to 67 (return link) and 61 to 46 (receiver).

Critical paths after the change, seed 1:

- clk_core, 8.46 ns: RX FIFO EBR output (4.26 ns clock to output without the output register), four LUT levels of syndrome, syndrome register. The RAM must keep a latency of two because the SDRAM port takes the word exactly two clocks after its pull, so this path stays until the read is prefetched.
- clk_tx, 6.27 ns: header syndrome register, correction, ACK or data header select, 4-to-1 byte pick, pick register.
- clk_rx varies between seeds with the same logic (149.8 to 173.4 MHz). The worst run ends in the error pulse of a receiver copy, which passes the copy's frame-end logic and the output voter.

## Open

- Two links are 10,172 LUT4 against the 8,500 asked for. The largest remaining blocks are the five SECDED decoders, the command copies (E, the header-write sequencing and the return-slot arithmetic) and the return-link pick path.
- clk_tx meets 166 MHz on one seed of three and clk_core on none. The core path is the unregistered EBR output described above.
- The top-level short suite fails three cases that pass on e6bddd8: seq_full_stripes, aliasing_streams and short_frames_stalls time out waiting for FLUSH_DONE on link A, with the same frames, replays and ACK rate as the passing run (e6bddd8 reports the flush done at 4.92 ms). The same case built from e63b9d4 alone fails the same way, so the cause is in that commit (ACK bundle, error toggles, Gray-only counts, sequence compare, unregistered commit count). The cause is not yet found. reset_tx, reset_emmc, clock_loss, restart_sync and the model self-tests pass. random_sectors and reset_core fail as before, and reset_board did not finish inside the run limit.
- Whole-design synthesis of 007dc8e (flow/synth.tcl) gives 5,167 and 5,151 LUT4 for the two links, 10,318 together, against 12,818 before.

## Area cut, commits ef38840 to c927e7d

The run is the one at the top of this record, on one link, with three seeds placed side by side. The starting point is main at b9dd22d, whose whole-design synthesis gives 5,486 and 5,500 LUT4 for the two links. Out of context it gives 5,519.

Most of the area was in the three control copies, and much of that was arithmetic that every copy repeated on its own voted state. We moved that arithmetic out and kept the decisions in the copies:

- The held header words of the command reader were two SECDED words that corrected themselves on every clock (about 600 LUT4 of syndromes, column compares and reload multiplexers). The fields are now held registers (`head`, 48 bits, and `arg`, 32 bits, each as `_true`, `_inverted` and `_reset`) voted where read. The READ_DATA and REG_DATA headers are encoded from the voted fields.
- The copies select counts that the parent steps once from its voted state: the next E (E + 1 or the adopted seq), the FIFO word index and read count of the command reader, the receiver byte, training and committed counts, the return-link byte count, repeat timer, read word and read count, and the quiet and alive counts of the clock monitor. The command reader also forms its RX FIFO and return FIFO ports from the voted state.
- The count pulses of the command reader leave through the output voter into single registers.
- The receiver puts each byte in the lane of its position, so header word 1 needs no 64-bit select. Lanes 4 to 7 clear on every word write.
- The link RAMs have a scrub sequencer of their own (`link_scrub`). It makes a scrub read on every free clock, since the EBR reads on every clock anyway, and a pipe marks which decode flags belong to scrub reads. A sweep of the RX FIFO takes 11.4 us instead of 46 us.

Two intermediate versions failed and were changed back:

- Moving the return-slot arithmetic of the command reader into the parent saved 90 LUT4, but it put a voter, a Gray decode that synthesis kept as a chain, the 4-bit sums and the copies' decisions in one clock. clk_core fell to 107 to 113 MHz on seeds 1 and 2. The arithmetic is back in the copies.
- Writing those sums as bit logic, and sharing one return-header encoder behind a source select, pushed 67 endpoints past 8 LUT levels in the whole-design depth check (156 over, against the 89 of the known miss). With carry chains and one encoder per source the count is 89 again, and no link endpoint is among them.

| Block, LUT4 (CCU2C as two) / FF | b9dd22d | c927e7d |
|---|---|---|
| datapath (`link_top` with everything not kept) | 2,489 / 1,176 | 2,475 / 1,311 |
| command reader copies, 3 | 1,209 / 282 | 987 / 258 |
| return-link copies, 3 | 717 / 210 | 549 / 210 |
| receiver copies, 3 | 483 / 138 | 387 / 135 |
| clock monitor copies, 3 | 264 / 75 | 204 / 75 |
| scrub sequencer copies, 6 | 324 / 87 | 147 / 84 |
| synchronizer and reset copies | 33 / 168 | 33 / 168 |
| total | 5,519 / 2,136 | 4,782 / 2,241 |

| Figure, one link | b9dd22d | c927e7d |
|---|---|---|
| LUT4 | 5,165 | 4,632 |
| CCU2C | 177 | 75 |
| TRELLIS_FF | 2,136 | 2,241 |
| DP16KD / TRELLIS_DPR16X4 | 6 / 18 | 6 / 18 |
| clk_core, MHz, seeds 1 / 2 / 3 (target 120) | 129.9 / 126.1 / 130.7 | 121.8 / 123.8 / 122.2 |
| clk_tx, MHz, seeds 1 / 2 / 3 (target 166) | 165.7 / 169.3 / 159.9 | 164.2 / 167.0 / 169.5 |
| clk_rx, MHz, seeds 1 / 2 / 3 (target 166) | 160.2 / 161.4 / 160.5 | 170.9 / 158.0 / 164.2 |
| whole-design synthesis, link A / link B LUT4 | 5,486 / 5,500 | 4,737 / 4,739 |

In the whole design the two links went from 10,986 to 9,476 LUT4 and the device from 76,118 to 74,618 (89.2%). The netlist check passes on both netlists (whole design: 183 copies, 47 held registers), and the depth check reports the same 89 endpoints as the known miss. The unit testbench passes 225 of 225 checks. Five of them are new and plant single and double errors in an unused word of each FIFO for the sweeps to find. They pass on b9dd22d as well. The held-header check now flips one of the three registers and expects the port unchanged.

On c927e7d the top-level cases seq_full_stripes, short_frames_stalls, clock_loss, restart_sync, read_clock_loss, reset_rx_a, reset_tx, live_reset_rx_b, live_reset_tx, cfg_update and degraded_read_one pass (11 of 11, two jobs), `make pack` packs the device into 76,648 TRELLIS_COMB (91%) and 33,171 TRELLIS_FF, and the planted link fault F07 is caught by seq_full_stripes on its faulty copy (the row alone, through `plant_faults.py run`). The whole `make test` and the other planted rows were not run. The last commit, 6595354, only drops an unused parameter of the return-link copies and gives the same out-of-context netlist size, unit testbench result and lint.

Critical paths of c927e7d:

- clk_core, 8.2 ns (seed 1): RX FIFO EBR output (4.26 ns clock to output), syndrome tree, syndrome register. This path is the one described above and is unchanged.
- clk_tx, 6.1 ns (seed 1): return-link copy state, bundle take, output voter, clock enable of a datapath register.
- clk_rx, 5.9 to 6.3 ns: receiver copy state, frame-end logic, overflow output, error toggle. This path is unchanged.

## Open

- One link is 4,782 LUT4 out of context against the aim of about 3,500, and the requirements' estimate is 2,200 per link (4,400 for both). The largest blocks left are the return-link datapath (header decoders, CRCs, word check and byte pick, about 860 LUT4), the command reader datapath (about 600, of which about 160 are the voters and inverted registers of the held fields) and the command copies (329 each).
- clk_core keeps less margin than on b9dd22d (122 against 126 to 131 MHz). clk_tx meets 166 MHz on two seeds of three and clk_rx on one.
- The counts stepped in the parent are formed by single logic from the voted state, as the sequence compare and frame-type decode already were. A register upset in one copy is still outvoted, but a fault in that logic would reach all three copies.
