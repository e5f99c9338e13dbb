RUN = ./run.sh
export BUILD ?= ../build/model
export THREADS ?= 3
# seconds per run, and a timeout fails the run
export LIMIT ?= 300
QUIET = FRAME_DROPS=0 ACK_DROPS=0
REBUILD = REBUILD=1 FULL_SLOTS=1 WRITE_FAILS=0 ABORTS=0

.PHONY: model messages messages-variants flushes flushes-variants pipeline pipeline-variants order order-variants

model: messages messages-variants flushes flushes-variants pipeline pipeline-variants order order-variants

messages:
	$(RUN) messages.m msg-drops pass
	$(RUN) messages.m msg-clock-loss pass CLOCK_LOSSES=1 ACK_DROPS=0
	$(RUN) messages.m msg-host-restart pass HOST_RESTARTS=1
	$(RUN) messages.m msg-core-reset pass CORE_RESETS=1
	$(RUN) messages.m msg-flash-faults pass $(QUIET) AGING=1 WRITE_FAILS=1 RING_LOSSES=1 SDRAM_ERRORS=1
	$(RUN) messages.m msg-degraded pass $(QUIET) AGING=1 DEVICE_LOSSES=1 RING_LOSSES=1 WRITE_FAILS=1
	$(RUN) messages.m msg-lost-sector-degraded pass $(QUIET) AGING=1 DEVICE_LOSSES=1 RING_LOSSES=1 SDRAM_ERRORS=1
	$(RUN) messages.m msg-events pass $(QUIET) EVENTS=1 SDRAM_ERRORS=2
	$(RUN) messages.m msg-read-clock-loss pass READS=1 CLOCK_LOSSES=1 ACK_DROPS=0

# One thread, so that the first counterexample found is always the same one.
messages-variants flushes-variants pipeline-variants order-variants: THREADS = 1

messages-variants:
	$(RUN) messages.m MSG-1-clock-loss-without-drain "every lock is held by an active owner" $(QUIET) CLOCK_LOSSES=1 CLOCK_LOSS_DRAIN=0
	$(RUN) messages.m MSG-2-restart-without-sync "acknowledged sector readable" $(QUIET) HOST_RESTARTS=1 SYNC_HANDSHAKE=0
	$(RUN) messages.m MSG-3-core-reset-without-sync "links finish" $(QUIET) CORE_RESETS=1 SYNC_HANDSHAKE=0
	$(RUN) messages.m MSG-4-restart-keeping-clock "ACK outside the host window" $(QUIET) HOST_RESTARTS=1 RESTART_DROPS_CLOCK=0
	$(RUN) messages.m MSG-5-unbounded-flush-retry "links finish" $(QUIET) AGING=1 SDRAM_ERRORS=1 RETRY_LIMIT=0
	$(RUN) messages.m MSG-6-scrub-split-grant "acknowledged sector readable" $(QUIET) SCRUB_ONE_GRANT=0
	$(RUN) messages.m MSG-7-degraded-recompute-without-rebuild "acknowledged sector readable" $(QUIET) AGING=1 DEVICE_LOSSES=1 RING_LOSSES=1 DEGRADED_REBUILD=0
	$(RUN) messages.m MSG-8-lost-sector-without-parity "acknowledged sector readable" $(QUIET) AGING=1 DEVICE_LOSSES=1 RING_LOSSES=1 SDRAM_ERRORS=1 LOST_SECTOR_PARITY=0
	$(RUN) messages.m MSG-9-no-ack-repeat "links finish" FRAME_DROPS=0 ACK_REPEAT=0
	$(RUN) messages.m MSG-10-flush-wait-blocks-events "links finish" $(QUIET) EVENTS=1 SDRAM_ERRORS=2 DRAIN_WHILE_FLUSH_WAITS=0
	$(RUN) messages.m MSG-11-drain-waits-for-flash-read "a draining reader waits for no flash read" $(QUIET) READS=1 CLOCK_LOSSES=1 READ_DRAIN=0
	$(RUN) messages.m MSG-12-read-words-never-taken "links finish" $(QUIET) READS=1 CLOCK_LOSSES=1 READ_DISCARD=0

flushes:
	$(RUN) flushes.m flush-pairs pass
	$(RUN) flushes.m flush-failed-stripe pass STRIPE_FAILS=1
	$(RUN) flushes.m flush-aging pass AGING=1
	$(RUN) flushes.m flush-rebuild pass $(REBUILD)
	$(RUN) flushes.m flush-rebuild-partial pass REBUILD=1 WRITE_FAILS=0 ABORTS=0
	$(RUN) flushes.m flush-rebuild-write-fail pass REBUILD=1 ABORTS=0
	$(RUN) flushes.m flush-rebuild-writes-wait pass $(REBUILD) WRITE_PASSES_REBUILD=0

flushes-variants:
	$(RUN) flushes.m FLUSH-1-results-in-completion-order "a stripe in the engine is locked by its flush" RESULTS_OLDEST_FIRST=0
	$(RUN) flushes.m FLUSH-2-result-to-newest-record "a stripe in the engine is locked by its flush" MATCH_OLDEST=0
	$(RUN) flushes.m FLUSH-3-one-result-register "acknowledged sector readable" RESULT_PER_RECORD=0 STRIPE_FAILS=1
	$(RUN) flushes.m FLUSH-4-issue-before-lock "a stripe in the engine is locked by its flush" ISSUE_AFTER_LOCK=0
	$(RUN) flushes.m FLUSH-5-sweep-ends-in-flight "FLUSH_DONE before the flushed stripes are on flash" SWEEP_END_WAITS=0
	$(RUN) flushes.m FLUSH-6-release-wakes-links-only "links finish" RELEASE_WAKES_RECORDS=0
	$(RUN) flushes.m FLUSH-7-rebuild-lets-flush-through "acknowledged sector readable" $(REBUILD) REBUILD_REFUSES_FLUSH=0

pipeline:
	$(RUN) pipeline.m pipe pass
	$(RUN) pipeline.m pipe-writes pass READS=0
	$(RUN) pipeline.m pipe-two-flushes pass RECORDS=2
	$(RUN) pipeline.m pipe-two-flushes-writes pass RECORDS=2 READS=0

pipeline-variants:
	$(RUN) pipeline.m PIPE-3-release-keeps-refresh "stale lock write-back" RELEASE_DROPS_REFRESH=0
	$(RUN) pipeline.m PIPE-4-lock-write-without-bypass "stale lock write-back" WRITE_BYPASS=0
	$(RUN) pipeline.m PIPE-5-decide-before-flags "decision on way flags older than this pass" FLAG_WAIT=0
	$(RUN) pipeline.m PIPE-6-issue-again-after-take "flush command issued twice" RECORDS=2 ISSUE_ONCE=0
	$(RUN) pipeline.m PIPE-7-one-entry-register "a busy way is locked by its stripe" RECORDS=2 ENTRY_PER_RECORD=0

order:
	$(RUN) pipeline_order.m pipe-order pass

order-variants:
	$(RUN) pipeline_order.m PIPE-1-issue-after-lock-update "stale lock compare" ISSUE_AFTER_WRITEBACK=0
	$(RUN) pipeline_order.m PIPE-2-lookup-before-lock "stale directory read" LOCK_BEFORE_LOOKUP=0
