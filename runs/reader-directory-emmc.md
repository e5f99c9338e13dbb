# Left READ, directory capture, identification time-out and ring counts

Four gaps of the link reader, the directory, the eMMC channel and the counters were closed on the
branch from `53e8d4a`. Each has a unit case and most a short top-level case that fail on the code
before the change. The "before" runs used `53e8d4a` with the new testbench files copied in, and for
ring_corrected_count also the counting of `hr_core` before `a52d946` (every clock in which
ring_single is set).

## Causes and fixes

A READ served from flash is granted when the stripe engine takes it. The reader waited in its read
data phase for the 64 words, also after a clock loss, so it reported idle to the clock monitor only
after the flash read. We made the reader leave a granted READ at once on a clock loss, drop its words
as they come and take no further frame until the READ's done. The READ is counted as cancelled and not
executed, so the host sends it again after SYNC. The stripe engine's return port has no ready, so
the dropped words stall nothing, and the lock is released by the cache manager as usual.

The cache manager's directory pass raises cap_en for one clock past its last read. In that clock the
RAM output is the pass's last word again or a scrub read, and the set buffer took it into the word
after the pass while the read error flags counted it once more. The directory now delays its own read
enable by two clocks in three voted registers and takes a capture only where that delayed enable is
set. The cache manager is unchanged.

A replaced device that never completed identification kept its channel cycling through power-up, so
ch_ready stayed low and the rebuild waited at stripe 0. The channel now gives a device up after four
failed identifications since its reset. It holds the device in reset with the clock stopped, reports
ready and ends every command at once with a timeout, and the stripe engine declares the device lost
after RETRY_LIMIT retries of the first write. Each failed identification counts as a channel timeout.

Counter 49 already counted a corrected ring word once per done report since `a52d946`. The new case
shows it, and shows the earlier counting fail.

## Report lines

```
PASS read_clock_loss: 497 acknowledged writes, 3 stripes checked, 0 flash failures; rx reset 2.08 us after the stop, READs answered on both links
FAIL read_clock_loss: 1 failures, first: 4528.855us clock loss: rx reset of link A 491.14 us after the stop, 15.6 us allowed after the clock stops
PASS ring_corrected_count: 128 acknowledged writes, 1 stripes checked, 0 flash failures; counter 49 moved by 1
FAIL ring_corrected_count: 1 failures, first: 3195.989us counters: counter 49 moved by 8373 for one corrected ring word, 1 expected
FAIL rebuild_no_identify: 1 failures, first: 44537.589us bench: timeout waiting for DEVICE_LOST and REBUILD_DONE on both links
PASS rebuild_no_identify: 1352 acknowledged writes, 6 stripes checked, 0 flash failures; silent replaced device given up and lost again, 4 of its sectors solved, counter 43 moved by 4
identification given up 3192.4 us after the reset
```

## Before and after

| Check | Before | After |
|---|---|---|
| link unit testbench, clock loss during a flash READ (granted before the loss, and granted at the cancel) | 13 failures: no rx reset within 20 us, READ not counted, SYNC not answered | 219 passed, 0 failed |
| read_clock_loss: rx reset after the clock stops (device waits 20 us before each block) | 491.14 us | 2.08 us |
| directory unit case, read errors of passes of 2 and 4 words with every word planted | 3 and 5 counted | 2 and 4 |
| eMMC unit testbench, CMD1 never answered | ch_ready never rises, 26 attempts, testbench time-out | given up after 4 attempts at 3,192 us, commands end with status 2 |
| rebuild_no_identify | no DEVICE_LOST or REBUILD_DONE within its 40 ms limit | REBUILD_DONE 0x80000000 and DEVICE_LOST 0x010 3.58 ms after DEVICE_REPLACE |
| ring_corrected_count: counter 49 for one corrected ring word | 8,373 | 1 |

On `c40ef68` the short suite (`make -C tb short JOBS=3`) passes its 15 model self-tests and all 34
top-level cases, the three new ones among them, with no known miss. Lint is clean for NDATA 8 and 9
(40 waived warnings each, as before). The unit testbenches of the link (219 checks), the directory
(NDATA 8 and 9), the cache manager (NDATA 8) and the eMMC channel (both sample delays) pass.

Synthesis of `c40ef68` gives 73,202 LUT4 against 72,162 on `53e8d4a`. The eMMC channels grew by
about 87 LUT4 each and the links by about 90 each. `make tmr-check` passes with 28 held registers (the
directory's delayed read enable is the new one), and `make depth` still reports the same 12
stripe engine registers at 9 LUT levels and no other register above 8.

## Not run or not checked

- The planted-fault check on `1034061` gives the same outcome as before (8 caught, F05 equivalent,
  F06 a known miss), and the parity, stripe engine and event merge testbenches (NDATA 8 and 9), the
  register block, lock table and SDRAM testbenches pass. `make test` as a whole and the self-tests of
  the checks were not run on the branch.
- The Murphi message model does not have the left READ, and the pipeline model keeps the extra
  capture clock.
- No case reads a given-up device's sector before its first write, has a device fail identification
  after power-up, or runs a rebuild with REBUILD_END = 0 on a given-up device.
- Counter 50 is only checked to stay at 0. The upset campaign, place and route, coverage and the
  netlist run were not rerun.
