# Four-state run after board reset

`make fourstate` on the RTL of commit `6db358e` (the stripe engine, cache manager and `ecc_ram_sdp`
changes after it have not been run through it). Yosys writes `hr_top` as plain Verilog (`read_slang`,
`hierarchy`, `proc`, no technology mapping) because Icarus cannot parse the packages and several
units; Icarus then runs it with the `sim/prims` models and Yosys's `simlib.v` for one cell type.

| Run | Result | Time |
|---|---|---|
| 400 us | PASS, 0 of 233 control outputs unknown from 3,001 ns to 400 us | 15 min 1 s |
| `RUN_US=110` | PASS | 4 min 17 s |

The board reset is released at 2,001 ns and both PLLs lock at 2,620 ns. The tx, eMMC and core domains
leave reset at 2,644, 2,669 and 2,682 ns and rx A at 12.7 us; rx B stays in reset because link B has
no clock. Every control output is known 88 ns after the release. SDRAM commands start at 102.8 us
and the eMMC CMD line is first driven at 353.4 us, which sets the run length.

The check was seen to fail on two planted copies kept in `build/`: an SDRAM CKE output register fed
from a register without reset (`FAIL fourstate: sdram_cke unknown from 3001.0 ns`) and a reset pulse
sequencer without reset (85 outputs unknown).

Not covered: `sdram_ba`, `sdram_dqm`, the DQ and DAT output enables and the configuration flash pins
never change without host traffic or a flash update, so they are checked only at their reset values.
An x on an asynchronous reset input counts as released under `if (!rst_n)`, and the voters hide an x
in one of three copies.
