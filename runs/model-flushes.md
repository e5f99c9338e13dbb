# Two flushes in flight

Command: `make model` from the top level, with `THREADS=2` in the environment (2 threads for good runs, 1 for variants, 300 s limit per run), rumur 2025.02.02 and `cc -O2 -mcx16`, on the models of commit `14e06af`. The host has 15 hardware threads shared with other jobs. The whole of `make model` took 28 minutes 28 seconds, and every one of its 42 runs passed.

`flushes.m` was written for the cache manager that keeps one flush per stripe engine context and issues the next flush as soon as the engine takes a command. It was written from the specification and the single-record RTL, before the two-record RTL landed, so it states the rules that RTL must keep. The model's README describes it.

## Good configurations

| Run | Faults | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| flush-pairs | 1 failed device write, 1 aborted attempt | 330,823 | 1,057,761 | 7 s | no error |
| flush-failed-stripe | the same and 1 stripe with status 2 | 1,890,596 | 6,213,750 | 50 s | no error |
| flush-aging | the same as flush-pairs and age sweeps | 1,072,318 | 3,537,089 | 28 s | no error |

A run with all four kinds of fault at once passed with 7,054,840 states in 179 s on 2 threads. It is not part of `make model`, because it leaves too little of the limit on a busy host. Two probes, run by hand on the pipeline model, confirmed that two flushes do reach the engine together and that a flush and a link's flash read share it (each an extra invariant that then failed).

## Counterexamples

| Case | Setting | States | Time | Reported |
|---|---|---|---|---|
| FLUSH-1 results-in-completion-order | RESULTS_OLDEST_FIRST = 0 | 20,939 | 0 s | a stripe in the engine is locked by its flush |
| FLUSH-2 result-to-newest-record | MATCH_OLDEST = 0 | 9,519 | 0 s | a stripe in the engine is locked by its flush |
| FLUSH-3 one-result-register | RESULT_PER_RECORD = 0, 1 stripe with status 2 | 44,493 | 1 s | acknowledged sector readable with its latest value |
| FLUSH-4 issue-before-lock | ISSUE_AFTER_LOCK = 0 | 71 | 0 s | a stripe in the engine is locked by its flush |
| FLUSH-5 sweep-ends-in-flight | SWEEP_END_WAITS = 0 | 88 | 0 s | FLUSH_DONE before the flushed stripes are on flash |
| FLUSH-6 release-wakes-links-only | RELEASE_WAKES_RECORDS = 0 | 370,609 | 16 s | liveness, links finish |

FLUSH-1 to FLUSH-3 start the same way. Link B writes stripe 1, and its write to stripe 2 misses into the full set and starts an eviction of stripe 1. When link A's write of stripe 0 is done, link B runs again, still misses and starts a second eviction, of stripe 0. Both flushes take their locks and go to the engine, stripe 1 in the older context and stripe 0 in the younger.

FLUSH-1. The older context's attempt is aborted and goes back to the loader, while the younger one writes both devices and finishes. The engine reports it first, and the cache manager gives the result to its oldest record, stripe 1. That record's FLUSH_DONE pass frees way 1 and releases the lock of stripe 1, which is still in the engine, so a write to stripe 1 could now land under a flush that is about to write older data.

FLUSH-2. The older context writes stripe 1 and reports it, and the result goes to the newest record. The pass of stripe 0 frees way 0 and releases its lock before the younger context has even loaded stripe 0 from the slot.

FLUSH-3. The older context ends with status 2 and writes nothing, and its result sets the shared failed flag. The younger context then writes stripe 0 and its good result clears the flag before the first record's pass has run. That pass reads the flag as clear and frees way 1, so stripe 1 reads its old value from flash although link B's write was acknowledged:

```
Rule "stripe fails with status 2", c: 0 fired.
Rule "engine reports result", c: 0 fired.
Rule "device write completes", c: 0, d: 0 fired.
Rule "device write completes", c: 0, d: 1 fired.
Rule "engine reports result", c: 0 fired.
Rule "FLUSH_DONE pass", r: 0 fired.
invariant "acknowledged sector readable with its latest value" failed
```

FLUSH-4. Link B's write to stripe 2 starts an eviction of stripe 1, and the command goes to the engine as soon as the victim is chosen. The ownership check fails in that step, since the stripe is in the engine with no lock. With that invariant taken out (a run by hand), the model goes on to load the ring half and write the data device, and reports "parity on flash matches its stripe outside a flush": a host read of stripe 1 at that point would see new data under old parity.

