# Out-of-context size and timing of the stripe engine

We synthesized `stripe_engine` with both parity engines inside it and placed and routed it out of
context against 120 MHz on the core clock, a third above its 90 MHz. The commands are the `ooc` and
`tmr` targets of `tb/unit/parity/Makefile` (`make ooc`, `make ooc OOC_TOP=parity_engine`, `make tmr`):

```
yosys -p "read_slang --keep-hierarchy --top <top> -G NDATA=8 <sources>; synth_ecp5 -top <top> -nowidelut -json <top>.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --json <top>.json --pre-pack clocks.py --report <top>.report.json
python3 scripts/check_tmr.py <top>.json
```

## Design changes

The first version kept every sector bitmap (dirty, lost in this attempt, finally lost, and the lost
bitmap of each ring-half context) in the triplicated control state, so each control copy carried a
1173-bit state and took 4807 LUT4. The bitmaps are data, so they now live in a 32-word `ecc_ram_sdp`
owned by the stripe engine:

| Words | Contents |
|---|---|
| 0 to NDATA-1 | one word per chunk: bits 15:0 dirty, 31:16 lost in this attempt, 47:32 finally lost |
| NDATA to 2*NDATA-1 | finally lost sectors of ring-half context 0, one chunk per word in bits 15:0 |
| 2*NDATA to 3*NDATA-1 | the same for context 1 |

- The control reads a word, waits for the decode, captures it, and writes back the updated word (mark,
  clear, drop or copy). The update and its encode sit in the datapath, behind registered controls.
- The command bitmap is written a chunk per cycle while `se_cmd_valid` is held, and `se_cmd_ready`
  rises with the last chunk.
- `se_done_lost` comes from a datapath register that the done report loads from the context's words
  in the NDATA+3 cycles before `se_done_valid`. A context without lost sectors reports zeros.
- The triplicated state keeps only phases, counters, indices, the per-device flags, one dirty flag per
  chunk and the stripe and slot numbers (514 bits for NDATA = 8).

Other changes:
- Channel commands go out one per cycle, lowest device first, so every channel shares one stripe
  number, read flag and ring half. This replaced ten voted 32-bit sector outputs and their multiplexers.
- Every ring takes one registered write bus. P and Q now leave the accumulators in two drain passes
  after the last chunk, which adds 2048 cycles to a full stripe, so a data word, P and Q never need the
  bus in the same cycle.
- The rings return stored words, so `ring_rd_single` and `ring_rd_double` are gone. One decoder behind
  the ring multiplexer (syndrome, register, flags) drives the uncorrectable-word abort and the count of
  corrected words.
- The engine accumulators use `ecc_ram_sdp`. Every stripe starts them with a loading pass, so no word
  outlives a stripe and a write-back scrub protects nothing. This removes one decoder per RAM and the
  doubled EBR mapping described below.
- Idle ring-pipeline fields hold their value, and the P and Q load strobes are one field. Yosys had
  merged flip-flops with equal next state, which `check_tmr.py` reports as an unvoted state bit. The
  first version failed the check this way (state bit 592).

## Result

| Step | LUT4 | CCU2C | FF | DP16KD | DPR16X4 | Max frequency | check_tmr |
|---|---|---|---|---|---|---|---|
| First version | 22843 | 189 | 6513 | 32 | 0 | 89.58 MHz | FAIL |
| Bitmaps in RAM, shared command and ring buses, shared ring decode | 14213 | 212 | 4968 | 32 | 28 | 80.24 MHz | FAIL |
| Accumulators on `ecc_ram_sdp` | 12486 | 210 | 4035 | 16 | 28 | 79.99 MHz | not run |
| Feed fields without duplicates | 12556 | 210 | 4024 | 16 | 28 | 78.46 MHz | not run |
| Bitmap write data registered after the encode | 12597 | 216 | 4086 | 16 | 28 | 82.47 MHz | PASS |
| Bitmap write controls registered before the update | 12522 | 214 | 4066 | 16 | 28 | 78.77 MHz | PASS |

The engine alone (`OOC_TOP=parity_engine`) now takes 2392 LUT4, 1130 flip-flops and 8 DP16KD and
reaches 116.17 MHz, against 3229 LUT4, 1581 flip-flops, 16 DP16KD and 107.64 MHz before.

In the last netlist each control copy takes 2211 LUT4 and 514 flip-flops (from 4807 and 1168). The
top level, which holds both engines without their scrub copies, the word multiplexer, the compare, the
bitmap datapath and the output voters, takes 4664 LUT4. The fifteen scrub copies take about 1000.

## Critical path

The last run ends in the control copy, through the voted bitmap read enable, into the scrub sequencer
of the bitmap RAM, which takes the read enable as `port_busy`:

```
clk-to-q  0.40  control.copy_c.state_q
...       7 LUT levels in control.copy_b, then the output voter
          control.out_b[108] -> cout[108] (bitmap_rd_en)
...       4 LUT levels in bitmap_ram.scrub.copy_c
setup    12.69  bitmap_ram.scrub.copy_c.state_q
```

