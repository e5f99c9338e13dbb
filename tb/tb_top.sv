// Simulation top: hr_core inside the device's I/O registers and DDR cells, every pin driven by the C++ bench.
module tb_top #(
  parameter int NDATA = 8
) (
  input  logic                       clk_core,
  input  logic                       clk_emmc,
  input  logic                       clk_tx,
  input  logic                       clk_tx90,
  input  logic                       clk_emmc_capture,
  input  logic                       clk_sdram,
  input  logic                       pll_a_locked,
  input  logic                       pll_b_locked,
  input  logic                       rst_board_n,

  input  logic                       rx_a_clk,
  input  logic [3:0]                 rx_a_data,
  output logic                       tx_a_clk,
  output logic [1:0]                 tx_a_data,
  input  logic                       rx_b_clk,
  input  logic [3:0]                 rx_b_data,
  output logic                       tx_b_clk,
  output logic [1:0]                 tx_b_data,

  output logic                       sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
  output logic [1:0]                 sdram_ba,
  output logic [11:0]                sdram_a,
  output logic [8:0]                 sdram_dqm,
  output logic [71:0]                sdram_dq_pad_out,
  output logic                       sdram_dq_pad_oe,
  input  logic [71:0]                sdram_dq_pad_in,    // board bus as resolved by the bench

  output logic [NDATA+1:0]           emmc_clk,
  output logic [NDATA+1:0]           emmc_rst_n,
  output logic [NDATA+1:0]           emmc_cmd_pad_out,
  output logic [NDATA+1:0]           emmc_cmd_pad_oe,
  input  logic [NDATA+1:0]           emmc_cmd_pad_in,
  output logic [NDATA+1:0][7:0]      emmc_dat_pad_out,
  output logic [NDATA+1:0]           emmc_dat_pad_oe,
  input  logic [NDATA+1:0][7:0]      emmc_dat_pad_in,

  output logic                       cfg_sck, cfg_cs_n, cfg_mosi, cfg_wp_n, cfg_hold_n,
  input  logic                       cfg_miso,

  output logic [4:0]                 reset_probe,         // rx_b, rx_a, tx, emmc, core, high out of reset

  // Internal signals for the bench's rate monitors, sampled at each rising clk_core edge
  output logic [3:0]                 mon_sd_wr_pull,     // one word per port and clock
  output logic [3:0]                 mon_sd_rd_valid,
  output logic                       mon_scrub_beat,
  output logic [2:0]                 mon_scrub_index,
  output logic [11:0]                mon_dirty_slots,
  output logic                       mon_engine_command,  // stripe engine command taken
  output logic                       mon_engine_flush,    // the command taken is a flush
  output logic                       mon_engine_done,
  output logic                       mon_rebuild_lock_wait, // a rebuild stripe found its lock held
  output logic                       mon_loader_busy_half, // a chunk waits for its device to free the ring half
  output logic                       mon_loader_overrun    // a chunk is requested while its device holds the half
);

  localparam int NDEV = NDATA + 2;

  // CORE
  logic [3:0]  rx_a_q0, rx_a_q1, rx_b_q0, rx_b_q1;
  logic [1:0]  tx_a_d0, tx_a_d1, tx_b_d0, tx_b_d1;
  logic        tx_clk_en;

  logic [11:0] core_sdram_a;
  logic [1:0]  core_sdram_ba;
  logic        core_sdram_cs_n, core_sdram_ras_n, core_sdram_cas_n, core_sdram_we_n, core_sdram_cke;
  logic [8:0]  core_sdram_dqm;
  logic [71:0] sdram_dq_out, sdram_dq_in;
  logic        sdram_dq_oe;

  logic [NDEV-1:0]      emmc_clk_en, core_emmc_rst_n;
  logic [NDEV-1:0]      emmc_cmd_out, emmc_cmd_oe, emmc_cmd_in;
  logic [NDEV-1:0][7:0] emmc_dat_out, emmc_dat_in;
  logic [NDEV-1:0]      emmc_dat_oe;

  hr_core #(.NDATA(NDATA)) core (
    .clk_core, .clk_emmc, .clk_tx,
    .pll_a_locked, .pll_b_locked,
    .rst_board_n,
    .clk_rx_a(rx_a_clk), .clk_rx_b(rx_b_clk),
    .rx_a_q0, .rx_a_q1, .rx_b_q0, .rx_b_q1,
    .tx_a_d0, .tx_a_d1, .tx_b_d0, .tx_b_d1,
    .tx_clk_en,
    .sdram_a(core_sdram_a), .sdram_ba(core_sdram_ba),
    .sdram_cs_n(core_sdram_cs_n), .sdram_ras_n(core_sdram_ras_n), .sdram_cas_n(core_sdram_cas_n),
    .sdram_we_n(core_sdram_we_n), .sdram_cke(core_sdram_cke),
    .sdram_dqm(core_sdram_dqm),
    .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in,
    .emmc_clk_en, .emmc_rst_n(core_emmc_rst_n),
    .emmc_cmd_out, .emmc_cmd_oe, .emmc_cmd_in,
    .emmc_dat_out, .emmc_dat_oe, .emmc_dat_in,
    .cfg_sck, .cfg_cs_n, .cfg_mosi, .cfg_wp_n, .cfg_hold_n, .cfg_miso
  );

  // I/O REGISTERS
  // The same I/O ring as the device top; only the PLLs and the bidirectional pad buffers are left to the
  // bench, which resolves the shared buses and sees any contention.
  logic [71:0]          dq_pad_oe;
  logic [NDEV-1:0][7:0] dat_pad_oe;
  logic [1:0]           sdram_clk_unused;

  hr_io #(.NDATA(NDATA)) io (
    .clk_core, .clk_emmc, .clk_emmc_capture, .clk_sdram, .clk_tx, .clk_tx90,
    .rx_a_clk, .rx_a_data, .tx_a_clk, .tx_a_data, .rx_b_clk, .rx_b_data, .tx_b_clk, .tx_b_data,
    .sdram_clk(sdram_clk_unused), .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_pad_out, .sdram_dq_pad_oe(dq_pad_oe), .sdram_dq_pad_in,
    .emmc_clk, .emmc_rst_n, .emmc_cmd_pad_out, .emmc_cmd_pad_oe, .emmc_cmd_pad_in,
    .emmc_dat_pad_out, .emmc_dat_pad_oe(dat_pad_oe), .emmc_dat_pad_in,
    .rx_a_q0, .rx_a_q1, .rx_b_q0, .rx_b_q1, .tx_a_d0, .tx_a_d1, .tx_b_d0, .tx_b_d1, .tx_clk_en,
    .core_sdram_a, .core_sdram_ba, .core_sdram_cs_n, .core_sdram_ras_n, .core_sdram_cas_n,
    .core_sdram_we_n, .core_sdram_cke, .core_sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in,
    .emmc_clk_en, .core_emmc_rst_n, .emmc_cmd_out, .emmc_cmd_oe, .emmc_cmd_in,
    .emmc_dat_out, .emmc_dat_oe, .emmc_dat_in
  );

  // DOMAIN RESETS
  // Read for the bench's reset cases only. The netlist keeps no such names, so the netlist run sees
  // every domain out of reset.
