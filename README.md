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
| `flow/` | Yosys script, TMR floorplan and the nextpnr scripts: copy regions before placement, stray copy cells pulled back into their regions and placed cells and longest paths before routing, clock crossings after routing |
| `refmodel/` | C++ reference model (mapping, P, Q, every one- and two-device rebuild, SECDED, CRCs, frames) |
| `tb/` | Verilator top-level testbench with host link, SDRAM and eMMC device models; `tb/unit/` unit testbenches |
| `model/` | Murphi models of the message protocol and of the lock and directory pipeline |
| `scripts/` | lint, netlist TMR check, logic-depth check, placement check, LPF rule check, planted-fault check, run summaries |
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
whole-design synthesis, packing for the device, the netlist TMR check, the logic-depth check and the
planted-fault check.
A test listed in `tests/known_misses.txt` may fail; it is reported as a known miss with its reason, and
the run fails if it passes (the list must then be updated) or if any other test fails.

Outside CI: `make model` runs the Murphi models (rumur; about 14 minutes), `make pnr` places and routes
the whole design on four seeds side by side, and `make results` does all of it from a clean checkout.
Tools used: Yosys 0.69 with read_slang, nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus 13, rumur,
g++ and Python 3. Build outputs go to `build/`.

## Status

Figures come from the runs recorded in `runs/`, each of which names the code it ran on. The test
results are from `make test` on commit `bba4be7` (described under "Continuous integration"). The
whole-design synthesis and place-and-route figures are from the netlist of commit `175c79a`, whose RTL
is that of `eb94a42` (`runs/synth-whole.md`, run 4, and `runs/pnr-whole.md`).

### Met

| Item | Evidence |
|---|---|
| Reference model: P, Q and rebuild from every one and two lost devices, bit-exact, NDATA 8 and 9 | `make -C refmodel test`: 3,325 checks; `make -C refmodel mutant` fails them with polynomial 0x11B |
| Murphi models of the message protocol and of the lock and directory pipeline, with liveness | `runs/model-messages.md`, `runs/model-pipeline.md`; 11 rejected variants give their counterexamples |
| Every unit written in SystemVerilog, NDATA a parameter (8 and 9 lint and elaborate) | `scripts/lint.sh` |
| Host-write path from both LVDS links to all ten eMMC devices, checked against the reference model | all 12 short top-level cases pass: every acknowledged sector found on flash, P and Q correct (`runs/tb-short.md`) |
| Reset of each clock domain alone in mid-traffic, with an access right after it | reset_core, reset_emmc, reset_tx, reset_rx_a, reset_rx_b and reset_board pass |
| Clock loss mid-frame on one link with the other link writing; restart of either end through SYNC | clock_loss and restart_sync pass; Murphi MSG-1 to MSG-4 |
| Every control state triplicated with per-copy voters | whole-design netlist check `scripts/check_tmr.py`: PASS, 186 copies, 10,338 voted state bits; it fails on a planted half voter |
| The design fits the device | 70,193 LUT4 of 83,640 in synthesis, 72,143 TRELLIS_COMB (86%), 138 of 208 EBR, 235 of 365 I/O after packing (`runs/synth-whole.md`, run 4) |
| Pin plan with every port on a ball and I/O standard from the Trellis database | `constraints/make_pins.py`, `scripts/check_lpf.py`, `doc/pinout.rst` |
| Planted faults in the design and the constraints are caught | `runs/planted-faults.md`: 4 of 4 |

### Open

