# Registered unit boundaries

The first whole-design placement reached only 35 MHz on clk_core. Its longest paths ran through
several units in one clock, because unit outputs were functions of the same clock's inputs: a link's
cancel went through the cache manager's copies into the stripe engine's command valid, back through
its ready into the cache manager and on into the register block's counters. Out of context every unit
had looked fast, because nextpnr does not time unconstrained ports.

`scripts/logic_depth.py` (run by `make depth` on the flattened synthesized netlist) counts the LUT
levels in front of every clk_core register and names the units the worst path crosses. We then
registered every port of the link, cache manager, lock table, stripe engine, SDRAM controller,
register block and event merge: each output is a field of the copies' voted state, passed through the
parent's output voter, so a port adds two voter levels and no logic of the sender.

## Whole design

| Netlist | Registers over 8 levels | Worst | Longest path |
|---|---|---|---|
| commit `175c79a` (before) | 3,870 | 22 | link, cache manager, stripe engine, cache manager, register block |
| commit `4e2a550` (after) | 570 | 11.7 | cache manager into the register block's counter select |

After the change the worst groups are the cache manager's directory write word (11 levels), the
stripe engine's channel command into each eMMC channel's sector CRC (11), the cache manager's own next
state and lock-table scrub flags (10), and the stripe engine's control copies (9 to 9.3). No path crosses more than two
units.

## Each unit out of context

Runs on each unit's branch before it was merged (nextpnr-ecp5 `--out-of-context`, static placer).

| Unit | Registers over 8 levels, before / after | clk_core MHz before | after | Target |
|---|---|---|---|---|
| host link (code of `39bcd6c`), seeds 1 to 3 | 57 / 0 | 117.6, 119.3, 105.0 | 126.7, 133.6, 133.4 | 120 |
| host link clk_tx, seeds 1 to 3 | | 156.5, 160.7, 148.5 | 168.8, 161.5, 169.2 | 166 |
| SDRAM controller (`bf3bc52`) | 18 / 0 | 129.8 | 140.3 | 120 |
| stripe engine (`bf3bc52`) | 296 / 119 | 92.8 to 99.7 | 108.9 | 120 |
| register block (`f89439c`), default seed and seeds 1 to 3 | 195 / 0 | 119.5, 117.4, 117.6, 122.2 | 121.7, 118.7, 122.2, 115.4 | 120 |
| cache manager (`25821d2`) | 471 / 541 | 96.3 | not run | 120 |

The cache manager has more registers over 8 levels than before because its new port registers are
loaded from the next state, but its worst fell from 12 to 10.4 and no port follows an input of the
same clock any more. The stripe engine's remaining registers sit on its phase, chunk and member
bookkeeping. The register block's spread across seeds is as wide as before the change; its limit is
now the log RAM's write data (copy phase, counter or log select, encoder).

## What it cost

The ports add state: the cache manager's copies went from 412 to 558 flip-flops, the stripe engine's
from 373 to 487, and the register block gained 428. Whole-design LUT4 went from 70,193 to 70,932.
Some handshakes gained a clock: a register request is taken at most once per four clocks, an SDRAM
request waits one more clock on an idle controller, and a link's move-done follows the SDRAM's
write-done by a clock. The short top-level suite runs the same traffic with the same results.

## A check that caught a shortcut

Four units first drove their ports from each copy's own output registers, outside the voted state.
An upset there would be outvoted at the parent but would stay in that copy until the register was
next written. `scripts/check_tmr.py` rejects any flip-flop of a copy that does not drive the copy's
state port. It caught this in the link, stripe engine and register block before they were merged, and
in the cache manager and lock table on the merged netlist (444 violations); there the port and result
registers are now part of the copies' state as well.
