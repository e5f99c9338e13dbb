# Hold timing: what nextpnr reports, and the check from the SDF

nextpnr-ecp5 0.11.1 has a hold analysis. It prints a section only when it finds a violation, and it
prints nothing that states zero violations, so a log without the section proves nothing. Every routed
log of runs 9 and 10 has no such section.

To see what it reports we placed and routed a two-register design (`tests/cases/hold/late_clock.sv`,
LFE5U-85F-8 CABGA756, 50 MHz) in which one register's clock passes six LUTs, and did it twice: once
with the capturing register on the late clock, which is the real hold hazard, and once with the
launching register on it, which only adds hold margin. Physically the first fails hold by about 2 ns
and the second passes with about 3 ns.

| Case | nextpnr 0.11.1 | `scripts/hold_check.py` on its SDF |
|---|---|---|
| late capture clock | no hold section, exit 0 | FAIL, -2.140 ns (max corner) |
| late launch clock | 1 violation, exit 1 | PASS, +3.275 ns (min corner) |

nextpnr adds the clock-to-clock delay and the clock skew to the data arrival with the wrong sign.
For the late capture clock its setup report adds the capture clock's lateness to the path, where it
should be subtracted, and it finds no hold violation:

```
Info: Critical path report for cross-domain path 'posedge clk$TRELLIS_IO_IN' -> 'posedge chain[6]':
Info: clk-to-clk  1.08  1.08 Net  (3,2) -> (4,2)
Info:   clk-skew  3.99  5.07 Net  (3,2) -> (4,2)
Info:   clk-to-q  0.40  5.47 Source first_TRELLIS_FF_Q.Q
```

For the late launch clock it reports the false violation:

```
Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for path 'posedge chain[6]' -> 'posedge clk$TRELLIS_IO_IN':
Info: clk-to-clk -1.08 -1.08 Net  (5,2) -> (4,2)
Info:   clk-skew -4.07 -5.15 Net  (5,2) -> (4,2)
Info:   clk-to-q  0.33 -4.82 Source first_TRELLIS_FF_Q.Q
Info:    routing  0.51 -4.31 Net first (5,2) -> (4,2)
Info:       hold -0.23 -4.54 Source q_TRELLIS_FF_Q.M
```

nextpnr's hold report is therefore not used as evidence. Its section is still shown by the summary,
and it fails the run, because nextpnr logs it as an error.

## The check

`scripts/hold_check.py` reads the SDF that nextpnr writes after routing (`--sdf`) and computes, for
every register input with a timing check and every register of the same clock that reaches it:

hold slack = launch clock arrival (earliest) + clock to output + earliest data path
             - capture clock arrival (latest) - hold requirement

Each clock is traced back through the global buffer to its PLL output or pad, and two registers are
in the same clock when they share that root. The min and the max column of the SDF are each taken as
a corner of their own. A path between the two edges of one clock gains half a period. Launch points
are the register outputs with a clock arc (flip-flops, block RAM outputs, input registers of the I/O
cells), and sinks are the pins with a SETUPHOLD check. A LUT RAM's read output has no clock arc in the
SDF, so it is not a launch point. The check fails on an unreadable SDF, a clock pin with two roots, a
combinational loop, or a design with no path within a clock. `scripts/test_hold.sh` (unit suite) runs
the two cases above, the same design with no delay stage, and two unreadable files, then the seed
summary on the plain design as routed, with a negative slack planted in its hold report and with the
report removed; it fails if any verdict differs. With the capture clock's arrival added instead of
subtracted, the late capture case passed and the test failed.

`make pnr` now writes each seed's SDF and runs the check on it, and `scripts/pnr_summary.py` lists
every clock's worst hold slack per seed and fails on a violation, on a missing or incomplete report,
or on a clock that nextpnr times and the check does not cover. `scripts/pnr_recheck.sh` writes the
SDF again from an earlier run's routed JSON (nextpnr restores the placement and routing with
`--no-pack --no-place --no-route`, or `--run`), so the hold of past runs can be had without routing
again.

## Limits

The ECP5 timing database gives the primary clock network zero delay (every `$gbuf$` to clock pin arc
in the SDF is `(0:0:0)`), so within a global clock the check sees no skew, and the worst slack is
clock to output plus the shortest route minus the hold time. The real clock tree's skew is not in the
database and is not checked; the reported margin is what is left for it. Both corners are internally
consistent (no on-chip variation between launch and capture).

## Run 10

The SDF of each of the four routed seeds of run 10 was written from its routed JSON and checked
(about 90 s for the SDF and 40 s for the check per seed). Every clock meets hold on every seed; the
worst slack, 0.394 ns at the min corner, is a flip-flop feeding a neighbour's M input with no logic
between them (a synchronizer's second stage, a shift register).

| Clock | Endpoints | Seed 1, ns | Seed 2, ns | Seed 3, ns | Seed 4, ns |
|---|---|---|---|---|---|
| clk_core | 37,301 | 0.394 | 0.394 | 0.394 | 0.394 |
| clk_emmc | 17,866 | 0.394 | 0.394 | 0.394 | 0.394 |
| clk_tx | 3,856 | 0.394 | 0.394 | 0.394 | 0.394 |
| clk_tx90 | 2 | 1.183 | 0.925 | 1.673 | 1.698 |
| rx_a_clk | 843 | 0.394 | 0.394 | 0.394 | 0.394 |
| rx_b_clk | 843 | 0.394 | 0.394 | 0.394 | 0.394 |

clk_sdram and clk_emmc_capture have no register-to-register path within their own clock.

## Run 37 (`3a8d1a7`, committed flow)

`scripts/hold_check.py` on the SDF of each routed seed, worst slack in ns:

| Clock | Endpoints | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 50,489 | 0.394 | 0.394 | 0.394 | 0.394 |
| clk_emmc | 17,896 | 0.394 | 0.394 | 0.394 | 0.394 |
| clk_tx | 3,874 | 0.394 | 0.394 | 0.394 | 0.394 |
| clk_tx90 | 2 | 2.549 | 1.550 | 2.279 | 2.928 |
| rx_a_clk | 873 | 0.394 | 0.394 | 0.394 | 0.394 |
| rx_b_clk | 873 | 0.394 | 0.394 | 0.394 | 0.394 |

No violation on any seed, and nextpnr printed no hold section.
