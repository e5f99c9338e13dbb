# Configuration flash image and in-orbit update

The requirement is that the configuration flash holds a golden and an update image and that a failed
update boots the golden one. Before this work the images and their jump table were left to a later
step, and the updater refused PROGRAM and ERASE only below 0x400000. The boot scheme is described in
the specification ("Configuration images and boot") and the host procedure in the interface document
("Configuration flash").

## Which multi-boot tool

We packed an empty LFE5U-85F configuration with and without `ecppack --bootaddr 0x400000` and
compared the two bitstreams. Six bytes differ: control register 0 goes from 0x40000000 to 0x40100000
(the multi-boot bit), one bit of stream frame 12,765 is set (chip frame 528, bit 1135, the BOOTADDR
bit for address bit 22 in tile EFB1_PICB1), and the CRCs of the first frame and of that frame change.
`ecpunpack` reads the result back as `word: BOOTADDR 01000000`.

`ecpmulti` assembles several bitstreams into one flash file and rewrites each one's BOOTADDR to point
at the next. It does not fit our layout:

| Run | Result |
|---|---|
| `--golden` at address 0 | refused: `Invalid offset: 0` |
| three inputs, golden at 0x200000, 128 Mbit | `.bit` files at 0x000100, 0x200100 and 0x400100 (256 bytes of 0xFF in front of each), the jump table at 0xFFFF00 (58 bytes, JUMP with read opcode 0x03 to 0x200000) |

So each image is packed by `ecppack --bootaddr`, and `flow/flash_image.py` places the two `.bit`
files at 0x000000 and 0x400000 and writes a jump table to 0x000000 in the same form. The self-test of
the check compares that form with `ecpmulti`'s output byte for byte.

The jump table sits in the last sector, which the updater used to accept for PROGRAM and ERASE. An
erase of 0xFF0000 from the links would have removed the fallback. The updater now refuses every
PROGRAM and ERASE outside 0x400000 to 0x7FFFFF. The register unit testbench's new check "flash jump
table sector refused" fails on the previous RTL (4 of 4 checks, NDATA 8 and 9) and passes now.

## make flash-image on the run 10 configuration

`make flash-image FLASH_CONFIG=<seed 1 configuration of run 10>` on the code of commit `0cc7c3d`
(run 10 routed the netlist of `e2a8d98`; the updater change is not in that configuration). It takes about
10 s of CPU time.

```
golden image: 0x000000 to 0x224bb4, LFE5U-85F, 13294 frames and 35328 EBR words with good CRCs, multi-boot, BOOTADDR 0x400000
update image: 0x400000 to 0x624bb4, LFE5U-85F, 13294 frames and 35328 EBR words with good CRCs, multi-boot, BOOTADDR 0x000000
jump table: 0xffff00, JUMP to 0x000000
PASS flash-image: golden image at 0 boots the update image at 0x400000, and the jump table falls back to 0
```

Each image is 2,247,609 bytes, 54% of its 4 MiB region. The 35,328 EBR words are the 138 DP16KD of
the design at 256 words each.

## make flash-image on the run 37 configuration

`make flash-image FLASH_CONFIG=<seed 1 configuration of run 37>` on the code of commit `4198674`.
Run 37 routed the netlist of `3a8d1a7`, so the images hold the design as it is on main. It took 7 s.

```
golden 0x000000 2247609 bytes, update 0x400000 2247609 bytes, jump table 0xffff00 to 0x000000
golden image: 0x000000 to 0x224bb4, LFE5U-85F, 13294 frames and 35328 EBR words with good CRCs, multi-boot, BOOTADDR 0x400000
update image: 0x400000 to 0x624bb4, LFE5U-85F, 13294 frames and 35328 EBR words with good CRCs, multi-boot, BOOTADDR 0x000000
jump table: 0xffff00, JUMP to 0x000000
PASS flash-image: golden image at 0 boots the update image at 0x400000, and the jump table falls back to 0
```

The images are the same size as those of run 10, because the uncompressed bitstream of the device
has a fixed frame count and the design still uses 138 DP16KD.

## Check self-test

`scripts/test_check_flash.sh` (unit suite, about 45 s of CPU time) packs an empty configuration into the good layout
and eleven bad ones. The check passes the good one and fails each bad one for its own reason:

