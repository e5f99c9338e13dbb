# Pipeline model runs

Command: `make -C model pipeline pipeline-variants order order-variants` on commit `9c15a23` (rumur 2025.02.02, `cc -O2 -mcx16`, 300 s limit per run, 3 threads for good runs and one for variants). `make model` on `4db3bd2` gave the same figures for every pipeline run. `make model` on `a482bb5` and on `bab76a9` ran the same pipeline model without reads, whose results are those of pipe-writes, PIPE-3 to PIPE-5 and the stage order model below, with the same states.

## Pipeline model as built

The first pipeline model was written before the RTL, as six stages of one issue slot. The RTL then changed in ways that model could not show:

| Item | First model | RTL and the current `pipeline.m` |
|---|---|---|
| Jobs in flight | up to two, the next issued after the previous write-back | one, picked in J_IDLE after the previous job has ended, its release included |
| Lock table | flip-flops, two compare stages of one clock each | one RAM copy per TMR copy, a scan of one entry per clock through three read registers, a refresh sweep when idle, writes landing a clock late with a bypass |
| Lock result | used in the stage after the compare | a field of the sequencer state, registered again in the cache manager and used a clock later |
| Lock and directory controls | from the stage | registers loaded from the voted state, acting a clock after the phase |
| Job tag | part of the request | a record loaded a clock after the pick |
| Directory read | the whole set in one stage | one word per clock, captured two clocks after the read, way flags registered a clock after the buffer |
| Directory write | the whole set in one stage | the bitmap word first, then the tag words, each prepared a clock before it is written |

`pipeline.m` was written again from `cache_manager_ctl`, `lock_table_ctl`, `lock_table` and `stripe_directory` as of commit `0dc6fbe`. The changes merged since then (flush_enable, a full slot left to a sweep while the scheduler is busy, the dirty-slot count a clock later, `keep` attributes on held registers) leave the lock and directory sequence unchanged. The clock-by-clock sequence is in the model's README. Only the waits of the RTL are modeled (the lock result, the registered flags, FS_NEW, J_ISSUE, the release only in the sweep) together with the one bypass (the lock RAM write). Writing the model changed no RTL.

| Run | Setting | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| pipe | as built, with reads | 41,983 | 60,335 | 2 s | no error |
| pipe-writes | as built, READS = 0 | 21,100 | 29,465 | 1 s | no error |
| PIPE-3 release-keeps-refresh | RELEASE_DROPS_REFRESH = 0 | 375 | 566 | 0 s | stale lock write-back |
| PIPE-4 lock-write-without-bypass | WRITE_BYPASS = 0 | 114 | 178 | 0 s | stale lock write-back |
| PIPE-5 decide-before-flags | FLAG_WAIT = 0 | 130 | 202 | 0 s | decision on way flags older than this pass |

The pipe run reaches every outcome of a write's decision (hit, allocation, a full set with an eviction), lock refusals of writes and reads, SDRAM and flash reads, a flush that waits for a read's lock, a full-stripe flush from WRITE_DONE and both links finishing. This was checked by adding an invariant for each outcome and seeing it fail. A flush that finds its way gone or clean is not reached.

PIPE-3. Link A's first write is granted entry 0 and moved. Its WRITE_DONE job releases entry 0 while the sweep has a refresh read of entry 0 in flight. With the read kept, the sweep writes entry 0 back as it was, so the released lock comes back and nobody will release it again. The RTL drops the refresh reads in flight when the release takes the write port.

PIPE-4. The first lookup grants entry 0, and the sweep restarts at entry 0 in the next clock while the grant is still on its way into the RAM. Without the bypass the read returns the old free entry, and the refresh writes it back three clocks later, so the lock is gone while the link moves its sector. The RTL's `ecc_ram_sdp` bypass returns the word in flight.

PIPE-5. Link A's first write decides in the clock in which the flags of its last tag word are registered, so the decision reads flags made before that word was captured. In the RTL the same early decision evicts the wrong way (the cache manager testbench below). The RTL waits one more clock in J_READ.

Each counterexample is a unit test:

| Variant | Test | Seen to fail on |
|---|---|---|
| PIPE-3 | lock table testbench, entry 20 released one clock after the sweep read it, then a lookup that must get entry 20 (new) | `lock_table_ctl` without the pipe clear on a release: 2 failures of 81 |
| PIPE-4 | lock table testbench, "stripe 5 granted again after release" | `ecc_ram_sdp` with the bypass hit forced to 0: 1 failure of 81 |
| PIPE-5 | cache manager testbench, ``case_full_set_eviction`` and, on the merged RTL, ``case_stale_lookup``, ``case_flush_disabled`` and ``case_core_reset`` | `cache_manager_ctl` leaving J_READ a clock early: "eviction flushed stripe 1613, expected the fullest 1101", 1 failure of 6,275 on the RTL of `0dc6fbe`; 34 failures in 5 cases of 7,512 on the RTL merged in `4e2cffb`, among them "slot 250 granted to stripe 1598 while bound to stripe 1086" |

The planted copies were built outside the repository. The lock testbench passes 81 of 81 on the RTL of `0dc6fbe` and of `4e2cffb`, and the three plants fail as above on both.

## Two flush records

The cache manager is being changed to keep one flush record per stripe engine context and to issue the next flush once the engine takes a command. `pipeline.m` was given the same before that RTL landed: `RECORDS = 2` adds a second flush record and a second engine context, as described in the model's README. `RECORDS = 1` is the RTL as built, and gave the same states as before the change, so the earlier runs above still stand for it.

`make model` on commit `14e06af` (2 threads for good runs, one for variants):