The run before it ended in the same control outputs through the bitmap update and its encode (12.13 ns),
which the registered write controls removed. The next step is to register the bitmap read enable and
address as well, which moves every capture one cycle later.

## ECC RAM mapping

A 1024 by 72 `ecc_ram_tdp` maps to eight DP16KD instead of four. The Yosys `memory_libmap` debug output
shows one write port and two read ports, both read ports marked non-transparent to the write, and
"replicates (for ports): 2". The DP16KD library entry declares no read-during-write behaviour between
ports A and B, and once both clocks are one net Yosys must keep the RTL's old-data read on port B, so it
gives each read port its own copy of the array. With `(* no_rw_check *)` on `mem` in a copy kept under
the build folder, the same test maps to four DP16KD and 852 LUT4 instead of 1025. The wrapper needs
that attribute, because a port B read of the word port A writes in the same cycle is undefined in the
hardware anyway. `ecc_ram_sdp` at 1024 by 72 maps to four DP16KD and 638 LUT4.

The stripe engine unit tests pass at NDATA 8 and 9 (229 of 229, engine 20 of 20, event merge 8 of
8), and `make tb` on 5b257d3 passes its 15 model self-tests and 31 of 31 cases. The new checks were
seen to fail on planted copies (`make mutant` rows 22 to 25): the scrub port-busy input (1 failure),
the three-lost drop switched off (17), the done report not waiting for the event register (1, the
check that no done report comes while a SECTOR_LOST waits on the event port), and SETTLE cut to one
clock (4, among them the stale device register check). The other 21 rows were not rerun.

A trial merge with main at b2aa7ab passed the stripe engine and event merge tests, `make tmr-check`
(29 held registers) and `make tb` (15 model self-tests, 34 of 34 cases), but `make depth` found 6
endpoints at 9 levels outside the stripe engine: the lock table RAM's bypass select behind the cache
manager copies and the link A command copies behind the RX FIFO decode. Neither path was changed
here, and the merge was not kept on this branch.

## Not met and not checked

- 120 MHz is missed (78.77 MHz, below the 89.58 MHz of the first version). The misses are paths from the
  control copies through their voters into the new bitmap RAM logic.
- 12522 LUT4 is above the 10,000 LUT4 target. The control copies (6633 in all) are the largest part.
- Each figure comes from one run on the default seed. No run inside the full design was made.

## Registered RAM controls

We moved every voted control that reaches a RAM enable behind a datapath register, so the voters no
longer feed a scrub sequencer or a wide multiplexer in the same cycle. Each run below was placed on
seeds 1 and 2 (`make ooc SEED=1`, `make ooc SEED=2`), since the static placer moves the figure by
several MHz.

- The bitmap RAM read enable and address are registered. Every capture of the read word (loader,
  sweep and done report) moves one cycle later, and the done report takes NDATA+4 cycles.
- The ring read enables and address are registered, and the ring pipeline in the control state gains a
  stage (`ring3`), so a ring word still meets its feed entry.
- The SDRAM request fields are registered. The register drops valid in the cycle after a transfer, and
  the control sees the transfer (`sd_req_ready` and the registered valid) before it moves on.
- The feed toward the engines passes a register together with its word, because `in_valid` is the read
  enable of the accumulator RAMs and the port-busy input of their scrub sequencers.
- The ring select of the input word leaves the control a cycle early and is registered, so the 10-way
  word multiplexer starts at a flip-flop.
- The command bitmap slice for the load is an AND-OR on the chunk number, which now leaves the control
  in every phase. Yosys had built the old `if` loop as an eight-deep priority chain (10.85 ns).
- The device completion loop indexed the contexts through a variable declared inside the loop. Yosys
  kept its value from the previous device, which made a combinational loop in every control copy. The
  index is now `s.dev_half[d]` directly.

| Step | LUT4 | CCU2C | FF | DP16KD | DPR16X4 | Seed 1 | Seed 2 | check_tmr |
|---|---|---|---|---|---|---|---|---|
| Before (last row above) | 12522 | 214 | 4066 | 16 | 28 | 79.48 MHz | 77.01 MHz | PASS |
| Bitmap, ring and SDRAM controls registered | 12688 | 210 | 4206 | 16 | 28 | 92.18 MHz | 96.14 MHz | not run |
| Load slice as AND-OR, loop removed | 12647 | 212 | 4206 | 16 | 28 | 89.40 MHz | 94.38 MHz | not run |
| Feed and ring select registered | 12745 | 210 | 4312 | 16 | 28 | 97.58 MHz | 94.11 MHz | PASS |

The unit tests pass at NDATA 8 and 9 (35 of 35 each, engine 15 of 15) and `make mutant` catches all
five planted faults. `make tmr` passes on the last netlist (1938 voted state bits).

## Critical path after the change

Both seeds now end inside a control copy, in the device command choice:

```
clk-to-q   0.40  control.copy_a.state_q (dev_lost or phase)
...        11 LUT levels in one copy: vote, held and free flags, the lowest-device-first chain
setup     10.25  control.copy_c.state_q (rd_issue)       seed 1
setup     10.63  control.copy_a.state_q (rd_issue)       seed 2
```

