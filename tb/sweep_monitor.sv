// Reports every completed sweep of a RAM scrub sequencer to the bench, which times the sweeps.
module sweep_monitor (
  input logic clk,
  input logic scrub_pass
);

  import "DPI-C" function int tb_sweep_register(input string name);
  import "DPI-C" function void tb_sweep_pass(input int id);
  import "DPI-C" function int tb_sweep_slow(input int id);

  int id;
  bit slow;

  initial begin
    id   = tb_sweep_register($sformatf("%m"));
    slow = tb_sweep_slow(id) != 0;
  end

  always_ff @(posedge clk)
    if (scrub_pass) tb_sweep_pass(id);

  // PLANTED SLOW SWEEP
  // A sequencer chosen by the bench sees its port busy in all but one of every 65,536 clocks, which
  // stretches its sweep by that factor. The force is changed on the falling edge, so every copy samples
  // a settled value. The copies are named through the module, because Verilator resolves a bare
  // instance name upward from a bound instance to the wrong scope in some builds.
  logic [15:0] hold_count = '0;

  always_ff @(posedge clk)
    if (slow) hold_count <= hold_count + 16'd1;

  always @(negedge clk)
    if (slow) begin
      if (hold_count != 16'd0) begin
        force ram_scrub_tmr.copy_a.port_busy = 1'b1;
        force ram_scrub_tmr.copy_b.port_busy = 1'b1;
        force ram_scrub_tmr.copy_c.port_busy = 1'b1;
      end else begin
        release ram_scrub_tmr.copy_a.port_busy;
        release ram_scrub_tmr.copy_b.port_busy;
        release ram_scrub_tmr.copy_c.port_busy;
      end
    end

endmodule

bind ram_scrub_tmr sweep_monitor sweep (.clk, .scrub_pass);

// The same for the read-only sequencer of the link RAMs, whose copies take the port flag alone.
module link_sweep_monitor (
  input logic clk,
  input logic scrub_pass
);

  import "DPI-C" function int tb_sweep_register(input string name);
  import "DPI-C" function void tb_sweep_pass(input int id);
  import "DPI-C" function int tb_sweep_slow(input int id);

  int id;
  bit slow;

  initial begin
    id   = tb_sweep_register($sformatf("%m"));
    slow = tb_sweep_slow(id) != 0;
  end

  always_ff @(posedge clk)
    if (scrub_pass) tb_sweep_pass(id);

  logic [15:0] hold_count = '0;

  always_ff @(posedge clk)
    if (slow) hold_count <= hold_count + 16'd1;

  always @(negedge clk)
    if (slow) begin
      if (hold_count != 16'd0) begin
        force link_scrub.copy_a.port_busy = 1'b1;
        force link_scrub.copy_b.port_busy = 1'b1;
        force link_scrub.copy_c.port_busy = 1'b1;
      end else begin
        release link_scrub.copy_a.port_busy;
        release link_scrub.copy_b.port_busy;
        release link_scrub.copy_c.port_busy;
      end
    end

endmodule

bind link_scrub link_sweep_monitor sweep (.clk, .scrub_pass);
