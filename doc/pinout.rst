Pinout and bank plan
====================

The controller uses 251 of the 365 balls of the LFE5U-85F-8 in CABGA756, and 262 when NDATA is 9.
Every interface keeps to its own banks, so each bank carries one VCCIO rail and one family of I/O
standards. The pin plan is produced by ``constraints/make_pins.py`` from the Trellis I/O database
(``iodb.json`` of the LFE5U-85F), which maps each ball to its bank, PIO site and dual function.

Bank plan
---------

+------+-------------------+-------+------+-------+------------------------------------------------+
| Bank | Side              | VCCIO | Used | Balls | Use                                            |
+======+===================+=======+======+=======+================================================+
| 0    | top, left half    | 3.3 V | 56   | 56    | SDRAM devices 0-4, ``sdram_clk[0]``, command,  |
|      |                   |       |      |       | bank address, ``sdram_a[2:0]``                 |
+------+-------------------+-------+------+-------+------------------------------------------------+
| 1    | top, right half   | 3.3 V | 46   | 48    | ``sdram_a[11:3]``, ``sdram_clk[1]``, SDRAM     |
|      |                   |       |      |       | devices 5-8                                    |
+------+-------------------+-------+------+-------+------------------------------------------------+
| 2    | right, upper      | 2.5 V | 16   | 48    | link B                                         |
+------+-------------------+-------+------+-------+------------------------------------------------+
| 3    | right, lower      | 3.3 V | 55   | 64    | eMMC 5-9                                       |
+------+-------------------+-------+------+-------+------------------------------------------------+
| 4    | bottom, right     | 3.3 V | 1    | 24    | board reset, and eMMC 10 when NDATA is 9       |
|      |                   |       |      |       | (12 of 24)                                     |
+------+-------------------+-------+------+-------+------------------------------------------------+
| 6    | left, lower       | 3.3 V | 56   | 64    | 25 MHz oscillator, eMMC 0-4                    |
+------+-------------------+-------+------+-------+------------------------------------------------+
| 7    | left, upper       | 2.5 V | 16   | 48    | link A                                         |
+------+-------------------+-------+------+-------+------------------------------------------------+
| 8    | bottom, left      | 3.3 V | 5    | 13    | configuration flash                            |
+------+-------------------+-------+------+-------+------------------------------------------------+

Bank 5 has no balls in this package. A differential pair counts as two balls. The SDRAM takes 102
of the 104 balls of banks 0 and 1, so those two banks have no room for anything else, and the two
spare balls are the URC_GPLL1 input pair (B29, B30).

Each SDRAM device keeps its eight DQ bits and its DQM on neighbouring balls. Devices 0-4 run from
the left end of bank 0 and devices 5-8 from the right end of bank 1, with the clock, command and
address balls in the middle where the two banks meet. Each eMMC channel takes eleven consecutive
balls in the order clk, cmd, dat[7:0], rst_n.

Placement rules
---------------

The generator places every signal by these rules and fails, writing nothing, if one of them cannot
be met.

- Link A is in bank 7 and link B in bank 2, both at 2.5 V with IO_TYPE=LVDS. Each link has five
  input pairs (forwarded clock and four data) and three output pairs (forwarded clock and two data).
- The forwarded receive clock is on the PCLKT7_0 pair (P6, P7) for link A and on the PCLKT2_0 pair
  (P27, P26) for link B.
- Data inputs take the C/D pairs nearest the clock pin, and outputs take the A/B pairs nearest it.
  Inputs stay off the A/B pairs because those are the only pairs with a true LVDS driver.
- Balls with a dual function (PCLK, GR_PCLK, VREF, GPLL input) are left free wherever a plain ball
  is available in the bank.
- The configuration flash uses the sysCONFIG SPI balls by function: SN/CSN for ``cfg_cs_n``,
  D0/MOSI, D1/MISO, and D2/IO2 and D3/IO3 for the write-protect and hold lines of the flash.
- No bank holds more balls than it has, no ball is used twice, every signal has a ball, and every
  I/O type matches the VCCIO of its bank (LVDS or LVCMOS25 at 2.5 V, LVCMOS33 at 3.3 V).

