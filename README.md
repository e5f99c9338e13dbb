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
| `flow/` | Yosys script, TMR floorplan and the nextpnr scripts: copy regions before placement, stray copy cells pulled back into their regions and placed cells and longest paths before routing, clock crossings and eMMC capture registers after routing, the I/O timing budget of the SDRAM, eMMC, host link and configuration flash pins (`iobudget.py`, figures in `io_budget.csv`); the configuration flash layout |
| `refmodel/` | C++ reference model (mapping, P, Q, every one- and two-device rebuild, SECDED, CRCs, frames) |
| `tb/` | Verilator top-level testbench with host link, SDRAM and eMMC device models; `tb/unit/` unit testbenches; `tb/upset/` the upset campaign |
| `model/` | Murphi models of the message protocol, of two flushes in flight, of the lock and directory pipeline as built, and of its planned stage order |
| `scripts/` | lint, netlist TMR check, logic-depth check, placement check, LPF rule check, hold check from the routed SDF, flash-image check, planted-fault check, run summaries |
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
planted-fault check. The planted-fault rows of the cache manager, stripe engine, link and eMMC channel pools
each build the top-level testbench on their faulty copy and run one short case, four at a time, which
took 4 to 13 minutes here, with a limit of 30 minutes each. Each check saves its output in `build/log`, and the run ends with a table of
every check's passed, failed and known-miss counts and one PASS or FAIL line for the whole run.
A test listed in `tests/known_misses.txt` may fail; it is reported as a known miss with its reason, and
the run fails if it passes (the list must then be updated) or if any other test fails.

