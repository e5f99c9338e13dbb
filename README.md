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

STATUS_PLACEHOLDER
