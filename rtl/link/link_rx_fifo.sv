// RX FIFO of eight frame slots, written in the rx domain and read and scrubbed in the core domain.
module link_rx_fifo (
  // WRITE SIDE, clk_rx
  input  logic        clk_rx,
  input  logic        w_en,
  input  logic [9:0]  w_addr,
  input  logic [71:0] w_data,

  // READ SIDE, clk_core
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        r_en,
  input  logic [9:0]  r_addr,            // {slot, word}
  output logic [71:0] r_data,
  output logic        r_single,
  output logic        r_double,
  output logic        scrub_single,
  output logic        scrub_double,
  output logic        scrub_pass
);

  link_ram_sdp #(.DEPTH(1024)) ram (
    .clk_w(clk_rx), .w_en, .w_addr, .w_data,
    .clk_r(clk_core), .rst_r_n(rst_core_n), .r_en, .r_addr, .r_data, .r_single, .r_double,
    .scrub_single, .scrub_double, .scrub_pass
  );

endmodule
