# halstead-raid

A radiation-tolerant RAID-6 write-back cache controller for a spacecraft solid-state recorder, on an
LFE5U-85F-8 in CABGA756 with open tools. Two source-synchronous LVDS host links write sectors into a
128 MiB stripe cache in 72-bit SDR SDRAM; full and partial stripes go to ten eMMC devices as 8 data
chunks, P and Q over GF(2^8). Control state is triplicated with voters, and every stored word carries a
(72,64) Hsiao SECDED code from the link to the flash bus.

The design is described in `doc/specification.rst`, everything seen at the ports and registers in
`doc/interface.rst`, the pin and bank plan in `doc/pinout.rst`, and the review findings with the test
or run that covers each in `doc/design_review.rst`.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common` (SECDED, voters, synchronizers, ECC RAM wrappers), `link`, `cache`, `parity`, `sdram`, `emmc`, `regs`, `top` (`hr_top` device top, `hr_io` I/O ring, `hr_core`) |
| `rtl/files.f` | source list in compile order |
| `constraints/` | `make_pins.py`, which writes `hr_top.lpf` and `pinout.csv` from the Trellis database |
| `flow/` | Yosys script, TMR floorplan and nextpnr pre-place script |
| `refmodel/` | C++ reference model (mapping, P, Q, every one- and two-device rebuild, SECDED, CRCs, frames) |
| `tb/` | Verilator top-level testbench with host link, SDRAM and eMMC device models; `tb/unit/` unit testbenches |
| `model/` | Murphi models of the message protocol and of the lock and directory pipeline |
| `scripts/` | lint, netlist TMR check, placement check, LPF rule check, planted-fault check, run summaries |
| `sim/prims/` | behavioural models of the ECP5 primitives used, for simulation only |
| `tests/` | test inputs written here (`cases/`), and the list of known misses |
| `runs/` | records of the runs that decided something |

## Building and testing

The test command, which CI runs (`.ci/run` installs the Debian packages it needs first):

```
make test
```

It runs, in order: lint (Verilator `-Wall` and slang, for 8 and 9 data devices), the reference-model
unit tests, the unit testbenches and the self-tests of the checks, the short top-level testbench,
whole-design synthesis, packing for the device, the netlist TMR check and the planted-fault check.
A test listed in `tests/known_misses.txt` may fail; it is reported as a known miss with its reason, and
the run fails if it passes (the list must then be updated) or if any other test fails.

Outside CI: `make model` runs the Murphi models (rumur; about 14 minutes), `make pnr` places and routes
the whole design on four seeds side by side, and `make results` does all of it from a clean checkout.
Tools used: Yosys 0.69 with read_slang, nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus 13, rumur,
g++ and Python 3. Build outputs go to `build/`.

## Status

Figures come from the runs recorded in `runs/`, each of which names the code it ran on; the test
results are from `make test` on commit `b0c7664` (described under "Continuous integration"), and the
whole-design synthesis figures from commit `5522996` (`runs/synth-whole.md`, run 3; since then the RTL
has changed only in how the lock table bundles its voted outputs, and in a comment).

### Met

| Item | Evidence |
|---|---|
| Reference model: P, Q and rebuild from every one and two lost devices, bit-exact, NDATA 8 and 9 | `make -C refmodel test`: 3,325 checks; `make -C refmodel mutant` fails them with polynomial 0x11B |
| Murphi models of the message protocol and of the lock and directory pipeline, with liveness | `runs/model-messages.md`, `runs/model-pipeline.md`; 11 rejected variants give their counterexamples |
| Every unit written in SystemVerilog, NDATA a parameter (8 and 9 lint and elaborate) | `scripts/lint.sh` |
| Host-write path from both LVDS links to all ten eMMC devices, checked against the reference model | short cases seq_full_stripes, aliasing_streams, short_frames_stalls, clock_loss, restart_sync, reset_rx_a, reset_rx_b, reset_tx, reset_emmc pass: every acknowledged sector found on flash, P and Q correct (`runs/tb-short.md`) |
| Clock loss mid-frame on one link with the other link writing; restart of either end through SYNC | clock_loss and restart_sync pass; Murphi MSG-1 to MSG-4 |
| Every control state triplicated with per-copy voters | whole-design netlist check `scripts/check_tmr.py`: PASS, 186 copies, 13,197 voted state bits (`runs/synth-whole.md`); it fails on a planted half voter |
| Pin plan with every port on a ball and I/O standard from the Trellis database | `constraints/make_pins.py`, `scripts/check_lpf.py`, `doc/pinout.rst` |
| Planted faults in the design and the constraints are caught | `runs/planted-faults.md`: 4 of 4 |

### Open

| Item | State and reason |
|---|---|
| The design fits the device | No. 87,561 LUT4 against 83,640 (`runs/synth-whole.md`, run 3). The eMMC channels (28,544 against an estimate of 14,000), links (12,818 / 4,400), registers (9,756 / 2,000) and parity path (13,907 / 8,000) are over their estimates. Packing is listed as a known miss. |
| Place and route on the full device, timing per clock, placement picture, seed runs | Not run, because the design does not fit. `make pnr`, `flow/regions.py` and `scripts/check_placement.py` exist but have not been run on the design. |
| Out-of-context timing of each unit a third faster than its clock | Met by SDRAM (129.8 MHz / 120) and eMMC (200.6 and 79.7 / 120 and 67). Missed by the cache manager (61.1 MHz, below its 90 MHz clock: voted directory controls through the bitmap window into the popcount), the stripe engine (95.9 / 120), the link's clk_tx (about 133 / 166) and clk_core (about 116 / 120). Records in `runs/ooc-*.md`. |
| Top-level cases random_sectors, reset_core, reset_board | Fail; listed with their reasons in `tests/known_misses.txt` |
| 160 MB/s sustained and the 0.84 s flash-stall case | Not run at full length. The short aliasing_streams case acknowledged 108 + 108 MB/s and flushed 117.7 MB/s over its few stripes. |
| Degraded partial write, read solved from Q, REBUILD | Not built; the stripe engine ends them with status 2 |
| SECTOR_LOST events with the lost LBA | Not built; lost sectors are reported to the cache manager, which clears their dirty bits |
| CONTROL register's flush and scrub enables | Stored, with no effect yet |
| Upset campaign, line coverage, netlist smoke test, Icarus four-state run | Not built or not run |
| Configuration-flash updater | Built (SPI through USRMCLK, golden region refused in logic); no testbench yet |

### Known issues

- Out of context, the cache manager closes at 61.1 MHz, below its 90 MHz core clock.
- Three top-level cases fail (`tests/known_misses.txt`); the writes of random_sectors and reset_board
  stop being acknowledged, and after a requested core reset the SDRAM controller issues two AUTO
  REFRESH commands closer than tRFC.
- The eMMC and SDRAM interface budgets rest on assumed device and board delays, marked so in the
  specification; the eMMC input capture register is in the fabric because an ECP5 I/O cell has one clock.
- Counters 38 to 50 OR the events of several channels or engines, so coincident events count once, and
  only channels 0 to 3 have a chunks-written counter.
- The fabric crossings (RX FIFO Gray counts, ACK bundle, eMMC descriptors) are not yet bounded from
  routed delays, because no routing exists.

### Continuous integration

`.ci/run` installs make, g++, python3 and ca-certificates from Debian, checks that Verilator, Yosys,
nextpnr-ecp5, ecppack and Icarus are on the path, and runs `make test`. On commit `b0c7664`, from a
fresh clone with an empty HOME, lint, refmodel, unit, tb and synth passed in about 50 minutes; its pack
step then showed that nextpnr's pack-only mode reports an overfull device without failing, so
`scripts/pack.sh` now checks every count against the device, and pack, tmr-check and faults were rerun
in that clone with the fixed script and passed. That is over the 20-minute aim: the cache-manager
unit testbench takes about 11 minutes to compile, the short top-level suite about 13 and whole-design
synthesis about 20.

| Step | Result |
|---|---|
| lint | Verilator and slang clean for NDATA 8 and 9 (waived: unused signals and parameters, file names, whole-vector UNOPTFLAT) |
| refmodel | 3,325 passed, 0 failed |
| unit | 9 of 9 suites pass: SECDED, TMR-check self-test, reference-model mutant, SDRAM, eMMC, link, parity and stripe engine (NDATA 8 and 9), cache manager and directory, lock table |
| tb (short) | 12 model self-tests and 9 of 12 top-level cases pass; random_sectors, reset_core and reset_board are known misses |
| synth | no combinational loop; unit table against the estimates |
| pack | known miss: 90,719 TRELLIS_COMB cells after packing against 83,640 (a stub core packs and passes the same check) |
| tmr-check | PASS on the whole netlist: 186 copies, 13,203 voted state bits |
| faults | 4 of 4 planted faults caught |
