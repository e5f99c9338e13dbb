# Out-of-context timing of the SDRAM controller

We synthesized `sdram_top` alone and placed and routed it out of context against 120 MHz on the
core clock, a third above its 90 MHz. The commands are in the `ooc` target of
`tb/unit/sdram/Makefile`:

```
yosys -p "read_slang --keep-hierarchy --top sdram_top <sources>; synth_ecp5 -top sdram_top -nowidelut -json sdram_top.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --json sdram_top.json --pre-pack clocks.py --report report.json
```

## Result

| Clock | Target | Max frequency |
|---|---|---|
| clk_core | 120 MHz | 129.79 MHz |

| Resource | Count |
|---|---|
| LUT4 (logic) | 4855 |
| CCU2C | 108 |
| TRELLIS_FF | 2074 |
| DP16KD | 0 |

Each `sdram_ctl` copy takes about 1280 LUT4 and 400 flip-flops, its own voter included. The rest
(output voters, write multiplexer, decode) takes 1015 LUT4 and the 874 datapath flip-flops, of which
576 hold the scrub buffer of eight words, so the unit needs no EBR.

The remaining critical path runs from the scrub debt of one copy through the voter of another copy,
the urgent-scrub pick and the request setup into the row field of the request in progress:

```
clk-to-q  0.40  control_tmr.copy_c.state_q (scrub_debt)
routing   0.74  control_tmr.state_c[182] -> copy_a voter
...       8 LUT levels
setup     7.70  control_tmr.copy_a.state_q (row)
1.84 ns logic, 5.87 ns routing
```

## Changes made for timing

| Step | Max frequency | Critical path |
|---|---|---|
| First version | 102.92 MHz | request bank, bank multiplexer, row compare, burst decision, next phase |
| Bank and timer flags registered a clock ahead, one settle clock after each command | 114.52 MHz | arbiter pointer, rotating priority, settle flag |
| Round robin written as five fixed priority encoders | 116.13 MHz | SECDED decode from the read input register to the flags |
| Decode split at the syndrome register | 129.79 MHz | scrub debt, urgent pick, request row |

The registered flags cost no bandwidth, because no command pair in the controller needs a spacing
below two clocks. The split decode adds one clock of read latency. Each figure comes from one run on
the default seed. The run with the unit inside the full design, with its three copies in their
placement regions, has not been made.