| Item | State and reason |
|---|---|
| Place and route on the full device | Placed, not routed. With the real LPF and the TMR copy regions, three of four seeds placed in about 25 minutes; the committed seed 1 stayed in the static placer's strict legalisation for over an hour. router2 did not converge: overuse stayed near 17,000 wires after 14 iterations with the regions and near 4,600 after 25 without them (`runs/pnr-whole.md`). No routed timing, crossing bound or bitstream exists. |
| Copies placed in three separated regions | Not met. `scripts/check_placement.py` on seed 2 of the first run finds 2,737 copy cells outside their regions (a median of 2 tiles away, at most 22), although every region was constrained before placement and none was over 69% full (`runs/pnr-whole.md`, `runs/placement.png`). |
| Timing of clk_core at 90 MHz | Missed. Placed estimates are 35 MHz on every seed (`runs/pnr-whole.md`). The longest paths are handshakes that pass combinationally through several units and their TMR copies (link command reader to cache manager to stripe engine and back, and into the register block's counters), which the out-of-context runs of single units never timed. |
| Out-of-context timing of each unit a third faster than its clock | Met by SDRAM (129.8 MHz / 120), eMMC (192.4 and 90.2 / 120 and 67) and registers (120.05 / 120). Missed by the cache manager (96.3 / 120, heap placer), the stripe engine (92.8 to 99.7 / 120), and the link (clk_tx 156.8 to 166.4 / 166, clk_core 113.2 to 119.3 / 120 over three seeds). Records in `runs/ooc-*.md`. |
| Clock crossings bounded from routed delays | `flow/crossings.py` reports every crossing with its worst routed delay against one period of the faster clock; not yet run on a routed design. |
| LUT estimates of the requirements | Links 10,196 against 4,400, eMMC channels 24,571 against 14,000, parity path 11,614 against 8,000, registers 4,408 against 2,000; the cache manager (13,440 / 14,500) is the only unit under its estimate. |
| 160 MB/s sustained and the 0.84 s flash-stall case | Not run at full length. The short aliasing_streams case acknowledged 108 + 108 MB/s and flushed 117.7 MB/s over its few stripes. |
| Degraded partial write, read solved from Q, REBUILD | Not built; the stripe engine ends them with status 2 |
| SECTOR_LOST events with the lost LBA | Not built; lost sectors are reported to the cache manager, which clears their dirty bits |
| CONTROL register's flush and scrub enables | Stored, with no effect yet |
| Upset campaign, line coverage, netlist smoke test, Icarus four-state run | Not built or not run |
| Counter saturation at 0xFFFFFFFF | Not simulated (2^32 pulses); the register unit testbench prints it as NOT RUN |

### Known issues

- clk_core reaches only about 35 MHz after placement, against 90 MHz. Handshakes between units are
  combinational through the copies' output logic and voters (`cm_cancel`, `se_cmd_valid` and
  `se_cmd_ready`, `count_inc`, `reg_req_ready`, `event_ready`), and the register block serves both
  links from one corner of the device. These boundaries need registers.
- Routing does not converge at 86% logic-cell use. The copy regions add 60% wire length over an
  unconstrained placement, and even without them router2 stalls near 4,600 overused wires. Most of
  that overuse sits in the stripe engine's datapath (the SDRAM read-data pipeline into both parity
  engines' decoders and GF products), which needs an area of its own at lower density.
- The static placer leaves about 5% of the region-constrained copy cells outside their regions, so the
  placement check fails; whether clustering or the strict legalisation moves them is not known.
- The static placer stayed in strict legalisation for more than 45 minutes on seed 1 of run 1 and
  on an interim trial, while seeds 2 to 4 finished placement in about 25 minutes.
- Out of context the cache manager (96.3 MHz), the stripe engine (92.8 to 99.7 MHz) and the link
  (clk_tx 156.8 to 166.4, clk_core 113.2 to 119.3 MHz) miss a third over their clocks. Their worst
  paths are a lock-table grant through its voter into the manager's next state, the EBR output
  through the SECDED syndrome, and the return link's byte select (`runs/ooc-*.md`).
- Every unit but the cache manager is above the requirements' LUT estimate; the TMR copies hold
  44,973 of the 72,143 packed logic cells.
- The eMMC and SDRAM interface budgets rest on assumed device and board delays, marked so in the
  specification; the eMMC input capture register is in the fabric because an ECP5 I/O cell has one clock.
- Counters 38 to 50 OR the events of several channels or engines, so coincident events count once, and
  only channels 0 to 3 have a chunks-written counter.
- The scrub sweep runs on every idle port cycle, which costs EBR read power; a paced sweep would
  need an interval counter in each sequencer copy.
- Some datapath registers are single and protected by parity or check bits rather than TMR (the
  specification lists them); an upset in the stripe engine's ring write enable can still write into
  another device's ring half without detection.

### Continuous integration

`.ci/run` installs make, g++, python3 and ca-certificates from Debian, checks that Verilator, Yosys,
nextpnr-ecp5, ecppack and Icarus are on the path, and runs `make test`, which runs its checks side by
side (`make -j 8`). On commit `bba4be7`, from a fresh clone with an empty HOME, it passed in 14 minutes
57 seconds (16 minutes 20 seconds on `eb94a42`, which has the same RTL and tests).

| Step | Result |
|---|---|
| lint | Verilator and slang clean for NDATA 8 and 9 (waived: unused signals and parameters, file names, whole-vector UNOPTFLAT) |
| refmodel | 3,325 passed, 0 failed |
| unit | 10 of 10 suites pass: SECDED, TMR-check self-test, reference-model mutant, SDRAM, eMMC, link, parity and stripe engine (NDATA 8 and 9), cache manager and directory, lock table, register block (55 checks, NDATA 8 and 9) |
| tb (short) | 12 model self-tests and 12 of 12 top-level cases pass; no known misses are listed |
| synth | no combinational loop; unit table against the estimates |
| pack | PASS: 72,143 TRELLIS_COMB of 83,640, 138 DP16KD, 235 I/O, 2 PLL |
| tmr-check | PASS on the whole netlist: 186 copies, 10,338 voted state bits |
| faults | 4 of 4 planted faults caught |