FLUSH-5. Link A writes stripe 0 and sends FLUSH. The sweep picks way 0 and starts its flush, and because a record is still free the sweep job runs again at once, finds nothing left to pick and ends. FLUSH_DONE is raised before the flush of stripe 0 has taken its lock.

FLUSH-6. During the sweep of link A's FLUSH, the flush of stripe 1 runs and the flush of stripe 0 is refused, because link A's last write holds that lock. The write's release wakes no record, so the second flush waits for ever, the sweep never ends and FLUSH_DONE never comes.

## Rebuild beside writes, models of 5d2e628

Command: `THREADS=2 make -C model flushes flushes-variants`, 2 threads for good runs and 1 for variants, rumur 2025.02.02 and `cc -O2 -mcx16`, on the models of commit `5d2e628`. The machine was shared with other jobs (load about 17 on 15 threads), and the two targets took about 12 minutes. Every run passed, and the three configurations and six variants above gave their earlier state counts to the state.

We added a rebuild of device 0 over the three stripes to `flushes.m`, with its own lock entry, full-slot flushes after the write done pass and a READ of stripe 1 in link B's script. The rebuild's entry refuses flushes and READs of its stripe and lets a write take its own entry, which is the lock rule of design review row 23. `WRITE_PASSES_REBUILD = 0` gives the rule before the change, under which a write waits for the rebuild.

| Run | Settings | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| flush-rebuild | full slots, no device fault | 1,878,949 | 6,682,826 | 110 s | no error |
| flush-rebuild-partial | no flush after the write done pass, no device fault | 862,764 | 2,901,491 | 45 s | no error |
| flush-rebuild-write-fail | as partial, with one failed device write | 2,124,673 | 8,025,410 | 127 s | no error |
| flush-rebuild-writes-wait | as flush-rebuild, writes wait for the rebuild | 1,804,614 | 6,338,967 | 107 s | no error |
| FLUSH-7 rebuild-lets-flush-through | as flush-rebuild, `REBUILD_REFUSES_FLUSH = 0` | 9,360 | 24,520 | 1 s | acknowledged sector readable with its latest value |

The run with full slots and a failed device write together was not tried, since flush-rebuild alone takes 110 s here. Before the runs were added to the target, probes by hand confirmed that the checked states contain each meeting the rule is about: an extra invariant failed within 30 states for a write granted while the rebuild holds its stripe, within 164 for a flush refused by the rebuild's entry, within 2,187 for link B's READ refused by it, and within 29 for a rebuild refused by a write's entry.

FLUSH-7. Link A writes stripe 0, which fills the slot, and the write done pass starts its flush after the write's release. A DEVICE_REPLACE comes, and the rebuild takes the entry of stripe 0. The flush's lookup is let through, the engine loads the slot, and the rebuild reads the old P of stripe 0. The flush writes the new P and leaves device 0 out, since stripe 0 is not rebuilt yet, and its FLUSH_DONE pass frees the way. The rebuild then writes the old value to device 0 and moves on, so stripe 0 now reads device 0 and returns the value from before link A's acknowledged write:

```
Rule "write done pass", i: 0 fired.
Rule "rebuild starts" fired.
Rule "rebuild lock pass" fired.
Rule "flush lock pass", r: 0 fired.
Rule "engine takes flush", r: 0 fired.
Rule "loader fills ring half", c: 0 fired.
Rule "rebuild reads P" fired.
Rule "device write completes", c: 0, d: 1 fired.
Rule "engine reports result", c: 0 fired.
Rule "FLUSH_DONE pass", r: 0 fired.
Rule "rebuild writes device 0" fired.
Rule "rebuild release" fired.
invariant "acknowledged sector readable with its latest value" failed
```

The cache manager case ``case_rebuild_lock`` (tb/unit/cache) covers it. It fails on the lock table of `8a41166`, where the write to the stripe under rebuild is not granted within 3,000 clocks (`write to the stripe under rebuild granted and done while it rebuilds`).

The rebuild here never waits for the stripe engine and never fails a chunk write, it covers one replaced device, and the lock table has no size. A core reset in the middle of the rebuild and the scrub of the lock RAMs are not modeled. The pipeline model does not have the rebuild either, so the new refusal bit of the lock table is not checked clock by clock.

## Not checked

The link wires and their faults, READs, lost sectors and their events, device loss, the rebuild, the full-slot flush after WRITE_DONE and more than one sector per stripe are left out of this model. They are covered for a single flush by the message model, not for two. A stripe that ends with status 2 is exempt from the FLUSH_DONE check, which is the open point in the model's README. No test of the RTL covers FLUSH-1 to FLUSH-6 yet, and the tests the README names for them are planned.