Outside CI: `make model` runs the Murphi models (about 35 minutes on 2 threads; rumur comes from the
Debian package `rumur`, `apt-get install -y rumur`, which `.ci/run` does not install), `make pnr` places and routes
the whole design on four seeds side by side (about 70 minutes with router1, the default, on the netlist of
`3a8d1a7`: 25 minutes of placement and 39 to 46 minutes of routing a seed, one thread each;
`ROUTER=router2` selects nextpnr's other router), and `make results` does all of it from a clean checkout.
After routing, `make pnr` reads each seed's netlist back once more, for about a minute, to compute the
setup and hold margin of every SDRAM, eMMC, host link and configuration flash pin (`flow/iobudget.py`,
`runs/io-budget.md`).
`make flash-image` (under a minute) packs the golden and update images from the routed configuration
of `make pnr` (seed 1, or `FLASH_CONFIG`), lays out the 16 MiB configuration flash with its jump table
and checks the layout at the level of the bitstream commands (`runs/flash-image.md`).
Tools used: Yosys 0.69 with read_slang, nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus 13, rumur,
g++ and Python 3. Build outputs go to `build/`.

`make rates` (outside CI, about three and a quarter hours on four cores) runs the four full-length
rate cases side by side: 160 MB/s of sequential writes from both links for a simulated second, the
same with the two streams in one set, and both again under a 0.84 s flash stall, each followed by the
drain. It reports the acknowledged and flushed rates, the cache fill, the SDRAM bandwidth and every
scrubber's sweep period (`runs/rates.md`). `RATE_WALL_S` (default 14400) limits each case's wall time,
and a case cut by it fails. `TB_SLOW_SWEEP` plants a slow sweep in the scrub sequencer whose path
contains the given text.

`make rate-rebuild` (outside CI, 35 to 80 minutes on one core, depending on the machine's load) runs rate_rebuild on the same model.
Both links write rings of 96 stripes at 160 MB/s in all while device 6 is lost and then rebuilt over
192 stripes. It reports the host, flush and rebuild rates and the cache fill, and checks every
flushed pass and rebuilt chunk against the reference model (`runs/rates.md`). `REBUILD_WALL_S`
(default 7200) limits its wall time, and a case cut by it fails. `TB_REBUILD_STRIPES`
shortens the range and `TB_REBUILD_PLANT=corrupt` plants a wrong rebuilt sector.

`make fourstate` (outside CI, 10 to 15 minutes) simulates `hr_top` in four states under Icarus, with
the `sim/prims` models generating the PLL clocks. Icarus cannot parse the packages and several
units, so Yosys first writes the design as plain Verilog (`read_slang`, `hierarchy` and `proc`, no
technology mapping). An `if` then becomes a multiplexer and a constant `case` table a ROM, and both
give x for an x select where the RTL would take one branch, so the run is more pessimistic than an
RTL simulation. The board reset is held for 2 us and the run ends at 400 us, after the SDRAM
initialization (commands from 102.8 us) and the first eMMC command (353 us). Link A gets its
forwarded clock with idle bytes and link B none, the SDRAM DQ lines are pulled low, and the eMMC
lines are pulled high with no card. From 1 us after the release every control output must be 0 or
1: the SDRAM clock, command, address, CKE, DQM and DQ enables, the eMMC clock, reset, CMD and DAT
enables, the return links and the configuration flash pins. A tristate pad is checked at its enable
and on its pulled net. Driven SDRAM DQ and eMMC DAT data may carry x and are only counted.
`RUN_US=110` shortens the run to about 4 minutes and still covers the SDRAM initialization.

`make netsim` (outside CI, 20 to 45 minutes) synthesizes `hr_core` as `make synth` does, writes the
mapped netlist as Verilog and runs the top-level case seq_full_stripes on it in the same bench, with
Yosys's ECP5 cell models and `tb/netsim/DP16KD.sv` for the block RAM (`runs/netsim.md`).

`make coverage` (outside CI, 30 to 50 minutes on two jobs) runs the short top-level cases on a Verilator line-coverage
build and prints the covered share of the RTL's lines per unit folder against 90%
(`runs/coverage.md`), and `make coverage-unit` (about 25 minutes) does the same for the unit testbenches.

`make upset` (outside CI, about 68 minutes on 4 cores after synthesis and seven model builds of about
1.5 minutes each) is the upset campaign
(`runs/upset.md`). It takes every TMR copy bit, derived register of a copy and held register from
the netlist check (`scripts/check_tmr.py --sites`), flips each bit in a second Verilator model run
in lockstep with the first under traffic from both links, with device 6 lost, replaced and rebuilt meanwhile, and compares
every pin and then the whole model state. It also flips one bit of every word of every block RAM,
every SDRAM word, and single datapath registers on a trigger in a model checked on flash and on
counters 49 and 50, and it must report the upsets of six planted copies (`tb/upset/plant.py`).
Unmasked upsets are printed with their site, and the run fails on any not listed in
`tests/known_misses.txt`. `UPSET_JOBS` sets the number of runs side by side, and
`UPSET_ARGS="--select REGEX"` keeps only the runs whose name matches and `--filter TEXT` only the
copy sites whose path contains it, which both leave the coverage of the sites unjudged. There is no CI variant, because the build and the 2.5 ms of device
initialization before the first upset already take about five minutes.

## Status

Figures come from the runs recorded in `runs/`, each of which names the code it ran on. The lint,
test, synthesis, packing, TMR, depth and planted-fault figures are from `make test` on commit
`3a8d1a7` (described under "Continuous integration"); the later commits change documents, comments
and run records only. The routed figures (clocks, hold, crossings, capture registers, I/O budgets
and the placement check) are from run 37, the netlist of `3a8d1a7` on the committed flow
(`runs/pnr-whole.md`). It is the first netlist after the rebuild that routes: the stripe engine's
control copies now vote 405 state bits instead of 653, which cut the vote wires that had kept runs
25 to 35 from converging. clk_core misses 90 MHz on all four seeds. The outside-CI runs (Murphi
models, rate runs, upset campaign, netlist smoke test, four-state run, coverage) each name their own
commit below.

### Met

| Item | Evidence |
|---|---|
| Reference model: P, Q and rebuild from every one and two lost devices, bit-exact, NDATA 8 and 9 | `make -C refmodel test`: 3,325 checks; `make -C refmodel mutant` fails them with polynomial 0x11B |
| Murphi models of the message protocol with its event path and flash READs, of two flushes in flight, and of the lock and directory pipeline clock by clock as built (one and two flush records), with liveness | `make model` on the models of `14e06af` (28 minutes 28 seconds on 2 threads): all 42 runs pass, that is every good configuration and each rejected variant with its counterexample, named with the test that covers it in `model/README.md` (`runs/model-messages.md`, `runs/model-flushes.md`, `runs/model-pipeline.md`). The flush model's rebuild configurations (a rebuild lock entry beside WRITEs, full-slot flushes, a READ) and FLUSH-7, which lets a flush through and loses an acknowledged write, were added later and run as expected in `make -C model flushes flushes-variants` on `5d2e628`, not in a whole `make model` run (`runs/model-flushes.md`). The whole of `make model` was not run again. |
| Every unit written in SystemVerilog, NDATA a parameter (8 and 9 lint and elaborate) | `scripts/lint.sh` |
| Host-write path from both LVDS links to all ten eMMC devices, checked against the reference model | `make test` on `3a8d1a7`: 50 of the 51 short top-level cases pass, every acknowledged sector found on flash with P and Q correct; rebuild_torn_stripe is a known miss (Known issues) (`runs/tb-short.md`) |
| Read of a lost device's sector solved from P | degraded_read_one: device 3 declared lost after its chunk writes fail past RETRY_LIMIT, DEVICE_LOST on both links and in the register, six of its sectors read back through P, and no read or write sent to it afterwards (`runs/tb-short.md`) |
| A device that fails reads is declared lost, and a core reset keeps DEVICE_LOST | device_silent_read: a device silent while the array is idle is declared lost by its failed reads at RETRY_LIMIT, its READs are solved and the read-modify-writes that need it are written from the solve, with no dirty slot left at FLUSH_DONE; lost_core_reset: DEVICE_LOST survives a core reset, kept in a three-copy record cleared only by the board reset (design review rows 20 and 21, `runs/device-loss.md`) |
| One DEVICE_LOST per declared device, also when another device's event is loaded into the slot in the same clock | stripe engine unit testbench on `b0e448a`: 272 passed at NDATA 8 and at 9, among them four cases that declare the second device by `lost_declare` or by retries that run out, with the event slot empty and as it frees after the merge held it. Each loses the second DEVICE_LOST on `6d566c7` (`runs/device-lost-event.md`) |
| Lost sectors reported | sector_lost: six planted uncorrectable SDRAM words give one SECTOR_LOST event each with its LBA on both links, before the FLUSH_DONE, and six log entries |
| Reset of each clock domain alone in mid-traffic, with an access right after it | reset_core, reset_emmc, reset_tx, reset_rx_a, reset_rx_b and reset_board pass with the core still flushing; live_reset_core, live_reset_emmc, live_reset_tx, live_reset_rx_a, live_reset_rx_b and live_reset_board pass with both hosts writing and all ten devices in a chunk write when the reset is asserted, and with writes in flight on both links in the first clock after its release (`runs/tb-short.md`) |
| Clock loss mid-frame on one link with the other link writing; restart of either end through SYNC | clock_loss and restart_sync pass; Murphi MSG-1 to MSG-4 |
| Clock loss during a READ from flash drained within the specification's 15.6 us | read_clock_loss in `make test` on the RTL of `3a8d1a7`: rx reset 2.09 us after the clock stops (491 us before the change), the READ answered after SYNC, link B reading and writing meanwhile; link unit testbench, READ granted before the loss and at the cancel (`runs/reader-directory-emmc.md`, `runs/tb-short.md`) |
| A replaced device that never completes identification ends its rebuild | rebuild_no_identify (REBUILD_END = 2) on `3fbe2fb`: given up after four attempts and declared lost at the end of the initialization, DEVICE_LOST ahead of REBUILD_DONE 0x80000000 on both links 3,197.9 us after DEVICE_REPLACE, REBUILD_PROGRESS 0 and DEVICE_LOST 0x010 after it, its sectors solved afterwards. Cache manager unit case `case_rebuild_given_up` (REBUILD_END 0 and 6, one and two devices given up), which fails on the RTL without the declaration; eMMC and stripe engine unit testbenches (`runs/given-up-rebuild.md`, `runs/reader-directory-emmc.md`) |
| A rebuild with REBUILD_END = 0 onto a device that gives up identification | rebuild_given_up_empty in `make test` on `7520a57`: the fitted device never answers CMD1 and is given up after four attempts (counter 43 moved by 4), declared lost again at the end of the rebuild's initialization with DEVICE_LOST on both links ahead of REBUILD_DONE 0x80000000, DEVICE_LOST keeps its bit, no block reaches the device, and 4 of its sectors are solved from the others; it fails on the RTL before the LOSE phase (`runs/given-up-rebuild.md`, `runs/tb-short.md`) |
| Every control state triplicated with per-copy voters | whole-design netlist check `scripts/check_tmr.py` in `make test` on `3a8d1a7`: PASS, 186 copies, 9,798 voted state bits, and 744 derived flip-flops in the three stripe engine control copies (registered lookups and input registers loaded every clock from the voted state, longest chain 4, every copy output voted in the parent, specification TMR scheme); it fails on a planted half voter and on five planted derived-register faults (a register that holds its own value, an unvoted output, a load from the unvoted own state, no reset, two registers loading each other) |
| Held registers (three plain registers voted where read) each kept as three flip-flops, holding one value from the reset on, and voted | `make tmr-check` in `make test` on `3a8d1a7`: PASS, 52 `held_reg` instances, 2,057 bits in 6,171 flip-flops, each bit one flip-flop in each of three `held_copy` modules with one input, one reset and one reset value, and a single flip masked; 11 named sites must be present. Its self-test fails on a register left out of a vote term, one read past the vote, copies flattened and merged by synthesis, one without a reset, one fed the complement, one with another reset value and a triplet written by hand (`runs/held-registers.md`) |
| Datapath registers whose upset could reach flash or the registers with good check bits are voted | SDRAM request address and burst count, ring write enable and address, ring read address and lost-sector report in the stripe engine, captured request in the register block: stripe engine upset cases 1 to 6 and the register block's captured-request case pass; the stripe engine cases fail on the RTL before the vote and the register case with its voter removed (`runs/upset-sites.md`) |
| CONTROL flush and scrub enables | cache unit case_flush_disabled, SDRAM unit scrub pause; flush_disabled: flash untouched for 3 ms with flush_enable 0, host FLUSH served, the full slot written on re-enable; scrub_disabled: no SDRAM read for 500 us with scrub_enable 0, resumed at the next burst |
| Counters: one chunks-written counter per channel, coincident events of several sources each counted | register unit testbench (coincident counters), flush_disabled and seq_full_stripes: chunks written per channel match the devices (seq_full_stripes on `8a1b726`) |
| Counter saturation at 0xFFFFFFFF | register unit testbench: single- and multi-source counters preloaded near 0xFFFFFFFF stop there under further increments |
| The design fits the device | `make test` on `3a8d1a7`: 67,575 LUT4 in synthesis (80.8%), 69,529 TRELLIS_COMB of 83,640 (83%) and 33,008 TRELLIS_FF after packing, 138 of 208 EBR, 235 of 365 I/O, 2 of 4 PLL |
| Copies placed in three separated regions | `scripts/check_placement.py`: PASS on the routed netlists of run 37 (`3a8d1a7` on the committed floorplan): every copy of every unit inside its own strip or band, the event merge, the reset controller and the lost-device record included. It fails on a copy cell of no unit in the floorplan, enforces the one-tile gap between copies both ways, and its self-test fails a floorplan drawn without the gap, with twice the gap and with a copy of no unit. The pre-route script `flow/legalise.py` moves the copy cells that the static placer's last pass leaves just outside their regions. Held registers are not placed in regions (Known issues). `runs/placement.png` is run 37 seed 1, routed. |
| The current RTL places and routes on the committed flow | Run 37 (`3a8d1a7`, `scripts/pnr_seeds.sh` as committed, router1): all four seeds routed in 2,329 to 2,719 s with every copy in its region; the bitstream of seed 1 packs with ecppack (`runs/pnr-whole.md`). Runs 25 to 35 on the netlists before it did not converge, because the votes of the stripe engine's control copies crossed its middle strip. |
| eMMC input capture registers beside their pads | `flow/capture.py`: PASS on the routed seeds of run 37, all 90 registers 2 tiles from their pads (fixed sites, specification Regions; design review row 18) |
| Hold within every clock on the routed design | `scripts/hold_check.py` on the SDF of the routed seeds of run 37: 0 violations over 74,007 endpoints in 6 clocks, worst slack 0.394 ns in every clock with a register-to-register path, 1.55 ns or more in clk_tx90, on all four seeds (`runs/hold-check.md`, `runs/pnr-whole.md`). nextpnr-ecp5's own hold report applies clock skew with the wrong sign and is not used; it printed no hold section. |
| Other clocks | Met on seeds 1, 2 and 4 of run 37: clk_tx 137.3 to 143.1 MHz against 125, clk_tx90 194.9 to 288.5, clk_emmc 85.7 to 91.0 against 50, rx_a 129.2 to 136.9 and rx_b 137.2 to 145.3 against 125. Seed 3 misses rx_a (116.3 MHz, Open). |
| Timing budget of the SDRAM, eMMC and host link interfaces | `flow/iobudget.py` on the routed seeds of run 37: 367 pin paths in 7 sections, every SDRAM, eMMC, link receive and return link path within its budget. Worst setup and hold over the four seeds: SDRAM command and write data 4.53 and 2.03 ns, SDRAM read capture 2.40 and 1.91, eMMC outputs 5.63 and 6.22, eMMC input capture 3.94 and 1.20, link receive 0.21 and 0.22, return link 0.85 and 0.85 (`runs/io-budget.md`, `runs/pnr-whole.md`). Board figures, the host's figures, the DELAYG tap and the primary clock network's delay are assumed. The configuration flash section fails (Open). `emmc_rst_n`, the board reset, the oscillator input and the constant flash WP and HOLD pins are not budgeted. |
| Pin plan with every port on a ball and I/O standard from the Trellis database | `constraints/make_pins.py`, `scripts/check_lpf.py`, `doc/pinout.rst` |
| Planted faults in the design and the constraints are caught | `make faults` in `make test` on `3a8d1a7` (`runs/planted-faults.md`): 8 of the 10 rows caught, in the constraints, SDRAM, SECDED, voter, link, eMMC channel, cache manager and stripe engine pools, the last four by a short case of the top-level testbench on the faulty copy; F05 and F06 equivalent (F06 because no short case ever meets the busy ring half its line guards, counted by a bench monitor over all 45 cases, `runs/device-loss.md`), and F10 drawn in the stripe engine in its place |
| Upset campaign | `make upset UPSET_JOBS=5` on the RTL of `3a8d1a7` (`runs/upset.md`, run 9, 50 runs and the planted cases, 4,208 s): every bit of all 9,798 voted copy bits and 744 derived copy bits of the netlist check, 1,131 synchronizer bits and 6,171 held-register bits (52 fields), one bit of each of the 34,048 block RAM words and of all 16,777,216 SDRAM words; none unmasked and no site unreached. SDRAM words are judged only where read in the window (31,584). The planted command-reader copies and single registers are caught. |
| No unknown control output after reset (Icarus, four states) | `make fourstate` on the RTL of `3a8d1a7` (436 s of simulation), as on `8c86bd7` and `53e8d4a` before it: 0 of 233 control outputs unknown from 3 us after the board reset to 400 us; a CKE output register fed from a register without reset was caught on `53e8d4a` and not planted again (`runs/fourstate.md`) |
| Golden and update images in the configuration flash, a failed update booting the golden one | `make flash-image` on the configuration of run 37 seed 1 (netlist of `3a8d1a7`): PASS, golden image at 0 with BOOTADDR 0x400000, update image at 0x400000 with BOOTADDR 0, jump table to 0 at 0xFFFF00; its self-test catches 11 bad layouts. Top-level case cfg_update: a 768-byte update over command frames through a clock loss, an rx_a reset and a host restart, 16 writes outside the update region refused with no frame reaching the flash model, golden region and jump table unchanged (`runs/flash-image.md`). The fallback rests on assumed ECP5 behaviour (see Open). |
| A 0.84 s flash stall absorbed, with one stream per link and with two aliasing streams | `make rates` on the RTL of `b9dd22d`: rate_stall and rate_aliasing_stall pass. With every device busy for 840 ms, 128 MiB were acknowledged at 159.8 MB/s, the first late write came with 2046 slots dirty, and the drain took 841.1 ms at 159.8 MB/s of data, with all 2,052 stripes checked on flash with P and Q (`runs/rates.md`). On `6d566c7` both stall cases were stopped at 130 ms of simulated time to free the machine, with no check failed (`runs/rates.md`). |
| 160 MB/s of host writes sustained for a second | `make rates` on the RTL of `6d566c7`: rate_sequential and rate_aliasing pass over the whole second, 160.0 MB/s acknowledged and 160.0 MB/s of data flushed (20.0 MB/s on every device), dirty slots 8 at 50 ms and 9 at the end, no write acknowledged more than 100 us late (longest 92.5 us), 2,442 stripes checked on flash, the same figures as on `b9dd22d` (`runs/rates.md`, design review rows 1 and 8) |
| SDRAM bandwidth and scrub sweeps at 160 MB/s | `make rates` on the RTL of `6d566c7`: 341.3 MB/s of SDRAM bursts over the second of writes, against 504. Every on-chip RAM completed a sweep at least every 3.9 ms while the hosts wrote (a lock table copy) against 100 ms, and the SDRAM scrub's measured pace gives a sweep every 5.97 s against 10 s. In the stall cases on `b9dd22d` the longest sweep was 13.1 ms. The sweep monitor fails on a planted slow sweep (`runs/rates.md`) |
| Smoke test on the synthesized netlist | `make netsim` on the RTL of `3a8d1a7`: seq_full_stripes passes on Yosys's mapped `hr_core` with Yosys's ECP5 cell models and a block RAM model of our own (504.0 s), as on `8c86bd7`. On the RTL of `53e8d4a` rebuild_one also passed on the netlist (1,851 s); it was not run again. A swap of two eMMC data lines at the `hr_core` port fails seq_full_stripes with 73 failures on the netlists of `53e8d4a` and `82bdb24`; it was not run on `8c86bd7` or `3a8d1a7` (`runs/netsim.md`). Only at NDATA = 8. |
| Degraded reads solved from P, from Q and from P and Q, the degraded partial write, and REBUILD onto replaced devices after one and two lost devices, checked against the reference model | `make test` on `5df8f02` (first on `0234246`, and `make tb` on the RTL of `98afe49`): all 15 model tests and the degraded and rebuild cases pass, among them degraded_read_one, degraded_read_two, rebuild_one, rebuild_two, rebuild_empty, rebuild_rmw_q_crc and degraded_partial_write. On the RTL of `53e8d4a` eight later cases pass as well: degraded reads and partial writes at every rotation position of one and two lost devices, a device silent in a chunk write, a core reset during a rebuild, lost SDRAM sectors in a write from the solve, a device lost between the choice and the write of a flush, a rebuild under full-stripe writes, and READs and writes that lock the stripe after the one being rebuilt. The seven earlier cases and the first four later ones also pass at NDATA = 9 (`runs/tb-short.md`). |
| Line coverage of the top-level testbench at least 90% | `make coverage` on the RTL of `3a8d1a7`: 95.4% of 3,841 coverable RTL lines over the short cases (`runs/coverage.md`). The unit testbenches gave 97.1% on `a86950f` and were not rerun. |
| Every core-clock register within 8 LUT levels | `make depth` in `make test` on `3a8d1a7`: PASS, none of 62,585 core-clock endpoints over 8 levels, 584 at exactly 8. The cache manager's decision reads its own register of the reduced way flags, a clock later in each read pass. The margin is nil: the endpoints at 8 include state bits of all three cache manager copies and the link command copies behind the read strobes that `hr_core` merges (`runs/logic-depth.md`). The endpoints near the limit move with each synthesis, because ABC takes the outputs of kept modules (copies and held registers) as arriving at time 0. |

### Open

| Item | State and reason |
|---|---|
| Timing of clk_core at 90 MHz | Missed. Run 37 (`3a8d1a7`, committed flow, seeds 1 to 4): 85.59, 84.25, 86.4 and 86.5 MHz, with 8 to 19 endpoints over 11.11 ns. Every failing endpoint is a path between units or a RAM read: the SDRAM controller's write-data pull through link B's command reader back to its RX FIFO RAM (all 19 on seed 3), the reset controller's event flag to the event merge and back, the stripe engine's command ready into the cache manager's next state, the cache manager's read valid into link B's header register, and the RX FIFO's flags. Each needs a register at a unit port or a box moved. A trial floorplan with each link's RX FIFO RAMs in its own columns routed one seed at 89.30 MHz with two endpoints over the period (a lock table copy and the reset event handshake), while its other seed stalled in the static placer's strict legalisation (trial 38b); it is not in the committed flow. Before the rebuild run 16 (`a52d946`) reached 77.4 to 82.9 MHz, and the best figure so far is 86.91 MHz (run 14a, `a37800e`) (`runs/pnr-whole.md`). |
| Every clock crossing bounded from routed delays | Missed by one bound. `flow/crossings.py` on the routed seeds of run 37: 1,751 sinks in 10 clock pairs, every synchronized crossing within one period of the faster clock, every held bundle within its synchronizer latency (ACK bundle 9.03 to 10.46 ns against 15, channel report 11.25 to 12.04 ns against 21.22) and the eMMC capture path within its 90 degree phase lag (0.77 to 0.94 ns against 4), except the core reset into clk_tx, 8.50 to 9.03 ns against 8.00 ns on 27 sinks over the four seeds (12.28 ns in run 25x). |
| Timing budget of the configuration flash | Missed. `flow/iobudget.py` on the routed seeds of run 37: MISO setup -14.08 to -12.15 ns over the four seeds, because the capture flip-flop sits 157 to 162 tiles from its pad (7.21 to 8.27 ns of route) and SCK reaches USRMCLK 9.44 to 12.16 ns after its core edge. MOSI and CS_N pass. The flash figures, the traces and the USRMCLK delay are assumed. A register beside USRMCLK and the MISO pad, placed like the eMMC capture registers, would take out both routes. |
| Four seeds reported on the committed flow | Run 37 (`3a8d1a7`) on the committed flow with no allow-fail or allow-unconstrained option: all four seeds routed, hold met on all four, every clock but clk_core met on seeds 1, 2 and 4, and rx_a missed on seed 3 (116.3 MHz against 125, the RX FIFO's write address 2.95 ns of route from link A's receiver). None meets clk_core, so the release condition (the committed seed and one other meeting every clock) is not met. The bitstream of seed 1 packs with ecppack. |
| Out-of-context timing of each unit a third faster than its clock | Missed by the cache manager. Missed by the stripe engine on one seed of three on `3a8d1a7` (117.88, 130.07 and 126.25 / 120, with the derived registers, `runs/ooc-parity.md`), met on all three before it (121.20, 128.45 and 133.26 on `8c86bd7`, 138.77, 125.27 and 132.31 on `0254ea5`, with the rebuild position and the stripe compare registered, `runs/ooc-parity.md`; 123.89, 130.91 and 137.42 on `b0e448a`, `runs/device-lost-event.md`), by the register block on all four seeds (124.4 to 130.2 / 120 on `a608104`, `runs/ooc-regs.md`), by the link's clk_core (121.8 to 123.8 / 120 on `c927e7d`, `runs/ooc-link.md`), by the eMMC channel (clk_core 198.8 / 120, clk_emmc 109.9 / 67, one placement of `1fbd94d`, `runs/ooc-emmc.md`) and by the SDRAM controller (140.3 / 120). Missed by the link's clk_tx on one of three seeds (164.2 to 169.5 / 166) and rx on two (158.0 to 170.9 / 166) on `c927e7d`, and by the cache manager on all three (99.08 to 104.49 / 120 on `79944a8`, heap placer, `runs/ooc-cache.md`; 107.11 to 111.59 on `6d566c7` and 106.77 to 112.40 on `54fdde5`, `runs/logic-depth.md`; 100.91, 106.50 and 113.75 on `8c86bd7`, `runs/ooc-cache.md`), whose misses are copy-to-copy paths through a neighbour's vote with most of the delay in routing. |
| LUT estimates of the requirements | Over in every unit but the cache manager, in `make test` on `3a8d1a7`: links 9,351 against 4,400, stripe engine 14,012 against 8,000, SDRAM 4,791 against 4,500, eMMC channels 22,038 against 14,000, register block 3,940 against 2,000, cache manager 12,285 against 14,500 (`build/synth/units.txt`). The stripe engine's three control copies hold 7,470 LUT4. |
| Host writes during a rebuild | Missed. rate_rebuild (`make rate-rebuild`, outside CI) on the merged RTL: with both links writing 160 MB/s and device 6 rebuilt over 192 stripes, 96.7 MB/s of data are flushed and 757 stripes/s rebuilt, so the cache would be full about 2.1 s into a rebuild (the specification derives 112.5 MB/s and 2.8 s, design review row 22). A link whose writes reach the stripe being rebuilt is no longer held to the rebuild rate, because a rebuild's lock entry lets WRITEs through (row 23), and rate_rebuild passes on `f6ccd63` with no write acknowledged later than 92.5 us after it was due (`runs/rates.md`). |
| Fallback to the golden image on the device | The boot addresses and the jump table are checked in the bitstreams, but the ECP5 behaviour they rely on (multi-boot BOOTADDR, jump table read at 0xFFFF00 after a failed configuration) is assumed from Project Trellis; the vendor's sysCONFIG guide was not read and nothing has run on hardware. A line from the payload processor to PROGRAMN is assumed on the board. |

### Known issues

- A core reset while a stripe's device writes are only partly issued leaves it torn, and a later
  degraded READ or rebuild of it returns data that was never written, also for sectors flushed long
  before (design review row 24). With two full stripes on the engine and P of the second behind a
  slow device, rebuild_torn_stripe sees the lost device's chunk solved wrong on `6d566c7`, and it is
  listed in `tests/known_misses.txt`. A board reset leaves the same hole.
- The crossing report fails one bound on every routed seed of run 37: the core reset into the clk_tx
  domain reaches 27 sinks in 8.50 to 9.03 ns against 8.00 ns (12.28 ns in run 25x). Run 16 met it on
  the floorplan of its time.
- rebuild_read_ahead reaches a rebuild stripe waiting for a READ's lock only at the first steps of
  its rebuild (2 refused rebuild locks on `4a6b919`). With two commands on the stripe engine a READ
  of the next stripe finishes right behind the rebuild stripe, so the case fills the engine's second
  context with a READ from link B. At later steps link A is still busy with the READs of the
  previous step and the rebuild takes each lock first.
- The three registers of a held register have no placement region (specification, Regions). nextpnr
  packs the LUT that forms `d` with one of the three and feeds the other two through their `M`
  inputs, always the same letter, so held to their copy regions those LUTs would fill the cache
  manager's region C to 95%. Two registers of one held register can therefore share a slice, and one
  configuration upset there can change two of the three. The placement check does not look at them.
- An emmc, rx or tx reset alone clears that domain's event toggles, and the core counts one event for
  each toggle that was high: channel CRC, timeout, retry and ring scrub counters, and the link's
  header CRC, payload CRC, overflow and return-error counters. No case checks the counters across such
  a reset.
- A channel's report taken after an emmc reset reads status 3 with `ring_double` 0, so a chunk that
  failed on an uncorrectable ring word just before the reset is retried once more before the flag
  shows. The chunk descriptor is taken only while the port's voted busy bit is high; a core reset
  that lands on the emmc clock edge can still let one copy see busy beside a cleared descriptor, which
  the vote covers only when one copy is affected.
- With AGE_LIMIT 1 an age sweep is asked for every 167 us and takes at least 4,096 clocks, so the
  directory pipeline sweeps for about 28% of the time. Its effect on the host write rate has not been
  measured.
- The ring half of a lost P or Q device is still streamed through the ring decoder in a
  read-modify-write and is never rewritten, so upsets build up there and only the ring sweep counts
  them. A corrected word that no engine takes no longer counts in counter 37.
- The lost-device record is frozen from the clock in which the core pulse starts, so a device that the
  stripe engine declares lost in exactly that clock is not kept, and after the core reset it is found
  again only after RETRY_LIMIT + 1 failed transfers. The freeze relies on the record's input LUT
  selecting the kept value glitch-free while the reset clears the engine's outputs; no check looks at
  the mapped LUTs.
- No case sends an uncorrectable staging ring word to the host in a READ from flash, the other half of
  the zero-word path that read_uncorrectable_word checks for SDRAM. The interface does not say how
  soon a new AGE_LIMIT takes effect; age_flush_limit writes each limit 2 ms ahead of its sectors.
- nextpnr's heap placer cannot legalise the netlist of `d92ab6e` with the regions: it stops on a
  flip-flop of the board reset synchronizer in the reset controller's region B (run 30h). The static
  placer, which the flow uses, places it.
- The rebuild half of the unit case read_and_rebuild_behind_flushes does not fail when a rebuild
  stripe is planted to ignore a refused lock, because its rebuild never meets a stripe on the engine
  (`runs/two-flushes.md`). A rebuild against two flushes on the engine is not tested.
- The cache manager offers a third engine command only after the oldest result, so the stripe
  engine's wait for a ring half that a device still writes is never exercised. The bench counts the
  loader's clocks in that wait and fails any chunk request into a half still held, and the count was
  0 in every short case (`runs/device-loss.md`). Planted fault F06, which breaks only that wait, is
  therefore marked equivalent, and F10 was drawn in its place.
- The configuration flash budget (`flow/iobudget.py`, specification I/O timing) fails on every routed
  seed of run 37, MISO setup -14.08 to -12.15 ns. USRMCLK and the flash pads are in the bottom left corner
  and the register block's box in the top right, so the MISO round trip in two core clocks (22.2 ns)
  does not close. Its self-test passes with the flash logic placed beside its pads (MISO setup
  3.45 ns). The USRMCLK delay, the flash figures and the traces are assumed.
- The I/O budget's other sections pass on the routed seeds of run 37, as on all four seeds of run 16
  (`runs/io-budget.md`). The link receive
  margin (0.21 ns setup, 0.22 ns hold) rests on the assumed primary clock insertion of 1.0 to 2.5 ns
  and an assumed DELAYG tap of 20 to 30 ps, and fails if the tap spread is wider than about ±31%.
  Neither figure has a vendor table or a measurement behind it.
- The logic-depth check passes on `54fdde5` with no margin. The cache manager copies still have
  cones of 8 levels (the J_IDLE pick, the rebuild's end compare, the link phase chain), and inputs
  that come through another unit's voter (`cm_cancel`, `se_cmd_ready`, `sd_req_ready`) meet paths
  of 6 or 7 levels, so another synthesis can put one of them at 9. The link command copies sit at 8
  behind the read strobes merged in `hr_core` (`runs/logic-depth.md`).
- The cache manager misses 120 MHz out of context on every seed. The directory and lock table RAM
  reads now pass a register before their syndrome, and the scrub's write-back request no longer
  waits on the owner's enable, which removed those classes of failing endpoints. The three seeds give
  99.08, 104.49 and 99.93 MHz on `79944a8` (102.00, 96.81 and 97.95 on `b9dd22d`), and 105.13,
  108.61 and 112.99 MHz on `f6ccd63` against 106.53, 107.45 and 105.51 on `8a41166`. The worst paths
  left are the copies' next state and the loads of the stored keep bitmaps and the address records
  from the copies' voted controls (`runs/ooc-cache.md`).
- A core reset in an SDRAM write burst used to leave the rest of the burst to the floating bus with
  DQM low, which live_reset_core showed once the directory read registers moved its reset a clock
  into a burst. DQM is now high while the controller's copies wait in POWER_UP, and live_reset_core
  passes again. No case checks the DQM pins themselves.
- The cache manager unit testbench does not build at NDATA = 9 (`make -C tb/unit/cache manager
  NDATA=9`): Verilator 5.046 emits C++ for the bit selects of case_two_flushes that the compiler
  rejects ("lvalue required as left operand of assignment"), on `b9dd22d` as on `79944a8`. `make
  unit` runs it at NDATA = 8 only, where it passes.
- The stripe engine's 14,012 LUT4 (`make synth` on `3a8d1a7`) are well above the requirements'
  8,000, and the three control copies take 7,470 of them. Its worst paths out of context are still
  copy-to-copy through a neighbour's vote, with most of the delay in routing, and one seed of three
  misses 120 MHz on `3a8d1a7` (`runs/ooc-parity.md`).
- The stripe engine control's derived registers are not voted. An upset in one of them misleads its
  own copy for up to four clocks, and a second upset in another copy within those clocks is not
  masked, where a voted register leaves a window of one clock. The upset campaign flips each derived
  bit and finds it masked, but with copy A's outputs planted unvoted it still reported 40 sampled
  upsets masked, because an upset every 4 us seldom meets a clock that uses the bit. Only the netlist
  check, which requires every copy output to be voted in the parent, catches that fault.
- `make -C tb/unit/parity mutant` fails: nine rows of its table (`tb/unit/parity/mutants.txt`) no
  longer match their lines, five since before the derived registers and four since. It is not part of
  `make test` and was not repaired.
- Routing converges only with the eMMC channels spread over the device: channels 0 and 5 sit under
  the cache manager and channels 1 and 6 in the top corners, far from their pins, which the eMMC
  interface budget counts on every pin from the routed design. The input capture registers are fixed
  beside their pads (design review row 18).
  Holding the datapath of every unit to its box did not route (run 13), and no unit's datapath has
  an area now.
  router2 turns upward once a few hundred to a few thousand overused wires are
  left on most floorplans and seeds (runs 6 to 10), and at 7,829 to 22,954 on runs 35 and 37, and
  `--router2-alt-weights` falls too slowly; router1 is the default and routed run 37.
- clk_core reaches 84.25 to 86.5 MHz after routing on run 37 against 90 MHz, with 8 to 19
  endpoints over the period, all of them paths between units or RAM reads (see Open). Before the
  rebuild run 16 reached 77 to 83 MHz, and the best figure is 86.91 MHz (run 14a). The placer's
  estimates (62 to 64 MHz on runs 33 and 37) are well below the routed figures.
- The static placer's strict legalisation does not end on some seeds (runs 20 to 24; two of four
  seeds of run 24 on the committed floorplan). Its legaliser retries a cluster without a limit when
  the cluster has no legal site in its region, and a copy strip whose slices hold flip-flops of
  other clocks or enables offers none to a core-clock flip-flop. The heap placer named such a
  flip-flop in link B's copy strip beside its pads (run 23), and the link boxes were widened for it,
  but two seeds still stall. `make pnr` stops a seed at `PNR_LIMIT_S` and reports it as failed.
- The eMMC channel is 2,179 LUT4 out of context on `1fbd94d`, 8.2% below main at `b9dd22d` and well
  above the 1,650 we aimed for. The cut (`runs/ooc-emmc.md`, second pass) came from the sequence
  register doubling as the command select, one slow-mode step strobe, a table for the SECDED
  correctable flag (shared by every decoder in the design), the scrub sequencer's address step and
  the port's event decode. About 300 LUT4 of each bus-control copy are next-state logic whose
  counters, phases and result share their conditions, so no engine alone is worth more than about
  60 LUT4, and only a new sequencer would reach the aim. The whole design synthesizes to 72,939
  LUT4 (87.2%) on `1fbd94d`.
- The link's control copies select counts that the link steps once from its voted state (E, FIFO
  words and counts, byte and timer counts). A register upset in a copy is outvoted as before, but a
  fault in that single logic would reach all three copies, as with the sequence compare that the
  link already formed once (`runs/ooc-link.md`).
- No unit's datapath is held to an area. The cache manager's datapath area stalled the static
  placer's strict legalisation on one seed of four in runs 18 and 19 and on both seeds of run 20a, and
  a seed that stalls is stopped by the per-seed wall-clock limit of `make pnr` (`PNR_LIMIT_S`, 6 hours
  by default). Without it the cache manager's datapath is free to drift towards the stripe engine, as
  in run 16.
- The hold check sees no clock tree skew within a global clock, because the ECP5 timing database
  gives the primary clock network zero delay; the 0.394 ns margin is what is left for it.
- The crossing report tells held bundles apart by the register names listed in
  `flow/held_bundles.csv`. A new held bundle must be added there, or its paths get the one-period
  bound; the report does not yet flag a crossing into a register that is neither a synchronizer
  stage nor listed.
- The live_reset cases see each domain reset asserted and released through a probe of the reset nets
  in the bench's top, which the netlist run replaces by constants, so they run on the RTL only. The
  first clock after a release is checked for writes in flight on both links, not for a transfer
  offered at each of the domain's ports in that clock. The unit testbenches cover that for the
  register block and for events after a core reset.
- The register block takes 4,162 LUT4 in `make synth` on `a608104` (5,681 on `b9dd22d`) against the
  requirements' 2,000 for registers, logs, counters and the flash updater. The area cut aimed for 40%
  and reached 27%. Most of the rest is the 70 counters, whose pending counts and 35-way snapshot select
  take about 1,170 LUT4, the log RAM decoder and scrub, and the three control copies. The unit table
  does not count the 24 distributed RAMs of the event queues as LUT4 (`runs/ooc-regs.md`).
- Some datapath registers are single and protected only by what reads them (the specification lists
  them). The five sites whose upset could reach flash or the registers with good check bits (the
  stripe engine's SDRAM request address and burst count, its ring write enable and address, its ring
  read address, its lost-sector report and the register block's captured request) are now held in
  three registers and voted. The upset campaign shows the request address and burst count, the ring
  write enable and address, the lost-sector report and the captured request masked under top-level
  traffic. With the vote replaced by one register, the request address, burst count, ring write
  address and captured request fail their flash or register check with no counter moving. The ring
  write enable sample drops a word of ring 3, and the lost-sector sample, taken during the scan of a
  stripe with three planted uncorrectable sectors, raises a SECTOR_LOST for a sector that is not lost.
  The ring read address sample is taken among the READs of flushed sectors, because the ring reads
  of the partial-stripe flushes before them read blank flash, where a wrong word is zero too.
- Counter 49 is checked by one campaign case (a corrected ring word moves it by exactly one), which
  fails with the per-clock count of before `a52d946`. Counter 50 is only checked to stay at zero in
  that case, and no case makes an uncorrectable ring word on the channel's read.
- Counters 49 and 50 counted every clock in which a channel's ring_single or ring_double was set, not
  only the clock of its done report. Since `a52d946` they count only with the done report, as the
  port states. The short case ring_corrected_count plants one correctable word in a ring and sees
  counter 49 move by exactly one; with the old counting it moved by 8,373.
- The upset campaign judges an SDRAM word only if the flush, a READ or the scrub read it in the
  window (about 27,000 of 16.8 million words), because a whole scrub pass takes 10 s of simulated time.
  Its lockstep runs acknowledge 181 to 403 writes each. The hosts still replay about one frame in ten,
  mostly behind a READ of a flushed sector, which holds its link for longer than the host's 50 us
  timeout as the interface allows. The eMMC datapath and SDRAM output samples were made at a fixed time and
  showed no effect, and each single datapath register has one sample. The link return headers
  (`header_mem`, 16 words) have no sweep, and their upsets were only seen to leave the pins unchanged
  for 40 us. The rebuild in the lockstep runs covers stripes 0 to 9 only, and device 6 is lost by
  rejected writes, not by a device that stops answering.
- The held registers (cache manager records and keep bitmap, directory set buffer, lock table entry,
  lost-sector report, captured request) keep their own values between loads, so an upset in one of
  the three registers lasts until the field is next loaded (outvoted meanwhile). Their outputs at
  NDATA = 9 pass a multiply-add by 9 and 455 after the voter, whose timing has not been measured.
- The netlist check finds held registers as the `held_copy` instances of `held_reg`, and a triplet
  written by hand with the `_true`, `_inverted` and `_reset` names fails it. A field held three times
  under other names is counted with the datapath flip-flops and not checked, unless it is one of the
  11 sites that the check requires. The three-copy synchronizers (`sync_copy`, `reset_sync_copy`) are
  outside both the copy check and the held-register check.
- A bit of a held register that is constant in its user is still three flip-flops, because the copies'
  inputs are module ports (291 flip-flops more than the earlier form on the whole design).
- The cache manager applies the link phase changes of the SDRAM and stripe engine takes, and the
  rebuild's move from ISSUE to RUN, after its other phase assignments, to keep them within 8 LUT
  levels. That no other assignment changes the same phase in that clock rests on reading the RTL; the
  unit and top-level cases pass with it, but no assertion checks it.
- A rebuild starts a clock after the DEVICE_REPLACE write, because the cache manager registers the
  request, and its check against the lost devices waits two clocks for the registered count.
- The Murphi pipeline model follows the RTL with one copy of each RAM and register, so it shows
  nothing about the votes or upsets, and it leaves out cancel and the sweeps. A flush never finds its
  way gone or clean in it. MSG-8 (parity not rewritten after a lost sector) has no test, because the
  RTL never drops a sector after a device write has begun until the recompute is built.
- A directory read pass in the cache manager still raises cap_en for one clock more than it has words
  (count up to total + 2). The directory now masks the capture with its own read enable two clocks
  earlier, so that clock loads nothing and counts no read error (directory unit case "read errors
  counted once per word", which counted 3 and 5 errors for passes of 2 and 4 words before). The
  cache manager's count is left as it is, and the Murphi pipeline model still has the extra clock.
- While its SECTOR_LOST events wait for the event merge, a stripe keeps its lock, so a link reader
  must take events whenever it waits on the cache manager. It takes them while a request waits for
  ready or for its grant (sector_lost_flushes, design review row 16), and on a clock loss it withdraws
  a request not yet taken (clock_loss_flush, row 17). The Murphi message model has the event queues and
  the reader's FLUSH wait: msg-events passes with the reader as built, and MSG-10, the earlier reader,
  deadlocks. It does not model the withdrawal on a clock loss. The bound on the lock hold that the
  specification derives rests on reading the RTL and is not measured by any case. Every event source
  is held until taken, so the events-dropped counter (51) is reserved and reads 0.
- A link reader leaves a granted READ on a clock loss, so the rx reset follows within the drain bound
  (read_clock_loss: 2.09 us after the clock stops, 491 us before the change). It then takes no frame
  until the cache manager's done for that READ, so a link whose clock returns during a long flash read
  comes up only after that read (the host repeats its SYNC meanwhile). The Murphi message model does
  not have the left READ.
- Several registered flags in the stripe engine are one clock behind what they summarize; each is
  safe only because its source holds for longer, which the RTL comments argue but no test targets.
- Every unit but the cache manager is above the requirements' LUT estimate.
- The eMMC, SDRAM and configuration flash budgets rest on assumed device and board delays, and the
  flash budget on an assumed USRMCLK delay, marked so in the specification; the eMMC input capture
  register is in the fabric because an ECP5 I/O cell has one clock.
- The boot scheme (golden image at 0, update image at 0x400000, jump table at 0xFFFF00) rests on
  assumed ECP5 multi-boot behaviour that has not been seen on hardware. The host's update procedure
  erases and rewrites a sector when a word reads back corrupted, and no case reaches that branch.
- The scrub sweep runs on every idle port cycle, which costs EBR read power; a paced sweep would
  need an interval counter in each sequencer copy.
- A stripe whose flush fails with status 2 for a reason other than a device (an uncorrectable word
  read from flash, an engine mismatch or an uncorrectable bitmap RAM word, each past RETRY_LIMIT)
  stays dirty after FLUSH_DONE, and only STATUS shows it. A failed device read or write now always
  ends with the device lost and the stripe written degraded (design review rows 20 and 21).
- The lost-device record that keeps DEVICE_LOST through a core reset (`lost_keep_ctl`) and the reset
  pulse generator have regions of their own, beside the event merge and under the cache manager, and
  pass the placement check on run 37. The reset controller's box is on the other side of the stripe
  engine from the event merge, which puts the reset event handshake among the failing clk_core paths.
- The stall cases last ran to the end on the RTL of `b9dd22d`; rate_sequential and rate_aliasing
  passed on `6d566c7`. The registered stripe compare, the DEVICE_LOST fix and the cache manager's
  depth cuts merged after `6d566c7` have not been through the rate cases, and rate_rebuild last
  passed on `f6ccd63`.
- 160 MB/s is not sustained during a rebuild. rate_rebuild on `ab2b85f` flushed 96.7 MB/s of data
  and rebuilt 757 stripes/s under full host load, two flushes per rebuilt stripe, so the cache would
  be full 2.1 s into the rebuild and the hosts then held to about 97 MB/s. No pace setting exists
  (design review row 22, specification under Budgets).
- A WRITE to the stripe being rebuilt takes a lock entry of its own beside the rebuild's, while a
  flush or READ of that stripe waits for the rebuild. The full-slot flush of such a stripe holds the
  flush scheduler in its wait until the rebuild's release, and no run has measured how often that
  happens or what it costs the flush rate. The pipeline model does not have the rebuild, so the
  lock table's refusal by op is checked only in the flush model and the unit testbenches
  (`runs/model-flushes.md`).
- REBUILD_END must cover every stripe written before REBUILD_DONE, since a stripe above it that is
  flushed during the rebuild keeps no chunk on the replaced device. No case writes above REBUILD_END
  during a rebuild.
- The lost-device and rebuild cases were written from the interface document alone. A device is lost
  in most of them by rejecting every write until DEVICE_LOST comes and is then killed; device_silent
  and device_silent_read silence it instead, and rebuild_core_reset resets the core during a rebuild.
  The rebuild cases run at NDATA = 9 only by hand, not in CI. A channel gives its device up after
  four failed identifications and answers every command with a timeout. A replaced device given up
  in a rebuild is declared lost at the end of the rebuild's initialization, whatever REBUILD_END is
  (rebuild_no_identify with REBUILD_END = 2, unit case `case_rebuild_given_up` with 0 and 6). The
  short case rebuild_given_up_empty runs it with REBUILD_END = 0. A device given up after power-up or an emmc reset
  is declared lost only by its first read or write, and no case has one. A device that stays busy
  in CMD1 is given up only after about 4 s. A flush of a stripe with three lost devices reports the dirty
  sectors of its lost data chunks lost and writes the rest, which the stripe engine unit cases show
  on reference stripes; no top-level case loses a third device. A device lost while its stripe is
  already being flushed is not part of that choice. An attempt that then fails is planned again
  without the device, which the stripe engine unit case shows for a failed read, while no case loses
  a device by another stripe's write in the middle of a read-modify-write. The per-channel reset that the rebuild uses is
  listed and bounded by `flow/crossings.py` as a reset crossing, and on run 37 the core resets into
  clk_emmc (the channel resets among them) reach their 99 sinks within 5.14 to 5.58 ns against 11.11.
- The stripe engine's control dropped a device's DEVICE_LOST if its retries ran out, or a rebuild
  declared it lost, in the clock in which an earlier DEVICE_LOST was loaded into the event slot,
  because the load wrote the pending set from the old state. Since `b0e448a` the load clears its own
  device and adds the newly lost ones in one expression with the same inputs as before. Four cases
  of the stripe engine unit testbench (`lost_meeting`) make the two meet: a declaration and retries
  that run out, in both orders, once with an empty slot and once as the slot frees after the merge
  held it. On the RTL before the fix each case missed the second device's event. No top-level case
  makes the two meet (`runs/device-lost-event.md`).
- Planted fault F06 in the stripe engine is marked equivalent. It lets the loader put a chunk into
  a ring half while the chunk's device may still be writing the previous stripe of that half, which
  the cache manager as built never lets happen (see above). A cache manager that keeps more commands
  on the engine would make F06 a real fault again.
- F05 is marked equivalent because it only changes which link's dirty-sector SDRAM read goes first
  when both ask in the same clock, an order that the interface leaves free. It does change the
  timing at the ports.
- A planted-fault row whose line has no coverage point (a continuous assignment) is given
  seq_full_stripes whatever the line drives, which is how F08 first went to a case that did not
  read the counter it breaks.
- Line coverage does not count continuous assignments or module instances, so the voters and TMR
  wrappers are not measured. No top-level case loses three devices in one stripe, so those lines of
  the stripe engine and the cache manager are not covered.

### Continuous integration

`.ci/run` installs make, g++, python3 and ca-certificates from Debian, checks that Verilator, Yosys,
nextpnr-ecp5, ecppack and Icarus are on the path, and runs `make test`, which runs its checks side
by side (`make -j 8`) and ends with a table of each check's passed, failed and known-miss counts. On
commit `3a8d1a7`, from a fresh clone with an empty HOME, it passed in 20 minutes 25 seconds beside
four place-and-route seeds, and on `4198674` (the same RTL) on an idle machine in 18 minutes 12
seconds with the same counts (`runs/tb-short.md`). The planted-fault rows of the top-level testbench
build their own model on one job, the longest (F09 and F10) took 755 and 738 s there, and each has a
limit of 1,800 s like a short case; the cache unit suite has a limit of 2,400 s (`tb/Makefile`,
`scripts/run_unit.sh`).

| Step | Result |
|---|---|
| lint | Verilator and slang clean for NDATA 8 and 9 (40 waived warnings each: unused signals and parameters, file names, whole-vector UNOPTFLAT, and SYNCASYNCNET on the reset nets) |
| refmodel | 3,325 passed, 0 failed |
| unit | 20 of 20 suites pass: SECDED, the self-tests of the TMR, depth, hold, crossing, LPF, capture, I/O budget, placement, flash-image and summary checks, reference-model mutant, SDRAM, eMMC, link, parity, stripe engine, stripe engine result order and event merge (NDATA 8 and 9), cache manager (9,766 checks), two-flush cases and directory, lock table, register block (NDATA 8 and 9), reset controller with the lost-device record |
| tb (short) | 17 model self-tests pass, 50 of 51 top-level cases pass, rebuild_torn_stripe a known miss |
| synth | no combinational loop; 67,575 LUT4 (80.8%), 138 EBR, unit table against the estimates |
| pack | PASS: 69,529 TRELLIS_COMB of 83,640 (83%), 33,008 TRELLIS_FF, 138 DP16KD, 235 I/O, 2 PLL |
| tmr-check | PASS on the whole netlist: 186 copies, 9,798 voted state bits, 744 derived flip-flops in 3 copies; 52 voted triplets of held registers, 2,057 bits in 6,171 flip-flops |
| depth | PASS: none of 62,585 core-clock endpoints over 8 LUT levels (584 at 8) |
| faults | 8 rows caught, F05 and F06 equivalent |
| total | 3,432 passed, 0 failed, 1 known miss in 9 checks |
