# Out-of-context area and timing of the register block

We synthesized `regs_top` alone at NDATA = 8 and NCOUNTERS = 64 (the value `hr_core` uses) and placed
and routed it out of context against 120 MHz on its clock, a third above the 90 MHz core clock. There
is no unit directory for the registers, so the commands are given here. `clocks.py` holds the single
line `ctx.addClock("clk", 120)`.

```
yosys -p "read_slang --keep-hierarchy --top regs_top -G NDATA=8 -G NCOUNTERS=64 \
  rtl/common/hr_pkg.sv rtl/common/ecc_ram_sdp.sv rtl/common/ecc_ram_tdp.sv rtl/common/ram_scrub_ctl.sv \
  rtl/common/ram_scrub_tmr.sv rtl/common/tmr_vote.sv rtl/regs/cfg_flash_ctl.sv rtl/regs/regs_ctl.sv \
  rtl/regs/regs_top.sv; synth_ecp5 -top regs_top -nowidelut -json regs_top.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --json regs_top.json --pre-pack clocks.py --report report.json
```

## Result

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

## What changed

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

## Timing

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

## Checks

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
