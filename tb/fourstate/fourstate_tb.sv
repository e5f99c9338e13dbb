`timescale 1ns / 1ps

module fourstate_tb;

  localparam int NDATA = 8;
  localparam int NDEV  = NDATA + 2;

  // RUN SETTINGS
  real reset_hold_ns = 2000.0;
  real check_after_ns = 1000.0;   // from the release of rst_board_n
  real run_us = 400.0;

  // CLOCK AND RESET
  logic clk_osc = 1'b0;
  logic rst_board_n;

  always #20.0 clk_osc = !clk_osc;

  // HOST LINKS
  // Link A has its host up and idle before training (forwarded clock, 0x00 bytes), link B has no
  // forwarded clock. Both states occur at power-up, and only the first one lets rx A leave reset.
  logic       rx_a_clk  = 1'b0;
  logic [3:0] rx_a_data = 4'h0;
  logic       rx_b_clk  = 1'b0;
  logic [3:0] rx_b_data = 4'h0;

  initial begin
    #333.0;
    forever #4.0 rx_a_clk = !rx_a_clk;
  end

  wire       tx_a_clk, tx_b_clk;
  wire [1:0] tx_a_data, tx_b_data;

  // BOARD BUSES
  // The SDRAM DQ lines are pulled low, so an undriven read returns the all-zero codeword. The eMMC
  // lines have the card pull-ups, and no card answers.
  wire [1:0]        sdram_clk;
  wire              sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]        sdram_ba;
  wire [11:0]       sdram_a;
  wire [8:0]        sdram_dqm;
  tri0 [71:0]       sdram_dq;
  wire [NDEV-1:0]   emmc_clk, emmc_rst_n;
  tri1 [NDEV-1:0]   emmc_cmd;
  tri1 [8*NDEV-1:0] emmc_dat;
  wire              cfg_cs_n, cfg_mosi, cfg_wp_n, cfg_hold_n;
  wire              cfg_miso = 1'b1;

  hr_top dut (
    .clk_osc, .rst_board_n,
    .rx_a_clk, .rx_a_data, .tx_a_clk, .tx_a_data,
    .rx_b_clk, .rx_b_data, .tx_b_clk, .tx_b_data,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .emmc_clk, .emmc_rst_n, .emmc_cmd, .emmc_dat,
    .cfg_cs_n, .cfg_mosi, .cfg_wp_n, .cfg_hold_n, .cfg_miso
  );

  // CONTROL OUTPUTS
  // Tristate pads are checked at their enables and on the pulled net, which shows x only while the
  // pad drives x. The configuration clock leaves through USRMCLK and has no port.
  localparam int NCONTROL = 2 + 5 + 2 + 12 + 9 + 72 + 4 * NDEV + 8 * NDEV + 6 + 5;

  wire cfg_mclk = dut.flash_clock.mclk;

  wire [NCONTROL-1:0] control = {
    sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
    sdram_ba, sdram_a, sdram_dqm, dut.sdram_dq_pad_oe,
    emmc_clk, emmc_rst_n, emmc_cmd, dut.emmc_cmd_pad_oe, dut.emmc_dat_pad_oe,
    tx_a_clk, tx_a_data, tx_b_clk, tx_b_data,
    cfg_mclk, cfg_cs_n, cfg_mosi, cfg_wp_n, cfg_hold_n
  };

  string control_name [NCONTROL];

  task automatic name_bits(inout int index, input string base, input int width);
    for (int n = width - 1; n >= 0; n--) begin
      if (width == 1) control_name[index] = base;
      else            control_name[index] = $sformatf("%s[%0d]", base, n);
      index--;
    end
  endtask

  initial begin : names
    int index;
    index = NCONTROL - 1;
    name_bits(index, "sdram_clk", 2);
    name_bits(index, "sdram_cke", 1);
    name_bits(index, "sdram_cs_n", 1);
    name_bits(index, "sdram_ras_n", 1);
    name_bits(index, "sdram_cas_n", 1);
    name_bits(index, "sdram_we_n", 1);
    name_bits(index, "sdram_ba", 2);
    name_bits(index, "sdram_a", 12);
    name_bits(index, "sdram_dqm", 9);
    name_bits(index, "sdram_dq output enable", 72);
    name_bits(index, "emmc_clk", NDEV);
    name_bits(index, "emmc_rst_n", NDEV);
    name_bits(index, "emmc_cmd", NDEV);
    name_bits(index, "emmc_cmd output enable", NDEV);
    name_bits(index, "emmc_dat output enable", 8 * NDEV);
    name_bits(index, "tx_a_clk", 1);
    name_bits(index, "tx_a_data", 2);
    name_bits(index, "tx_b_clk", 1);
    name_bits(index, "tx_b_data", 2);
    name_bits(index, "cfg_mclk", 1);
    name_bits(index, "cfg_cs_n", 1);
    name_bits(index, "cfg_mosi", 1);
    name_bits(index, "cfg_wp_n", 1);
    name_bits(index, "cfg_hold_n", 1);
    if (index != -1) $fatal(1, "control name table is %0d bits short", index + 1);
  end

  // UNKNOWN TRACKING
  // The whole vector is tested first, because it changes on every edge of five clocks.
  realtime release_time, check_time;
  realtime first_bad [NCONTROL];
  realtime last_unknown [NCONTROL];
  realtime last_bad [NCONTROL];
  int      bad_events [NCONTROL];
  logic    checking = 1'b0;

  initial
    for (int n = 0; n < NCONTROL; n++) begin
      first_bad[n]    = -1.0;
      last_unknown[n] = -1.0;
      bad_events[n]   = 0;
    end

  always @(control or checking)
    if ($isunknown(control))
      for (int n = 0; n < NCONTROL; n++)
        if (control[n] !== 1'b0 && control[n] !== 1'b1) begin
          if (!checking) begin
            last_unknown[n] = $realtime;
          end else begin
            if (bad_events[n] == 0) first_bad[n] = $realtime;
            last_bad[n] = $realtime;
            bad_events[n]++;
          end
        end

  // DATA BUSES
  // Driven data may be x (write data of an uninitialized word). It is counted, not failed.
  int data_unknown = 0;

  always @(sdram_dq or emmc_dat)
    if (checking && ($isunknown(sdram_dq) || $isunknown(emmc_dat)))
      data_unknown++;

  // ACTIVITY
  // Only changes between known values count, so a pin leaving x is not taken for activity.
  logic [NCONTROL-1:0] previous, moved = '0;
  realtime             first_move [NCONTROL];

  always @(control) begin
    logic [NCONTROL-1:0] fresh;
    fresh = ~moved & (control ^ previous);
    if (rst_board_n && |fresh === 1'b1)
      for (int n = 0; n < NCONTROL; n++)
        if (fresh[n] === 1'b1) begin
          moved[n]      = 1'b1;
          first_move[n] = $realtime;
        end
    previous = control;
  end

  // CLOCKS AND DOMAIN RESETS
  wire rst_rx_a_n = dut.core.u_link_a.rst_rx_n;
  wire rst_rx_b_n = dut.core.u_link_b.rst_rx_n;

  always @(posedge dut.pll_a_locked)       $display("fourstate: PLL A locked at %0.1f ns", $realtime);
  always @(posedge dut.pll_b_locked)       $display("fourstate: PLL B locked at %0.1f ns", $realtime);
  always @(posedge dut.core.rst_core_n)    $display("fourstate: core reset released at %0.1f ns", $realtime);
  always @(posedge dut.core.rst_emmc_n)    $display("fourstate: emmc reset released at %0.1f ns", $realtime);
  always @(posedge dut.core.rst_tx_n)      $display("fourstate: tx reset released at %0.1f ns", $realtime);
  always @(posedge rst_rx_a_n)             $display("fourstate: rx A reset released at %0.1f ns", $realtime);
  always @(posedge rst_rx_b_n)             $display("fourstate: rx B reset released at %0.1f ns", $realtime);

  // SEQUENCE
  initial begin : run
    int      failed_pins;
    realtime all_known;

    void'($value$plusargs("run_us=%f", run_us));
    void'($value$plusargs("check_after_ns=%f", check_after_ns));
    if (run_us * 1000.0 <= reset_hold_ns + check_after_ns)
      $fatal(1, "run_us=%0.1f ends before the check starts", run_us);

    // Asserted 1 ns in rather than at time 0, so that every asynchronous reset sees the falling edge.
    #1.0;
    rst_board_n = 1'b0;

    #(reset_hold_ns);
    rst_board_n  = 1'b1;
    release_time = $realtime;
    $display("fourstate: rst_board_n released at %0.1f ns", release_time);

    #(check_after_ns);
    check_time = $realtime;
    checking   = 1'b1;
    $display("fourstate: control outputs checked from %0.1f ns to %0.1f us", check_time, run_us);

    #(run_us * 1000.0 - $realtime);

    // REPORT
    failed_pins = 0;
    all_known   = 0.0;
    for (int n = 0; n < NCONTROL; n++)
      if (last_unknown[n] > all_known) all_known = last_unknown[n];
    $display("fourstate: last unknown control bit before the check at %0.1f ns (%0.1f ns after release)",
             all_known, all_known - release_time);

    for (int n = NCONTROL - 1; n >= 0; n--)
      if (bad_events[n] > 0) begin
        failed_pins++;
        $display("FAIL fourstate: %s unknown from %0.1f ns, seen %0d times, last at %0.1f ns",
                 control_name[n], first_bad[n], bad_events[n], last_bad[n]);
      end

    $display("fourstate: resets at the end (1 = released): core %b, emmc %b, tx %b, rx A %b, rx B %b",
             dut.core.rst_core_n, dut.core.rst_emmc_n, dut.core.rst_tx_n, rst_rx_a_n, rst_rx_b_n);
    report_activity();
    $display("fourstate: driven data words with x on sdram_dq or emmc_dat: %0d", data_unknown);

    if (failed_pins == 0)
      $display("PASS fourstate: 0 of %0d control outputs unknown from %0.1f ns to %0.1f us",
               NCONTROL, check_time, run_us);
    else
      $display("FAIL fourstate: %0d of %0d control outputs unknown", failed_pins, NCONTROL);
    $finish;
  end

  // Groups are summarized by the first bit to change and the count of bits that changed.
  task automatic report_activity();
    string   group;
    int      width, changed;
    realtime first;

    group = "";
    $display("fourstate: %-24s %6s %6s %12s", "output", "bits", "moved", "first (ns)");
    for (int n = NCONTROL - 1; n >= -1; n--) begin
      string base;
      base = "";
      if (n >= 0) base = control_name[n];
      for (int k = 0; k < base.len(); k++)
        if (base[k] == "[") begin
          base = base.substr(0, k - 1);
          break;
        end
      if (base != group) begin
        if (group != "" && changed > 0)
          $display("fourstate: %-24s %6d %6d %12.1f", group, width, changed, first);
        else if (group != "")
          $display("fourstate: %-24s %6d %6d %12s", group, width, changed, "-");
        group   = base;
        width   = 0;
        changed = 0;
        first   = 0.0;
      end
      if (n >= 0) begin
        width++;
        if (moved[n] === 1'b1) begin
          if (changed == 0 || first_move[n] < first) first = first_move[n];
          changed++;
        end
      end
    end
  endtask

endmodule
