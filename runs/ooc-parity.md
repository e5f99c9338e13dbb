# Out-of-context timing of the parity engine and the stripe engine

We synthesized `parity_engine` alone and `stripe_engine` with both engines inside it, and placed and
routed each out of context against 120 MHz on the core clock, a third above its 90 MHz. The commands
are in the `ooc` target of `tb/unit/parity/Makefile` (`make ooc OOC_TOP=parity_engine` and
`make ooc OOC_TOP=stripe_engine`):

```
yosys -p "read_slang --keep-hierarchy --top <top> -G NDATA=8 <sources>; synth_ecp5 -top <top> -nowidelut -json <top>.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --json <top>.json --pre-pack clocks.py --report <top>.report.json
```

## Result

Both units miss the target. In both, the worst path now lies inside the shared ECC RAM wrapper, not in
the engine or stripe control logic.

| Unit | Clock | Target | Max frequency |
|---|---|---|---|
| parity_engine | clk | 120 MHz | 107.64 MHz |
| stripe_engine | clk_core | 120 MHz | 86.14 MHz |

| Resource | parity_engine | stripe_engine |
|---|---|---|
| LUT4 | 3229 | 22056 |
| CCU2C | 54 | 180 |
| TRELLIS_FF | 1581 | 6373 |
| DP16KD | 16 | 32 |

Each `stripe_engine_ctl` copy takes 4572 LUT4 and 1128 flip-flops, with its 1120-bit state voter
included. The top level of the stripe engine (both engines without their scrub copies, the ring write
multiplexers, the compare stage and the output voters) takes 7446 LUT4.

Every 1024 by 72 `ecc_ram_tdp` maps to eight DP16KD (two sets of four 1024 by 18 blocks with a LUT
multiplexer on the read data) instead of four. The accumulators are single-buffered, so the two
engines come to 32 EBR, as the plan budgets for double-buffered ones.

## Critical paths

Engine, 107.64 MHz. From the registered syndrome of the P accumulator's port A through the correction
to `read_single`, then through the scrub copy's next-state logic:

```
clk-to-q  0.40  p_ram.a_syndrome
...       10 LUT levels (correction, read_single, scrub copy_b next state)
setup     9.29  p_ram.scrub.copy_b.state_q
1.98 ns logic, 6.93 ns routing
```

Stripe engine, 86.14 MHz. The same wrapper path in engine B's P accumulator, stretched by placement
across the larger unit (11.61 ns, 2.80 ns of it on one net).

To see the engine's own logic, we replaced the wrapper's correction by a plain register in a copy kept
under the build folder (never committed) and ran again. The engine then reaches 131.27 MHz, and its
worst path is the wrapper's scrub read enable into the EBR clock enable (7.62 ns). The stripe engine
with the same copy reaches 95.77 MHz, again limited by the scrub read enable, which fans out to eight
EBR through 4.6 ns of routing.

## Changes made for timing

| Step | Unit | Max frequency | Critical path |
|---|---|---|---|
| First version | parity_engine | 103.94 MHz | EBR output through the syndrome into the wrapper's syndrome register |
| First version, wrapper correction removed | parity_engine | 121.74 MHz | own input decode, `s1_word` to `s2_single`, 8 LUT levels |
| Input syndrome registered in stage 1, correction in stage 2 | parity_engine, wrapper correction removed | 131.27 MHz | wrapper scrub read enable |
| Same, real wrapper | parity_engine | 107.64 MHz | wrapper correction into scrub next state |
| First version | stripe_engine | 65.36 MHz | phase, `(lost & dirty) != 0`, 128-bit dirty update, read-modify-write start, phase |
| Read-modify-write start moved to its own clock, lost devices masked in the held-ring flags | stripe_engine | 78.95 MHz | lost bitmap, `(lost & dirty) != 0`, retry decision, chunk counter |
| Lost flags kept as single bits, device checks of a read-modify-write split over two clocks, dirty scan split at a registered hit bit, written-device mask registered | stripe_engine | 86.14 MHz | wrapper correction into scrub next state |

The GF product feeding the SECDED encode of Q is not critical in any run, because the product is
registered before the encode (stage 3 to stage 4). The split input decode costs no latency, because
stage 2 still meets the accumulator read two clocks after the request.

## Not met and not checked

- 120 MHz is missed by both units, and the cause is in `rtl/common/ecc_ram_tdp.sv` and its scrub
  sequencer: the scrub copies take `read_single` from the combinational correction, and the scrub read
  enable drives every EBR clock enable combinationally.
- The stripe control's own worst path is hidden behind the wrapper path and is not yet measured.
- Each figure comes from one run on the default seed. No run inside the full design with the copies
  in their placement regions has been made.
