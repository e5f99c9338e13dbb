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
