# Out-of-context run of one eMMC channel

We synthesized `emmc_channel` alone (ring, both TMR controllers, synchronizers and datapath) and placed it out of context with clk_core at 120 MHz and clk_emmc at 67 MHz. Every run keeps the hierarchy, so the three copies of each controller are real.

```
yosys -p "read_slang --keep-hierarchy --top emmc_channel
            rtl/common/{hr_pkg,ram_scrub_ctl,ram_scrub_tmr,sync_copy,sync_tmr,tmr_vote}.sv
            rtl/emmc/{emmc_pkg,emmc_bus_ctl,emmc_bus_tmr,emmc_channel,emmc_datapath,emmc_port_ctl,emmc_port_tmr,emmc_ring}.sv;
          synth_ecp5 -top emmc_channel -nowidelut -json emmc_channel.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --json emmc_channel.json --pre-pack clocks.py --report pnr_report.json -l pnr.log
python3 scripts/check_tmr.py emmc_channel.json
```

clocks.py adds `clk_core` at 120 MHz and `clk_emmc` at 67 MHz. LUT4 counts CCU2C as two LUT4, as the whole-design table does.

## Results

Before is commit e6bddd8, after is commit 54a3ba1, both mapped with `-nowidelut`.

| Resource per channel | Before | After |
|---|---|---|
| LUT4 (synthesis) | 2,722 | 2,388 |
| TRELLIS_COMB (placed) | 2,844 | 2,450 |
| TRELLIS_FF | 1,015 | 1,002 |
| DP16KD | 8 | 8 |

| Module | LUT4 before | LUT4 after | FF after | Copies |
|---|---|---|---|---|
| emmc_bus_ctl (sequencer, command and data engines) | 575 | 458 | 69 | 3 |
| emmc_port_ctl (command port, event pulses) | 60 | 60 | 21 | 3 |
| ram_scrub_ctl (ring sweep) | 54 | 54 | 15 | 3 |
| sync_copy (request and status synchronizers) | 2 | 2 | 20 | 3 |
| rest of emmc_channel (datapath, decoder, encoder, voters) | 649 | 666 | 627 | 1 |

| Clock | Target | Fmax before | Fmax after |
|---|---|---|---|
| clk_core | 120 MHz | 201.5 MHz | 192.4 MHz |
| clk_emmc | 67 MHz | 98.9 MHz | 90.2 MHz |

The clk_emmc critical path (11.1 ns, about half of it routing) runs from a bus-control copy through the drive voter into the response check of the datapath, which reads the command select, and back into the next state of a copy. `check_tmr.py` passes on both netlists (9 copies, 315 voted state bits after the change).

Ten channels come to about 23,900 LUT4 in this run, against 14,000 in the requirements' estimate and 20,000 as the target for the fit.

## What changed

- The command and data counters load a preset and count up to all ones, so every wait ends on one full detect instead of a compare per constant. The preset is chosen by the phase the load enters.
- The write count starts one cycle ahead of word 0 and the read count eight cycles behind the first byte. Count bits 8..3 are then the ring word in every cycle that reads or writes the ring, so the ring address needs no adder and no multiplexer.
- Our own CMD and DAT output shows on the inputs for SAMPLE_DELAY + 1 cycles after the drive ends. The datapath masks it with a short delay line of the output enables, so the copies no longer count the latency before they look for a start bit.
- The command result, data result and done status share one field. A stop after a failure does not write it, so the done status still gives the cause of the failed attempt. The retry limit and the attempt count became one retries-left counter.
- The CRC status token of a write and the start, CRC and end bits of a read block are checked next to the CRC16 generators. A flipped bit there fails a good block, which is then retried.

A separately voted divider wrap, as an alternative to voting the divider and prescaler bits, gave no gain, because the voters of these bits already merge into their compare LUTs. Sharing the data counter for the command busy wait made the copy larger.

## Open points

The channel is still about 390 LUT4 above the 2,000 target. Each bus-control copy is about 460 LUT4 for 69 state bits, and removing any one engine from it saves only 15 to 50 LUT4, so most of the cost is in the counters, their presets and the phase decisions shared by all engines. Reaching the target needs either a smaller sequencer (for example one counter that serves both engines outside a read) or savings in the single-copy datapath, whose SECDED decoder, encoder and corrected word register make up most of its 666 LUT4.
