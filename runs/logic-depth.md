# Core-clock logic depth after the phase, flag and decode cuts

`make synth depth` on 8a41166 (the RTL of 2931533) failed with 28 core-clock endpoints over 8 LUT
levels, 22 of them at 9:

```
depth: 61664 endpoints on clk_core, LUT levels: 0:19103, 1:5159, 2:18497, 3:5350, 4:3817, 5:4515, 6:3235, 7:1240, 8:726, 9:22
FAIL depth: 28 endpoints over 8 LUT levels on clk_core
```

We traced the worst path of each group through the flattened netlist and fixed its cause.

## Lock table scrub flag

The register at 9 levels had no source line of its own. Its input was a function of all 64 data bits
of the lock table RAM's read register. The decode of a correctable syndrome read one table bit per
high nibble with an index (`SINGLE_SYNDROME[{v, syndrome[3:0]}]`). Yosys turned each index into a
16-entry ROM, took the syndrome register in as the ROM's address register and, when it mapped the ROM
back to logic, made that a data register. The lookup so moved in front of the register, behind the
syndrome tree, and each of the lock table's RAM copies got five or six such registers. The table bit
is now an AND-OR of the low nibble's one-hot decode, the same function, which no pass reads as a
memory (9689707). In a synthesis of the lock table alone the extra registers are gone.
The SECDED testbench (52,836 checks) and the lock table testbench (81) pass.

## Link A command copies

Two state bits of each link command copy took the RX FIFO's double-error flag, which left the
syndrome register through seven LUT levels, because synthesis shared the flag decode with the
correction's nibble decodes. `link_ram_sdp` now forms the flags from kept low-nibble terms and a kept
nonzero test (233e0f8). The link unit testbench passes (225 checks).

## Stripe engine control copies

The copies' binary phase, the dirty-chunk flags behind the cache manager's voter and two carry chains
are described in the stripe engine's out-of-context record (ac3b0f9, df8b181, 179ea97). The phase is
now one-hot, the chunk flags pass a held register a clock ahead of the copies, the late handshakes
move only their own phase bits, and the lowest-bit searches are plain OR terms.

## Result

| Synthesis | Over 8 | At 9 | Stripe engine copies over 7 | Where the rest lie |
|---|---|---|---|---|
| 8a41166 | 28 | 22 | 202 | lock table scrub flag, link A copies, stripe engine copies, cache manager copies at 8.2 |
| ac3b0f9 and 233e0f8 | 13 | 7 | 101 | lock table scrub flag, `chunks` of two stripe engine copies, cache manager copies at 8.2 |
| df8b181 | 6 | 0 | 6 (7.5 and 7.6) | cache manager copies at 8.2 |
| 179ea97 | 6 | 0 | 0 (highest 7.0) | cache manager copies at 8.2 |

```
depth: 61766 endpoints on clk_core, LUT levels: 0:19072, 1:5160, 2:18613, 3:4998, 4:4201, 5:4550, 6:3247, 7:1388, 8:537
   8.2    353  u_cache.copy_b  (core.u_cache.copy_b.state_q_TRELLIS_FF_Q_22.DI)
   8.2    353  u_cache.copy_c  (core.u_cache.copy_c.state_q_TRELLIS_FF_Q_22.DI)
FAIL depth: 6 endpoints over 8 LUT levels on clk_core
```

On 179ea97 the lock table scrub flags are at most 6 levels deep, the link A command copies at most
8, and the stripe engine copies at most 7. `make tmr-check` passes on the same netlist (186 copies,
10,404 voted state bits, 50 held registers with 2,010 bits in 6,030 flip-flops), and the whole
design takes 67,740 LUT4 against 67,933 on 2931533.

The endpoints left over 8 are three state bits in each of two cache manager control copies, a carry
compare on the voted state and six LUT levels behind it. They were at 8.2 on 8a41166 as well. The
cache manager's lock rules are being reworked, so we left `cache_manager_ctl` alone and kept the known
miss with the new count.

## Tests

On 179ea97 `make tb JOBS=3` passes all 45 short top-level cases and the 15 model tests, and `make
lint` passes for NDATA 8 and 9. The unit testbenches of the SECDED decode's users pass: SECDED, lock
table, link, stripe engine (NDATA 8 and 9), SDRAM, eMMC channel and register block. The cache unit
testbenches pass as well (cache manager 9,521 checks, two flushes 1,249, directory 22, ECC RAM with
and without the read register 12 each).

## Not checked

- The upset campaign was not run on the new site lists.
- The cache manager's own out-of-context timing was not rerun after the SECDED decode change, which
  also changes its directory and lock table RAMs.

## Cache manager control copies, 54fdde5

On 6d566c7 `make synth depth` failed with 7 endpoints over 8 levels, six at 9 and one at 8.2, all in
copy a of `cache_manager_ctl`:

```
depth: 62360 endpoints on clk_core, LUT levels: 0:19213, 1:5294, 2:18921, 3:5207, 4:4162, 5:4298, 6:3232, 7:1484, 8:543, 9:6
   9.0    145  u_cache -> u_cache.copy_a  (core.u_cache.copy_a.state_q_TRELLIS_FF_Q_190.DI)
   8.2    363  u_cache.copy_a  (core.u_cache.copy_a.state_q_TRELLIS_FF_Q_19.DI)
FAIL depth: 7 endpoints over 8 LUT levels on clk_core
```

