# Top-level testbench, short suite

`make -C tb short` builds hr_core inside the shared I/O ring (`rtl/top/hr_io.sv`) with the C++ host,
SDRAM and eMMC models and runs the twelve short cases side by side, after the twelve model self-tests.

## First runs: what the integration found

| Symptom | Cause | Fix |
|---|---|---|
| READ_DATA frames with a bad payload CRC; the flush retried forever on uncorrectable SDRAM words, always the last word of a burst | With the SDRAM clock 72 degrees behind clk_core the part drives word 0 across the core edge CAS latency after the pins, one clock before the controller took it. The words read were the next word, and the last one fell into the model's invalid window (data XOR 3, a double error) | `READ_LATENCY = CL + 1`; the unit SDRAM model drives data in the same clock as the part |
| Every eMMC command at 50 MHz timed out after initialization at 400 kHz had worked | The bench delayed device answers by 16 ns but let each new clock edge overwrite the answer still pending from the edge 20 ns before | The answer due is applied before the next edge |
| eMMC devices saw a start bit on DAT0 only | The device sampled its own busy through the 16 ns answer delay | A device samples the lines with its own drive as it is now; only the FPGA pads see the delay |
| All links stopped after the first flush | A READ of a flushed sector went to READ_SECTOR, which the stripe engine did not build, and the link waited for it | READ_SECTOR built |
| seq_full_stripes and aliasing_streams: one READ_DATA not in time | Eight reads of flushed sectors in turn, each a chunk read that may wait behind a stripe write, take about 5 ms, not 2 | Read-back limit 8 ms, derived in the case |
| reset_rx_b: link B not down within 100 us; reset_tx: a return frame with a bad header CRC | The case timed the reset from when the DOMAIN_RESET write was queued on the host, but the write waited 4.6 ms behind link A's queued frames. The bad CRC was the frame the tx reset cut at 11,527.5 us, which a host discards and asks again for | The reset is timed from the write's acknowledgement, and return-link CRC errors are allowed during a tx reset |

## Run on the code of commit f5e7b15

| Case | Result |
|---|---|
| 12 model self-tests | pass |
| seq_full_stripes | pass: 512 acknowledged writes, 4 stripes checked on flash with P and Q |
| aliasing_streams | pass: 512 writes, link B from stripe 512 (set 0); 108.1 + 107.9 MB/s acknowledged, 117.7 MB/s flushed over the short run |
| short_frames_stalls | pass: 178 writes, 7 stripes, bad CRCs, truncated frames and dropped ACKs exercised |
| clock_loss | pass: 466 writes, 4 outages at header, payload, CRC and gap |
| restart_sync | pass: 504 writes, restarts idle and with frames behind a flush |
| reset_rx_a, reset_emmc | pass |
| random_sectors | fail: FLUSH_DONE never comes after scattered partial-stripe writes |
| reset_core | fail: CORE_RESET not on both links within 100 us; AUTO REFRESH 4 clocks after AUTO REFRESH; a later FLUSH unanswered |
| reset_rx_b | fail: link B not down within 100 us of its software rx reset (case timing, fixed after this run; passes, 506 writes) |
| reset_tx | fail: a return frame with a bad header CRC 4.6 ms after the tx reset was queued (the cut frame, fixed after this run; passes, 506 writes) |
| reset_board | fail: writes stop being acknowledged before the board reset |

The failing cases are listed in `tests/known_misses.txt`. The slowest case takes about 13 minutes of
wall time with twelve cases side by side, so the per-case limit is 900 s.
