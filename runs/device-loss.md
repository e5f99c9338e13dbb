# Device loss on reads, DEVICE_LOST through a core reset, and the read-ahead rebuild

Three top-level cases were known misses on `b9dd22d`: device_silent_read and lost_core_reset (design
review rows 20 and 21) and rebuild_read_ahead. Planted fault F06 was missed by its case. This record
gives the causes, the fixes on `4a6b919` and the runs on that RTL.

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
| device_silent_read | fail: 4 READs with arg1 = 1, 2 slots dirty after FLUSH_DONE, 6 sectors stale on flash | pass: device 2 lost at the first READ, 0 dirty slots |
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

FILLED IN BELOW
