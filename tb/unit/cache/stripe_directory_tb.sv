// Read-modify-write passes on the stripe directory.
`timescale 1ns/1ps
module stripe_directory_tb;
  import cache_pkg::*;

  localparam int NDATA = `NDATA_VALUE;
  localparam int NSETS = hr_pkg::sets_for(NDATA);
  localparam int SETW  = $clog2(NSETS);
  localparam int BMW   = 16 * NDATA;
  localparam int TW    = tag_bits(NDATA);
  localparam int WIN   = window_words(NDATA);

  logic clk = 1'b0, rst_n = 1'b0;
  always #5 clk = !clk;

  logic            acc_read = 0, acc_write = 0, cap_en = 0, prep_en = 0, mod_touch = 0;
  logic [2:0]      acc_word = 0, cap_word = 0, prep_word = 0;
  logic [SETW-1:0] acc_set = 0;
  logic [1:0]      acc_way = 0;
  dir_op_t         mod_op = DIR_NONE;
  logic [TW-1:0]   mod_tag = 0;
  logic [7:0]      mod_sector = 0;
  logic [BMW-1:0]  mod_clear = 0, mod_set = 0;

  logic [3:0][TW-1:0] way_tag;
  logic [3:0]         way_valid, way_busy;
  logic [3:0][7:0]    way_count;
  logic [3:0][2:0]    way_age;
  logic [2:0]         plru;
  dir_flags_t         way_flags;
  logic [BMW-1:0]     way_bitmap;
  logic               sector_dirty, replace_empty, read_single, read_double, scrub_single, scrub_double;
  logic [1:0]         scrub_pass;

  stripe_directory #(.NDATA(NDATA)) dut (.*);

  int passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Reads issue one word per cycle and capture it three cycles later.
  task automatic read_set(input int set, input int way, input bit window);
    int words = window ? 2 + WIN : 2;
    for (int i = 0; i < words + 3; i++) begin
      acc_read = (i < words);
      acc_word = 3'(i);
      acc_set  = SETW'(set);
      acc_way  = 2'(way);
      cap_en   = (i >= 3);
      cap_word = 3'(i - 3);
      @(posedge clk);
      #1;
    end
    acc_read = 0;
    cap_en   = 0;
    @(posedge clk);
    #1;
  endtask

  // The cache manager's pass raises cap_en for one clock more than it has words, and the clock after
  // its last read is free for the scrub.
  task automatic read_set_long(input int set, input int way, input bit window);
    int words = window ? 2 + WIN : 2;
    for (int i = 0; i < words + 4; i++) begin
      acc_read = (i < words);
      acc_word = 3'(i);
      acc_set  = SETW'(set);
      acc_way  = 2'(way);
      cap_en   = (i >= 3);
      cap_word = 3'(i - 3);
      @(posedge clk);
      #1;
    end
    acc_read = 0;
    cap_en   = 0;
    @(posedge clk);
    #1;
  endtask

  int read_singles = 0;

  always @(posedge clk) if (read_single) read_singles++;

  task automatic write_set(input int set, input int way, input bit window);
    int first = window ? 2 : 0;
    int last  = window ? 1 + WIN : 1;
    int order[$];
    if (window) for (int k = 2; k <= last; k++) order.push_back(k);
    order.push_back(0);
    order.push_back(1);
    acc_set = SETW'(set);
    acc_way = 2'(way);
    // Two idle cycles let the replace count settle.
    repeat (2) @(posedge clk);
    #1;
    for (int i = 0; i <= order.size(); i++) begin
      prep_en   = (i < order.size());
      prep_word = (i < order.size()) ? 3'(order[i]) : 3'd0;
      acc_write = (i > 0);
      acc_word  = (i > 0) ? 3'(order[i-1]) : 3'd0;
      @(posedge clk);
      #1;
    end
    prep_en   = 0;
    acc_write = 0;
    mod_op    = DIR_NONE;
    mod_touch = 0;
    if (first < 0) $display("unreachable");
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    #1;

    // EMPTY AFTER POWER-UP
    read_set(5, 0, 1);
    check(way_valid == 4'b0000 && way_bitmap == '0, "empty set after power-up");

    // ALLOCATE WAY 2 OF SET 5
    mod_op = DIR_ALLOC; mod_tag = TW'(1234); mod_touch = 1;
    write_set(5, 2, 0);
    read_set(5, 2, 1);
    check(way_valid == 4'b0100 && way_busy == 4'b0100 && way_tag[2] == TW'(1234), "allocation");
    check(plru == plru_touch(3'b000, 2'd2), "pseudo-LRU touched");
    read_set(6, 2, 1);
    check(way_valid == 4'b0000, "neighbour set untouched");

    // DIRTY SECTORS
    for (int s = 0; s < 3; s++) begin
      read_set(5, 2, 1);
      mod_op = DIR_DIRTY; mod_sector = 8'(BMW - 1 - s);
      write_set(5, 2, 1);
    end
    read_set(5, 2, 1);
    mod_sector = 8'(BMW - 2);
    check(way_count[2] == 8'd3 && way_busy[2] == 1'b0 && sector_dirty, "three dirty sectors");
    check(way_flags.hit == 4'b0100 && way_flags.zero == 4'b1111 - 4'b0100 && way_flags.full == 4'b0000 &&
          way_flags.last == 4'b0000 && way_flags.fullest == 2'd2, "way flags of the set");
    check(way_bitmap == {3'b111, {(BMW-3){1'b0}}}, "bitmap of way 2");
    mod_op = DIR_DIRTY; mod_sector = 8'(BMW - 1);
    write_set(5, 2, 1);
    read_set(5, 2, 1);
    check(way_count[2] == 8'd3, "dirty bit set twice counts once");
    for (int w = 0; w < 4; w++) begin
      read_set(5, w, 1);
      check((w == 2) == (way_bitmap != '0), $sformatf("bitmap of way %0d isolated", w));
    end

    // AGEING
    for (int i = 0; i < 9; i++) begin
      read_set(5, 0, 0);
      mod_op = DIR_AGE;
      write_set(5, 0, 0);
    end
    read_set(5, 0, 0);
    check(way_age[2] == 3'd7 && way_age[0] == 3'd0, "age saturates on dirty ways only");

    // FAILED FLUSH CLEARS ITS KEEP BITS ONLY
    read_set(5, 2, 1);
    mod_op = DIR_REPLACE; mod_clear = BMW'(1) << (BMW - 2); mod_set = '0;
    write_set(5, 2, 1);
    read_set(5, 2, 1);
    check(way_valid[2] && way_count[2] == 8'd2 && way_bitmap == {3'b101, {(BMW-3){1'b0}}}, "failed replace clears the keep bits");

    // REPLACE KEEPS ONE SECTOR
    read_set(5, 2, 1);
    mod_op = DIR_REPLACE; mod_clear = '1; mod_set = BMW'(1) << 17;
    write_set(5, 2, 1);
    read_set(5, 2, 1);
    check(way_valid[2] && way_count[2] == 8'd1 && way_bitmap == (BMW'(1) << 17) && way_age[2] == 3'd0, "replace keeps one sector");

    // REPLACE EMPTIES THE WAY
    mod_op = DIR_REPLACE; mod_clear = '1; mod_set = '0;
    write_set(5, 2, 1);
    read_set(5, 2, 1);
    check(!way_valid[2] && way_count[2] == 8'd0 && way_bitmap == '0, "replace invalidates an empty way");

    // CLEAR
    mod_op = DIR_ALLOC; mod_tag = TW'(7);
    write_set(9, 3, 0);
    read_set(9, 3, 1);
    mod_op = DIR_DIRTY; mod_sector = 8'd2;
    write_set(9, 3, 1);
    read_set(9, 3, 1);
    check(way_valid[3] && way_tag[3] == TW'(7) && way_bitmap == BMW'(4), "entry before clear");
    mod_op = DIR_ZERO;
    write_set(9, 3, 1);
    read_set(9, 3, 1);
    check(way_valid == 4'b0000 && way_bitmap == '0, "set cleared");
    check(!read_double, "no uncorrectable read");

    // READ ERRORS COUNTED ONCE PER WORD
    // Every word of both RAMs gets a correctable error, so the RAM output after the pass, the pass's
    // own last word or a scrub read, carries one too. Only the words the pass read may count.
    mod_op = DIR_ALLOC; mod_tag = TW'(99); mod_touch = 1;
    write_set(11, 1, 0);
    read_set(11, 1, 1);
    mod_op = DIR_DIRTY; mod_sector = 8'd40;
    write_set(11, 1, 1);
    for (int a = 0; a < 2 * NSETS; a++) dut.tag_ram.mem[a][3] = !dut.tag_ram.mem[a][3];
    for (int a = 0; a < NDATA * NSETS; a++) dut.map_ram.mem[a][70] = !dut.map_ram.mem[a][70];
    for (int window = 0; window < 2; window++) begin
      int counted;
      repeat (4) @(posedge clk);
      #1;
      counted = read_singles;
      read_set_long(11, 1, window);
      repeat (3) @(posedge clk);
      #1;
      check(read_singles - counted == (window ? 2 + WIN : 2),
            $sformatf("pass of %0d words counts %0d corrected reads", window ? 2 + WIN : 2, read_singles - counted));
    end
    check(way_valid[1] && way_tag[1] == TW'(99) && way_bitmap == (BMW'(1) << 40), "pass with planted errors reads the entry");

    $display("stripe_directory_tb NDATA=%0d: %0d passed, %0d failed", NDATA, passed, failed);
    if (failed != 0) $fatal(1, "stripe_directory_tb failed");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "stripe_directory_tb timeout");
  end
endmodule
