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