The chain walks all NDEV devices in priority order and clears the chosen device's `rd_issue` bit in the
same cycle. The other near-critical path (11.19 ns on one placement) runs from a context's valid bit
through `held[half][data_dev]` into the phase. The next step is to pick the device from registered
candidates a cycle ahead and to keep `held` for the current chunk as a registered flag. Both add
control state, so both need the triplication check again.

- 120 MHz is still missed. The best figures are 97.58 MHz and 94.11 MHz, above the 90 MHz core clock.
- 12745 LUT4 remains above the 10,000 LUT4 target.

## Host sector reads

READ_SECTOR now returns the sector. The command passes the loader like a stripe and takes the next ring
half. The sector's device gets a chunk read through `RMW_READ`, and the 64 words come back through the
ring pipeline into the shared ring decoder, which now also corrects them, and leave on `rd_*` a cycle
later. If that device is lost, P and the other data chunks are read instead. The sector is accumulated
in the P accumulators of both engines and drained to `rd_*` beside the compare of the two results. A
read loads a context with no pending writes, so its done report keeps command order.

A read never disturbs a pending device write. The device command choice gives every write of either
context a device before any read, so a device takes a read only when no context still needs its ring
words, and `want_read` also requires the half to be free of that device. A new context can be loaded
only by the loader, which is busy with the read. The read-behind-writes test fails a write twice in the
half that the read uses, and the stripe on flash proves the retries still found their ring words.

Changes made for timing (seed 1, `make ooc OOC_TOP=stripe_engine SEED=1 BUILD=build/parity_read`):
- The devices to read are registered in `members` and pass `RMW_GATE`, so `rd_issue` keeps its old
  sources. Setting `rd_issue` in the start phase put the phase decode in front of the command choice.
- The sources of a solve are every device except Q and the lost one. The first version rotated a member
  mask by the stripe base behind the chunk's device lookup (12.67 ns into `members`).
- The check for a second lost source lands in `bad_attempt` a cycle before `fail`, because `fail` feeds
  the context status in the same cycle (10.88 ns).

| Step | LUT4 | FF | DP16KD | Seed 1 | check_tmr |
|---|---|---|---|---|---|
| Before (last row above) | 12745 | 4312 | 16 | 97.58 MHz | PASS |
| Sector read, no degraded read | 13247 | 4409 | 16 | 97.97 MHz | PASS |
| Degraded read, `rd_issue` set in the start phase | 13882 | 4420 | 16 | 91.07 MHz | not run |
| Sources through `members` and `RMW_GATE` | not kept | not kept | 16 | 78.95 MHz | not run |
| Sources as all devices but Q and the lost one | 13484 | 4420 | 16 | 91.92 MHz | not run |
| Source check registered before `fail` | 13494 | 4420 | 16 | 95.85 MHz | PASS |

The last netlist has 1959 voted state bits and 210 CCU2C. The unit tests pass at NDATA 8 and 9 (82 of 82
each, engine 15 of 15), and `make mutant` catches all twelve planted faults.

The critical path (10.43 ns) runs from `rd_issue` in one control copy through `RMW_GATE` and `fail`
into the `lost_any` bit of a context, nine LUT levels, most of it routing. It is the older `fail`
fan-in, which the next step could register the same way.

Not built: a solve from Q. A sector whose solve needs Q (P or a second data chunk lost as well) is sent
as 64 zero words with `rd_status` set and done status 2.

## Control state and steering cuts

We measured the unit again at e6bddd8 (after the scrub sequencer change), which gave 13045 LUT4, and
synthesized one control copy on its own with parts of the next-state logic removed. A copy took 2475
LUT4 of which 548 were its own state voter, the loader alone about 1230, the device completions 250
and the command choice 230. No block dominated, so the cuts go after state bits, since each one
costs three flip-flops, three voters and its share of the next-state logic.

- The member devices are derived from the stripe base instead of being held as ten 4-bit numbers.
  The device of the current chunk is a registered lookup that lags the chunk by a cycle, and
  `FULL_WAIT` waits two cycles before it trusts its free flag.
- Write retries are counted per device (40 bits) instead of per context and device (80 bits), because
  a device finishes the oldest context's write before it takes the next one. `rd_pending` was always
  `dev_busy & dev_read` and is gone.
- The ring pipeline keeps only its valid and host bits in the copies. The other fields of ring1, ring2,
  ring3 and the feed stage (104 bits) move to single datapath registers with one parity bit. A parity
  error blocks the ring write and fails the attempt like a mismatch.
- The input word select is a registered one-hot vector with an AND-OR (576 LUT4 against 720 for the
  binary multiplexer in a separate test). A select with no bit or two bits set fails the attempt, so an
  upset there is now caught, which the old 4-bit select was not.
- The done report shifts each chunk's lost bits in from the top, so the 128-bit register needs no
  chunk decode.
- The engines call `gf_mul` with the GF constant first, so the constant's eight multiples are formed
  once for all eight bytes (the engine alone went from 1956 to 1827 LUT4).
- Enabled outputs (SDRAM address and bursts, bitmap addresses, operation and mark) are driven in every
  phase, and one rotation serves both the members and the reads of a read-modify-write.

