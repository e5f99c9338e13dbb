# Out-of-context run of one eMMC channel

We synthesized `emmc_channel` alone (ring, both TMR controllers, synchronizers and datapath) and placed it out of context with clk_core at 120 MHz and clk_emmc at 67 MHz. Every run keeps the hierarchy, so the three copies of each controller are real.

```
yosys -l synth.log synth.ys
  read_slang --keep-hierarchy rtl/common/{hr_pkg,tmr_vote,sync_copy,sync_tmr,ram_scrub_ctl,ram_scrub_tmr}.sv
             rtl/emmc/{emmc_pkg,emmc_ring,emmc_bus_ctl,emmc_bus_tmr,emmc_datapath,emmc_port_ctl,emmc_port_tmr,emmc_channel}.sv
             --top emmc_channel
  synth_ecp5 -top emmc_channel [-nowidelut] -json emmc_channel.json
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --json emmc_channel.json --pre-pack clocks.py --report pnr_report.json -l pnr.log
python3 scripts/check_tmr.py emmc_channel.json
```

clocks.py adds `clk_core` at 120 MHz and `clk_emmc` at 67 MHz. The device flow (flow/synth.tcl) maps with `-nowidelut`, so both mappings are listed.

## Results

| Resource per channel | First version | Now | Now, `-nowidelut` |
|---|---|---|---|
| LUT4 (synthesis) | 5,387 | 3,356 | 2,609 |
| LUT4 (synthesis, first version with `-nowidelut`) | 4,705 | | |
| TRELLIS_COMB (placed) | 6,219 | 3,786 | 3,031 |
| TRELLIS_FF | 1,615 | 1,034 | 1,034 |
| DP16KD | 8 | 8 | 8 |

| Module (`-nowidelut`) | LUT4 before | LUT4 now | FF now | Copies |
|---|---|---|---|---|
| emmc_bus_ctl (sequencer, command and data engines) | 784 | 499 | 78 | 3 |
| emmc_port_ctl (command port, event pulses) | 321 | 60 | 21 | 3 |
| ram_scrub_ctl (ring sweep, now on the emmc side) | 91 | 91 | 22 | 3 |
| rest of emmc_channel (one decoder, encoder, CRC7, CRC16, shift registers, voters) | about 1,100 | 653 | 611 | 1 |

| Clock | Target | Fmax (default map) | Fmax (`-nowidelut`) |
|---|---|---|---|
| clk_core | 120 MHz | 203.6 MHz | 200.6 MHz |
| clk_emmc | 67 MHz | 84.5 MHz | 79.7 MHz |

The clk_emmc critical path (12.5 ns) runs from a bus-control copy through its drive logic and the drive voter into the ring's port B write strobe, and from there through the sweep copy's write-hit compare into its state register. About 7 ns of it is routing. clk_core now only carries the command port, the sector register and the raw ring port, so it has wide margin.

`check_tmr.py` passes on both netlists (9 copies, 363 voted state bits).

## What changed

- The core-side ring port returns the stored word two cycles after the read and no longer decodes. The ring is wrapped in `emmc_ring`, whose port B carries the only SECDED decoder of the channel and the read-only sweep in the emmc domain. The sweep takes port B in cycles the channel leaves free. A channel word is loaded exactly two cycles after its read, so a sweep read never replaces it.
- Sweep results and the crc, timeout and retry events toggle bits in the bus-control state. The toggles cross with the ready, busy and ack levels in one `sync_tmr`, and the port turns each change into a one-cycle pulse. The five counters are kept by the register block instead.
- The sector is a single core-domain register, with the CRC7 of its bits formed on entry. A command frame is built in the datapath from a constant table and that register, so the bus-control copies only carry a 4-bit command select. The copies take the read, half and retry-limit bits into their own state when the request arrives, so a core reset cannot change them under a running command.
- Timeouts use the slow-clock divider as a prescaler (64,000 cycles per tick) and the command and data counters as tick counters, so the 24-bit timer is gone. Readiness, busy, ack, the reset pin and both output enables are decoded from the phases instead of stored.
- Counters now only clear or step, each under one decision per cycle. This alone cut a bus-control copy by about 150 LUT4.
- SAMPLE_DELAY now counts from the cycle that asserts emmc_clk_en to the cycle emmc_cmd_in shows the answer, and defaults to 4 as in the device top.

We kept the parallel correction at word load instead of byte-serial correction. The sweep needs the full syndrome of a word two cycles after its read, so the syndrome tree stays either way, and the shared one-hot syndrome decode costs about 1.5 LUT4 per data bit. A byte-serial compare against columns that depend on the byte position costs about 11 LUT4 per bit lane, which saves nothing.

## Open points

The channel is still above the 1,800 LUT4 target. Each bus-control copy costs about 500 LUT4 for 78 state bits, most of it in next-state logic of the phases and counters, and the three copies make up 57% of the channel. The next step is to merge the command and data counters and phases into fewer, simpler registers. The single-copy datapath (decoder, encoder, eight CRC16 registers, frame and word shift registers) is about 650 LUT4, and the triplicated sweep is 273 LUT4.