`ifndef TB_NETLIST
  assign reset_probe = {core.u_link_b.rst_rx_n, core.u_link_a.rst_rx_n, core.rst_tx_n, core.rst_emmc_n, core.rst_core_n};
`else
  assign reset_probe = '1;
`endif

  // MONITORS
  // The mapped netlist keeps none of these names, so the netlist run ties the monitors off.
`ifdef TB_NETLIST
  assign mon_sd_wr_pull     = '0;
  assign mon_sd_rd_valid    = '0;
  assign mon_scrub_beat     = 1'b0;
  assign mon_scrub_index    = '0;
  assign mon_dirty_slots    = '0;
  assign mon_engine_command = 1'b0;
  assign mon_engine_flush   = 1'b0;
  assign mon_engine_done    = 1'b0;
  assign mon_rebuild_lock_wait = 1'b0;
  assign mon_loader_busy_half  = 1'b0;
  assign mon_loader_overrun    = 1'b0;
`else
  assign mon_sd_wr_pull     = core.u_sdram.sd_wr_pull;
  assign mon_sd_rd_valid    = core.u_sdram.sd_rd_valid;
  assign mon_scrub_beat     = core.u_sdram.control.scrub_beat;
  assign mon_scrub_index    = core.u_sdram.control.scrub_index;
  assign mon_dirty_slots    = core.dirty_slots;
  assign mon_engine_command = core.se_cmd_valid && core.se_cmd_ready;
  assign mon_engine_flush   = mon_engine_command && !core.se_cmd_op[1];
  assign mon_engine_done    = core.se_done_valid;
  assign mon_rebuild_lock_wait = core.u_cache.port.pulse.count_lock_wait &&
                                 core.u_cache.port.rebuild.phase == cache_pkg::RB_WAIT;

  `include "stripe_engine_types.svh"

  // The loader of a full stripe waits in FULL_WAIT until the new chunk's device has no write left in
  // the loader's ring half. Held bits of that half only clear while the loader waits, so one still set
  // when the SDRAM request goes out means the chunk will overwrite words that the device still needs.
  assign mon_loader_busy_half = core.u_stripe.control.copy_a.s.phase == FULL_WAIT &&
                                core.u_stripe.control.copy_a.s.step == 5'd2 &&
                                !core.u_stripe.control.copy_a.derived.data_free;
  assign mon_loader_overrun   = core.u_stripe.control.copy_a.s.phase == FULL_REQUEST &&
                                core.u_stripe.control.copy_a.held[core.u_stripe.control.copy_a.s.half]
                                                                 [core.u_stripe.control.copy_a.derived.data_dev];
`endif

  // Every pad's tristate register holds the same value, so bit 0 stands for the bus.
  assign sdram_dq_pad_oe = dq_pad_oe[0];
  for (genvar ch = 0; ch < NDEV; ch++) begin : dat_oe
    assign emmc_dat_pad_oe[ch] = dat_pad_oe[ch][0];
  end

endmodule