We traced every endpoint back to its sources and mapped the flip-flops onto `cm_state_t`. The six at
9 were link phase bits, `job.way` and `job.after`. Each started at the hit flags of the directory's
set buffer, whose voter sits outside the copy, so ABC counted the copy's own seven levels from time
0 and the path came out at 9. The decision took the flags through `first_way`, the `hit != 0` test
and the select by `job.way` before the priority logic of the next state. The one at 8.2 was
`rebuild.first`, which compared the whole next rebuild phase and so sat behind the carry compare
`rebuild.count < 2` of CHECK.

To find causes rather than one run's placement of them, we synthesized `cache_manager_ctl` alone
(17 s a run) and added to each input the arrival it has in the whole design. The SDRAM port's
`sd_rd_done` (2 levels) then showed up at 9 in one variant, and `se_cmd_ready` (2 levels) in
another. The changes:

- Each copy registers a reduced view of the way flags every clock: any hit and the lowest hit way,
  a busy hit, an idle dirty way, the flags of `job.way`, the sector bit and the sweep's two
  candidate sets. The read pass waits one clock more (`read_end`, a constant per pass), so the
  decision reads its own register. Every pass through J_READ is one clock longer.
- `rebuild.first` is formed from the ISSUE phase and the grant that enters it, and CHECK's count
  test is `count[6:1] == 0`.
- The last SDRAM read word is registered (`sd_end`) and releases the link a clock later.
- The flush take's return to FS_IDLE moved to the late handshakes, like the other takes.

One-hot codes for the link, rebuild and job phases were tried as well. They removed the compare
behind each voter, but cost 591 LUT4 in the unit and brought the out-of-context figures down to
106.68, 104.44 and 104.09 MHz, so they were dropped.

## Result

| Synthesis | Over 8 | 9 to 9.9 | 8 to 8.9 | Cache manager out of context, seeds 1, 2, 3 (MHz) | Unit LUT4 / FF |
|---|---|---|---|---|---|
| 6d566c7 | 7 | 6 | 543 | 111.59, 107.11, 110.99 | 11,314 / 6,476 |
| 54fdde5 | 0 | 0 | 521 | 109.30, 106.77, 112.40 | 11,381 / 6,530 |

```
depth: 62468 endpoints on clk_core, LUT levels: 0:19213, 1:5297, 2:19001, 3:5178, 4:4040, 5:4411, 6:3181, 7:1626, 8:521
   8.0    424  u_cache.copy_a  (core.u_cache.copy_a.state_q_TRELLIS_FF_Q.DI)
PASS depth: every endpoint on clk_core within 8 LUT levels
```

The out-of-context runs use `make -C tb/unit/cache ooc` with the heap placer against 120 MHz, with
the seeds routed one after another from one netlist. The mean moves from 109.90 to 109.49 MHz, well
inside the spread between seeds. The whole design takes 68,006 LUT4 against 67,970.

## Margin left

The copies' own logic is still 8 levels deep in places, counting the voter inside the copy, and
ABC fills every cone up to the deepest one. In the copy synthesized alone 80 to 117 state bits sat
at 8 in the variants we ran, from the J_IDLE pick (link and rebuild phase compares ahead of the `job.set` select), the
RB_NEXT compare of `progress` with `last`, and the link phase priority chain. The inputs that arrive
through another unit's voter (`cm_cancel`, `se_cmd_ready`, `sd_req_ready`, `lk_entry`) still meet
paths of 6 to 7 levels and can reach 9 in another synthesis.

The link command copies keep their endpoints at exactly 8 (bits 10 and 48 of `state_q` and
`header_word`). Their cause is shared: `hr_core` merges the cache manager's voted read strobes with
the stripe engine's (`rd_valid`, `rd_last`, `rd_status`), two levels in front of every link copy.
Registering the merge would move host read data by a clock against `cm_done_valid`, which the link
orders against the last word, so it was not changed here.

## Tests on 54fdde5

| Check | Result |
|---|---|
| Cache unit testbenches (`make -C tb/unit/cache test`) | cache manager 9,769 checks, two flushes 8 cases and 1,249 checks, directory 22, ECC RAM 12 and 12, none failed |
| `make tmr-check` | PASS, 186 copies, 10,533 voted state bits, 51 held triplets with 2,046 bits |
| `make depth` | PASS, and the check fails on the netlist of 6d566c7 with the known miss removed |
| `make -C model pipeline pipeline-variants` | the four configurations pass and the five variants give their counterexamples, PIPE-5 among them |
| `make -C tb short JOBS=2` | 15 model tests pass. The top-level cases had not all finished when this was written (see below) |

The model now registers the copies' view of the way flags and decides on it, and its job count
reaches 9. The one-hot variant passed the same unit testbenches (9,768 checks) before it was dropped.

## Not checked

- The top-level short suite was started on 2 jobs beside the unit build and had passed 38 of its 46
  cases, with none failed, when the record was committed (18:37 UTC).
- Lint was run only as the cache unit's Verilator lint, which gives the same six counted warnings as
  6d566c7. `make lint` and the whole `make test` were not run.
- The cache unit's planted flush faults (`make -C tb/unit/cache flush-mutant`), the planted-fault
  check, NDATA = 9 and the upset campaign were not run on the new state.
- The unit cases named for PIPE-5 in the model's README were not rerun with the decision a clock early.