For timing, the device command choice is registered as an offer and the lowest wanting device is
found with a carry chain, the ring half free flags and the sector's dirty bit are registered lookups,
and `RMW_TEST` takes one more cycle per sector. The unit tests gained an upset in the ring pipeline
and one in the word select. Each is caught as one mismatch and one SDRAM retry, and `make mutant`
with the two new rows (checks tied off) fails the testbench both times.

| Step | LUT4 | FF | DP16KD | Seed 1 |
|---|---|---|---|---|
| e6bddd8, before | 13045 | 4300 | 16 | 95.95 MHz |
| Derived devices, per-device retries, shifted report, shared GF multiples, pipeline fields out (92d05b8) | 11800 | 3821 | 16 | 90.23 MHz |
| Registered free flags | 11803 | 3827 | 16 | 94.88 MHz |
| Registered offer, outputs in every phase (7d4a38a) | 11720 | 3863 | 16 | 96.90 MHz |
| One-hot select, registered chunk device and dirty bit (26eb40c) | 11621 | 3889 | 16 | 90.67 MHz |
| Offer found by a carry chain (54820c4) | 11683 | 3889 | 16 | 92.82 MHz |

The last netlist places at 92.82 MHz on seed 1 and 99.69 MHz on seed 2 (`make ooc SEED=2`). Each
control copy takes 2063 LUT4 and 373 flip-flops (from 2475 and 548), and `make tmr` passes with 1314
voted state bits. The unit tests pass at NDATA 8 and 9 (96 of 96 each, engine 15 of 15).

## Top-level flush timeouts

After these changes seq_full_stripes and aliasing_streams failed at the top level with a FLUSH of link
A that was never answered (timeout at 83.3 ms). The first failing commit is 7d4a38a, and 92d05b8 passes
both cases. The stripe engine answers every command in both runs, in the same order and with the same
status. The registered offer and the extra wait cycles only end the host read of stripe 700 two cycles
later, so the FLUSH of link A now reaches the cache manager one cycle after that of link B, where both
used to arrive together.

The fault is in `cache_manager_ctl`. The sweep starts in the cycle after the FLUSH of link B is taken
and clears `flush_pending` whole, which also clears the FLUSH of link A taken in that same cycle. Link A
has its request answered but never gets its FLUSH_DONE event. Clearing only the bits that the sweep
takes (`next.flush_pending & ~state_vote.flush_pending`) lets both cases pass on 26757cd (34.2 s and
28.5 s). With it, restart_sync (also failing on 26757cd) and random_sectors (failing before these
changes too) pass as well. An age tick that lands in the cycle of a sweep start is lost the same way.
The change belongs to the cache manager and is not made on this branch.

The unit testbench held `ch_ready` high and answered every command at once. Its last section now runs
two full stripes and a host read with channels that drop `ch_ready` for 1 to 6 cycles while idle and
hold `ch_cmd_ready` low for 3 to 8 cycles after each done, as a real channel does while its bus
releases. A command taken without `ch_ready` is answered with NOT_READY, as the port does, and counted.
The new `make mutant` row lets the registered offer through without `ch_ready`, and the testbench fails
on it (no command without `ch_ready`, no write retry).

## Critical path after the cuts

Seed 1 now ends in an accumulator RAM wrapper, not in the control:

```
clk-to-q   4.26  lane[1].engine.q_ram.mem.0.3.DOB3       (DP16KD read without output register)
...        5 LUT levels of the syndrome
setup     10.77  lane[1].engine.q_ram.syndrome
```

The syndrome behind the EBR fits 90 MHz but not 120 MHz, and only an output register in the EBR or a
syndrome stage after `raw` in `ecc_ram_sdp` can remove it. Seed 2 ends in the parity of the SDRAM
stream fields (10.03 ns), which are formed from the control phase, voted and then reduced to one bit.
Forming that bit from registered fields is the next step.

## Not met

- 120 MHz is missed. The best figures are 92.82 MHz and 99.69 MHz, and the worst path of seed 1 lies in
  the shared RAM wrapper.
- 11683 LUT4 is still above the 10,000 LUT4 target. The three control copies take 6189 of it.
- The top-level short suite on this branch fails seq_full_stripes, aliasing_streams, restart_sync and
  random_sectors with a FLUSH_DONE timeout until the `flush_pending` change above is made in the cache
  manager. reset_core fails on a tRAS violation in SDRAM, as before these changes.
- The full mutant list was not rerun. The GF row, which now follows its rewritten line, and the two new
  rows were run, and the testbench failed on each.

## Rerun on the RTL of a37800e

`make -C tb/unit/parity ooc` on the RTL of commit `a37800e` (the channel input registers of `d7fa347`
and the depth cuts) placed and routed the stripe engine at 104.91 MHz against 120 MHz, default seed:

```
Info: Max frequency for clock 'clk_core': 101.70 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'clk_core': 104.91 MHz (FAIL at 120.00 MHz)
```