| Layout | Check result |
|---|---|
| golden packed without `--bootaddr` | multi-boot not enabled (control register 0 is 0x40000000) |
| golden with BOOTADDR 0x800000 | BOOTADDR 0x800000, 0x400000 required |
| golden at 0x000100 | no bitstream at 0x000000 |
| golden stretched past 0x3FFFFF by dummy bytes | the bitstream runs past 0x3fffff without PROGRAM_DONE |
| update at 0x410000 | no bitstream at 0x400000 |
| update with BOOTADDR 0x400000 | BOOTADDR 0x400000, 0x000000 required |
| golden and update swapped | golden image: BOOTADDR 0x000000, 0x400000 required |
| golden packed for IDCODE 0x41111043 | IDCODE 0x41111043, LFE5U-85F (0x41113043) required |
| one flipped bit in a golden frame | CRC error after configuration frame 7231 |
| jump table erased | no preamble at 0xffff00 |
| jump table to 0x400000 | JUMP to 0x400000, 0x000000 required |

A copy of the check with the BOOTADDR comparison removed passed three of the bad layouts, and the
self-test failed.

## Top-level case cfg_update

The bench now has an SPI flash model on the configuration-flash pins (`tb/spi_flash.cpp`): 16 MiB,
READ_ID, READ, READ_STATUS, write enable and disable, page program with page wrap and the 64 KiB
sector erase, a write-enable latch, and busy times of 12 us per program and 250 us per erase, far
shorter than a real part's so the case stays short. It reports any program or erase outside 0x400000
to 0x7FFFFF that reaches it, a command other than READ_STATUS while busy, a program or erase without
write enable, a frame that is not whole bytes and an unknown command. Its model self-test
(spi_flash_checks) catches all six planted errors.

The case preloads golden bytes at both ends of the golden region, the jump table and an older update
image over the first two sectors of the update region. Link A then runs the interface document's
procedure for a three-page image while link B writes two stripes. Result in `make tb` on the code of
`0cc7c3d`, 27.3 s with three cases side by side, where all 14 short cases and 13 model self-tests
pass:

```
clock loss at word 64 with 3 frames of link A unacknowledged, 64 programs so far
link A back at 1673.1 us
rx_a reset at word 128, link A back at 3030.6 us
host restart at word 160, link A back at 3721.9 us
resume: word 160 reads 0xffffffff
PASS cfg_update: 256 acknowledged writes, 2 stripes checked, 0 flash failures; 768-byte image in 4.56 ms
through a clock loss, an rx_a reset and a host restart, 0 restarts, 1 erases, 192 programs; 16 writes
outside the update region refused
```

The PROGRAM of word 64 was cut by the clock loss and executed once after the SYNC (192 programs for
192 words). The host restart dropped the PROGRAM of word 160 before it was sent, so the read-back
found it erased and programming went on from it. After the update the first sector holds the image
and erased bytes, the second sector its old content, and the golden region and everything above
0x7FFFFF their preloaded bytes.

| Planted fault (copy of the tree at `d36e53c`) | cfg_update |
|---|---|
| refusal removed (`writes_outside` tied to 0) | FAIL, 50 failures: first `PAGE_PROGRAM of 0x000000 to 0x000003 reached the flash outside the update region`, then every refusal missing, 16 frames sent |
| previous RTL, refusal below 0x400000 only | FAIL, 27 failures: first `PAGE_PROGRAM of 0x800000 to 0x800003 reached the flash outside the update region`, 8 frames sent, the flash above the update region changed |

## Not run or not checked

- Nothing ran on hardware, and the vendor's sysCONFIG guide was not read. The fallback through the
  jump table and the multi-boot reconfiguration are assumed device behaviour.
- The case runs at NDATA = 8 only. The branch of the host procedure that erases and restarts a
  sector after a corrupted word is never reached, because no interruption corrupts a word.
- The check looks at the layout and boot settings of the images, not at the design inside them.

## Whole-design checks after the updater change

On `0cc7c3d`: `make lint` passes for NDATA 8 and 9, `make synth` writes hr_top without a combinational
loop (66,035 LUT4, the register block 4,471), `make tmr-check` passes (183 copies, 9,309 voted state
bits) and `make depth` passes (every clk_core endpoint within 8 LUT levels). The whole unit suite was
not run as one; the register unit testbench, the check's self-test and the model self-tests were.
