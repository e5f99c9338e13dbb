// Triplicated scrub sequencer with voted port controls.
module ram_scrub_tmr #(
  parameter int AW        = 11,
  parameter bit WRITEBACK = 1'b0,
  parameter bit READ_REGISTER = 1'b0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_busy,
  input  logic          port_write,
  input  logic [AW-1:0] port_addr,
  input  logic          read_single,
  input  logic          read_double,
  output logic          scrub_read,
  output logic          scrub_capture,
  output logic          scrub_write,
  output logic [AW-1:0] scrub_addr,
  output logic          scrub_single,
  output logic          scrub_double,
  output logic          scrub_pass
);

  localparam int SW = AW + 6;

  // The decode flags are registered once here, so the correction logic and the sequencer's next state
  // do not share one cycle.
  logic single_q, double_q;

  always_ff @(posedge clk) begin
    single_q <= read_single;
    double_q <= read_double;
  end

  logic [SW-1:0]      state_a, state_b, state_c;
  logic [2:0][5:0]    flags;
  logic [2:0][AW-1:0] addr;

  ram_scrub_ctl #(.AW(AW), .WRITEBACK(WRITEBACK), .READ_REGISTER(READ_REGISTER)) copy_a (
    .clk, .rst_n, .state_other0(state_b), .state_other1(state_c), .state_q(state_a),
    .port_busy, .port_write, .port_addr, .read_single(single_q), .read_double(double_q),
    .scrub_read(flags[0][5]), .scrub_capture(flags[0][4]), .scrub_write(flags[0][3]),
    .scrub_addr(addr[0]), .scrub_single(flags[0][2]), .scrub_double(flags[0][1]), .scrub_pass(flags[0][0])
  );

  ram_scrub_ctl #(.AW(AW), .WRITEBACK(WRITEBACK), .READ_REGISTER(READ_REGISTER)) copy_b (
    .clk, .rst_n, .state_other0(state_a), .state_other1(state_c), .state_q(state_b),
    .port_busy, .port_write, .port_addr, .read_single(single_q), .read_double(double_q),
    .scrub_read(flags[1][5]), .scrub_capture(flags[1][4]), .scrub_write(flags[1][3]),
    .scrub_addr(addr[1]), .scrub_single(flags[1][2]), .scrub_double(flags[1][1]), .scrub_pass(flags[1][0])
  );

  ram_scrub_ctl #(.AW(AW), .WRITEBACK(WRITEBACK), .READ_REGISTER(READ_REGISTER)) copy_c (
    .clk, .rst_n, .state_other0(state_a), .state_other1(state_b), .state_q(state_c),
    .port_busy, .port_write, .port_addr, .read_single(single_q), .read_double(double_q),
    .scrub_read(flags[2][5]), .scrub_capture(flags[2][4]), .scrub_write(flags[2][3]),
    .scrub_addr(addr[2]), .scrub_single(flags[2][2]), .scrub_double(flags[2][1]), .scrub_pass(flags[2][0])
  );

  tmr_vote #(.WIDTH(6)) vote_flags (
    .a(flags[0]), .b(flags[1]), .c(flags[2]),
    .y({scrub_read, scrub_capture, scrub_write, scrub_single, scrub_double, scrub_pass})
  );

  tmr_vote #(.WIDTH(AW)) vote_addr (.a(addr[0]), .b(addr[1]), .c(addr[2]), .y(scrub_addr));

endmodule