+-----------------------------------+----------+------------------------------------+
| Signals                           | IO_TYPE  | Other settings                     |
+===================================+==========+====================================+
| link inputs                       | LVDS     | DIFFRESISTOR=100                   |
+-----------------------------------+----------+------------------------------------+
| link outputs                      | LVDS     |                                    |
+-----------------------------------+----------+------------------------------------+
| SDRAM command, address, DQM, DQ   | LVCMOS33 | DRIVE=8 SLEWRATE=FAST              |
+-----------------------------------+----------+------------------------------------+
| ``sdram_clk[1:0]``                | LVCMOS33 | DRIVE=16 SLEWRATE=FAST             |
+-----------------------------------+----------+------------------------------------+
| eMMC clk                          | LVCMOS33 | DRIVE=8 SLEWRATE=FAST              |
+-----------------------------------+----------+------------------------------------+
| eMMC cmd, dat                     | LVCMOS33 | DRIVE=8 SLEWRATE=FAST PULLMODE=UP  |
+-----------------------------------+----------+------------------------------------+
| eMMC rst_n                        | LVCMOS33 | DRIVE=4 SLEWRATE=SLOW              |
+-----------------------------------+----------+------------------------------------+
| ``clk_osc``                       | LVCMOS33 | PULLMODE=NONE                      |
+-----------------------------------+----------+------------------------------------+
| ``rst_board_n``, ``cfg_miso``     | LVCMOS33 | PULLMODE=UP                        |
+-----------------------------------+----------+------------------------------------+
| flash outputs                     | LVCMOS33 | DRIVE=8 SLEWRATE=SLOW              |
+-----------------------------------+----------+------------------------------------+

The LPF also sets ``SYSCONFIG MASTER_SPI_PORT=DISABLE``, which hands the bank 8 SPI balls to user
logic once configuration is done.

Regenerating the plan
---------------------

``constraints/hr_top.lpf`` and ``constraints/pinout.csv`` are generated files, so any change is
made in the script and the files are written again::

    python3 constraints/make_pins.py
    python3 constraints/make_pins.py --ndata 9
    python3 constraints/make_pins.py --check-json <netlist>.json

The script prints the bank table above. ``--ndata 9`` adds channel 10 in bank 4 and writes the same
two files. ``--check-json`` also compares the top-level ports of a Yosys netlist of ``hr_top`` with
the plan, in both directions. This matters because nextpnr silently ignores a LOCATE for a name
that is not a port, although it does stop on a port that has no LOCATE. The CSV has one row per
ball, with ``P`` or ``N`` in the last column for the two balls of a differential pair.

Clock pins
----------

The forwarded receive clocks enter on PCLK pins, so they reach the primary clock network without
fabric routing, and the IDDRX1F of every data pair of the link runs on that clock. Each data pair
passes a DELAYG of LINK_RX_DELAY taps (76) in its I/O cell first, which moves the data as late as the
network moves the clock.

The oscillator is on AD1, the LLC_GPLL0T_IN pin and the only PLL input in bank 6. It drives PLL A
at the lower-left PLL site over the dedicated input path. ``hr_top`` pins PLL A to that site with a
BEL attribute because nextpnr otherwise gives the nearest PLL to whichever PLL instance it packs
first. PLL B sits at the upper-left site and takes the same 25 MHz through about 90 tiles of
general routing, because a PLL input pin reaches only one PLL. Its reference therefore carries
more jitter than that of PLL A.

+-------+--------+--------+-------+-------------+-------+--------+--------+------------------+
| PLL   | Output | Clock  | MHz   | CLKI/CLKFB  | DIV   | CPHASE | FPHASE | Phase            |
+=======+========+========+=======+=============+=======+========+========+==================+
| A     | CLKOP  | core   | 90    | 5 / 18      | 5     | 4      | 0      | reference        |
+-------+--------+--------+-------+-------------+-------+--------+--------+------------------+
| A     | CLKOS  | emmc   | 50    |             | 9     | 8      | 0      | zero setting     |
+-------+--------+--------+-------+-------------+-------+--------+--------+------------------+
| A     | CLKOS2 | sdram  | 90    |             | 5     | 7      | 3      | 243 degrees late |
+-------+--------+--------+-------+-------------+-------+--------+--------+------------------+
| A     | CLKOS3 | emmc   | 50    |             | 9     | 14     | 6      | 270 degrees late |
|       |        | capture|       |             |       |        |        |                  |
+-------+--------+--------+-------+-------------+-------+--------+--------+------------------+
| B     | CLKOP  | tx     | 125   | 1 / 5       | 5     | 4      | 0      | reference        |
+-------+--------+--------+-------+-------------+-------+--------+--------+------------------+
| B     | CLKOS  | tx90   | 125   |             | 5     | 5      | 2      | 90 degrees late  |
+-------+--------+--------+-------+-------------+-------+--------+--------+------------------+

The VCO runs at 450 MHz in PLL A and 625 MHz in PLL B, with feedback from CLKOP. CPHASE delays an
output by whole VCO periods and FPHASE by eighths of one, and CPHASE = DIV - 1 with FPHASE = 0 is
the zero-phase setting. A divide-by-5 output therefore moves in 9 degree steps, 278 ps in PLL A and
200 ps in PLL B. The SDRAM clock phase is the ``SDRAM_CLK_PHASE`` parameter of ``hr_top`` in
degrees (a multiple of 9 below 360), and elaboration stops on any other value. Its default of
243 degrees is taken from the I/O timing budget of the specification, where it meets the command
window and, at READ_LATENCY 4, the read capture, with the pad and board delays included.

