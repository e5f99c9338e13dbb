# Netlist smoke test

`make netsim` synthesizes `hr_core` for the device with the implementation run's options
(`tb/netsim/synth.tcl`: `read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut`), writes it as Verilog,
and runs the top-level case `seq_full_stripes` on it under the same Verilator bench, I/O ring and
models as the RTL cases. It stays outside CI, because the Verilator build of the netlist takes about
23 minutes on 4 to 6 jobs and the case about 10 minutes.

The netlist differs from the implementation run in its top only. `hr_top` adds the PLLs, the pad
buffers and `hr_io`, which the bench replaces with its own clocks and the RTL I/O ring, as in the RTL
cases. The netlist holds 62,685 LUT4, 27,487 TRELLIS_FF, 1,848 CCU2C, 138 DP16KD and 64
TRELLIS_DPR16X4. The script puts the NDATA parameter back on `hr_core` and stops the simulation if
the bench asks for another value.

The cells are simulated with Yosys's own models, read where Yosys installs them
(`share/yosys/lattice/common_sim.vh` and `ccu2c_sim.vh`). Yosys ships DP16KD only as a black box, so
`tb/netsim/DP16KD.sv` models the block RAM in the modes the netlist uses: 9, 18 and 36 bits, NOREG,
READBEFOREWRITE, asynchronous output reset and no chip-select decode. It stops on any other mode. The
pin use (byte enables on the low address bits, a 36-bit block as write port A and read port B) follows
how Yosys maps memories to the cell. The model's contents start at zero and ignore INITVAL, which the
netlist never sets. The model has not been compared with the device. Yosys's cell library also
defines the I/O ring's `IFS1P3DX`, `OFS1P3BX` and `OFS1P3DX`, so the netlist run uses those and only
takes `IDDRX1F` and `ODDRX1F` from `sim/prims`.

## Run on the RTL of commit 82bdb24

| Step | Wall time | Result |
|---|---|---|
| Yosys | 9 min | netlist written |
| Verilator build (4 jobs, -O1) | 22 min 52 s | 20 UNOPTFLAT and 1 INITIALDLY warnings, built |
| seq_full_stripes | 579 s | pass |

```
PASS seq_full_stripes: 512 acknowledged writes, 4 stripes checked, 0 flash failures (579.2 s)
host A: frames 272, replays 1, injected 0, ACKs 2541 dropped 0, link drops 0, syncs 1
host B: frames 314, replays 43, injected 0, ACKs 2544 dropped 0, link drops 0, syncs 1
```

Both links trained, every acknowledged sector was found on flash with P and Q correct against the
reference model, and the read-back returned the written data.

## Planted fault

In a copy of the netlist, DAT0 and DAT1 of channel 3's output were swapped at the `hr_core` port
(one connection in the netlist text). The channel's CRC16 travels on the same lines, so the device
model accepts every block and only the data are wrong. The same case then failed:

```
FAIL seq_full_stripes: 73 failures, first: 3365.550us scoreboard: READ of LBA 0x00015e12 on link 1: holds unknown data, allowed: acked 21/1 (551.2 s)
```

## Run on the RTL of commit 53e8d4a

The RTL now holds the rebuild, the degraded reads and writes and the depth cuts. `make netsim
NETSIM_JOBS=3` ran with no change to the bench or the scripts.

| Step | 82bdb24 | 53e8d4a |
|---|---|---|
| Yosys | 9 min | 4 min 10 s |
| Verilator build (-O1) | 22 min 52 s on 4 jobs | 8 min 32 s on 3 jobs |
| Warnings | 20 UNOPTFLAT, 1 INITIALDLY | 33 UNOPTFLAT, 1 INITIALDLY |
| Netlist | 62,685 LUT4, 27,487 TRELLIS_FF, 1,848 CCU2C, 138 DP16KD, 64 TRELLIS_DPR16X4 | 67,899 LUT4, 30,552 TRELLIS_FF, 2,249 CCU2C, 138 DP16KD, 64 TRELLIS_DPR16X4 |
| seq_full_stripes | pass, 579 s | pass, 445 s |

```
PASS seq_full_stripes: 512 acknowledged writes, 4 stripes checked, 0 flash failures; chunks written per channel 4 4 4 4 4 4 4 4 4 4, as on the devices (444.8 s)
host A: frames 282, replays 1, injected 0, ACKs 2582 dropped 0, link drops 0, syncs 1
host B: frames 314, replays 43, injected 0, ACKs 2578 dropped 0, link drops 0, syncs 1
```

The times depend on the load of the shared machine, which was not recorded for either run. The case now also compares the chunks-written counters with the devices, which it did
not on `82bdb24`.

The planted fault of the first run was repeated on a copy of this netlist (`build/plant_netsim`), with
DAT0 and DAT1 of channel 3's output swapped at the `u_emmc[3].u_channel` connection of `hr_core`. It
fails as before:

```
FAIL seq_full_stripes: 73 failures, first: 3365.678us scoreboard: READ of LBA 0x00015e12 on link 1: holds unknown data, allowed: acked 21/1 (467.0 s)
```

The same netlist build then ran rebuild_one, by name and on one job, to put the rebuild through the
mapped stripe engine and cache manager. It passed in 1,851 s, against about 130 s for the RTL:

```
PASS rebuild_one: devices 0x040 rebuilt over 8 stripes in 12.86 ms with 60 + 128 writes acknowledged and 4 + 4 READs of replaced sectors below and above the rebuild meanwhile; 748 acknowledged writes, 8 stripes checked, 0 flash failures; 8 replaced chunks compared with the reference model's solve, 0 failures (1851.3 s)
```

degraded_read_two, whose solves from Q and from P and Q use the stripe engine's pair constants, also
passed on the same netlist, in 1,426 s:

```
PASS degraded_read_two: 768 acknowledged writes, 6 stripes checked, 0 flash failures; devices 3 and 4 lost, sectors read: 4 P and Q, no solve, 2 data and P, from Q, 2 data and Q, from P, 4 two data, from P and Q (1425.5 s)
```

Not run: NDATA = 9 on the netlist, and the other cases of the short suite.

## Run on the RTL of `8c86bd7`

`make netsim NETSIM_JOBS=3` on the RTL of this round's fixes, beside place and route and the upset
campaign:

```
PASS seq_full_stripes: 512 acknowledged writes, 4 stripes checked, 0 flash failures; chunks written per channel 4 4 4 4 4 4 4 4 4 4, as on the devices (466.5 s)
```

Not run on this netlist: rebuild_one, degraded_read_two, the planted data-line swap and NDATA = 9.

## On the RTL of `3a8d1a7`

`make netsim` with the stripe engine control's derived registers, beside the CI run:

```
PASS seq_full_stripes: 512 acknowledged writes, 4 stripes checked, 0 flash failures; chunks written per channel 4 4 4 4 4 4 4 4 4 4, as on the devices (504.0 s)
```

The eMMC data-line swap was not run again.
