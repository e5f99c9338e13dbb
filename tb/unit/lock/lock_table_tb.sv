// Lock table: grant, refusal, release, a rebuild entry, a full table, an upset in one copy and a release under the sweep.
module lock_table_tb;
  import cache_pkg::*;

  logic clk = 1'b0, rst_n = 1'b0;
  logic lk_start = 1'b0, lk_release = 1'b0;
  logic [STRIPE_BITS-1:0] lk_stripe = '0;
  logic [1:0] lk_op = 2'd0, lk_owner = 2'd0;
  logic [LOCK_IW-1:0] lk_release_entry = '0;
  logic lk_result, lk_granted;
  logic [LOCK_IW-1:0] lk_entry;
  logic [LOCK_IW:0] lk_used;
  int passed = 0, failed = 0;

  lock_table dut (.*);

  always #5 clk = !clk;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic lookup(input logic [STRIPE_BITS-1:0] stripe, output bit granted, output logic [LOCK_IW-1:0] entry,
                        input logic [1:0] op = 2'd0);
    int cycles = 0;
    @(negedge clk);
    lk_stripe = stripe;
    lk_op     = op;
    lk_start  = 1'b1;
    @(negedge clk);
    lk_start = 1'b0;
    while (!lk_result && cycles < 200) begin
      @(negedge clk);
      cycles++;
    end
    check(cycles < 200, "lookup answered");
    granted = lk_granted;
    entry   = lk_entry;
    @(negedge clk);
  endtask

  task automatic release_entry(input logic [LOCK_IW-1:0] entry);
    @(negedge clk);
    lk_release       = 1'b1;
    lk_release_entry = entry;
    @(negedge clk);
    lk_release = 1'b0;
  endtask

  initial begin
    bit granted;
    logic [LOCK_IW-1:0] entry, first, rebuild_entry, write_entry;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (200) @(negedge clk);

    // GRANT AND REFUSAL
    lookup(25'd5, granted, first);
    check(granted, "stripe 5 granted");
    lookup(25'd5, granted, entry);
    check(!granted, "stripe 5 refused while held");
    lookup(25'd517, granted, entry);
    check(granted && entry != first, "aliasing stripe 517 granted in another entry");
    release_entry(first);
    repeat (100) @(negedge clk);
    lookup(25'd5, granted, entry);
    check(granted, "stripe 5 granted again after release");

    // REBUILD ENTRY
    // Op 0 is a WRITE, 1 a READ, 2 a flush and 3 the rebuild.
    lookup(25'd300, granted, rebuild_entry, 2'd3);
    check(granted, "rebuild of stripe 300 granted");
    lookup(25'd300, granted, write_entry, 2'd0);
    check(granted && write_entry != rebuild_entry, "write of stripe 300 granted beside the rebuild");
    lookup(25'd300, granted, entry, 2'd0);
    check(!granted, "second write refused by the first write's entry");
    release_entry(write_entry);
    lookup(25'd300, granted, entry, 2'd1);
    check(!granted, "READ refused by the rebuild");
    lookup(25'd300, granted, entry, 2'd2);
    check(!granted, "flush refused by the rebuild");
    lookup(25'd300, granted, entry, 2'd3);
    check(!granted, "second rebuild refused");
    release_entry(rebuild_entry);
    lookup(25'd300, granted, write_entry, 2'd0);
    check(granted, "write granted after the rebuild's release");
    lookup(25'd300, granted, entry, 2'd3);
    check(!granted, "rebuild refused by a write's entry");
    release_entry(write_entry);
    repeat (100) @(negedge clk);

    // UPSET IN ONE COPY
    // Entry of stripe 5 flipped to another stripe in copy 1 only; the vote still refuses stripe 5.
    dut.table_copy[1].ram.mem[entry] = hr_pkg::secded_encode(64'h1234567 << 1 | 64'd1);
    lookup(25'd5, granted, entry);
    check(!granted, "stripe 5 still held with one copy upset");
    repeat (200) @(negedge clk);
    check(dut.table_copy[1].ram.mem[entry] == dut.table_copy[0].ram.mem[entry], "sweep rewrote the upset copy");

    // FULL TABLE
    for (int s = 0; s < 64; s++) begin
      lookup(25'(1000 + s), granted, entry);
    end
    lookup(25'd99999, granted, entry);
    check(!granted, "full table refuses");
    repeat (200) @(negedge clk);
    check(lk_used == 7'd64, $sformatf("64 entries counted, saw %0d", lk_used));

    // RELEASE UNDER THE REFRESH SWEEP
    // Entry 20 is released in the clock after the sweep has read it, so its refresh read is in flight
    // and must be dropped. The stripe of a new lookup must then get entry 20, the only free one.
    while (dut.copy_a.state_vote.next != 6'd21) @(negedge clk);
    lk_release       = 1'b1;
    lk_release_entry = 6'd20;
    @(negedge clk);
    lk_release = 1'b0;
    repeat (8) @(negedge clk);
    check(!dut.table_copy[0].ram.mem[20][$bits(lock_entry_t)-1] && !dut.table_copy[2].ram.mem[20][$bits(lock_entry_t)-1], "released entry 20 stays free after its refresh read");
    lookup(25'd77777, granted, entry);
    check(granted && entry == 6'd20, $sformatf("stripe 77777 granted in entry 20, saw granted %0d entry %0d", granted, entry));

    $display("lock_table_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "lock_table_tb failed");
    $finish;
  end
endmodule