The worst path is the same as before: a Q accumulator RAM read without its output register (4.26 ns
clock to output) and six LUT levels of the syndrome in `ecc_ram_sdp`, 9.53 ns with 4.01 ns of route.
At 90 MHz this path has 1.6 ns of slack. Meeting 120 MHz needs the RAM's output register or a
register between the raw word and the syndrome, either of which adds a clock to every read of the
shared wrapper and its users, and neither was made. `flow/endpoints.py` run on this routed netlist
gives the same worst path (9.53 ns).

## Read register, depth cuts and registered ports (5b257d3)

The accumulator read was the worst path out of context, and the whole-design depth check failed on
12 stripe engine registers at 9 LUT levels, so both were taken on together.

- `ecc_ram_sdp` has a parameter READ_REGISTER (default off). With it the raw word passes a register
  before the syndrome, and read data arrives three cycles after the read enable. The scrub
  sequencer still samples the decode three clocks after leaving its waiting phase, so the wrapper
  feeds it the read of the clock before: the sequencer sees the port busy unless the clock before
  was a waiting clock in which the owner left the port idle. Both accumulator RAMs use it, and the
  parity engine holds its decoded word for one more stage to meet the accumulator word.
- The engine unit test plants a single error in a P word and a double error in a Q word while short
  passes keep the port busy. Every report must come while the scrub address names the planted word.
  With the port-busy input taken straight from the read enable it fails (4 reports at the wrong
  address), and that copy is a row of `make mutant`.
- The P and Q devices of a result leave the control as registered one-hot masks. A result written
  in the clock before its mask register changes would go to the old device, and the stripe engine
  testbench counts such writes (none in any case).
- The engine's event and done outputs leave a held register behind the voters (`report_true`,
  `report_inverted`, `report_reset`). The control takes the register's empty flag as its ev_ready,
  so the merge's ev_ready ends in that register, and the done report waits for it to empty.

Every other cut was found with the depth check itself, because the endpoints over the limit moved
with each synthesis. The table lists the whole-design syntheses in order, with the stripe engine
endpoints over 8 levels and what each one showed.

| Synthesis | Over 8 | Where they were | Change that followed |
|---|---|---|---|
| 53e8d4a, before | 12 | ring write enables, pair table bits | P and Q masks, pair table on binary indices |
| 2 | 21 | GF constants, control copies (`chunks`, `step`, `chunk`, `rd_issue`) | constants formed in the store, taken read cleared after the loader |
| 3 | 6 | pair table, bitmap write data, offer flags (8.4) | pair table one-hot by binary, `lost_rest` registered |
| 4 | 44 | 31 control copy registers, engine decode | one-hot base for the rotations, offer flags a clock later |
| 5 | 14 | solve member walk, phase, pair table | `count_last` registered, kept table inputs |
| 6 | 36 (with the voted state kept: 6) | control copies; ring word flags, bitmap encode, engine flags | voted state kept in each copy, kept update word, engine flags a stage later |
| 7 | 2 | pair table terms fixed; ring word flags | flags from one-hot syndrome nibbles after the register |
| 8 (5b257d3) | 0 | | |

Synthesis 6 was run twice from the same RTL, once with `(* keep *)` on the copy's voted state, which
cleared every control copy endpoint (36 to 6). Yosys had folded the vote into the next-state logic.

```
depth: 56255 endpoints on clk_core, LUT levels: 0:18507, 1:3555, 2:15575, 3:4261, 4:3746, 5:4713, 6:2975, 7:2143, 8:780
PASS depth: every endpoint on clk_core within 8 LUT levels
```

The margin is thin. 210 stripe engine endpoints sit at exactly 8 levels, 182 of them in the control
copies, so a later change in the copies can put some of them over again.

Out of context, `make ooc SEED=n` on the RTL of 5b257d3 (LUT4 15,820, FF 6,684, DP16KD 16):

| Seed | Before, a37800e | After, 5b257d3 | Worst path after |
|---|---|---|---|
| default | 104.91 MHz | not run | |
| 1 | not run | 120.70 MHz | meets 120 MHz |
| 2 | not run | 114.30 MHz | control copy B into copy C, 8 levels, 6.9 ns of route |
| 3 | not run | 113.34 MHz | control copy C into copy A, 8 levels, 7.0 ns of route |

```
Info: Max frequency for clock 'clk_core': 120.70 MHz (PASS at 120.00 MHz)      seed 1
ERROR: Max frequency for clock 'clk_core': 114.30 MHz (FAIL at 120.00 MHz)     seed 2
ERROR: Max frequency for clock 'clk_core': 113.34 MHz (FAIL at 120.00 MHz)     seed 3
```

The accumulator read no longer appears among the worst paths. Intermediate netlists placed on seed 1
at 119.03, 117.33, 113.68 and 118.36 MHz, and their worst paths were the pair table (twice), the chained
lowest-bit search of the solve plan and the command load of the store, each removed afterwards.

## Not met and not checked

- 120 MHz holds on one of three seeds, not the two that the target asks for. The misses are paths
  from one control copy through its neighbour's vote into the next state, eight LUT levels with
  about 80% of the delay in routing.
- The seeds of the RTL before these changes were not placed again, so the before column has only
  the default-seed figure of a37800e.
