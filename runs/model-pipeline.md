# Pipeline model runs

Command: `make -C model pipeline pipeline-variants` (rumur 2025.02.02, `cc -O2 -mcx16`, 300 s limit per run). The variants run on one thread so that the same counterexample is found every time.

| Run | Setting | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| pipe | as specified | 3,207 | 4,695 | 0 s | no error |
| PIPE-1 issue-after-lock-update | ISSUE_AFTER_WRITEBACK = 0 | 165 | 237 | 0 s | stale lock compare |
| PIPE-2 lookup-before-lock | LOCK_BEFORE_LOOKUP = 0 | 604 | 843 | 0 s | stale directory read |

PIPE-1. Link A's WRITE_DONE pass for stripe 0 enters the pipeline. Once it has passed the lock-update stage, link B's lookup for stripe 1 starts. Link A's write-back then releases lock 0 while link B's request sits between its compare stages and its update, so B decides on a table that no longer exists. In this trace the stale result happens to be harmless. When a stale compare shows the stripe locked or the table full, B goes back to wait after the release that should have woken it, and it waits for another release that may never come. The fix is to issue the next request only after the previous write-back.

PIPE-2. Link A holds stripe 0. Link B reads the set for stripe 0 first, decides "hit in way 0", finds the lock taken and waits with that decision. Link A's WRITE_DONE pass sets its dirty bit and releases the lock. B reruns only the lock stages and writes back a set that it read before A's update. With more writes in flight the same stale decision lets two stripes allocate one way, which is the case in the design review. With 1 thread the model stops at the stale read. With several threads it can first report "granted way taken by another stripe", which is the same fault seen later.

Not checked: aging flushes, host FLUSH, reads, more than one set, and a 3-entry lock table (the compare split is 1 + 1 over two stages).
