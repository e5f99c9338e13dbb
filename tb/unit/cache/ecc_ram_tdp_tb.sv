// Read latency and scrub write-back of the true dual-port ECC RAM, with and without its read register.
`timescale 1ns/1ps
module ecc_ram_tdp_tb;
  import hr_pkg::*;

  localparam bit READ_REGISTER = `READ_REGISTER_VALUE;
  localparam int DEPTH         = 16;
  localparam int AW            = $clog2(DEPTH);
  localparam int LATENCY       = READ_REGISTER ? 3 : 2;

  logic clk = 1'b0, rst_n = 1'b0;
  always #5 clk = !clk;

  logic          a_en = 0, a_we = 0;
  logic [AW-1:0] a_addr = 0;
  logic [71:0]   a_wdata = 0, a_rdata, b_rdata;
  logic          a_single, a_double, b_single, b_double;
  logic          scrub_single, scrub_double, scrub_pass;

  ecc_ram_tdp #(.DEPTH(DEPTH), .WRITEBACK(1'b1), .READ_REGISTER(READ_REGISTER)) dut (
    .clk_a(clk), .rst_a_n(rst_n),
    .a_en, .a_we, .a_addr, .a_wdata, .a_rdata, .a_single, .a_double,
    .clk_b(clk), .b_en(1'b0), .b_we(1'b0), .b_addr('0), .b_wdata('0),
    .b_rdata, .b_single, .b_double,
    .scrub_single, .scrub_double, .scrub_pass
  );

  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  function automatic logic [63:0] pattern(input int address, input int version);
    return {32'(address) ^ 32'hA5A5_0000, 32'(version) * 32'h0101_0101};
  endfunction

  task automatic idle(input int cycles);
    a_en = 0;
    a_we = 0;
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic owner_write(input int address, input logic [63:0] data);
    a_en    = 1;
    a_we    = 1;
    a_addr  = AW'(address);
    a_wdata = secded_encode(data);
    @(posedge clk);
    #1;
    a_en = 0;
    a_we = 0;
  endtask

  // Return just after the edge at which the scrub reads the address with the owner off the port.
  task automatic wait_scrub_read(input int address);
    do @(negedge clk); while (!(dut.scrub_read && !a_en && int'(dut.scrub_addr) == address));
    @(posedge clk);
    #1;
  endtask

  int singles = 0;

  always @(posedge clk) if (scrub_single) singles++;

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // FILL
    for (int address = 0; address < DEPTH; address++) owner_write(address, pattern(address, 0));

    // READ LATENCY
    // The read data must appear exactly LATENCY clocks after the enable, with the port busy
    // enough that the scrub cannot fill the gap.
    for (int address = 0; address < 4; address++) begin
      a_en   = 1;
      a_we   = 0;
      a_addr = AW'(address);
      @(posedge clk);
      #1;
      a_en   = 1;
      a_addr = AW'(address + 8);
      for (int k = 1; k < LATENCY; k++) begin
        @(posedge clk);
        #1;
      end
      check(a_rdata == secded_encode(pattern(address, 0)) && !a_single && !a_double,
            $sformatf("word %0d read %0d clocks after its enable", address, LATENCY));
      idle(1);
    end

    // CORRECTION WRITTEN BACK
    dut.mem[3][10] = !dut.mem[3][10];
    begin
      int counted;
      counted = singles;
      wait_scrub_read(3);
      idle(10);
      check(dut.mem[3] == secded_encode(pattern(3, 0)), "scrub writes the corrected word back");
      check(singles - counted == 1, $sformatf("scrub counts %0d corrected words, expected 1", singles - counted));
    end

    // OWNER WRITE AFTER THE SCRUB READ
    // The owner writes the word one to six clocks after the scrub read it, up to the clock in which
    // the write-back waits, and the correction held by the scrub must never overwrite the new word.
    for (int delay = 1; delay <= 6; delay++) begin
      int address;
      address = 4 + delay;
      dut.mem[address][20] = !dut.mem[address][20];
      wait_scrub_read(address);
      idle(delay - 1);
      owner_write(address, pattern(address, delay));
      idle(12);
      check(dut.mem[address] == secded_encode(pattern(address, delay)),
            $sformatf("owner write %0d clocks after the scrub read survives", delay));
    end

    $display("ecc_ram_tdp_tb READ_REGISTER=%0d: %0d passed, %0d failed", READ_REGISTER, passed, failed);
    if (failed != 0) $fatal(1, "ecc_ram_tdp_tb failed");
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "ecc_ram_tdp_tb timeout");
  end
endmodule
