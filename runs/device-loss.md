# Device loss on reads, DEVICE_LOST through a core reset, and the read-ahead rebuild

Three top-level cases were known misses on `b9dd22d`: device_silent_read and lost_core_reset (design
review rows 20 and 21) and rebuild_read_ahead. Planted fault F06 was missed by its case. This record
gives the causes, the fixes (`4a6b919`, with the replan reworked for logic depth in `756dcfe`) and the
runs.

## Failed reads did not count

The stripe engine counted only failed writes toward a device's RETRY_LIMIT. A READ whose device had
stopped answering retried its attempt RETRY_LIMIT times and then sent zeros with arg1 = 1, and a
read-modify-write that needed the device failed with status 2 and left its slot dirty. Nothing ever
declared the device lost, because no write reached it.

Reads and writes now share one count of failed transfers per device, cleared by any transfer that
ends well, and the (RETRY_LIMIT + 1)th failure in a row declares the device lost. A new control flag
(`replan`) marks an attempt in which a member was declared lost. A READ in that state goes back to
START and is solved, and a failed read-modify-write or rebuild attempt is repeated from ATTEMPT,
which plans it without the device. Either is allowed past RETRY_LIMIT, and the attempt count is
compared with less-than so that it stays bounded.

## A core reset cleared DEVICE_LOST

The lost devices live in the stripe engine's control state, which the core reset clears, and
DEVICE_LOST is read-only. A new triplicated record (`lost_keep_ctl`, three copies in `hr_core`) is
reset by the board reset only. It follows DEVICE_LOST while the engine's `running` flag is set, and
the engine loads its lost devices from it in the first clock after the reset. The devices of a
rebuild that the reset stops stay in the record, so rebuild_core_reset now expects DEVICE_LOST =
0x040 after its reset and reads the replaced device's chunks, which must come from the solve.

| Case | `b9dd22d` | `4a6b919` |
|---|---|---|
| device_silent_read | fail: 4 READs with arg1 = 1, 2 slots dirty after FLUSH_DONE, 6 sectors stale on flash | pass: device 2 lost during the READs, all answered from the solve, 0 dirty slots |
| lost_core_reset | fail: DEVICE_LOST 0x000 after the reset, 2 dirty slots | pass: DEVICE_LOST 0x008 after the reset, 0 dirty slots |
| rebuild_core_reset | pass (expected DEVICE_LOST = 0) | pass with DEVICE_LOST = 0x040 after the reset and its READs solved |

```
device 2 silent at 4448.6 us
READs of the silent device answered 1138.5 us after it fell silent
device 2 declared lost
STATUS 0x000002ff after the FLUSH_DONE: 0 dirty slots, 0 locks in use
```

```
DEVICE_LOST 0x008 after the core reset
READs of the dead device after the reset: 4 of 4 READs answered in 1056.4 us
after the FLUSH_DONE: 0 dirty slots, DEVICE_LOST 0x008, 0 reads or writes sent to the dead device since it was declared lost
```

## rebuild_read_ahead

We traced the case with a print of the voted cache manager and stripe engine phases. The polls were
not at fault. The rebuild waited about 2.7 ms for the replaced device's identification, and later
steps were missed because link B's poll queued behind its writes. The scenario itself never came:
a READ of stripe p + 1 enters the stripe engine's second context while the rebuild stripe p holds
the first, the engine reports in command order, so the READ ends right behind p and releases its
lock before the rebuild asks for p + 1. The monitor of refused rebuild locks read 0 over the whole
rebuild. The RTL follows the interface here, so the bench was changed.

Link B now reads a sector of stripe p + 2 at each new step, which takes the second context, and
link A sends its four READs and two writes of p + 1 20 us later. Its first READ then holds the lock
of p + 1 while it waits for the engine, and the rebuild is refused. The case fails if no rebuild lock
is refused or if a flush runs during the rebuild, since then a refused lock might be a flush's.

```
REBUILD_PROGRESS stripe 1 at 11194.9 us, 0 refused rebuild locks so far
REBUILD_PROGRESS stripe 2 at 11931.0 us, 2 refused rebuild locks so far
REBUILD_DONE seen at 20473.8 us, reads ahead at 9 stripes, 2 refused rebuild locks, 0 flushes
```

