# Whole-design synthesis and packing

Yosys 0.69 with read_slang and `synth_ecp5 -nowidelut`, every TMR copy kept as a module of its own
(`flow/synth.tcl`), NDATA = 8. LUT4 counts below take a CCU2C as two LUT4 (`scripts/unit_table.py`).

## Run 1: flip-flop lock table

| Unit | LUT4 | FF | EBR | Requirement estimate (LUT4 / EBR) |
|---|---|---|---|---|
| links (2) | 12,818 | 4,454 | 12 | 4,400 / 12 |
| cache manager, lock table, directory | 33,628 | 9,411 | 20 | 14,500 / 18 |
| stripe engine with both parity engines | 13,105 | 4,312 | 16 | 8,000 / 64 |
| SDRAM controller | 5,044 | 2,050 | 0 | 4,500 / 8 |
| eMMC channels (10) | 28,721 | 10,390 | 80 | 14,000 / 40 |
| registers, log, configuration flash | 9,723 | 3,770 | 2 | 2,000 / 2 |
| whole design | 103,817 | 35,377 | 130 | 83,640 on the device |

The lock table alone was 18,738 LUT4: 64 entries of 30 bits in three copies, each bit with its voter and
load multiplexer. Yosys also reported combinational loops in the cache manager copies (temporaries of the
next-state block not assigned on every path), and the first pack failed:

```
ERROR: IOLOGIC 'emmc_pad[9].dat[7].pad$IOL' has conflicting clocks 'clk_emmc' and 'clk_emmc_capture'
```

An ECP5 I/O cell has one clock. The eMMC input capture register moved into the fabric next to the pad.

## Run 2: lock table in three SECDED RAM copies

The table is now scanned one entry per cycle per lookup (68 cycles against 288 between lookups at full
rate), with every voted entry written back to all three copies.

| Unit | LUT4 | EBR |
|---|---|---|
| links (2) | 12,818 | 12 |
| cache manager, lock table, directory | 17,047 | 26 |
| stripe engine with both parity engines | 14,110 | 16 |
| SDRAM controller | 5,044 | 0 |
| eMMC channels (10) | 28,724 | 80 |
| registers, log, configuration flash | 9,723 | 2 |
| whole design | 88,390 | 136 |

The design still does not fit the 83,640 LUT4 of the LFE5U-85F, so it cannot be packed or placed.
Against the requirements' estimates the eMMC channels (2,872 LUT4 each, of which 1,677 is the three
bus-controller copies), the links, the registers (64 counters of 32 bits and the read multiplexer) and
the parity path are the largest overruns. Netlist TMR check on this netlist: PASS, 186 copies, 13,197
voted state bits, 3.7 minutes.

## Run 3: code of commit 5522996

With the cache manager as committed, whose next-state temporaries are now assigned on every path,
Yosys reports no combinational loop.

| Unit | LUT4 | EBR |
|---|---|---|
| links (2) | 12,818 | 12 |
| cache manager, lock table, directory | 16,569 | 26 |
| stripe engine with both parity engines | 13,907 | 16 |
| SDRAM controller | 5,044 | 0 |
| eMMC channels (10) | 28,544 | 80 |
| registers, log, configuration flash | 9,756 | 2 |
| whole design | 87,561 | 136 |

The design is still 4,000 LUT4 larger than the device, so packing fails and no place and route has
been run. CI packs it and reports the failure as a known miss.

## Packing the run 3 netlist

The first CI run of `make pack` reported a pass: nextpnr's `--pack-only` mode prints an overfull
device without failing.

```
Info:         TRELLIS_COMB:   90719/  83640   108%
Info:           TRELLIS_FF:   29767/  83640    35%
Info:               DP16KD:     136/    208    65%
```

`scripts/pack.sh` now compares every count of that table with the device. It fails on this netlist
and passes on the device top with a stub core (265 TRELLIS_COMB). The pack is listed as a known miss.

## Run 4: the design fits

Netlist of commit `175c79a`, whose RTL is that of `d48fbcb` on the main line. Four changes took the
design from 87,561 to 70,193 LUT4:

- The RAM scrub sequencers sweep on every idle port cycle. The per-RAM interval counter went, and
  read-only sweeps keep no write-address compare (75 copies, about 4,100 LUT4).
