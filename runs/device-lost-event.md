# DEVICE_LOST dropped at the event slot load

The stripe engine's control keeps one DEVICE_LOST bit per device in `event_pending` and loads the
lowest into its event slot whenever the slot is empty. A device whose retries run out, or that a
rebuild declares lost with `lost_declare`, passes the `out_of_retries` register and sets its bit a
clock later. The device loop set that bit in the next state, and the load that followed in the
event section then wrote the whole set again as `s.event_pending & ~event_first`. A device declared
in the clock of a load therefore kept its lost bit but never got its event. Two devices declared in
one pulse are set together and were not affected.

## Fix

The bit is no longer set in the device loop. The event section forms the next set in one
expression, the old set without the loaded device, ORed with `out_of_retries`:

```
n.event_pending = (s.event_pending & ~(event_first & {NDEV{!s.event_valid}})) | s.out_of_retries;
```

The old next state was a multiplexer of the same inputs per bit (pending bits, `event_valid`,
`out_of_retries`), so no new input reaches the pending set. In the out-of-context synthesis the
pending bits of copy a sit at 2 to 6 LUT levels after the fix, the higher bits deeper behind the
lowest-bit chain of `event_first`, where they were at 7 before it.

## Cases

The stripe engine unit testbench gained four cases. A channel can keep its next completion until
the case releases it, so the third failed write of a full stripe (RETRY_LIMIT = 2) lands on a chosen
clock. Each case declares the second device in the clock in which the first one's DEVICE_LOST is
loaded, and a monitor on copy a counts the clocks in which an empty slot is loaded while
`out_of_retries` is set. Every case checks that exactly one such clock occurred, that every declared
device has exactly one DEVICE_LOST and no other device has one, that `device_event` is low once they
are taken and that the stripe finishes with status 3.

| Case | First device | Second device, at the load | Event slot |
|---|---|---|---|
| declared, then retries out at the load | 2, `lost_declare` | 5, third failed write | empty |
| retries out, then declared at the load | 4, third failed write | 1, `lost_declare` | empty |
| held slot, retries out at the load | 6, `lost_declare` with 0 and 3 | 8, third failed write | frees after the merge held 0 and 3 |
| held slot, declared at the load | 7, third failed write after 1 and 2 | 9, `lost_declare` | frees after the merge held 1 and 2 |

On the RTL of `6d566c7` every case met the load and lost the second event:

```
  declared, then retries out at the load: 0 DEVICE_LOST for device 5
FAIL declared, then retries out at the load: one DEVICE_LOST per declared device
  retries out, then declared at the load: 0 DEVICE_LOST for device 1
FAIL retries out, then declared at the load: one DEVICE_LOST per declared device
  held slot, retries out at the load: 0 DEVICE_LOST for device 8
FAIL held slot, retries out at the load: one DEVICE_LOST per declared device
  held slot, declared at the load: 0 DEVICE_LOST for device 9
FAIL held slot, declared at the load: one DEVICE_LOST per declared device
stripe_engine_tb NDATA=8: 268 passed, 4 failed
```

## Results

| Run | `6d566c7` with the new cases | `b0e448a` |
|---|---|---|
| stripe_engine_tb, NDATA 8 | 268 passed, 4 failed | 272 passed, 0 failed |
| stripe_engine_tb, NDATA 9 | not run | 272 passed, 0 failed |
| parity_engine_tb, event_merge_tb | not run | 20 and 8 passed, 0 failed |
| stripe_order_tb, NDATA 8 and 9 | not run | 14 passed, 0 failed each |
| the old expression planted back (row 27 of `make mutant`) | | caught, 268 passed, 4 failed |

The top-level cases that lose devices were run on `b0e448a` (seed 1, 2 jobs), and all pass:

| Case | NDATA 8 | NDATA 9 |
|---|---|---|
| device_silent | pass, 105.0 s | pass, 102.1 s |
| device_silent_read | pass, 106.5 s | pass, 109.4 s |
| lost_between_flushes | pass, 67.6 s | pass, 55.4 s |
| degraded_read_two | pass, 132.5 s | pass, 94.9 s |
| degraded_rotation_two | pass, 461.3 s | pass, 467.9 s |
| rebuild_two | pass, 264.9 s | pass, 210.8 s |
| rebuild_no_identify | pass, 123.4 s | pass, 105.4 s |
| rebuild_given_up_empty | pass, 92.6 s | pass, 83.3 s |

None of them makes a declaration meet a load, so they only show that the events they already
expected still come.

Out of context (`make ooc SEED=n` in the parity unit folder) the stripe engine synthesized to
14,390 LUT4 and 6,478 flip-flops, against 14,401 and 6,478 for the same RTL with the old control
file. `scripts/depth.sh` on that netlist passes, with every endpoint within 7 LUT levels before
and after the fix (389 endpoints at 7 after, 408 before). Routed against 120 MHz:

| Seed | `6d566c7` | `b0e448a` |
|---|---|---|
| 1 | 127.13 MHz | 123.89 MHz |
| 2 | 133.76 MHz | 130.91 MHz |
| 3 | 125.83 MHz | 137.42 MHz |

```
Info: Max frequency for clock 'clk_core': 123.89 MHz (PASS at 120.00 MHz)
```

The worst path of seed 1 on `b0e448a` runs from the feed valid into the bypass flag of engine A's
P RAM, outside the control. The lower figure of that seed is therefore most likely a change of
placement and not a longer path into the pending set.

The whole-design `make depth` on `b0e448a` reports 7 endpoints over 8 LUT levels, which the known
miss covers. All 7 are state bits of the cache manager's copy a (six at 9 levels and one at 8.2,
where the known miss names one at 9 and six at 8.2). The stripe engine's endpoints are all within 7
levels, and the pending bits of its copy a sit at 2 to 6. The whole design of `6d566c7` was not
synthesized here to compare.

## Not run

- The full `make mutant` list stops at row 5, whose line no longer exists in `stripe_engine_ctl.sv`.
  Rows 9, 11, 19 and 26 no longer match their lines either. Only the new row 27 was run, from a
  one-row copy of the list.
- The whole `make test`, the other top-level cases, packing and the netlist TMR check were not
  run. Lint (`scripts/lint.sh`, both array sizes) passes.
