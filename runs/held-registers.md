# Held registers as one module, and the logic-depth check

A held register used to be three plain registers written out by hand, kept apart by their resets: the
true register was cleared synchronously, the inverted one held the complement and was set
asynchronously, and the reset register was cleared asynchronously. On `b9dd22d` the logic-depth check
failed on 89 core-clock registers at 9 LUT levels. 81 of them were inverted registers, whose
complemented input took one LUT more than the other two, and 8 were true and reset registers of the
cache manager records and the directory set buffer.

Commit `7ebe6e2` replaces every such triplet (about 15 sites, 43 in the netlist) with `held_reg`,
which holds the field in three `held_copy` instances with one input and one reset value and votes
them in the user. Only the `keep_hierarchy` boundary of each copy keeps synthesis from merging them.
A first test design of two 8-bit held registers kept all 48 flip-flops with no LUT inside any copy.
Each copy first took `rst_n` and got an inverter LUT of its own, so it now takes an active-high reset
made once in `held_reg`.

## Depth after the new form

The first whole-design synthesis of the new form left 25 endpoints at 9 levels:

```
9.0   2412  u_cache.copy_c -> u_cache  (core.u_cache.record_held.reg_a.value_TRELLIS_FF_Q_135.DI)
9.0     54  u_cache -> u_cache.copy_b -> u_cache  (core.u_cache.locks.table_copy[0].ram.bypass_held.reg_a...DI)
9.0    560  u_stripe.copy_a  (core.u_stripe.control.copy_a.state_q_TRELLIS_FF_Q_236.DI)
```

- Record bits 147 to 149 are `div_num[27:25]`, which the end of the first division masked to
  STRIPE_BITS behind the voted divider controls. The first division always runs 28 steps, so its
  quotient is below 2^25 and the mask is dropped. The cache manager testbench checks
  `quotient[27:25] == 0` at every end of a first division.
- The `ecc_ram_sdp` bypass compare was mapped as a chain of six LUTs with r_en at its far end, and
  r_en comes from the lock table copies' voters. Holding the select as a kept net made it worse (all
  three table copies at 9), because the compare behind it was chained again. Each address bit is now
  compared in one LUT of r_en, both read addresses and the write address, kept as a net of its own.
- The stripe engine control copy A is at 9 on its phase, step, chunk and chunks bits. Copies B and C
  of the same RTL map within 8, and copy A was within 8 on `b9dd22d`. Its mapping changed with the
  first synthesis of the new form and then stayed the same over the next two, in which only the cache
  manager and `ecc_ram_sdp` changed. No cut was made in it.

## Results

`make synth`, `make tmr-check`, `make depth` and `make pack`, NDATA = 8.

| Figure | `b9dd22d` | `7ebe6e2` |
|---|---|---|
| LUT4 (unit table) | 76,118 | 74,366 |
| flip-flops (unit table) | 33,395 | 33,686 |
| cache manager LUT4 | 13,396 | 12,289 |
| stripe engine LUT4 | 16,365 | 15,759 |
| TRELLIS_COMB after packing | 78,324 (`5df8f02`) | 76,572 (91%) |
| held registers checked | 43, 1,810 bits in 5,241 flip-flops (`5df8f02`) | 43, 1,844 bits in 5,532 flip-flops |
| endpoints at 9 LUT levels | 89 of 58,921 | 13 of 62,162 |

The flip-flops grow because a bit that is constant in the user is no longer removed from a copy, and
the endpoint count grows with them. The depth histogram on `7ebe6e2`:

```
depth: 62162 endpoints on clk_core, LUT levels: 0:19534, 1:3664, 2:19094, 3:4745, 4:3872, 5:5235, 6:3347, 7:1938, 8:720, 9:13
```

## Checks and tests

- `scripts/test_check_tmr.sh`: the good counter and held design pass, and all seven planted held
  faults fail with their own reason (a register left out of a vote term, one read past the vote,
  copies flattened and merged, one without a reset, one fed the complement, one with another reset
  value, a triplet written by hand).
- `make lint`: clean for NDATA 8 and 9 with 41 waived warnings each. Verilator reports no
  SYNCASYNCNET any more, so the lint no longer waives it.
- Unit testbenches on `7ebe6e2`: directory 21 passed, cache manager 9,489 passed (556 more than before
  the two cuts, the quotient check at each first division), two-flush cases 1,249 passed, lock table
  81 passed, register block 64 and 64 (NDATA 8 and 9), and at NDATA 8 and 9 each parity engine 20,
  stripe engine 229, event merge 8 and result order 14, all with 0 failed.
- The quotient check fails on a planted copy of the RTL whose first division ends after 27 steps
  (`divider.count == 26`): 68 failures of "first quotient fits the stripe width" in the cache manager
  testbench, from the first write_read case on, before the run was stopped.
- Planted fault F04 (the vote's `a & c` made `a | c`) is still caught by the netlist check of the
  register block, whose clean run passes.
- Top-level short cases on `7ebe6e2` (`tb_cases --jobs 2 --seed 1`): seq_full_stripes, random_sectors,
  aliasing_streams, rebuild_one, degraded_partial_write, reset_core, live_reset_core and sector_lost,
  8 passed, 0 failed.
- Upset model built from `7ebe6e2` (`make -C tb/upset build`): all 43 held registers of the netlist
  check resolve to 129 `value` variables of the model with the same widths, and all 183 copies
  resolve. `upset triples --filter u_stripe.port_held --limit 4`: 4 injections, all rewritten after
  one core clock. `upset triples --filter u_cache.record_held --limit 3`: 3 injections, each held and
  outvoted after 8 core clocks, none unmasked.
- The unit cases that force a held register by name (one_register_wrong in the cache manager, the six
  stripe engine upset cases, captured_request_upset in the register block) name `reg_a`, `reg_b` or
  `reg_c` of the new instances. A force and an assignment of one copy were checked on a small Verilator
  design to change the copy and leave the vote.

## Not run

The whole upset campaign, the planted copies of the campaign (`port_single`, `lost_single`,
`request_single` now replace the vote by `reg_a`), `make test`, `make unit` as one target and place
and route were not run. The stripe engine control copy A is not cut, so `make depth` stays a known
miss.