- The register block keeps its 64 counters in a SECDED RAM shared with the error log, and the flash
  shift data left the voted state (9,756 to 4,408).
- The eMMC bus sequencer counts its waits from presets and keeps its block checks in the datapath
  (2,854 to 2,457 per channel).
- The link, stripe-engine and cache-manager copies hold only what decides their sequence. Wide fields
  (ACK bundle, ring steering fields, keep bitmap, stripe number) are datapath registers with parity,
  check bits or three plain voted copies, as listed in the specification under TMR scheme.

| Unit | LUT4 | FF | EBR | Requirement estimate (LUT4 / EBR) |
|---|---|---|---|---|
| links (2) | 10,196 | 4,012 | 12 | 4,400 / 12 |
| cache manager, lock table, directory | 13,440 | 3,698 | 26 | 14,500 / 18 |
| stripe engine with both parity engines | 11,614 | 3,889 | 16 | 8,000 / 64 |
| SDRAM controller | 5,029 | 2,050 | 0 | 4,500 / 8 |
| eMMC channels (10) | 24,571 | 10,020 | 80 | 14,000 / 40 |
| registers, log, configuration flash | 4,408 | 1,645 | 4 | 2,000 / 2 |
| whole design | 70,193 | 26,307 | 138 | 83,640 on the device |

Yosys reports no combinational loop. An intermediate merge had reported 30, all in the stripe
engine copies, where a dirty-device temporary was not assigned on every path. It now has a default.
Packed by nextpnr, the netlist needs 72,143 of 83,640 TRELLIS_COMB (86%), 138 of 208 DP16KD, 235 of
365 I/O and 2 of 4 PLLs. The eMMC channels, links and stripe engine remain well over their estimates.

## Trial: PFU multiplexers for wider functions

To see whether the slice multiplexers would save LUTs or routing, the run 4 RTL was synthesized once
without `-nowidelut`. Yosys then used 82,788 LUT4, 16,584 PFUMX and 6,457 L6MUX21 (86,572 LUT4 in the
unit table, 103.5% of the device), against 66,453 LUT4 with `-nowidelut`. The mapping trades LUTs for
depth, so the flow keeps `-nowidelut`.

## Run 5: registered ports and smaller control copies

Netlist of commit `c935e97` (CI run of that commit). Since run 4 every unit port is registered
(`runs/unit-boundaries.md`), and three units moved fields that decide nothing in the sequence out of
their voted control state into triple registers voted where read: the stripe engine's stripe numbers,
slot and channel sector, and the cache manager's tags, sectors, divider words and sequence numbers,
with the directory's set buffer, whose three control copies went. The eMMC sequencer reloads its
counters from presets chosen by the phase it leaves, shares the slow-clock divider with the timeout
prescaler, and shifts command and response through one register.

| Unit | LUT4, run 4 | LUT4, run 5 | Requirement estimate |
|---|---|---|---|
| links (2) | 10,196 | 10,822 | 4,400 |
| cache manager, lock table, directory | 13,440 | 9,793 | 14,500 |
| stripe engine with both parity engines | 11,614 | 11,566 | 8,000 |
| SDRAM controller | 5,029 | 4,766 | 4,500 |
| eMMC channels (10) | 24,571 | 22,859 | 14,000 |
| registers, log, configuration flash | 4,408 | 4,427 | 2,000 |
| whole design | 70,193 | 65,162 | 83,640 on the device |

Packed: 66,972 of 83,640 TRELLIS_COMB (80%, was 86%), 138 DP16KD, 235 I/O, 2 PLLs. The netlist TMR
check passes with 183 copies and 9,114 voted state bits (186 and 10,338 in run 4). The port registers
cost about 750 LUT4 net (links +626, stripe engine +342, SDRAM controller −263, from the run of commit
`4e2a550`), and the control-state moves saved about 5,800 (cache manager −3,668, eMMC channels
−1,712, stripe engine −390).

The eMMC sequencer's slow-clock timer and event toggles were also moved out of the copies on the
branch, saving about 90 LUT4 per channel more. That change was not taken: the timer decides when the
sequencer acts, so it is control state and stays triplicated.