| Run | Setting | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| pipe | as built | 41,983 | 60,335 | 2 s | no error |
| pipe-writes | as built, READS = 0 | 21,100 | 29,465 | 1 s | no error |
| pipe-two-flushes | RECORDS = 2 | 76,587 | 110,355 | 3 s | no error |
| pipe-two-flushes-writes | RECORDS = 2, READS = 0 | 49,777 | 69,953 | 3 s | no error |
| PIPE-6 issue-again-after-take | RECORDS = 2, ISSUE_ONCE = 0 | 5,464 | 8,251 | 0 s | flush command issued twice |
| PIPE-7 one-entry-register | RECORDS = 2, ENTRY_PER_RECORD = 0 | 21,665 | 32,830 | 0 s | a busy way is locked by its stripe |

Two invariants added by hand and then removed showed that pipe-two-flushes reaches two flushes in the engine at once, and a flush beside a link's flash read.

PIPE-6 was found while the second record was being added, not planned as a variant. The stripe engine section raises the command whenever the job is in J_ISSUE and a context is free. J_ISSUE ends in the clock after the engine takes the command, so with the second context free the same command goes out again and the engine takes it twice for one record:

```
st.job.phase:J_ISSUE
Rule "stripe engine takes a command" fired.
st.context_count:1
st.flush[0].phase:FS_RUN
st.se_valid:true
Rule "stripe engine takes a command" fired.
st.context_count:2
Assertion failed: flush command issued twice
```

With one context the engine is busy in that clock, which is why the RTL as built never shows it. The model raises the command only while its record has not been taken (`ISSUE_ONCE = 1`), and the two-record RTL needs the same condition.

PIPE-7. A full-stripe flush of stripe 0 is taken with lock entry 1, and then an eviction of stripe 1 is taken with entry 0, which overwrites the one entry register. The FLUSH_DONE pass of stripe 0 releases entry 0, so stripe 1 loses its lock while its way is busy and its flush is in the engine, and entry 1 stays held for ever.

## Read registers of the directory and the lock table

The directory's tag and bitmap RAMs and the three lock table RAMs now have a register between the
RAM and the syndrome, so `pipeline.m` has three directory read stages (a word is captured three
clocks after its read, and J_READ ends at read_total + 3 + FLAG_WAIT) and four lock table stages
(entry k is compared in clock 7 + k of a lookup). `make -C model pipeline pipeline-variants` on the
RTL of `3aa108b` (rumur v2025.02.02, 2 threads for good runs and one for variants) took 4 min 53 s,
most of it compiling the verifiers on a loaded machine:

| Run | Setting | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| pipe | as built | 47,306 | 67,802 | 2 s | no error |
| pipe-writes | READS = 0 | 23,614 | 32,878 | 2 s | no error |
| pipe-two-flushes | RECORDS = 2 | 85,534 | 122,902 | 4 s | no error |
| pipe-two-flushes-writes | RECORDS = 2, READS = 0 | 55,196 | 77,331 | 3 s | no error |
| PIPE-3 release-keeps-refresh | RELEASE_DROPS_REFRESH = 0 | 254 | 372 | 0 s | stale lock write-back |
| PIPE-4 lock-write-without-bypass | WRITE_BYPASS = 0 | 146 | 228 | 0 s | stale lock write-back |
| PIPE-5 decide-before-flags | FLAG_WAIT = 0 | 110 | 142 | 0 s | decision on way flags older than this pass |
| PIPE-6 issue-again-after-take | RECORDS = 2, ISSUE_ONCE = 0 | 4,661 | 7,230 | 0 s | flush command issued twice |
| PIPE-7 one-entry-register | RECORDS = 2, ENTRY_PER_RECORD = 0 | 23,006 | 34,809 | 0 s | a busy way is locked by its stripe |

A copy of the model that still captured two clocks after the read, against the three read stages,
stopped at once with "capture of a word that was not read". The message, order and flush models
were not rerun, because they do not model read latencies.

## Stage order model

The first model is kept as `pipeline_order.m` for the two rules it decided, and it was run again unchanged.

| Run | Setting | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| pipe-order | as specified | 3,207 | 4,695 | 0 s | no error |
| PIPE-1 issue-after-lock-update | ISSUE_AFTER_WRITEBACK = 0 | 165 | 237 | 0 s | stale lock compare |
| PIPE-2 lookup-before-lock | LOCK_BEFORE_LOOKUP = 0 | 604 | 843 | 0 s | stale directory read |

PIPE-1. Link A's WRITE_DONE pass for stripe 0 enters the pipeline. Once it has passed the lock-update stage, link B's lookup for stripe 1 starts. Link A's write-back then releases lock 0 while link B's request sits between its compare stages and its update, so B decides on a table that no longer exists. In this trace the stale result happens to be harmless. When a stale compare shows the stripe locked or the table full, B goes back to wait after the release that should have woken it, and it waits for another release that may never come. The fix is to issue the next request only after the previous write-back.

PIPE-2. Link A holds stripe 0. Link B reads the set for stripe 0 first, decides "hit in way 0", finds the lock taken and waits with that decision. Link A's WRITE_DONE pass sets its dirty bit and releases the lock. B reruns only the lock stages and writes back a set that it read before A's update. With more writes in flight the same stale decision lets two stripes allocate one way, which is the case in the design review.

## Not checked

The two-record runs have no aborted attempt or failed result, so the engine always reports in order, and results matched to the wrong record are left to runs/model-flushes.md. Cancel, the age and host-FLUSH sweeps, the directory's initial clearing and its RAM scrub, the pseudo-LRU tree, more than one set, a table of more than two lock entries, upsets, and the three TMR copies with their voters. The model has one copy of each RAM and register and assumes that the votes agree.
