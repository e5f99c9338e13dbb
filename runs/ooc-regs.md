# Out-of-context area and timing of the register block

We synthesize `regs_top` alone with the parameters that `hr_core` gives it at NDATA = 8 (NCOUNTERS =
70, NSOURCES = 10, MULTI set for counters 38 to 50 and 59) and place and route it out of context
against 120 MHz on its clock, a third above the 90 MHz core clock. There is no unit directory for
the registers, so the commands are given here. `clocks.py` holds the single line
`ctx.addClock("clk", 120)`. LUT4 counts CCU2C as two LUT4, as `scripts/unit_table.py` does.

```
yosys -p "read_slang --keep-hierarchy --top regs_top -G NDATA=8 -G NCOUNTERS=70 -G NSOURCES=10 \
  -G MULTI=70'h807ffc000000000 rtl/common/hr_pkg.sv rtl/link/link_pkg.sv rtl/common/ecc_ram_sdp.sv \
  rtl/common/ecc_ram_tdp.sv rtl/common/ram_scrub_ctl.sv rtl/common/ram_scrub_tmr.sv rtl/common/tmr_vote.sv \
  rtl/regs/cfg_flash_ctl.sv rtl/regs/regs_ctl.sv rtl/regs/regs_top.sv; \
  synth_ecp5 -top regs_top -nowidelut -json regs_top.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed N \
  --json regs_top.json --pre-pack clocks.py --report report.json
```

## Run 2: area cut (b9dd22d to a608104)

On b9dd22d the block took 5,686 LUT4 out of context (5,681 in `make synth`) against the
requirements' 2,000 for registers, logs, counters and the flash updater. We first measured where it
went, by synthesis with the hierarchy kept and with one part at a time taken out:

- The 66 counters beyond four cost 1,546 LUT4 (NCOUNTERS = 70 against 4). Each pending count had an
  adder and a clear multiplexer in front of it, and the snapshot was a 35-way select of 20 bits.
- The event queues cost 563 LUT4 and 560 flip-flops: eight 48-bit words in flip-flops, two 4-way read
  selects and two decoders.
- `ecc_ram_tdp` took 751 LUT4 with its scrub copies. 72 of its flip-flops and a 72-bit multiplexer
  were the scrub write-back word, which the log RAM never uses.
- Each `regs_ctl` copy took 437 LUT4 for 162 voted bits. 84 of those bits were settings (CONTROL,
  AGE_LIMIT, RETRY_LIMIT, DEVICE_REPLACE, REBUILD_END, CFG_ADDR and the flash operation), which cost a
  voter and a load multiplexer in every copy and an output voter, about seven LUT4 a bit.
- Each `cfg_flash_ctl` copy took 144 LUT4, 48 of them for its 24-bit address in voted state.

### What changed

| Commit | Change | LUT4 out of context |
|---|---|---|
| b9dd22d | starting point | 5,686 |
| 8df4503 | pending counts cleared by the flip-flops' synchronous reset and stepped on their enable, the step of the clear cycle captured beside the snapshot | 5,385 |
| 7e98a46, 72fa369 | event queues in distributed RAM with one decoder for both links, taken in alternate phases; the unused scrub write-back cut from `ecc_ram_tdp` | 4,974 |
| de952b6 | settings in three registers voted where read, each taking the vote back every clock, written on strobes from the copies | 4,608 |
| 7132235 | single-source pending counts as two binary bits under a five-bit LFSR, decoded once per lane in the phase after the capture; setting strobes registered | 4,387 |
| f6c3ab0 | the flash address latched at the start in a held register instead of the updater copies | 4,284 |
| d470298 | the phase resampled beside the counter select for the RAM ports | 4,292 |
| b182d7a | the copies answer from the captured request instead of a stored word | 4,211 |
| a8dfeb7 | `SHALLOW` syndrome trees in the log RAM | 4,236 |
| 4730c0e | a MULTI count offers its sum with the step of the capture cycle, so its step bits leave the snapshot select | 4,150 |
| a608104 | the `SHALLOW` trees built only where asked for, since their keep attributes held them as dead logic in the directory's two RAMs | 4,135 |

The settings registers refresh from their own vote, because a setting can stay for months and an
upset must not wait there for a second one. The control copies now hold 74 bits. The rebuild
request and the flash start come one clock after their setting strobe, so the held DEVICE_REPLACE
mask and operation are in place when they are seen. An event now reaches its link's output word one
clock later at most, because the shared decoder serves link A in phase 0 and link B in phase 1.

### Result