Only the first steps meet a held lock. Link A is still busy with the READs of the previous step at
the later ones, so the rebuild takes each lock first.

## F06

F06 flips the loader's wait in FULL_WAIT, so a chunk may be requested from SDRAM on the free flag of
the previous chunk's device. It matters only if the new chunk's device still holds a write in the
loader's ring half. The bench now counts the clocks in which the loader waits for such a device and
fails any SDRAM request of a chunk whose device still holds the half. Over the whole short suite on
`4a6b919` (45 cases, 2 jobs, 30 min 26 s, all passed) the count was 0:

```
stripe engine: 11 commands, 8 flushes, loader waited 0 clocks for a busy ring half      (slow_device)
all 45 cases: 1,227 engine commands, 720 flushes, 0 clocks waited
```

The cache manager keeps at most two commands on the engine, and a slot frees only with the oldest
done report, which waits until every device has written that command's half. The loader alternates
halves, so by the time it takes a command into a half, the previous command of that half has left
the engine and its devices have finished. To see both checks fail once, we built a throwaway copy
whose monitor looks at the other ring half and counts the clocks with the free flag set instead of
clear. seq_full_stripes then failed with `stripe engine: a chunk is loaded into a ring half that its
device still writes` (2,070 failures, the first at 811.9 us) and printed `loader waited 32 clocks`.

We marked F06 equivalent with this evidence and drew F10
from the parity pool with seed 2 (`7927ac7`) before running it.

## Runs on the final RTL

The replan first added two branches to the loader's phase logic, which put 42 stripe engine
registers at 9 LUT levels (131 endpoints over 8 in all). Folding the replan into the registered
attempt flag and the existing retry branch brought that back to 4 (92 in all, 89 on `9f65674`). The
4 are a context status bit and a chunk bit in copies b and c, whose logic the change did not touch,
so we left them in the known miss.

| Check | Result on `756dcfe` |
|---|---|
| `make lint` | pass, NDATA = 8 and 9 |
| stripe engine unit testbench | 240 passed at NDATA = 8 (parity engine, event merge and stripe order pass too, NDATA = 8 and 9, on `4a6b919`) |
| cache manager unit testbenches | 8 passed (directory 21, cache manager 8,933, flush 1,249 checks), RTL unchanged |
| `make synth` | 76,292 LUT4 (91.2%), 138 EBR, no loop (76,118 on `5df8f02`) |
| `make tmr-check` | pass on `4a6b919`: 186 copy instances, 43 held triplets |
| `make depth` | 92 endpoints at 9 levels, known miss |

Top-level cases on `756dcfe` (`build/tb2`, 2 jobs), all passed: device_silent_read, lost_core_reset,
rebuild_read_ahead, device_silent, degraded_read_one, rebuild_one, rebuild_two, rebuild_no_identify,
reset_core, live_reset_core, rebuild_core_reset and sector_lost. The whole short suite passed on
`4a6b919` (above), before the replan was folded into the retry branch.

The planted-fault rows of the stripe engine were run from a table of F01, F03, F06 and F10 in the
build folder (`plant_faults.py run --jobs 2`, 677 s), after `2713088`:

```
clean top:slow_device pass      158 s
clean top:seq_full_stripes pass      122 s
F06  parity       missed (equivalent)   165 s  rtl/parity/stripe_engine_ctl.sv: relational_flip '!=' -> '=='
F10  parity       caught                519 s  rtl/parity/stripe_engine_ctl.sv: constant_change "1'b1" -> "1'b0"
4 passed, 0 failed
```

F10 keeps the engine from ever leaving IDLE, and seq_full_stripes times out waiting for READ_DATA.

At NDATA = 9 (`build/tb2/obj_9`, on `756dcfe`) device_silent_read, lost_core_reset,
rebuild_core_reset and rebuild_read_ahead pass, the last with 2 refused rebuild locks as at
NDATA = 8, and the stripe engine unit testbench passes with 240 checks.

Not run: the whole `make test`, `make faults` with every row, `make pack`, the upset campaign (the
new `lost_keep_ctl` copies are in the site list of the netlist check but were never flipped), place
and route, the four-state run and the other top-level cases at NDATA = 9. No top-level case loses a device by another stripe's write while
a read-modify-write is reading it, which is the other way to set the replan flag.
