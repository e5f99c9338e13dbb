# Upset campaign

`make upset` flips bits in a running Verilator model of `tb_top` (hr_core in the I/O ring with the
C++ host, SDRAM and eMMC models) under top-level traffic and reports every upset that is not masked.
It takes its copy, derived-register and held-register list from the netlist check
(`scripts/check_tmr.py --sites` on the netlist of `make synth`) and its RAM list and depths from the
RAM wrappers in the model.

## Method

Two copies of the model run in lockstep. The bench drives the golden model; after every evaluation
the shadow model gets the same inputs, is evaluated, and every `tb_top` port (the pins of `hr_io`) is
compared. Before each upset the shadow is loaded with the golden model's state (Verilator's save and
restore, in memory), and the upset is made in the shadow alone, so exactly one upset is present per
triplet or per word at a time.

| Kind | Sites | Masked when |
|---|---|---|
| TMR copy | every bit of `state_q` of every copy | no pin differs, and within 8 core clocks the whole model state equals the golden one |
| Derived register of a copy | every bit of `derived` of every copy that has one, in the same runs as the `state_q` bits | as for a copy |
| Synchronizer copy | every bit of `meta`, `q` and `chain` of `sync_copy` and `reset_sync_copy` | as for a copy |
| Held register | every bit of each of its three registers | no pin differs, and within 8 core clocks the state is equal, or equal apart from the flipped register itself (held and outvoted until its next load) |
| Block RAM word | one bit of every word of one RAM at once, the bit chosen per word | no pin differs until the RAM's sweep has passed three times (2 ms at most), and then every word is rewritten (directory tag and bitmap RAMs, lock table) or still holds its correctable upset and the sweep counted at least that many corrections |
| SDRAM word | one bit of every one of the 16,777,216 words | run in one model (below); afterwards every word holds its value, a new value, or its value with its one upset, and flash and every READ match the reference model |

A derived register is made of the flip-flops of a copy outside `state_q` that the netlist check
accepted. The check names each by its bit of the source register, from the register's name on its
output or from its D input in `derived_next`. A flip-flop that neither names is only counted, and it
is taken as upset once every bit of that register has been flipped.

A RAM batch whose pins differ is split in halves, which are flipped again later, until single words
are named. Each run ends by stopping the hosts, flushing both links and checking every acknowledged
sector, P and Q on flash against the reference model, so the traffic the upsets ran under is checked
too.

The lockstep traffic writes from both links (link A full stripes 0 to 5 at about 20 MB/s, link B
scattered sectors of stripes 6 to 9 at about 5 MB/s, flushed as partial stripes) and mixes in READs
(2% and 5% of the frames, a READ of a flushed sector reads its chunk from flash). Once the devices are
ready, each link sends a FLUSH every millisecond if its previous FLUSH is done. Upsets start 200 us
after the ten devices are initialized (2.54 ms) and come one every 4 us.

Device 6 rejects every write from the moment the devices are ready, so the first flush that writes it
declares it lost. When DEVICE_LOST has reached both links, the device is replaced by a blank one and
link A writes REBUILD_END = 10 and DEVICE_REPLACE, so the rebuild runs while the upsets go on. The
closing check waits for REBUILD_DONE, solves device 6 from the others in every stripe, compares its
rebuilt chunks with the reference model's solve and allows exactly one DEVICE_LOST and one complete
REBUILD_DONE per link.

Single datapath registers and the SDRAM are tried in one model with its own devices (a detached
run). Link A writes two full stripes, link B one full stripe with a sector of a partial stripe after
every eighth, then both read back eight sectors each from flash, and a CFG_ADDR write is read back
at the end. The upset is made on the rising core clock edge at which a trigger signal is set (with
a count of such edges skipped, and optionally not before a given time), and flash, the READs and the
register are checked against the reference model. Counters 30 to 50 read at the end, against an
upset-free baseline run, tell an upset that was corrected or retried from one that had no effect.
The counter case flips a ring word eight words ahead of channel 4's read port while the channel reads
a chunk for flash, and fails unless counter 49 moved by exactly one and counter 50 not at all.

The lost-sector case runs the detached traffic with `--lost-sectors`. The periodic FLUSH is left
out, and once every write is acknowledged two data bits of word 21 are flipped in SDRAM in three of
link B's sectors of stripe 2 (LBAs 0x103, 0x12B and 0x163 at NDATA = 8). The closing flush drops them
after its retries, and each link must receive exactly one SECTOR_LOST for each of them and no other.

## Planted faults

| Plant (`tb/upset/plant.py`) | Change | Run |
|---|---|---|
| cmd_novote | link command reader copies compute their next state from their own register alone | lockstep, 60 sampled bits of link A's command copies |
| cmd_onecopy | the command reader's unit output takes copy A's state instead of the vote | as above |
| port_single | the stripe engine's SDRAM request and ring port fields read from one register | the five stripe engine port cases below |
| lost_single | the lost-sector report reads from one register | the lost-bitmap case |
| request_single | the register block's captured request reads from one register | the captured-request case |
| count_every_clock | counter 49 counts every clock in which a channel's corrected-ring flag is set, as before `a52d946` | the counter 49 case |

## Run 6: the whole campaign on the RTL of 6d566c7

`make upset UPSET_JOBS=3` on the RTL of `6d566c7` with the bench of `778690f`, the netlist check's
sites from `make synth` on the same RTL. 50 runs, three side by side, 11,630 s, on a machine that
also ran place and route and rate cases. It passed:

| Kind | Sites in the design | Upset | Unmasked |
|---|---|---|---|
| TMR copy state bits (netlist check) | 10,479 | 10,479 | 0 |
| Synchronizer copy bits | 1,131 | 1,131 | 0 |
| Three-register field bits (51 fields) | 6,138 | 6,138 | 0 |
| Block RAM words (27 RAMs) | 34,048 | 34,048 | 0 |
| SDRAM words | 16,777,216 | 16,777,216 (31,536 read and rewritten in the window) | 0 |

Every case of design review rows 5 and 6 and every datapath sample was masked, and each single
register planted in place of a held register failed as it should: the SDRAM request address and
burst count, the ring write enable, write address and read address (wrong or zero data on flash or
in a READ), the lost-sector report (an unexpected SECTOR_LOST) and the register block's captured
request. The planted command-reader copies were reported unmasked, and the planted count of counter
49 on every clock was caught. No site was left unreached.

```
upset campaign: 50 runs, 3 side by side, 11630 s
sites not reached: 0
50 passed, 0 failed
```

