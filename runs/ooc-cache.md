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

| Run | Lock table | LUT4 | TRELLIS_FF | DP16KD | Max frequency |
|---|---|---|---|---|---|
| 1 | 64 entries in flip-flops, compare of all entries in one registered stage | 32,955 | 9,411 | 20 | not reached, the static placer did not converge in 2.5 h |
| 2 | 64 entries in three SECDED RAM copies, scanned one entry per clock | 16,285 | 4,121 | 26 | 56.57 MHz |
| 3 | as run 2, sector bit and replace result registered in the set buffer | 15,713 | 4,127 | 26 | 61.11 MHz |

In run 3 each `cache_manager_ctl` copy takes about 2,990 LUT4 and 666 flip-flops, each
`stripe_directory_ctl` copy 517 LUT4 and 306 flip-flops, and the remaining 4,100 LUT4 are the output
voters, the directory field logic, the SECDED decoders and encoder of the directory RAMs and the
scrub sequencers. The EBR are the 20 of the directory (tag RAM 1024 words, bitmap RAM 4096 words)
and the 6 of the lock-table copies.

Run 1 shows roughly what the flip-flop lock table costs. The rest of the unit was about 15,000 LUT4
at the time, so the lock table took about 18,000 LUT4 and 5,800 flip-flops, above the 15,400 LUT4
derived in the specification (voter and load multiplexer per bit, 18 LUT4 per entry compare, three
copies). The control code also changed between runs 1 and 2, so this split is an estimate.

## Critical path

Run 2 ran from a control copy through the directory's 128-to-1 sector multiplexer into the
decision logic of another copy (17.7 ns, 14.4 ns of it routing). We registered the sector bit and
the emptiness of a replaced bitmap in the set-buffer copies and let the decision wait one more
clock. Run 3 now runs from a control copy, through its access outputs and their voter, the bitmap
window of the directory and the replace logic, into the popcount that feeds the buffer copies
(16.4 ns, 12.4 ns routing):

```
copy_c.state_q -> copy_c access logic (4 LUT) -> voter -> directory prep_data / window (6 LUT)
  -> group_count CCU2C chain -> directory.copy_a.state_q
```

## Not done

- The directory controls still reach the set buffer combinationally from the voted control
  outputs. Registering them in the directory copies, one clock ahead of every access, and splitting
  the bitmap window from the popcount is the next step. It was not made.
- NDATA = 9 was not placed and routed. It elaborates and its unit test passes.