| | b9dd22d (before) | a608104 (after) |
|---|---|---|
| LUT4 (CCU2C as two) | 5,686 | 4,135 |
| TRELLIS_DPR16X4 | 0 | 24 |
| TRELLIS_COMB after packing | 6,064 | 4,437 |
| TRELLIS_RAMW | 0 | 24 |
| Flip-flops | 2,687 | 2,134 |
| EBR | 4 | 4 |
| Fmax, seeds 1, 2, 3, 4 (MHz) | 118.76, 128.30, 124.53, 112.94 | 129.63, 128.80, 124.36, 130.19 |
| Seeds meeting 120 MHz | 2 of 4 | 4 of 4 |

| Module | Before, LUT4 / FF each | After, LUT4 / FF each |
|---|---|---|
| `regs_top` (own logic, RAM wrapper and held registers included) | 3,778 / 2,048 | 2,914 / 1,831 |
| `regs_ctl`, 3 copies | 437 / 162 | 251 / 74 |
| `cfg_flash_ctl`, 3 copies | 144 / 36 | 101 / 12 |
| `ram_scrub_ctl`, 3 copies | 55 / 15 | 55 / 15 |

`scripts/unit_table.py` counts the 24 distributed RAMs of the event queues under EBR-free LUT RAM,
not as LUT4, so TRELLIS_COMB is the fairer figure. LUT4 fell by 27% and TRELLIS_COMB by 27%. We aimed
for 40%, about 3,400 LUT4, and did not reach it. What is left is mostly the counters (about 1,170
LUT4, half of it the 35-way snapshot select of 588 bits), the log RAM decoder and scrub (about 650),
the three control copies (753) and the held settings (about 250).

### Timing

Two steps on the way failed 120 MHz and were fixed before the commits above:

- With the setting strobes formed combinationally in the copies, the path ran from a copy's state
  through its voter, the word compare, the output voter and the settings multiplexer, 103.06 MHz
  before routing on seed 1. The strobes are registered in the copies now.
- On f6c3ab0 seeds 1, 3 and 4 gave 116.09, 119.69 and 114.61 MHz on the phase select of the RAM write
  word, which went through both voters to 64 multiplexers and the encoder. The phase is now resampled
  with the counter select in three local registers.

On b182d7a the limit was the log RAM's read data into the syndrome register, five LUT levels behind
the 4.26 ns EBR output (112.55 MHz on seed 3). With `SHALLOW` most of those paths have three
levels. The path is still the worst, and on seed 3 of a608104 synthesis has fed one tree's group into
another's, which gives it four:

```
clk-to-q  4.26  4.26 Source log_ram.mem.0.3.DOB8
logic     0.18  5.52 Source log_ram.shallow.tree[0].first_LUT4_Z_D_LUT4_Z.F
logic     0.18  6.18 Source log_ram.shallow.tree[1].first_LUT4_Z.F
logic     0.18  6.83 Source log_ram.shallow.tree[1].second_LUT4_Z.F
logic     0.18  7.92 Source log_ram.a_syndrome_tree_LUT4_Z_2.F
setup     0.00  8.04 Source log_ram.a_syndrome_TRELLIS_FF_Q_6.DI
```

### Checks

- Register unit testbench, NDATA 8 and 9, on every step: 66 checks pass on a608104. Two cases were
  added, counters stop at 0xFFFFFFFF (two counter words preloaded 16 below the limit through the RAM
  array) and an upset in one held setting register followed by one in a second register of the same
  bit. The first fails with the saturation taken out of the sum, the second when the settings stop
  taking their vote back.
- `scripts/check_tmr.py` on the out-of-context netlist of a608104: PASS, 9 copies and 4 held
  registers (captured request, counter select with the phase, settings, flash address).
- On a608104, whole design at NDATA = 8, beside our own `make synth` of b9dd22d:

| Check | b9dd22d | a608104 |
|---|---|---|
| `make lint` | | PASS, Verilator and slang at NDATA 8 and 9, 42 waived warnings |
| `make synth`, `u_regs` | 5,681 LUT4, 2,687 FF, 4 EBR | 4,162 LUT4, 2,134 FF, 4 EBR |
| `make synth`, whole design | 76,118 LUT4 (91.0%) | 74,529 LUT4 (89.1%) |
| `make tmr-check` | | PASS, 183 copies, 45 held-register triplets |
| `make depth`, endpoints at 9 levels | 89, the captured request among them | 95, the captured request among them (known miss) |
| `make pack` | | PASS, 76,659 TRELLIS_COMB (91%) |
| `make fourstate RUN_US=110` | | PASS, 0 of 233 control outputs unknown from 3 us to 110 us |
| Top-level cases, NDATA = 8 | | seq_full_stripes, flush_disabled, scrub_disabled, sector_lost, cfg_update, reset_core, live_reset_core, rebuild_one and ring_corrected_count pass |