The registered stripe compare (`d85b1ee`), the DEVICE_LOST pending-set fix and the cache manager's
depth cuts were merged after `6d566c7` and have not been through the campaign. In part 3 of the RAMs
the replacement came after the upsets (see run 5). How far the rebuild overlapped the upsets in the
other parts was not counted.

## Run 5: the RTL of 2931533, stopped by a hang after the replacement

`make upset UPSET_JOBS=4` was started twice on the RTL of `2931533` (the netlist check's sites from
that synthesis) and gave no judged result either time.

The first start (bench of `356886a`) failed every lockstep run on the device model. The bench
replaced device 6 in the clock in which both DEVICE_LOST events had arrived, while the channel still
had a command to the lost device on its bus, and the fitted device saw that command at 50 MHz:

```
3479.690us emmc 6: command start bit on a replaced device before its clock ran at the identification rate
3479.710us emmc 6: clock period 20.000 ns in identification mode, 2500.000 ns at least
... 99144 failures in all
```

The same runs also reported the four link RAMs unmasked ("1024 words still hold their upset but the
sweep counted 1 corrections"). A link RAM's sweep reads a word on every free clock, so its single
flag stays set over a run of upset words, and the bench counted rising edges only. Both are bench
faults, fixed in `00f88e6`: the device is replaced after 200 us without a command or data on its bus,
and a link RAM's corrections are counted on each edge of its read clock. A run of the link RAMs alone
on the fixed bench then gave 2,622 corrections for 1,024 upset FIFO words over three sweeps and
1,419 for 512 return RAM words, the device replaced at 5,913.2 us and rebuilt at 17,540.7 us, and
a pass.

The second start (bench of `1911ea7`, with the samples of run 4) ran the RAM parts and the SDRAM part
before it was stopped:

| Part | Upsets | Unmasked | Result |
|---|---|---|---|
| rams 0 to 3 | 34,048 words of 27 RAMs | 0 | golden run failed |
| sdram | 16,777,216 words | 0 | pass |

In every RAM part the model without upsets replaced device 6 at 3,683.8 us, while both hosts were
still writing, and from then on acknowledged no further write. The hosts replayed about 160 frames a
millisecond until the end of the run:

```
host A: frames 3505, replays 426 (behind WRITE:426), syncs 1, writes acknowledged 102
lockstep array: device 6 lost at 3683.8 us, rebuild not done
  63830.411us bench: timeout waiting for REBUILD_DONE on both links
```

The link RAM run above, whose replacement came at 5,913.2 us after the host streams had ended, did
not hang, and no short case hangs. A diagnostic build of part 3 (bench changed only to print `hr_core`
signals and channel 6's port and bus sequencer states every 50 us, not committed) showed the cause.
Device 6 had been declared lost by its rejected writes, but channel 6 was still in a 16-block CMD18
for another command when the bench's 200 us of quiet ran out, because the bench counted only commands
and writes as activity. The blank device was fitted at block 13, and from then on the sequencer sat in
`DP_RD_WAIT` waiting for the next block's start bit:

```
3650.0 bus READ cp IDLE dp RD_DATA 308 res 0 retries 3 blk 10
3700.0 bus READ cp IDLE dp RD_WAIT 946 res 1 retries 3 blk 13
3950.0 bus READ cp IDLE dp RD_WAIT 947 res 1 retries 3 blk 13
```

The wait ends at the read timeout (5,000,000 emmc clocks, 100 ms) and the chunk is then retried, so
the RTL would have gone on after 100 ms. The run's 64 ms limit came first. No timeout is missing in
the sequencer. The bench fault is fixed in `778690f`: the device is replaced only after 200 us
without a command, a write or a read transfer on its bus. Part 3 on the RTL of `6d566c7` with that
bench then replaced device 6 at 7,023.6 us, rebuilt it by 18,426.6 us and passed. The replacement
came late because the part's six RAM batches had ended at about 3.8 ms, and the bench's closing step
waits for every frame to be answered before it moves the array on, so in this part the rebuild ran
after the upsets and without host writes:

```
lockstep array: device 6 lost at 7023.6 us, rebuilt at 18426.6 us
flash: 165 acknowledged writes, 10 stripes checked, 0 failures
PASS rams_3: 6224 word upsets in 6 RAMs, 0 unmasked, golden run checked against the reference model
```

## Run 4: new ring write enable and lost-sector samples, commit cbc49ee

In run 3 both of these samples had no effect even with the vote replaced by one register, so they
showed nothing about their registers. We traced each in the model and moved it to a clock where an
upset matters. Only the two cases and their two plant runs were run, with
`campaign.py --select 'stripe_(ring_write_enable|lost_bitmap)$'` on the models of `cbc49ee` (netlist
sites from `make synth` on the same RTL, 3 runs side by side, 950 s). The rest of the campaign was
not run again.

### Ring write enable

Bit 35 of the port register is ring 3's write enable. The old sample flipped it at the 2001st flush
read clock (655.3 us), when the register held `write_en 0x100`, so ring 8 was being written (word
0x3CE) and ring 3 was not. In the planted copy ring 3 took ring 8's word at 0x3CE, as a trace added
to a local build of the bench showed (the trace is not committed):

```
TRACE at 655.278 us port write_en 0x100 write_addr 0x3ce read_en 0x000 read_addr 0x000 req_addr 0x001800
TRACE 655.289 us ring 3 word changed to 17a09d1f..
TRACE 726.133 us ring 3 written at watched address
TRACE 726.144 us ring 3 word changed to 23f81e21..
```

Ring 3's own chunk of stripe 0 was written 71 us later and overwrote the stray word before channel 3
read the half, so flash was right. The new sample flips the bit at the 301st clock in which ring 3's
write enable (`a_we` of its ring) is set. The planted copy then drops that word, and ring 3 sends
channel 3 whatever it held at that address, with good check bits.

### Lost-sector report

The register feeds two readers: the SECTOR_LOST scan, and the cache manager's keep bitmap, which
takes it only for a failed flush (status 2), because `se_done_dirty` is tied to 0 in `hr_core`. The
detached traffic loses no sector, so every done report captures zeros and the scan never runs. A
run of the unchanged traffic with the stripe engine's `ev_valid` as trigger ended with "trigger
never seen", so no SECTOR_LOST was ever raised, and bit 70 flipped at a done report changed nothing.

The new sample plants the three lost sectors above and flips bit 70 when the stripe engine's first
SECTOR_LOST leaves (`ev_valid`, 6,009.2 us). Bit 0 of the register then shows sector 3 of stripe 2,
so with one register the flipped bit reaches the scan at sector 73 (LBA 0x149), which is not lost.
The bench did not check SECTOR_LOST events against the planted sectors before, and now fails on an
extra or a missing one on either link.

### Results

| Run | Run 3 (`cf37618`) | Run 4 (`cbc49ee`) |
|---|---|---|
| stripe_ring_write_enable | masked (2001st flush read clock) | masked (301st ring 3 write, 718.6 us) |
| plant_port_single_stripe_ring_write_enable | no effect, NOT CAUGHT | FAIL: LBA 0x00000014 (stripe 0 chunk 1 sector 4, device 3) holds unknown data, caught |
| stripe_lost_bitmap | masked (first done report) | masked (first SECTOR_LOST, 6,009.2 us) |
| plant_lost_single_stripe_lost_bitmap | no effect, NOT CAUGHT | FAIL: host A unexpected EVENT code 2 argument 0x00000149, caught |

The dropped word is word 44 of sector 4 on device 3. P and Q were computed by the engines from the
right word, so they no longer match the data on flash at that byte (sector 4, byte 352). In both
lost-sector runs counter 34 moved by 3 (retries), 36 by 4 and 47 by 11, caused by the planted words
themselves, and both links received the three planted SECTOR_LOST events.

The new event check was also seen to fail on a missing event. With the planted copy and bit 40 at the
same trigger, sector 43 (LBA 0x12B) lost its report and the run failed with "no SECTOR_LOST for the
planted LBA 0x0000012b" on both links. A `--select` that matches no run fails the campaign.

Not run: the other 46 runs of the campaign, and the two samples at NDATA = 9. The dirty-bit path of
the lost-sector report (a failed flush) is still not reached by any sample.

## Run 3: commit cf37618

`make upset` on commit `cf37618` (main `53e8d4a` with the held registers of `e7b9381` and the campaign
changes), 4 runs side by side, took 75 minutes 49 seconds of wall time with synthesis done
beforehand. The seven model builds took about 10 minutes, and the 50 runs 68 minutes 20 seconds. A
copy part takes 8 to 10 minutes, a held-register part 12, a RAM part 7, the SDRAM run 5 and a detached
case about 4. No site list was sampled, and no site was left unreached.

| Kind | Sites in the design | Upset | Unmasked |
|---|---|---|---|
| TMR copy state bits (netlist check) | 10,308 | 10,308 | 0 |
| TMR copy state bits (RTL, with 78 that synthesis holds constant) | 10,386 | 10,386 | |
| Synchronizer copy bits | 1,062 | 1,062 | 0 |
| Three-register field bits (27 fields, 2,473 upsets still held and outvoted at the bound) | 4,380 | 4,380 | 0 |
| Block RAM words (27 RAMs, 27 upset) | 34,048 | 34,048 | 0 |
| SDRAM words | 16,777,216 | 16,777,216 (27,296 read and rewritten, 16,749,920 not read in the window) | 0 |

The site counts grew since run 2 because the rebuild added copies and synchronizers to the design.
Every site that the netlist check lists was upset, and the 27 held registers of the netlist check are
exactly the model's three-register fields.

### Held registers

Run 2 found 149 unmasked upsets, all in held-register bits not loaded since the reset, which held 0,
0 and 1 in their plain, reset and set registers. Since `e7b9381` the three registers of every held
register hold one value from the reset on (`runs/upset-sites.md`), and none of the 4,380 upsets was
unmasked.

| Register | Unmasked, run 2 | Unmasked, run 3 |
|---|---|---|
| cache manager keep bitmap | 21 | 0 |
| cache manager records | 16 | 0 |
| register block captured request | 86 | 0 |
| stripe engine lost-sector report | 26 | 0 |
| other 23 held registers | 0 | 0 |

The eight known misses of these registers were taken off the list.

### Device loss and rebuild

In every lockstep run device 6 was declared lost at 3,477 us, when the first flush that wrote it had
failed past its retries, and was replaced at once. The rebuild of stripes 0 to 9 ran from then until
17.3 ms (RAM parts) to 21.4 ms (copy parts), so it ran through the whole window of upsets in every
copy, synchronizer and held-register part, and through the later RAM batches. Each run then checked
device 6's rebuilt chunks against the reference model's solve, and its other stripes solved from the
other devices (`flash: 346 acknowledged writes, 10 stripes checked, 0 failures` in the copy parts).

### Replays

Two causes were traced by putting every go-back-N replay down to the READ or FLUSH that the host
still waited to have acknowledged, or to a WRITE when there was none. A FLUSH sent every millisecond
while the link's previous FLUSH still waited for its sweep holds back every frame behind it, as the
interface states, and the sweeps could not start before the devices were ready at 2.54 ms. The
traffic now sends a link's FLUSH only once the devices are ready and its previous FLUSH_DONE has come.
No design fault was found. The remaining replays are mostly behind a READ of a flushed sector, which
holds its link for a chunk read from flash (up to a few milliseconds) against the host's 50 us
timeout, and behind WRITEs whose stripe is being flushed.

| One-site syncs run | Before (old FLUSH rule) | After |
|---|---|---|
| Link A replays | 50 (all behind a WRITE) | 22 (all behind a WRITE) |
| Link B replays | 89 (87 behind a FLUSH) | 1 |
| Writes acknowledged when the streams stop | 65 + 32 | 110 + 28 |

Both one-site runs were made on the working tree before `cf37618`, with the device loss in place. In
run 3 a lockstep run acknowledged 181 to 403 writes (about 136 in run 2), and link A replayed 38 to
219 of its 437 to 2,001 frames, 16 to 151 of them behind a READ. The held-register parts still had 30
replays behind a FLUSH, which was not traced further (a FLUSH can also wait for a sweep that the
other link's FLUSH started).

### Detached cases

The baseline moved counter 49 by 0. Counter deltas are against it.

| Case | Injection | Result | Retries (34) | Corrected (37, 49, 46) | Mismatches (35) |
|---|---|---|---|---|---|
| row5_sdram_read_word_bit9 | core.u_sdram.read_word bit 9 at 634.478 us | masked | 0 | 1, 1, 19 | 0 |
| row5_sdram_read_word_bit66 | core.u_sdram.read_word bit 66 at 649.622 us | masked | 0 | 1, 1, 19 | 0 |
| row5_engine0_input_bit9 | core.u_stripe.lane[0].engine.s1_word bit 9 at 634.478 us | masked | 1 | 1, 0, 0 | 1 |
| row5_engine1_input_bit9 | core.u_stripe.lane[1].engine.s1_word bit 9 at 659.011 us | masked | 1 | 1, 0, 0 | 1 |
| row6_ring4_channel_write | core.u_emmc[4].u_channel.ring.mem word 2046 bit 9 at 4201.033 us | masked | 0 | 0, 0, 2 | 0 |
| row6_ring4_core_write | core.u_emmc[4].u_channel.ring.mem word 48 bit 9 at 701.400 us | masked | 0 | 0, 0, 0 | 0 |
| sdram_read_raw | core.u_sdram.read_raw bit 21 at 638.922 us | masked | 0 | 1, 0, 0 | 0 |
| sdram_dq_out | core.u_sdram.sdram_dq_out bit 5 at 2500.000 us | masked | 0 | 0, 0, 0 | 0 |
| stripe_word | core.u_stripe.word bit 33 at 641.144 us | masked | 0 | 1, 1, 18 | 0 |
| stripe_feed_word | core.u_stripe.feed_word bit 47 at 645.178 us | masked | 0 | 1, 0, 0 | 0 |
| stripe_bus_data | core.u_stripe.bus_data bit 12 at 647.400 us | masked | 0 | 0, 1, 19 | 0 |
| engine0_syndrome | core.u_stripe.lane[0].engine.s1_syndrome bit 2 at 636.700 us | masked | 1 | 2, 0, 0 | 1 |
| emmc4_tx_word | core.u_emmc[4].u_channel.datapath.tx_word bit 17 at 2500.000 us | masked | 0 | 0, 0, 0 | 0 |
| emmc4_crc | core.u_emmc[4].u_channel.datapath.crc bit 40 at 2500.000 us | masked | 0 | 0, 0, 0 | 0 |
| stripe_request_addr | core.u_stripe.port_true bit 60 at 658.244 us | masked | 0 | 0, 0, 0 | 0 |
| stripe_request_bursts | core.u_stripe.port_true bit 48 at 658.244 us | masked | 0 | 0, 0, 0 | 0 |
| stripe_ring_write_enable | core.u_stripe.port_true bit 35 at 655.178 us | masked | 0 | 0, 0, 0 | 0 |
| stripe_ring_write_address | core.u_stripe.port_true bit 25 at 655.178 us | masked | 0 | 0, 0, 0 | 0 |
| stripe_ring_read_address | core.u_stripe.port_true bit 3 at 6114.556 us | masked | 0 | 0, 0, 0 | 0 |
| stripe_lost_bitmap | core.u_stripe.lost_true bit 70 at 3101.344 us | masked | 0 | 0, 0, 0 | 0 |
| regs_captured_request | core.u_regs.request_true bit 33 at 9483.822 us | masked | 0 | 0, 0, 0 | 0 |
| ring4_channel_read_counter | core.u_emmc[4].u_channel.ring.mem word 30 bit 9 at 2707.589 us | masked | 0 | 0, 1, 6 | 0 |
| plant_port_single_stripe_request_addr | core.u_stripe.port_true bit 60 at 658.244 us | FAIL: 9483.526us flash: LBA 0x00000050 (stripe 0 chunk 5 sector 0, device 7 sector 0x00000000) holds unknown data, allowed: acked 81/0 | 0 | 0, 0, 0 | 0 |
| plant_port_single_stripe_request_bursts | core.u_stripe.port_true bit 48 at 658.244 us | FAIL: 9528.943us flash: LBA 0x00000058 (stripe 0 chunk 5 sector 8, device 7 sector 0x00000008) holds zeros, allowed: acked 89/0 | 0 | 0, 0, 0 | 0 |
| plant_port_single_stripe_ring_write_enable | core.u_stripe.port_true bit 35 at 655.178 us | masked | 0 | 0, 0, 0 | 0 |
| plant_port_single_stripe_ring_write_address | core.u_stripe.port_true bit 25 at 655.178 us | FAIL: 9483.525us flash: LBA 0x0000006f (stripe 0 chunk 6 sector 15, device 8 sector 0x0000000f) holds unknown data, allowed: acked 112/0 | 0 | 0, 0, 0 | 0 |
| plant_port_single_stripe_ring_read_address | core.u_stripe.port_true bit 3 at 6114.556 us | FAIL: 6123.774us scoreboard: READ of LBA 0x00015e5e on link 1: holds unknown data, allowed: acked 106/1 | 0 | 0, 0, 0 | 0 |
| plant_lost_single_stripe_lost_bitmap | core.u_stripe.lost_true bit 70 at 3101.344 us | masked | 0 | 0, 0, 0 | 0 |
| plant_request_single_regs_captured_request | core.u_regs.request_true bit 33 at 9483.822 us | FAIL: 9484.682us regs: CFG_ADDR reads 0x00000000 after 0x00abcde4 was written | 0 | 0, 0, 0 | 0 |
| plant_count_every_clock_ring4_channel_read_counter | core.u_emmc[4].u_channel.ring.mem word 30 bit 9 at 2707.589 us | FAIL: counter 49 moved by 47329, 1 expected | 0 | 0, 47329, 6 | 0 |

Counter 49 now counts one per done report. The counter case moved it by exactly one and counter 50 by
none, and with the count of every clock planted back it moved by 47,329, so the case failed as it
must. The SDRAM read-word and stripe word cases now move it by one as well, where run 2 showed
47,286. The ring read address case flipped `port_true` bit 3 at the 21st ring read after 6 ms, among
the READs of flushed sectors. It was masked, and with the vote planted away a READ returned wrong
data. Earlier ring reads are partial-stripe reads of blank flash, where the wrong word is zero too,
which is why a first trial at the 41st ring read had no effect.

| Plant run | Result |
|---|---|
| plant_port_single_stripe_request_addr | caught: FAIL plant_port_single_stripe_request_addr: 9483.526us flash: LBA 0x00000050 (stripe 0 chunk 5 sector 0, device 7 sector 0x00000000) holds unknown dat ... |
| plant_port_single_stripe_request_bursts | caught: FAIL plant_port_single_stripe_request_bursts: 9528.943us flash: LBA 0x00000058 (stripe 0 chunk 5 sector 8, device 7 sector 0x00000008) holds zeros, al ... |
| plant_port_single_stripe_ring_write_enable | NOT CAUGHT: PASS plant_port_single_stripe_ring_write_enable: flash and reads match the reference model |
| plant_port_single_stripe_ring_write_address | caught: FAIL plant_port_single_stripe_ring_write_address: 9483.525us flash: LBA 0x0000006f (stripe 0 chunk 6 sector 15, device 8 sector 0x0000000f) holds unkn ... |
| plant_port_single_stripe_ring_read_address | caught: FAIL plant_port_single_stripe_ring_read_address: 6123.774us scoreboard: READ of LBA 0x00015e5e on link 1: holds unknown data, allowed: acked 106/1 |
| plant_lost_single_stripe_lost_bitmap | NOT CAUGHT: PASS plant_lost_single_stripe_lost_bitmap: flash and reads match the reference model |
| plant_request_single_regs_captured_request | caught: FAIL plant_request_single_regs_captured_request: 9484.682us regs: CFG_ADDR reads 0x00000000 after 0x00abcde4 was written |
| plant_count_every_clock_ring4_channel_read_counter | caught: counter 49 moved by 47329, 1 expected |
| plant_cmd_novote | caught: UNMASKED core.u_link_a.cmd.copy_c.state_q[88] flipped at 2745.830 us: not rewritten within 8 core clocks (core.u_link_a.cmd.copy_c.state_q) |
| plant_cmd_onecopy | caught: UNMASKED core.u_link_a.cmd.copy_a.state_q[3] flipped at 2797.967 us: not rewritten within 8 core clocks (state outside the public registers) |

Eight of the ten plant runs were caught. The ring write enable and lost-sector report samples still
have no effect with the vote replaced by one register, and stay known misses.

### RAM words and sweep periods

Every swept RAM passed its sweep three times within the window, so its sweep period is at most half
the window, against the 100 ms required.

| RAM | Words | Rewritten | Held correctable | Damaged | Sweeps in the window | Window (us) |
|---|---|---|---|---|---|---|
| core.u_cache.directory.map_ram.mem | 4,096 | 4,096 | 0 | 0 | 3 | 435.8 |
| core.u_cache.locks.table_copy[2].ram.mem | 64 | 64 | 0 | 0 | no sweep | 0.7 |
| core.u_emmc[3].u_channel.ring.mem | 2,048 | 75 | 1,973 | 0 | 3 | 420.2 |
| core.u_emmc[7].u_channel.ring.mem | 2,048 | 1,024 | 1,024 | 0 | 3 | 487.6 |
| core.u_link_a.tx.header_mem | 16 | 0 | 16 | 0 | no sweep | 40.0 |
| core.u_link_b.tx.ram.mem | 512 | 0 | 512 | 0 | 3 | 33.9 |
| core.u_stripe.lane[0].engine.q_ram.mem | 1,024 | 0 | 1,024 | 0 | 3 | 119.4 |
| core.u_cache.directory.tag_ram.mem | 1,024 | 1,024 | 0 | 0 | 3 | 107.3 |
| core.u_emmc[0].u_channel.ring.mem | 2,048 | 1,024 | 1,024 | 0 | 3 | 425.8 |
| core.u_emmc[4].u_channel.ring.mem | 2,048 | 764 | 1,284 | 0 | 3 | 487.5 |
| core.u_emmc[8].u_channel.ring.mem | 2,048 | 256 | 1,792 | 0 | 3 | 487.6 |
| core.u_link_a.tx.ram.mem | 512 | 0 | 512 | 0 | 3 | 45.1 |
| core.u_regs.log_ram.mem | 1,024 | 35 | 989 | 0 | 3 | 101.6 |
| core.u_stripe.lane[1].engine.p_ram.mem | 1,024 | 0 | 1,024 | 0 | 3 | 110.3 |
| core.u_cache.locks.table_copy[0].ram.mem | 64 | 64 | 0 | 0 | no sweep | 1.4 |
| core.u_emmc[1].u_channel.ring.mem | 2,048 | 832 | 1,216 | 0 | 3 | 367.8 |
| core.u_emmc[5].u_channel.ring.mem | 2,048 | 75 | 1,973 | 0 | 3 | 487.5 |
| core.u_emmc[9].u_channel.ring.mem | 2,048 | 925 | 1,123 | 0 | 3 | 487.6 |
| core.u_link_b.fifo.ram.mem | 1,024 | 304 | 720 | 0 | 3 | 115.0 |
| core.u_stripe.bitmap_ram.mem | 32 | 0 | 32 | 0 | 3 | 3.8 |
| core.u_stripe.lane[1].engine.q_ram.mem | 1,024 | 0 | 1,024 | 0 | 3 | 119.9 |
| core.u_cache.locks.table_copy[1].ram.mem | 64 | 64 | 0 | 0 | no sweep | 1.4 |
| core.u_emmc[2].u_channel.ring.mem | 2,048 | 1,024 | 1,024 | 0 | 3 | 367.8 |
| core.u_emmc[6].u_channel.ring.mem | 2,048 | 0 | 2,048 | 0 | 3 | 487.5 |
| core.u_link_a.fifo.ram.mem | 1,024 | 528 | 496 | 0 | 3 | 122.3 |
| core.u_link_b.tx.header_mem | 16 | 0 | 16 | 0 | no sweep | 40.0 |
| core.u_stripe.lane[0].engine.p_ram.mem | 1,024 | 1,024 | 0 | 0 | 3 | 158.4 |

The lock table copies have no sweep of their own and every flipped word was rewritten within 1.4 us.
`header_mem` has no sweep, and its held upsets were only seen to leave the pins unchanged.

### What ran and what did not

- Every run of the campaign ran to its end, and `scripts/known_misses.py` reported 48 passed, 0
  failed and the 2 known misses above.
- The 8-clock bound is still the only observation of a copy's effect before the closing check.
- The rebuild covers stripes 0 to 9, and the device is lost by rejected writes only.
- The SDRAM words not read in the window still hold their correctable upset and are not judged.
- `make tb` (46 passed), the lock table, register block, cache and stripe engine unit tests, the
  netlist check's self-test, `make tmr-check`, `make lint` and `make fourstate` (0 of 233 control
  outputs unknown from 3,001 ns) passed on the RTL of `e7b9381`, and `make depth` showed its known
  miss and no other. `make faults` and `make coverage` were not run. Synthesis with the new held
  registers has not been placed and routed.

## Run 2: commit 9aea340

`make upset` on commit `9aea340` (RTL of main `813eb52`, with the voted datapath registers), 4 runs
side by side. It took 61 minutes 25 seconds of wall time with the netlist synthesized and the six
models built beforehand (about 11 minutes and 2 minutes each), 60 minutes 21 seconds of it in the
46 runs of the campaign. A copy or held-register part takes 7 to 11 minutes, a RAM part 9, the SDRAM
run 7 and a detached case about 3. No site list was sampled.

| Kind | Sites in the design | Upset | Unmasked |
|---|---|---|---|
| TMR copy state bits (netlist check) | 9,330 | 9,330 | 0 |
| TMR copy state bits (RTL, with 78 that synthesis holds constant) | 9,408 | 9,408 | |
| Synchronizer copy bits | 972 | 972 | 0 |
| Three-register field bits (27 fields, 2,323 upsets still held and outvoted at the bound) | 4,044 | 4,044 | 149 |
| Block RAM words (27 RAMs, 27 upset) | 34,048 | 34,048 | 0 |

Every copy bit was flipped. The netlist check lists 9,330 voted bits in its 183 copies, and the
model's `state_q` registers have 78 more, which synthesis found constant. The 27 held registers
of the netlist check are exactly the model's three-register fields. No sites were left unreached.
2,323 held-register upsets were still held and outvoted at the 8-clock bound, which the field's next
load clears.

All 149 unmasked upsets are in held-register bits that were not loaded since the reset, where the
plain, reset and set registers hold 0, 0 and 1:

```
UNMASKED core.u_cache.keep_reset[26] flipped at 2766.056 us, a bit its registers hold differently (keep_plain=0 keep_reset=0 keep_set=1): not rewritten within 8 core clocks (core.u_cache.directory.mod_set, core.u_cache.directory.set_buffer.held_plain, core.u_cache.directory.set_buffer.held_reset and 2 more)
UNMASKED core.u_regs.request_reset[33] flipped at 2753.867 us, a bit its registers hold differently (request_plain=0 request_reset=0 request_set=1): not rewritten within 8 core clocks (core.u_regs.request_reset)
```

| Register | Unmasked upsets |
|---|---|
| cache manager keep bitmap (plain, reset) | 21 |
| cache manager records (plain, reset) | 16 |
| register block captured request (plain, reset) | 86 |
| stripe engine lost-sector report (plain, reset) | 26 |

The vote of such a bit follows the plain and reset registers, so one upset in either changes the
field. The specification says each field is loaded before it is read, and a difference that only
lasts until the next load would then do no harm, but the campaign cannot tell that from the state:
the keep bitmap's changed value reaches the directory's set buffer within 8 clocks, and the others
leave state outside the public registers different. The eight registers are listed as known misses.

### RAM words and sweep periods

Every swept RAM passed its sweep three times within the window, so its sweep period is at most half
the window, against the 100 ms required.

| RAM | Words | Rewritten | Held correctable | Damaged | Sweeps in the window | Window (us) |
|---|---|---|---|---|---|---|
| core.u_cache.directory.map_ram.mem | 4,096 | 4,096 | 0 | 0 | 3 | 435.2 |
| core.u_cache.locks.table_copy[2].ram.mem | 64 | 64 | 0 | 0 | no sweep | 0.7 |
| core.u_emmc[3].u_channel.ring.mem | 2,048 | 524 | 1,524 | 0 | 3 | 420.9 |
| core.u_emmc[7].u_channel.ring.mem | 2,048 | 475 | 1,573 | 0 | 3 | 487.5 |
| core.u_link_a.tx.header_mem | 16 | 0 | 16 | 0 | no sweep | 40.0 |
| core.u_link_b.tx.ram.mem | 512 | 0 | 512 | 0 | 3 | 34.0 |
| core.u_stripe.lane[0].engine.q_ram.mem | 1,024 | 0 | 1,024 | 0 | 3 | 115.1 |
| core.u_cache.directory.tag_ram.mem | 1,024 | 1,024 | 0 | 0 | 3 | 106.2 |
| core.u_emmc[0].u_channel.ring.mem | 2,048 | 1,024 | 1,024 | 0 | 3 | 426.9 |
| core.u_emmc[4].u_channel.ring.mem | 2,048 | 1,024 | 1,024 | 0 | 3 | 487.5 |
| core.u_emmc[8].u_channel.ring.mem | 2,048 | 276 | 1,772 | 0 | 3 | 487.5 |
| core.u_link_a.tx.ram.mem | 512 | 0 | 512 | 0 | 3 | 45.1 |
| core.u_regs.log_ram.mem | 1,024 | 35 | 989 | 0 | 3 | 101.6 |
| core.u_stripe.lane[1].engine.p_ram.mem | 1,024 | 1,024 | 0 | 0 | 3 | 159.8 |
| core.u_cache.locks.table_copy[0].ram.mem | 64 | 64 | 0 | 0 | no sweep | 0.7 |
| core.u_emmc[1].u_channel.ring.mem | 2,048 | 1,024 | 1,024 | 0 | 3 | 368.5 |
| core.u_emmc[5].u_channel.ring.mem | 2,048 | 524 | 1,524 | 0 | 3 | 487.5 |
| core.u_emmc[9].u_channel.ring.mem | 2,048 | 0 | 2,048 | 0 | 3 | 487.5 |
| core.u_link_b.fifo.ram.mem | 1,024 | 0 | 1,024 | 0 | 3 | 101.8 |
| core.u_stripe.bitmap_ram.mem | 32 | 0 | 32 | 0 | 3 | 2.9 |
| core.u_stripe.lane[1].engine.q_ram.mem | 1,024 | 0 | 1,024 | 0 | 3 | 129.8 |
| core.u_cache.locks.table_copy[1].ram.mem | 64 | 64 | 0 | 0 | no sweep | 0.7 |
| core.u_emmc[2].u_channel.ring.mem | 2,048 | 1,024 | 1,024 | 0 | 3 | 368.5 |
| core.u_emmc[6].u_channel.ring.mem | 2,048 | 0 | 2,048 | 0 | 3 | 487.5 |
| core.u_link_a.fifo.ram.mem | 1,024 | 464 | 560 | 0 | 3 | 124.0 |
| core.u_link_b.tx.header_mem | 16 | 0 | 16 | 0 | no sweep | 40.0 |
| core.u_stripe.lane[0].engine.p_ram.mem | 1,024 | 0 | 1,024 | 0 | 3 | 107.0 |

The lock table copies have no sweep of their own (the lock sequencer rewrites all 64 entries of all
three copies), and every flipped word was rewritten within 0.7 us. `header_mem` (16 words of return
headers in each link) has no sweep, and its held upsets were only seen to leave the pins unchanged.

### SDRAM

| Kind | Sites in the design | Upset | Unmasked |
|---|---|---|---|
| SDRAM words | 16,777,216 | 16,777,216 (27,160 read and rewritten, 16,750,056 not read in the window) | 0 |

The words not read in the window still hold their correctable upset. A scrub pass over all 16M
words takes 10 s of simulated time (about 39 hours of wall time at this model's speed), so only the
words that the flush, the READs and the scrub read in the window are judged.

### Detached cases

Counter deltas are against the upset-free baseline (counters 34 stripe retries, 35 engine mismatches,
37 engine corrections, 49 ring words corrected on the channel's read, 46 ring sweep corrections).

| Case | Injection | Result | Retries (34) | Corrected (37, 49, 46) | Mismatches (35) |
|---|---|---|---|---|---|
| row5_sdram_read_word_bit9 | core.u_sdram.read_word bit 9 at 634.444 us | masked | 0 | 1, 47286, 19 | 0 |
| row5_sdram_read_word_bit66 | core.u_sdram.read_word bit 66 at 649.578 us | masked | 0 | 1, 47284, 19 | 0 |
| row5_engine0_input_bit9 | core.u_stripe.lane[0].engine.s1_word bit 9 at 634.444 us | masked | 1 | 1, 0, 0 | 1 |
| row5_engine1_input_bit9 | core.u_stripe.lane[1].engine.s1_word bit 9 at 658.978 us | masked | 1 | 1, 0, 0 | 1 |
| row6_ring4_channel_write | core.u_emmc[4].u_channel.ring.mem word 2046 bit 9 at 4200.333 us | masked | 0 | 0, 0, 2 | 0 |
| row6_ring4_core_write | core.u_emmc[4].u_channel.ring.mem word 48 bit 9 at 701.200 us | masked | 0 | 0, 0, 0 | 0 |
| sdram_read_raw | core.u_sdram.read_raw bit 21 at 638.889 us | masked | 0 | 1, 0, 0 | 0 |
| sdram_dq_out | core.u_sdram.sdram_dq_out bit 5 at 2500.000 us | masked | 0 | 0, 0, 0 | 0 |
| stripe_word | core.u_stripe.word bit 33 at 641.111 us | masked | 0 | 1, 47286, 18 | 0 |
| stripe_feed_word | core.u_stripe.feed_word bit 47 at 645.133 us | masked | 0 | 1, 0, 0 | 0 |
| stripe_bus_data | core.u_stripe.bus_data bit 12 at 647.356 us | masked | 0 | 0, 47284, 19 | 0 |
| engine0_syndrome | core.u_stripe.lane[0].engine.s1_syndrome bit 2 at 636.667 us | masked | 1 | 2, 0, 0 | 1 |
| emmc4_tx_word | core.u_emmc[4].u_channel.datapath.tx_word bit 17 at 2500.000 us | masked | 0 | 0, 0, 0 | 0 |
| emmc4_crc | core.u_emmc[4].u_channel.datapath.crc bit 40 at 2500.000 us | masked | 0 | 0, 0, 0 | 0 |
| stripe_request_addr | core.u_stripe.port_true bit 60 at 658.222 us | masked | 0 | 0, 0, 0 | 0 |
| stripe_request_bursts | core.u_stripe.port_true bit 48 at 658.222 us | masked | 0 | 0, 0, 0 | 0 |
| stripe_ring_write_enable | core.u_stripe.port_true bit 35 at 655.133 us | masked | 0 | 0, 0, 0 | 0 |
| stripe_ring_write_address | core.u_stripe.port_true bit 25 at 655.133 us | masked | 0 | 0, 0, 0 | 0 |
| stripe_lost_bitmap | core.u_stripe.lost_plain bit 70 at 3101.267 us | masked | 0 | 0, 0, 0 | 0 |
| regs_captured_request | core.u_regs.request_plain bit 33 at 9527.644 us | masked | 0 | 0, 0, 0 | 0 |
| plant_port_single_stripe_request_addr | core.u_stripe.port_true bit 60 at 658.222 us | FAIL: 9527.347us flash: LBA 0x00000050 (stripe 0 chunk 5 sector 0, device 7 sector 0x00000000) holds unknown data, allowed: acked 81/0 | 0 | 0, 0, 0 | 0 |
| plant_port_single_stripe_request_bursts | core.u_stripe.port_true bit 48 at 658.222 us | FAIL: 9481.824us flash: LBA 0x00000058 (stripe 0 chunk 5 sector 8, device 7 sector 0x00000008) holds zeros, allowed: acked 89/0 | 0 | 0, 0, 0 | 0 |
| plant_port_single_stripe_ring_write_enable | core.u_stripe.port_true bit 35 at 655.133 us | no effect | 0 | 0, 0, 0 | 0 |
| plant_port_single_stripe_ring_write_address | core.u_stripe.port_true bit 25 at 655.133 us | FAIL: 9527.346us flash: LBA 0x0000006f (stripe 0 chunk 6 sector 15, device 8 sector 0x0000000f) holds unknown data, allowed: acked 112/0 | 0 | 0, 0, 0 | 0 |
| plant_lost_single_stripe_lost_bitmap | core.u_stripe.lost_plain bit 70 at 3101.267 us | no effect | 0 | 0, 0, 0 | 0 |
| plant_request_single_regs_captured_request | core.u_regs.request_plain bit 33 at 9527.644 us | FAIL: 9528.506us regs: CFG_ADDR reads 0x00000000 after 0x00abcde4 was written | 0 | 0, 0, 0 | 0 |

Review row 5 holds: a flipped bit in the SDRAM read-data register, which feeds the ring and both
engines, is corrected by each engine's own decoder and Q on flash is right. A flipped engine input
register makes the two engines disagree, and the stripe is retried from SDRAM. Review row 6 holds:
the rings are swept read-only, so a word flipped just ahead of the port that writes it is simply
overwritten. Counter 49 counts a single corrected ring word tens of thousands of times, because it
counts every clock in which the channel's ring_single is set (a known issue).

Six of the eight plant runs were caught. With the vote replaced by one register, the one sample of
the ring write enable and of the lost-sector report had no effect either, as on the single registers
before the vote, so these two are known misses and the sites rest on the stripe engine's unit cases.

| Plant run | Result |
|---|---|
| plant_port_single_stripe_request_addr | caught: FAIL plant_port_single_stripe_request_addr: 9527.347us flash: LBA 0x00000050 (stripe 0 chunk 5 sector 0, device 7 sector 0x00000000) holds unknown data, |
| plant_port_single_stripe_request_bursts | caught: FAIL plant_port_single_stripe_request_bursts: 9481.824us flash: LBA 0x00000058 (stripe 0 chunk 5 sector 8, device 7 sector 0x00000008) holds zeros, allo |
| plant_port_single_stripe_ring_write_enable | NOT CAUGHT: PASS plant_port_single_stripe_ring_write_enable: flash and reads match the reference model |
| plant_port_single_stripe_ring_write_address | caught: FAIL plant_port_single_stripe_ring_write_address: 9527.346us flash: LBA 0x0000006f (stripe 0 chunk 6 sector 15, device 8 sector 0x0000000f) holds unknow |
| plant_lost_single_stripe_lost_bitmap | NOT CAUGHT: PASS plant_lost_single_stripe_lost_bitmap: flash and reads match the reference model |
| plant_request_single_regs_captured_request | caught: FAIL plant_request_single_regs_captured_request: 9528.506us regs: CFG_ADDR reads 0x00000000 after 0x00abcde4 was written |
| plant_cmd_novote | caught: UNMASKED core.u_link_a.cmd.copy_c.state_q[88] flipped at 2745.770 us: not rewritten within 8 core clocks (core.u_link_a.cmd.copy_c.state_q) |
| plant_cmd_onecopy | caught: UNMASKED core.u_link_a.cmd.copy_a.state_q[3] flipped at 2797.911 us: not rewritten within 8 core clocks (state outside the public registers) |

### The single registers before the vote

On the RTL of main `a8bb25b`, before the vote, the same cases were run on the single registers with
the campaign code of `9410a54`:

| Case | Single register | Result |
|---|---|---|
| stripe_request_addr | `u_stripe.request_addr` bit 10, on a taken request | FAIL: 16 sectors of stripe 0 chunk 5 hold other data on flash, no counter moved |
| stripe_request_bursts | `u_stripe.request_bursts` bit 6, on a taken request | FAIL: sectors hold zeros, Q on device 1 wrong, no counter moved |
| regs_captured_address | `u_regs.request_addr` bit 3, at the captured CFG_ADDR write | FAIL: CFG_ADDR reads 0 after 0x00abcde4 was written, no counter moved |
| stripe_ring_write_enable | `u_stripe.bus_en` bit 3, at the 2001st ring write clock | no effect in this one sample |
| stripe_lost_bitmap | `u_stripe.done_lost` bit 70, at the done report | no effect in this one sample |

## Run 1: shakeout on main a8bb25b

A short run before it took the stripe engine's bitmap RAM for the directory's write-back bitmap RAM,
by the end of its name, and reported its held words as not rewritten; RAMs are now matched by their
whole instance name. The first whole run (campaign code of `9410a54`, 50 minutes, RTL before the
vote) then found:

- The lock table RAMs were judged by their wrapper's sweep, which never runs there because the lock
  sequencer keeps the port busy, so all three were reported unmasked although every word had been
  rewritten. They are now judged by the rewrite alone.
- 57 unmasked upsets in the keep bitmap and records, which run 2 traced to bits not loaded since the
  reset by printing the three registers' values with each held-register upset.
- Each lockstep run acknowledged only 125 writes. Link B's five stripes in one set and the share of
  READs were cut for run 2, which raised it only to 136, so the FLUSH every millisecond is the
  likelier cause. This was not traced further.

## Not covered

- The rebuild covers stripes 0 to 9 and starts at 3.5 ms, so the RAM batches before it and the first
  0.7 ms of each lockstep window ran without it.
- The hosts replay behind READs of flushed sectors, so part of each window runs with a link waiting.
- The eMMC datapath (`tx_word`, `crc`) and SDRAM output samples were made at 2.5 ms, when the
  register may be idle, and showed no effect. Each single datapath register has one sample.
- The 8-clock bound is also the only observation of a copy's effect: an upset that is rewritten in
  time but has already changed a datapath word with good check bits would be seen only at the pins.

## Run 7: the RTL of `8c86bd7`

`make upset UPSET_JOBS=5` on the RTL with the age timer, read path, eMMC reset report and lost-device
record changes, beside place and route. All 50 runs and the planted cases pass:

```
| TMR copy state bits (netlist check) | 10542 | 10542 | 0 |
| Synchronizer copy bits | 1131 | 1131 | 0 |
| Three-register field bits (52 fields, 3887 upsets still held and outvoted at the bound) | 6171 | 6171 | 0 |
| Block RAM words (27 RAMs, 27 upset) | 34048 | 34048 | 0 |
| SDRAM words | 16777216 | 16777216 (31584 read and rewritten, 16745632 not read in the window) | 0 |
sites not reached: 0
```

The reset controller's three new state bits and the lost-device record are among the copy bits. A
first start with three jobs was stopped after its first batch and run again with five.

## Run 8: bench with derived registers, stripe engine copies of `8c86bd7`

The bench now also makes the `derived` register of every copy public and flips its bits in the copy
runs. We rebuilt it and ran the copy runs alone on the stripe engine's three control copies, with
the sites of `scripts/check_tmr.py --sites` on the synthesized netlist of the same RTL, to show that
the state bits are handled as before:

```
python3 tb/upset/campaign.py --binary .../obj_8/upset --sites .../tmr_sites.txt --jobs 3 --copy-parts 3 \
  --limit 50 --select '^copies_' --filter u_stripe.control.copy
```

| Kind | Sites in the design | Upset | Unmasked |
|---|---|---|---|
| TMR copy state bits (netlist check) | 10542 | 150 | 0 |
| TMR copy derived bits (netlist check, 0 registers) | 0 | 0 | 0 |

The three runs passed in 474 s, each with 50 injections and its golden run checked against the
reference model. The RTL of `8c86bd7` has no derived register, so none of its bits were flipped,
and the model lists no derived site that the netlist check does not. Synchronizers, held registers,
RAM words, SDRAM, the detached cases and the planted copies were not run, because the bench did
not change for them.

## Run 9: the RTL of `3a8d1a7`, with the stripe engine's derived registers

`make upset UPSET_JOBS=5` on the RTL of `3a8d1a7`, beside four place-and-route seeds, the coverage
run and the four-state run. The 50 runs took 4,208 s after the netlist check and the model builds.

| Kind | Sites in the design | Upset | Unmasked |
|---|---|---|---|
| TMR copy state bits (netlist check) | 9,798 | 9,798 | 0 |
| TMR copy derived bits (netlist check, 3 registers) | 744 | 744 | 0 |
| Synchronizer copy bits | 1,131 | 1,131 | 0 |
| Three-register field bits (52 fields) | 6,171 | 6,171 | 0 |
| Block RAM words (27 RAMs) | 34,048 | 34,048 | 0 |
| SDRAM words | 16,777,216 | 31,584 read and rewritten in the window | 0 |

Every run passed, each golden run checked against the reference model, and every single datapath
register case was masked. The planted cases were all caught: the five single port registers of the
stripe engine, the single lost-sector report and captured request, the counter 49 that counts every
clock (moved by 36,864, 1 expected), and the two command-reader copies without their vote
(`core.u_link_a.cmd.copy_a.state_q[67]` not rewritten within 8 core clocks) or read from one copy.

The derived bits are flipped with the copy criterion, so an upset there passes when the pins stay
equal and the whole model state matches the golden model within 8 core clocks. As run 8's planted
check showed, the campaign does not tell a derived bit behind an unvoted output from one behind a
voted output. The netlist check covers that.
