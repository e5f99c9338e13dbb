// One copy of the core-side chunk command port.
(* keep_hierarchy *)
module emmc_port_ctl
  import emmc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  emmc_port_state_t state_other0,
  input  emmc_port_state_t state_other1,
  output emmc_port_state_t state_q,
  input  logic             cmd_valid,
  input  emmc_desc_t       cmd_desc,
  output logic             cmd_ready,
  input  logic             bus_ready,      // synchronized from the emmc side
  input  logic             bus_busy,
  input  logic             bus_ack,
  input  emmc_toggles_t    bus_toggles,
  input  emmc_report_t     report,         // stable while bus_ack is high
  output emmc_desc_t       desc
);

  emmc_port_state_t s, n;
  logic             cmd_take;

  tmr_vote #(.WIDTH($bits(emmc_port_state_t))) vote (
    .a(state_q), .b(state_other0), .c(state_other1), .y(s)
  );

  // A command is taken only while the registered bus ready is high. The stripe engine counts a
  // command as taken on the voted copy of the same bit in the same clock, so both sides agree.
  assign cmd_ready = !s.busy && !bus_busy;
  assign cmd_take  = cmd_valid && cmd_ready && s.ready;

  logic settled;
  assign settled = s.settle == 2'd3;

  always_comb begin
    n              = s;
    n.done         = 1'b0;
    n.load         = 1'b0;
    n.ready        = bus_ready;
    n.toggles_seen = bus_toggles;
    if (!settled) n.settle = s.settle + 2'd1;

    if (!s.busy) begin
      if (cmd_take) begin
        n.desc = cmd_desc;
        if (bus_ready) begin
          n.busy = 1'b1;
          n.load = 1'b1;
        end else begin
          n.done   = 1'b1;
          n.report = '{status: STATUS_NOT_READY, default: 1'b0};
        end
      end
    end else if (s.load) begin
      // The request rises as the sector registers load, a clock after the take.
      n.req = 1'b1;
    end else if (bus_ack) begin
      n.busy   = 1'b0;
      n.req    = 1'b0;
      n.done   = 1'b1;
      n.report = report;
    end else if (!bus_ready) begin
      // The emmc domain was reset under the command, so it will never be acknowledged.
      n.busy   = 1'b0;
      n.req    = 1'b0;
      n.done   = 1'b1;
      n.report = '{status: STATUS_NOT_READY, default: 1'b0};
    end
  end

  assign desc = s.desc;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) state_q <= '0;
    else        state_q <= n;

endmodule