- The upset campaign was not run. The event register is a new held register and the control state
  gained 70 bits (555 to 625 per copy), so its site list has changed.

## Logic cuts on b9dd22d

Main had grown to 16,365 LUT4 in the whole-design synthesis, so we synthesized the stripe engine on
its own with every module kept (`setattr -mod -set keep_hierarchy`) and attributed each LUT of the
mapped netlist to the registers whose input cone holds it. Out of context the three control copies
took 8,300 of the 15,828 LUT4 (2,766 each, 625 of them the copy's own voter), the two engines with
their accumulator RAMs about 4,100, and the rest of the top level about 3,600. In the top level the
store took about 830 LUT4, because every held bit costs a voter and a second final LUT for the
inverted register, and 112 of its 311 bits were per-chunk constants and table rows. Inside a copy the
five member and device rotations took about 300 LUT4.

Kept changes:
- The accumulator RAMs are built with `ecc_ram_sdp` OWNER_BYPASS=0. An engine reads a word again at
  the earliest 64 clocks later, so only a scrub read can meet the write in flight, and the flags of
  that read are dropped. This removes four 72-bit bypass multiplexers and their data registers. The
  stripe engine testbench counts accumulator reads that meet the write in flight in every clock, and
  fails when `owner_hit` is planted to follow the write enable alone (last row of `make mutant`).
- The store keeps c, k and the pair entry but no longer the table rows or the eight per-chunk
  constants. The P and Q rows are read with the binary first chunk in the step that forms the pair
  terms, and each engine forms its chunk's constant from the voted c and k in front of its own
  constant register.
- The bitmap capture count reaches `stat_corrected` a clock later, because seed 1 of b9dd22d had its
  worst path from the output voters into that count (9.01 ns).

Tried and taken back (6e34857 to 3ffd4c5 on this branch):
- The rotations took the binary base in four stages of 2:1 multiplexers, `base_hot` went, and
  `live` and `live_no_q` were replaced by the devices not lost (they are the rotation back of the
  lost members). Each copy fell from 625 to 595 state bits and from 2,766 to about 2,550 LUT4.
- The smaller copies moved the logic depth. The whole-design syntheses that followed put copy
  registers at nine levels each time (phase, step, chunk, chunks, members, solve_left, pass,
  retries), while the stripe engine alone passed once. Each fix (SWEEP step tests on the low bits, a
  priority-encoded `event_device`, solve reads from `q_target`, solve members set in REBUILD_START)
  cleared the endpoints it aimed at and synthesis put others over. The control is therefore back to
  its form on b9dd22d.

We also measured two engine changes alone and left them out: dropping the Horner step would save 43
LUT4 per engine, and moving the P xor Q of a rebuild drain from both engines to the ring bus about
90 in all. The GF product costs about 370 LUT4 per engine, close to five LUT4 per product bit, and a
table would only help in EBR, which would need SECDED decoders of its own.

| Commit | u_stripe LUT4 (make synth) | FF | LUT4 out of context | Endpoints over 8 levels, whole design (stripe engine) |
|---|---|---|---|---|
| b9dd22d, before | 16,365 | 6,685 | 15,828 | not rerun |
| 6e34857, all cuts | 15,215 | 6,052 | 14,749 | 123 (32) |
| 29512c1 | 15,193 | 6,052 | 14,802 | 136 (45) |
| 3ffd4c5 | 15,147 | 6,052 | 14,713 | 96 (5) |
| 26b75f9, control as on b9dd22d | 15,857 | 6,142 | 15,336 | 91 (0) |

The 91 endpoints of the last row are all in the cache manager. 235 stripe engine endpoints sit at
exactly 8 levels there, 224 of them in the control copies, so the margin is no wider than before. The known miss names 89 from 9f65674,
and b9dd22d was not resynthesized here to compare. `make depth` reports that known miss for every
count, so it passes on each row of the table.

Out of context at 120 MHz (`make ooc SEED=n`):

| Seed | b9dd22d | 6e34857 | 29512c1 | 3ffd4c5 | 26b75f9 |
|---|---|---|---|---|---|
| 1 | 111.04 MHz | 121.73 MHz | 113.49 MHz | 118.41 MHz | 116.18 MHz |
| 2 | 111.05 MHz | 114.73 MHz | 117.91 MHz | 108.48 MHz | 110.84 MHz |
| 3 | 116.16 MHz | stopped | 117.91 MHz | not run | 114.97 MHz |

```
ERROR: Max frequency for clock 'clk_core': 111.04 MHz (FAIL at 120.00 MHz)     b9dd22d, seed 1
Info: Max frequency for clock 'clk_core': 121.73 MHz (PASS at 120.00 MHz)      6e34857, seed 1
ERROR: Max frequency for clock 'clk_core': 117.91 MHz (FAIL at 120.00 MHz)     29512c1, seed 2
```

The misses start in a control copy and pass a neighbour's vote. On 6e34857 to 3ffd4c5 they end
inside the copy after eight LUT levels, on 26b75f9 (seeds 1 and 2) in the store's context stripe,
which a copy's context_load chooses, with 6.6 to 7.4 ns of the 8.5 to 9.2 ns in routing. Seed 2 of
6e34857 ended in the pair table behind the store vote (8.7 ns).

On 26b75f9 the parity tests pass: stripe engine 231 of 231 at NDATA 8 and 9, parity engine 20 of 20,
stripe order 14 of 14 at NDATA 8 and 9, event merge 8 of 8. The top-level cases seq_full_stripes,
random_sectors, degraded_read_one, degraded_read_two, degraded_partial_write, rebuild_one,
rebuild_two, rebuild_rmw_q_crc, sector_lost and slow_device pass (10 of 10, checked against the
reference model), as do `make lint`, `make tmr-check` (10,839 voted state bits, 43 held registers),
`make pack` (77,795 of 83,640 LUT cells, 93%) and `make synth`. The stripe engine's planted fault
F06 was run alone from a one-row copy of the table: the clean slow_device passes and F06 is missed,
as its known miss says. The runner also failed that copy for having fewer than three rows, which
concerns the copy and not the committed table.

## Not met and not checked

- 120 MHz out of context is missed on all three seeds of 26b75f9 (116.18, 110.84 and 114.97 MHz,
  against 111.04, 111.05 and 116.16 on b9dd22d). Only the state cut of 6e34857 met it once.
- The stripe engine is 15,857 LUT4 against about 11,500 aimed for and the 8,000 of the requirements.
  The control copies (about 8,300 LUT4) are the largest part, and cutting them further means moving
  fields that do not decide the sequence into held registers.
- The upset campaign was not run. The store lost 112 bits, which changes its site list.
- `make mutant` was not run in full. Row 11 no longer matches its line (`count_last` compares 1022
  and 62 since an earlier change), so the target stops there. The new last row was run alone.

## One-hot phase and inputs a clock earlier (179ea97)

On 8a41166 the stripe engine met 120 MHz out of context on two of three seeds and missed it on seed 3.
The worst routed path of every seed started in one control copy, passed the voter of its neighbour
and ended in that neighbour's next state, with 7 or 8 LUTs and about 80% of the delay in routing
(seed 3, copy C into copy B, 8.36 ns with 6.71 ns of route).

```
Info: Max frequency for clock 'clk_core': 119.55 MHz (FAIL at 120.00 MHz)     8a41166, seed 3
```

In the whole-design synthesis of the same RTL the copies held 15 registers at 9 LUT levels and 183 at
8. Traced back through the flattened netlist, the deep paths of copy A started in the voted phase (48
of 74 endpoints at 8 or more) and in step, op, count and target_members. The phase was a 5-bit
binary enum, so every phase test decoded five voted bits in two LUT levels, and the case over 32
phases became a multiplexer tree on those bits in front of most fields.

Changes, each with the unit testbench passing (242 of 242 at NDATA 8):

- ac3b0f9: the phase is one-hot. The enum keeps its names with one-hot values, a phase test reads one
  voted bit, and the phase cases are `unique case (1'b1)`, which Yosys builds as a parallel AND-OR.
  The reset clears every phase bit and the default branch enters IDLE a clock later, which changes
  nothing, because `running` keeps the first clock after a reset idle in any case.
- df8b181: the dirty-chunk flags of a command (every chunk for a full stripe) pass a held register
  outside the copies. The OR over each chunk's 16 bitmap bits sat behind the cache manager's voter,
  and the copies' `chunks` reached 9 levels in the whole design. The command is held until it is
  taken, and the copies take it NDATA - 1 clocks into LOAD at the earliest, so the flags of the
  clock before are exact. Each late handshake (command valid, SDRAM ready and done) now clears its
  own phase bit and sets the next, so the other 30 phase bits no longer wait for it. Inside a copy
  the handshakes reach the phase in 4 levels instead of 5.
- 179ea97: the lowest-set-bit search of the solve constants and of the event device is an OR of the
  bits that are lowest, in place of the x & -x carry chain, which sat at 7.5 and 7.6 levels.

Depth of the copy registers, `scripts/depth.sh` on the out-of-context netlist and on the whole
design (`make synth depth`), all three copies together for the whole design:

| Commit | Out of context, highest level | Whole design, copies at 8 | At 9 | Above 7 |
|---|---|---|---|---|
| 8a41166 | 9 (8 at 9, 190 at 8) | 183 | 15 | 202 |
| ac3b0f9 (with the link flag cut) | 7.6 | 91 | 6 | 101 |
| df8b181 | 7.5 | 0 | 0 | 6 (7.5 and 7.6) |
| 179ea97 | 7.0 | 0 | 0 | 0 (highest 7.0) |

Out of context at 120 MHz, with the nextpnr command of `make ooc SEED=n` run on each commit's netlist:

| Seed | 8a41166 | ac3b0f9 | df8b181 | 179ea97 |
|---|---|---|---|---|
| 1 | 120.67 MHz | 127.76 MHz | 129.92 MHz | 133.19 MHz |
| 2 | 122.58 MHz | 132.59 MHz | 122.00 MHz | 131.79 MHz |
| 3 | 119.55 MHz | 123.87 MHz | 132.08 MHz | 129.03 MHz |

```
Info: Max frequency for clock 'clk_core': 133.19 MHz (PASS at 120.00 MHz)     179ea97, seed 1
Info: Max frequency for clock 'clk_core': 131.79 MHz (PASS at 120.00 MHz)     179ea97, seed 2
Info: Max frequency for clock 'clk_core': 129.03 MHz (PASS at 120.00 MHz)     179ea97, seed 3
```

All three seeds now meet 120 MHz. The worst path of each seed is still copy-to-copy through a
neighbour's vote, 7.51 to 7.75 ns with 5.85 to 6.09 ns of route and 7 logic steps in nextpnr's
report, against 8.16 to 8.36 ns and 7 or 8 steps on 8a41166. On df8b181 seed 2 ended in the
lost-sector held register (8.20 ns, 6.72 ns of route). Out of context the stripe engine takes
14,331 LUT4 and 6,373 flip-flops on 179ea97, against 14,465 and 6,304 on 8a41166. The copies gained
81 phase flip-flops and the chunk flags 24, the SECDED decode change removed 36 from the ECC RAM
wrappers, and the smaller phase logic saved more LUTs than the wider vote costs. In the whole design
`u_stripe` is 14,768 LUT4 (`make synth`).

The stripe engine unit testbenches pass on 179ea97: stripe engine 242 of 242 at NDATA 8 and 9, parity
engine 20 of 20, stripe order 14 of 14 at NDATA 8 and 9, event merge 8 of 8. On the same commit
`make tb JOBS=3` passes all 45 short top-level cases and the 15 model tests, `make lint` passes for
NDATA 8 and 9, and `make tmr-check` passes.

## Rebuild position registered ahead of the control

The whole-design placements of runs 21 and 24 ended their longest core-clock paths in the stripe
engine's control copies, from the cache manager's copies through the voter of `rebuild_progress` and a
28-bit compare with the loader's stripe (`stripe_below`), 22 to 24 ns as placed. Out of context the
unit's ports are unconstrained, so this path never showed here. Two changes cut it:

- `6d566c7` holds the replaced devices and the progress in three registers inside the stripe
  engine before the compare, so the vote across the device ends in a register.
- The next commit registers the compare itself beside the devices, and START takes the devices and
  the flag in its second clock, so the compare no longer feeds the copies. START grows from four
  clocks to five, once per stripe command.

A command waits 28 clocks in MODULO before START reads the two registers, and the cache manager moves
the devices and the progress together, so the delay only moves the sample earlier. The stripe engine
unit testbenches pass on both (stripe engine 246 of 246 at NDATA 8, parity engine 20, stripe order 14,
event merge 8).

| Seed | `179ea97` | `6d566c7` | compare registered |
|---|---|---|---|
| 1 | 133.19 MHz | 127.13 MHz | 124.70 MHz |
| 2 | 131.79 MHz | 133.76 MHz | 130.98 MHz |
| 3 | 129.03 MHz | 125.83 MHz | 133.65 MHz |

With the DEVICE_LOST pending-set fix merged beside it (`0254ea5`) the three seeds give 138.77,
125.27 and 132.31 MHz, 14,410 LUT4 and 6,511 flip-flops, and the stripe engine unit testbenches pass
(stripe engine 272 of 272 at NDATA 8).

Every seed stays above 120 MHz. The worst paths are again copy-to-copy or copy to a held register,
7.48 to 8.02 ns with 5.83 to 6.16 ns of route. The unit takes 14,425 LUT4 and 6,511 flip-flops with
the compare registered (14,401 and 6,478 on `6d566c7`).

## Not checked

- The upset campaign was not run. Each copy gained 27 state bits (653 in all) and the stripe engine a
  held register of NDATA bits, so its site list has changed.
- `make mutant` was not run. Rows 5, 9 and 11 of its table and the `owner_hit` row no longer match
  their lines, as before these changes.
- The ac3b0f9 seeds were placed from a netlist without the SECDED decode change of 9689707, which
  also changes the accumulator RAMs.

## On the RTL of `8c86bd7`

The ring decoder's taken-word flag and the zero word of an unservable READ, three seeds side by side
beside the whole-design runs (`make ooc SEED=n` after one synthesis of the json):

| Seed | 1 | 2 | 3 |
|---|---|---|---|
| clk_core, routed | 121.20 MHz | 128.45 MHz | 133.26 MHz |

All three stay above 120 MHz. The endpoints were not classed.

## On the RTL of `3a8d1a7`

The control copies keep 248 bits per copy in their unvoted derived registers and vote 405. One
synthesis (13,556 LUT4 and 6,511 flip-flops for `stripe_engine` alone), then three seeds side by side
beside the whole-design runs:

| Seed | 1 | 2 | 3 |
|---|---|---|---|
| clk_core, routed | 117.88 MHz | 130.07 MHz | 126.25 MHz |

Seed 1 misses 120 MHz. Its critical path runs from a state bit of copy A through copy C's vote and
output into the lost-sector report's held register, with 3.2 ns on the one route out of the copy, as
in the earlier misses of this kind. The endpoints were not classed.