`ecc_ram_tdp` also serves the directory, so the cache unit testbench was run on a608104 as well:
directory 21 checks, cache manager 8,933 and two flushes in flight 1,249 with its 8 cases, all
passing.

The endpoints at 9 levels move between syntheses by a few tens in the cache manager and directory,
whose logic this work does not touch. The captured request in `u_regs` was left as it was.
seq_full_stripes, cfg_update, sector_lost and reset_core also pass at NDATA = 9 on 4730c0e, whose
RTL differs from a608104 only in how the unused trees are generated. No planted-fault row points into
`rtl/regs`. The upset campaign, the netlist smoke test and the full-length four-state run were not
rerun, and the whole design was not placed.

## Run 1: counters into the RAM (e6bddd8 to 316ad65)

These runs used NCOUNTERS = 64 and one source per counter, before the counter map of `hr_core` grew.

LUT4 counts CCU2C as two LUT4, as `scripts/unit_table.py` does.

| Commit | LUT4 | FF | EBR | Fmax out of context |
|---|---|---|---|---|
| e6bddd8 (before) | 9,523 | 3,746 | 2 | 114.05 MHz, FAIL |
| 316ad65 (after) | 4,411 | 1,642 | 4 | 120.05 MHz, PASS |

| Module | Before, LUT4 each | After, LUT4 each |
|---|---|---|
| `regs_top` (own logic, RAM wrappers included) | 6,214 | 2,797 |
| `regs_ctl`, 3 copies | 466 | 344 |
| `cfg_flash_ctl`, 3 copies | 589 | 144 |
| `ram_scrub_ctl`, 3 copies | 48 | 50 |

The unit is still above the 3,500 LUT4 we aimed for and far above the requirement's 2,000.

### What changed

- The 64 counters of 32 bits left the flip-flops. They sit two to a word at words 512 to 543 of the
  error-log RAM, which grew from 512 to 1024 words (2 to 4 EBR). A 6-bit pending count per counter
  takes the increments, and the triplicated sequencer reads one word in phase 0 and writes it back
  with both pending counts added (saturating) in phase 1, so every word is served every 64 cycles.
  A pending count gains at most 63 in that time, so no increment is lost even when every source
  reports on every cycle. The first pass after reset writes the counts instead of adding them, which
  clears the RAM.
- A counter read waits for the next capture of its word and is answered from the sum of that word,
  so it holds every increment up to the capture. It is answered 4 to 67 cycles after the request,
  where every other register is answered on the next cycle as before.
- Log reads are made on demand from port A in phase 1 and answered three cycles later, and LOG_POP
  moves the tail when its read is made. Events are taken in phase 0 only, because port B writes the
  counters in phase 1.
- The flash updater keeps only the sequence in voted state (phase, divider, bit count, SCK, refused
  flag and the address latched at the start), 36 bits against 180. Command and address bits are sent
  from that state, so no single upset can turn an update write into a write below 0x400000. PROGRAM
  data and read data share one single 32-bit shift register.
- Event queue words keep 40 data bits and 8 check bits, because the upper 24 data bits are always
  zero.
- The control copies get the request the arbiter will take, with its address reduced to a 9-bit
  register word, instead of both links' requests.

### Timing

The first version reached 99.28 MHz, from the log-read decision through both voters and the scrub
enable into the EBR clock enable. The read decision is now made a cycle ahead in voted state. The next
limits were the 32-way select of the pending counts (112.22 MHz) and the request pick after the
round-robin vote (110.62 MHz). Both now use a local copy of their select, resampled every cycle in
three registers and voted. The remaining critical path is inside `ecc_ram_tdp`, from the EBR output
through the syndrome tree:

```
clk-to-q  4.10  4.10 Source log_ram.mem.0.3.DOA5
...       6 LUT levels
setup     0.00  8.33 Source log_ram.a_syndrome_TRELLIS_FF_Q_7.DI
5.18 ns logic, 3.15 ns routing
```

Each figure is one run on the default seed, and the margin at 120 MHz is 0.05 MHz. No run inside the
full design has been made.

### Checks

- A throwaway bench (not committed) drove random increments at 3, 50 and 100 percent density on all
  64 counters, read counters from both links, also back to back, and compared every answer with a
  count model. It also covered reset during increments, settings, unaligned addresses, the log with
  overflow, both event queues and READ_ID, PROGRAM and a refused PROGRAM on an SPI flash model. It
  passes, and it failed with 646 errors when the capture dropped the increment of its own cycle.
- Saturation at 0xFFFFFFFF was not simulated.
- `scripts/check_tmr.py` passes on the netlist (513 voted state bits, 1,129 flip-flops outside the
  copies).
- The planted-fault check of the TMR pool builds `regs_top` from a source list without
  `rtl/common/ecc_ram_tdp.sv`, so it does not elaborate until that list names the file.