The LPF gives FREQUENCY constraints for the oscillator (25 MHz), both receive clocks (125 MHz) and
the six PLL output nets. nextpnr derives the PLL outputs from the PLL parameters as well and warns
when a derived value differs from the LPF, so a wrong divider shows up in the place-and-route log.
``scripts/check_lpf.py`` requires exactly one FREQUENCY for every PLL output that ``hr_top`` connects
and for every clock input, and none for any other net, because a clock without one is left untimed
and its crossings without a bound.

True LVDS outputs
-----------------

A true LVDS driver exists only on the A/B pairs of the left and right banks (2, 3, 6 and 7). The
I/O database has no pair field, so the generator pairs A with B and C with D at the same PIO site
and checks each output pair against that rule. The LPF names only the true (A or C) ball, and the
complement follows from the pair.

nextpnr does not enforce this rule. An LVDS output placed on a C ball routes cleanly, and only
``ecppack`` fails, with ``EnumSettingBits::set_value: cannot set OUTPUT_LVDS``. A mix of LVDS and
LVCMOS33 in bank 7 is stopped by nextpnr itself (``incompatible IO voltages 2V5 and 3V3 on bank
7``).

I/O registers
-------------

Every SDRAM signal and every eMMC output and output enable passes through a register in the I/O
logic of its pin, and the link pins use the generic DDR cells. The eMMC CMD and DAT inputs are taken
by a fabric flip-flop on clk_emmc_capture, fixed in the logic tile two tiles from the pad, because an
I/O cell has one clock and the pad's output registers use clk_emmc.

+----------------------------+---------------------------+-----------+-----------------------------+
| Signals                    | Cell                      | Clock     | Value after configuration   |
+============================+===========================+===========+=============================+
| link data in               | DELAYG, 76 taps, IDDRX1F  | rx clock  |                             |
+----------------------------+---------------------------+-----------+-----------------------------+
| link data out              | ODDRX1F                   | tx        |                             |
+----------------------------+---------------------------+-----------+-----------------------------+
| link forwarded clock       | ODDRX1F, D0 = tx_clk_en   | tx90      |                             |
|                            | retimed on tx90, D1 = 0   |           |                             |
+----------------------------+---------------------------+-----------+-----------------------------+
| ``sdram_clk[1:0]``         | ODDRX1F, D0 = 1, D1 = 0   | sdram     |                             |
+----------------------------+---------------------------+-----------+-----------------------------+
| cs_n, ras_n, cas_n, we_n   | OFS1P3BX                  | core      | high (deselect)             |
+----------------------------+---------------------------+-----------+-----------------------------+
| cke, a, ba, dqm, dq out    | OFS1P3DX                  | core      | low                         |
+----------------------------+---------------------------+-----------+-----------------------------+
| dq tristate                | OFS1P3BX                  | core      | high (not driven)           |
+----------------------------+---------------------------+-----------+-----------------------------+
| dq in                      | IFS1P3DX                  | core      |                             |
+----------------------------+---------------------------+-----------+-----------------------------+
| eMMC clk                   | ODDRX1F, D0 = 0,          | emmc      |                             |
|                            | D1 = emmc_clk_en          |           |                             |
+----------------------------+---------------------------+-----------+-----------------------------+
| eMMC cmd, dat out          | OFS1P3DX                  | emmc      | low                         |
+----------------------------+---------------------------+-----------+-----------------------------+
| eMMC cmd, dat tristate     | OFS1P3BX                  | emmc      | high (not driven)           |
+----------------------------+---------------------------+-----------+-----------------------------+
| eMMC cmd, dat in           | fabric flip-flop          | emmc      |                             |
|                            | beside the pad            | capture   |                             |
+----------------------------+---------------------------+-----------+-----------------------------+
| eMMC rst_n                 | OFS1P3BX                  | emmc      | high                        |
+----------------------------+---------------------------+-----------+-----------------------------+

The single-rate registers add one clock of latency in each direction. The ODDRX1F takes D0 and D1
at rising edge k and drives D0 from rising edge k+1 for the high half and D1 for the low half. The
IDDRX1F samples at rising edge k and the falling edge after it and presents both (Q0 and Q1) at
rising edge k+1. The simulation models in ``sim/prims`` follow these latencies. Under Icarus the
PLL model generates its output clocks from the divider and phase parameters at 1 ps resolution and
asserts LOCK after 16 reference cycles. Under Verilator it stays silent, so there ``hr_top`` is only
linted and the testbench drives the core clocks itself.

The configuration flash signals leave the core without I/O registers, because the flash clock can
only reach its ball through USRMCLK, which has no register.
