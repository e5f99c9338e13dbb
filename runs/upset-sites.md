# Single registers that could reach flash silently, before and after the vote

Five datapath sites held one register whose upset would reach flash, or the register block, with good
check bits: the stripe engine's SDRAM request address and burst count, its ring write enable and
address, its ring read address, its lost-sector report, and the register block's captured request.
Commit `c327000` holds each in three registers with a vote (the specification's TMR scheme lists
how). Each site has a unit case that flips one register in a clock where the upset matters and checks
the stripe on flash, the done report or the register model.

## Before

The stripe engine testbench of this branch was built with `OLD_SITES` defined, which names the
single registers of the earlier RTL, against the RTL of `8cf8ebe` (the parent of `c327000`), and each
upset case was run alone (`+upset=n`).

```
verilator --binary --timing ... +define+OLD_SITES -GNDATA=8 --top-module stripe_engine_tb <rtl of 8cf8ebe> stripe_engine_tb.sv
build/old/stripe/Vstripe_engine_tb +upset=1 ... +upset=6
```

The register testbench does not build against that RTL, because its counter ports changed in the same
commit. The captured-request case was instead run on a copy of the current RTL whose voter was
replaced by the reset register alone (`assign request = request_reset`), the register that the case
flips (`REGS_RTL=build/plant/rtl tb/unit/regs/run.sh`).

| Case | Site | Before | After |
|---|---|---|---|
| stripe engine upset 1 | SDRAM request row address | FAIL, 1024 data words wrong on flash | pass |
| stripe engine upset 2 | SDRAM request burst count | FAIL, 8 data and 16 parity words wrong | pass |
| stripe engine upset 3 | ring write enable | FAIL, 1 data and 2 parity words wrong | pass |
| stripe engine upset 4 | ring write address | FAIL, 1 data and 2 parity words wrong | pass |
| stripe engine upset 5 | ring read address | FAIL, 1 parity word wrong | pass |
| stripe engine upset 6 | lost-sector report | FAIL, wrong lost bitmap and SECTOR_LOST | pass |
| regs captured_request_upset | captured request | FAIL at NDATA 8 and 9 (voter removed) | pass |

Every "before" run was on RTL other than the branch's, so it shows that the cases can fail, not that
the current RTL would fail without the vote. "After" is `scripts/run_unit.sh` on the branch (see the
README for its commit).

## Netlist

The unit cases flip RTL signals, so they cannot see what synthesis does to the three registers. The
netlist TMR check (`scripts/check_tmr.py`) now checks every held register bit by bit. On its first
run on the whole design it failed in two places, both since fixed:

- The register block's counter select was held true, inverted and offset. In every bit the offset
  register equalled the true or the inverted one, reset value included, so Yosys merged it, and each
  bit had two flip-flops. It is now held in three registers that differ in their reset value.
- The stripe engine's ring read address in the unreset true register had the same input as the
  steering address in ring1, so Yosys merged the two, and a flip there reached ring1 past the vote.
  The true register is now set in reset.

What the upset campaign adds is an upset of each copy under top-level traffic, which was not run here.

## Held registers from the reset on

The held registers were three registers that differed in their reset value alone (no reset, zero,
one), because Yosys merges flip-flops that share their input, clock and reset. A bit not loaded since
the reset then held 0, 0 and 1, and one upset in the plain or reset register changed the vote. Run 2
of the upset campaign found 149 such upsets in the keep bitmap, the records, the lost-sector report
and the captured request (`runs/upset.md`). An unreset register also keeps its old value through a
domain reset, while the other two are cleared.

Commit `e7b9381` gives every held register the same three registers: `X_true` is cleared
synchronously, `X_inverted` holds the complement and is set asynchronously, and `X_reset` is cleared
asynchronously. All three hold zero from the end of a reset on. No two share input, reset and reset
mode, so synthesis keeps three flip-flops per bit. The register block's counter select, the stripe
engine's store and ports and the delayed write and bypass select of `ecc_ram_sdp` are loaded every
clock and take the same form. The ports' true register was set in reset before, and is now cleared
on the clock, which still keeps its read address apart from ring1.

The netlist check now also requires a reset on every flip-flop of a held register and one value in
all three after it, the inverted register read inverted. Its self-test plants a register without a
reset (`BREAK=4` of `tests/cases/tmr/held_tmr.sv`), which fails with
`word bit 0: the three registers differ after the reset (word_true=none, word_inverted=0, word_reset=0)`.

| Netlist check (`make tmr-check`) | Before (`0234246`, README) | After (`e7b9381`) |
|---|---|---|
| Held registers | 27 | 27 |
| Checked bits, flip-flops | 1,445 bits in 4,092 flip-flops | 1,426 bits in 4,092 flip-flops |
| Reset rule | not checked | every bit passes |
| Result | PASS | PASS |

The check with the new rule was not run on the netlist of the earlier RTL, so the "before" column
shows that check's figures without it. The timing of the synchronous clears (the reset net now
reaches about 1,400 more flip-flops as a synchronous input) has not been placed and routed.
