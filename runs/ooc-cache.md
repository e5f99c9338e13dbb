# Out-of-context timing of the cache manager

We synthesized `cache_manager` (three control copies, lock table and stripe directory) alone at
NDATA = 8 and placed and routed it out of context against 120 MHz on the core clock. The commands
are in the `ooc` target of `tb/unit/cache/Makefile`:

```
yosys -p "read_slang --keep-hierarchy --top cache_manager -G NDATA=8 <sources>; synth_ecp5 -top cache_manager -nowidelut -json cache_manager.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --json cache_manager.json --pre-pack clocks.py --report report.json
```

## Result

The target is missed.

| Run | Commit | Change | LUT4 | TRELLIS_FF | DP16KD | Max frequency |
|---|---|---|---|---|---|---|
| 1 | | 64 lock entries in flip-flops, compare of all entries in one registered stage | 32,955 | 9,411 | 20 | not reached, the static placer did not converge in 2.5 h |
| 2 | | 64 entries in three SECDED RAM copies, scanned one entry per clock | 16,285 | 4,121 | 26 | 56.57 MHz |
| 3 | | as run 2, sector bit and replace result registered in the set buffer | 15,713 | 4,127 | 26 | 61.11 MHz |
| 3a | e6bddd8 | run 3 with the scrub sequencers of that commit | 15,909 | 4,007 | 26 | 61.72 MHz |
| 4 | c0f9ec1 | controls registered in the copies, keep bitmap and stripe outside them | 14,102 | 3,725 | 26 | 62.22 MHz |
| 5 | 3bd591f | way flags registered in the directory, one seq register less, buffer read through copy A | 13,230 | 3,680 | 26 | static placer failed, 80.25 MHz with the heap placer |
| 6 | 2d11ec6 | fullest way from parallel compares | 13,309 | 3,680 | 26 | heap placer, 96.31 MHz |

Per module at run 6 (LUT4, flip-flops):

| Module | Run 3a | Run 6 |
|---|---|---|
| `cache_manager_ctl`, each copy | 2,996, 666 | 1,993 to 2,054, 412 |
| `stripe_directory_ctl`, each copy | 517, 306 | 584, 323 |
| `lock_table_ctl`, each copy | 150, 54 | 150, 54 |
| scrub sequencers, 15 copies | 801 | 801 |
| `cache_manager` local (voters, keep bitmap, directory and lock datapath, RAM coders) | 4,137 | 4,266 |

Run 1 shows roughly what the flip-flop lock table costs. The rest of the unit was about 15,000 LUT4
at the time, so the lock table took about 18,000 LUT4 and 5,800 flip-flops, above the 15,400 LUT4
derived in the specification (voter and load multiplexer per bit, 18 LUT4 per entry compare, three
copies). The control code also changed between runs 1 and 2, so this split is an estimate.

In runs 5 and 6 the static placer left 30.8 % of the RAM cells overlapping for about 8,000
iterations and was stopped. The heap placer (`--placer heap`, same command otherwise) placed and
routed the same netlist, so these two figures are heap-placer figures and not comparable one to one
with runs 2 to 4.

## Critical path

Run 3 ran from a control copy, through its access outputs and their voter, the bitmap window of the
directory and the replace logic, into the popcount that feeds the buffer copies (16.4 ns, 12.4 ns
routing). The changes since then:

- Each `cache_manager_ctl` copy registers its lock and directory controls from its next state, and
  the parent votes the three registers. No copy logic lies between a register and the directory, and
  the cycle counts of the directory pipeline are unchanged.
- The popcount reads the replaced bitmap only (buffer, keep bitmap and the failed flag), not the
  sector decoder of a DIR_DIRTY pass. The emptiness of a replaced bitmap is the zero test of its
  count, and the dirty-slot count drops at the end of the FLUSH_DONE write-back.
- Hit, dirty-count flags and the fullest way are formed once in the directory and registered in its
  copies, so the copies no longer compare tags and counts. Run 4 still ran through that comparison
  (16.1 ns), run 5 through the fullest-way compare chain inside the flag logic (12.5 ns).
- The keep bitmap (128 bits) and the stripe numbers (100 bits) left the copies. The keep bitmap sits
  in three plain voted registers, and the stripe is formed from tag and set at the lock table and
  the engine port.

Run 6 now runs from a lock table copy through its grant output and voter into the next state of a
cache manager copy and the controls registered from it (10.4 ns, 7.5 ns routing). Registering the
lock result in the lock table, or taking it into the copies one clock later, is the next step.

## Not done

- The unit is above its 13,000 LUT4 target and below 120 MHz.
- The divider stays in the copies. Taking it out needs the LBA held with a check, which costs about
  what the 116 LUT4 per copy save.
- The lock table keeps three SECDED decoders, one per RAM copy, about 750 LUT4 of its 971.
- NDATA = 9 was not placed and routed. It elaborates and its unit test passes.
