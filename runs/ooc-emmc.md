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

# Second pass: b9dd22d to 1fbd94d

The same flow was run on main at b9dd22d and on commit 1fbd94d, with the same clocks.py. For the
split by module the channel was synthesized once more with `keep_hierarchy` set on the ring, the
datapath, `emmc_bus_tmr` and `emmc_port_tmr` as well (`setattr -mod -set keep_hierarchy 1` after
`hierarchy -top emmc_channel`), because a flat `emmc_channel` hides which of them holds a LUT. That run
costs about 20 LUT4 of merging across the boundaries, so its total is a little above the flat one.

## Where the LUTs went

On b9dd22d the three bus-control copies held 1,326 of the 2,394 LUT4 of the hierarchical run, the
datapath 317 and the ring 263. We traced the fan-in cone of every state bit in the mapped netlist of
one copy and removed parts of it one at a time:

| Change to one bus-control copy (trial only) | LUT4 of the copy |
|---|---|
| none | 442 |
| next state held, outputs still decoded | 133 |
| drive outputs tied off | 420 |
| divider and prescaler removed | 426 |
| both counters removed | 381 |
| data engine never leaves idle | 414 |
| command engine never leaves idle | 415 |
| result always OK | 415 |

About 70 LUT4 of a copy are its voters and 60 its output decode. The remaining 300 or so are next-state
logic in which the counters, the three phase registers and the result share their conditions, so no
single engine or counter is worth more than about 60 LUT4. The presets of the counters cost 3 and 12
LUT4, so precomputing them further gains nothing. In the ring, the correctable flag of the SECDED
decode was an OR over the 64 column matches and took about 49 LUT4 with the uncorrectable flag.

## What changed

- The sequence register and the command select are one field. Each command step takes the code of
  its command select, so the identification steps run 0 to 6 and the 4-bit `cmd_sel` goes from every
  copy.
- Slow mode samples the inputs and steps its outputs in the same last cycle of the divider period,
  so the copies use one step strobe instead of two. The pad clock pulse stays at mid-period, and
  every command now starts one slow period later after the previous response. The unit testbench
  gives up a silent device 3,194.9 us after the reset (3,192 us before).
- The correctable flag of `secded_correct` is a 256-entry table of the correctable syndromes. This
  decode is shared by every ECC RAM, the SDRAM read path, the parity engines and the links, so the
  saving reaches beyond the channel. Indexed directly, the table mapped to a multiplexer tree, and the
  whole-design depth check found 16 scrub and read flags behind 10 LUT levels. The decode now reads it
  as one function of the low syndrome nibble per high nibble, ANDed with the high-nibble decode,
  which is four levels at the same LUT count.
- The scrub sequencer adds its address step as the carry of the increment instead of choosing
  between the sum and the voted value, and a read-only sweep keeps no stale flag.
- The event pulses of the core-side port are decoded once in `emmc_port_tmr` from a vote of the
  three copies' `toggles_seen` and `settle`, as the cache manager does for its registered controls.
  Each copy had only fed them to a voter.

## Results

| Resource per channel, flat run | b9dd22d | 1fbd94d |
|---|---|---|
| LUT4 (synthesis) | 2,373 | 2,179 |
| TRELLIS_COMB (placed) | 2,427 | 2,229 |
| TRELLIS_FF | 1,040 | 1,031 |
| DP16KD | 8 | 8 |
| Voted state bits (`check_tmr.py`) | 333 | 318 |

| Module, hierarchical run | LUT4 b9dd22d | LUT4 1fbd94d | FF 1fbd94d | Copies |
|---|---|---|---|---|
| emmc_bus_ctl | 442 | 415 | 68 | 3 |
| emmc_bus_tmr (drive and status voters) | 48 | 48 | 0 | 1 |
| emmc_port_ctl | 61 | 44 | 23 | 3 |
| emmc_port_tmr (voters, event decode) | 23 | 31 | 0 | 1 |
| ram_scrub_ctl (ring sweep) | 56 | 45 | 15 | 3 |
| emmc_ring (port muxes, SECDED decode) | 263 | 217 | 152 | 1 |
| emmc_datapath | 317 | 318 | 398 | 1 |
| emmc_channel (sector CRC7, port A mux) | 60 | 60 | 103 | 1 |
| sync_copy | 2 | 2 | 20 | 3 |
| total | 2,394 | 2,192 | 1,031 | |

| Clock | Target | Fmax b9dd22d | Fmax 1fbd94d |
|---|---|---|---|
| clk_core | 120 MHz | 203.8 MHz | 198.8 MHz |
| clk_emmc | 67 MHz | 101.7 MHz | 109.9 MHz |

`check_tmr.py` passes on both netlists with nine copies. The clk_emmc critical path of 1fbd94d
(9.1 ns, 6.9 ns of it routing) runs from a bus-control copy through its drive decode into the
datapath. An intermediate run on 6f5d0a9, before the last SECDED change, gave 169.8 and 92.9 MHz, so
these figures move by 10 to 15% with placement alone. Each figure is one placement with the static
placer and no other seed.

The channel is 8.2% smaller, well short of the 30% we aimed for (about 1,650 LUT4). The ring,
the datapath and the sector CRC are close to what their functions need: the SECDED encoder of read
data alone is 67 LUT4, the output shift register 56, the command frame about 86 and the syndrome tree
and correction of the ring about 130. The rest of the excess is in the bus-control copies, where only
a sequencer with fewer shared conditions would help.

## Whole design

`make synth`, `make pack`, `make tmr-check` and `make depth` were run on main at b9dd22d and on
1fbd94d. The SECDED and scrub changes reach every unit.

| Unit (LUT4 in synthesis) | b9dd22d | 1fbd94d |
|---|---|---|
| links | 10,986 | 10,814 |
| cache manager | 13,396 | 13,045 |
| stripe and parity engines | 16,365 | 15,826 |
| SDRAM controller | 4,743 | 4,784 |
| eMMC channels | 23,886 | 21,822 |
| registers | 5,681 | 5,593 |
| whole design | 76,118 (91.0%) | 72,939 (87.2%) |

```
b9dd22d  TRELLIS_COMB: 78324/ 83640    93%     (make test on 5df8f02, README)
1fbd94d  TRELLIS_COMB: 75145/ 83640    89%
1fbd94d  TMR copies: 183 instances of 183 modules, 183 distinct, 10650 voted state bits checked
1fbd94d  FAIL depth: 42 endpoints over 8 LUT levels on clk_core
b9dd22d  FAIL depth: 89 endpoints over 8 LUT levels on clk_core
```

The pack figure of b9dd22d is the one the README gives for 5df8f02, whose RTL, constraints and flow
are those of b9dd22d. We did not pack b9dd22d again. The depth check is a known miss
on both. On 1fbd94d 36 of its 42 registers are the held registers of the cache manager and the
directory that it already listed, and the others are one state bit of the link A command copies,
one cache manager state bit and two lock table registers, which moved with the resynthesis. No place
and route of the whole design was run.

## Not done

- No rewrite of the bus-control next-state logic. Several smaller trials (block count resting at zero
  while the data engine is idle, the retries count as a carry, the timeout tick from the carry of the
  prescaler) moved a copy by 0 to +8 LUT4 and were dropped.
- Decoding the drive outputs once, from the voted state of copy A, would save about 80 LUT4 per
  channel (44 in copies B and C and the 36-bit drive voter), but then no output vote would stand
  between the copies and the datapath, so it was not done.
