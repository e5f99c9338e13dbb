# Replaced device given up in a rebuild

A channel gives its device up after four failed identifications and then reads ready and ends every
command at once with status 2. The rebuild sequencer left INIT on ready alone, so a rebuild with
REBUILD_END = 0 wrote no stripe, reported the device rebuilt and cleared its DEVICE_LOST bit. Only
the first later read or write declared it lost again.

## Fix

The given-up flag (`absent` of the bus control) now crosses to the core in the channel's status
synchronizer beside ready, busy and acknowledge, and leaves the channel as `ch_given_up`. The cache
manager copies register it every clock. INIT now ends in a new phase LOSE, which pulses
`lost_declare` for the replaced devices whose channels gave up. The stripe engine takes the pulse
into its out-of-retries register, so the device is marked lost and gets its DEVICE_LOST exactly as
after a failed write. LOSE waits until the registered lost devices include them, and NEXT then ends
the rebuild at once when no replaced device is left. A second new phase, REPORT, holds REBUILD_DONE
until the stripe engine reports no DEVICE_LOST left (`device_event`), so the merge, which stages the
engine's events first, sends the DEVICE_LOST events ahead of it.

The first version put the declaration and the end test straight into INIT and NEXT and ORed the pulse
into the stripe engine's lost and pending sets. It raised the endpoints over 8 LUT levels from 28 to
296, 257 of them in the cache manager copies. With every new test registered as a single bit and the
pulse taken through the out-of-retries register, the count fell to 14.

A device given up after power-up or an emmc reset, with no rebuild running, keeps the old rule and
is declared lost by its first read or write.

## Results

The unit case `case_rebuild_given_up` runs three rebuilds: device 4 alone with REBUILD_END = 0,
devices 2 and 4 with REBUILD_END = 6 and only device 4 given up, and both given up with
REBUILD_END = 6. The stripe engine model of the testbench holds each DEVICE_LOST for 20 to 200
clocks. On a copy of the RTL whose INIT went straight to NEXT without the pulse (the old behaviour)
the case failed with 14 checks, the first ones being:

```
FAIL [rebuild_given_up] REBUILD_DONE 00000010, 80000000 expected at 223167000
FAIL [rebuild_given_up] one lost_declare pulse naming the given-up devices: 0 pulses, 0000000000 at 223167000
FAIL [rebuild_given_up] DEVICE_LOST for '{}, '{'h4} expected at 223167000
FAIL [rebuild_given_up] REBUILD_DONE 00000014, 80000004 expected at 246886000
cache_manager_tb NDATA=8: 1871 passed, 14 failed
```

| Check | Before (`8a41166`) | After |
|---|---|---|
| `make synth`, whole design | 67,933 LUT4, 33,110 FF, 138 EBR | 68,137 LUT4, 33,245 FF, 138 EBR |
| cache manager / stripe engine / eMMC channels | 12,093 / 14,923 / 21,792 LUT4 | 12,163 / 14,956 / 21,907 LUT4 |
| `make tmr-check` | PASS, 186 copies, 10,323 voted bits, 49 held triplets (2,002 bits) | PASS, 186 copies, 10,398 voted bits, 49 held triplets (2,002 bits) |
| `make depth` | known miss, 28 endpoints over 8 (22 at 9) | known miss, 14 endpoints over 8 (12 at 9) |
| `make tb JOBS=2` | not run here | 15 model tests and 45 of 45 cases pass, 69 minutes 13 seconds |
| rebuild_no_identify (REBUILD_END = 2) | DEVICE_LOST and REBUILD_DONE 3.58 ms after DEVICE_REPLACE, on the first rebuild write | 3,197.9 us after DEVICE_REPLACE, at the end of INIT, REBUILD_PROGRESS 0x00000000 |
| cache manager unit testbench | not run here | 9,567 passed, 0 failed |
| two-flush unit testbench (`cache_flush_tb`) | not run here | 8 cases, 1,249 passed, 0 failed |
| stripe engine unit testbench, NDATA 8 and 9 | not run here | 246 passed each, with the new check of two declared devices |
| eMMC channel unit testbench, sample delays 4 and 3 | not run here | 57 passed each |

The 14 are the six link A command copy bits of the baseline, one stripe engine copy bit at 8.5 and
seven endpoints of cache manager copy_a. These are the rebuild's first flag at 8.2 (over in copies b
and c at baseline) and six link and job phase bits at 9 on a path from the directory's set buffer
through the write decision. That path is unchanged RTL, and copies b and c map it in 8 levels, so it
moved with ABC's mapping. The lock table scrub flag and the 15 stripe engine endpoints of the
baseline are no longer over.

The "before" figures of synthesis, the netlist check and depth come from `make synth tmr-check depth`
on `8a41166` in a separate build folder. The "after" figures of synthesis, the netlist check, depth
and the top-level suite are from `3fbe2fb`, and the unit results from the same RTL.

rebuild_no_identify now also checks that each link gets its DEVICE_LOST before REBUILD_DONE and that
REBUILD_PROGRESS reads 0 afterwards. Its device is replaced alone, so the rebuild ends at once after
the declaration and no stripe is rebuilt. The stripe engine check declares two devices with the
merge held for 40 clocks. It failed with 3 checks on a copy of the stripe engine that ignores the
pulse.

Not run: the top-level case with REBUILD_END = 0, which is written separately from the interface
document; the planted-fault check, the upset campaign, coverage, the four-state run, place and route
and synthesis at NDATA = 9. The cache manager unit testbench at NDATA = 9, which CI does not run,
did not build: g++ stopped with "lvalue required as left operand of assignment" in Verilator's code
for a bit select of a 144-bit keep bitmap in `case_two_flushes`, which this work did not change. The
baseline was not built at NDATA = 9 to compare. No case gives a device up after power-up or an emmc
reset, or during a rebuild after INIT.
