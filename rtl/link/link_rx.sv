// Host link receiver: byte alignment, frame check and SECDED encode into the RX FIFO.
module link_rx
  import link_pkg::*;
(
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic [3:0]  rx_q0,
  input  logic [3:0]  rx_q1,
  input  logic [3:0]  rd_gray,          // core read count, core domain
  output logic        w_en,
  output logic [9:0]  w_addr,
  output logic [71:0] w_data,
  output logic [3:0]  wr_gray,
  output logic        locked,
  output logic        hcrc_toggle,
  output logic        pcrc_toggle,
  output logic        overflow_toggle,
  output logic        alive_toggle
);

  // CLOCK ALIVE
  // The divider has no reset because the core must see it run while it holds this domain in reset.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] alive_div = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_rx) alive_div <= alive_div + 3'd1;

  assign alive_toggle = alive_div[2];

  // CONTROL COPIES
  rx_state_t state_a, state_b, state_c;
  rx_out_t   out_a, out_b, out_c, ctl;
  rx_in_t    in;

  link_rx_ctl copy_a (.clk(clk_rx), .rst_n(rst_rx_n), .state_other0(state_b), .state_other1(state_c),
                      .state_q(state_a), .in, .out(out_a));
  link_rx_ctl copy_b (.clk(clk_rx), .rst_n(rst_rx_n), .state_other0(state_a), .state_other1(state_c),
                      .state_q(state_b), .in, .out(out_b));
  link_rx_ctl copy_c (.clk(clk_rx), .rst_n(rst_rx_n), .state_other0(state_a), .state_other1(state_b),
                      .state_q(state_c), .in, .out(out_c));

  tmr_vote #(.WIDTH($bits(rx_out_t))) vote_out (.a(out_a), .b(out_b), .c(out_c), .y(ctl));

  // Plain state outputs are voted here from the three registers, a LUT level ahead of the
  // copies' own voters.
  rx_state_t voted;

  tmr_vote #(.WIDTH($bits(rx_state_t))) vote_state (.a(state_a), .b(state_b), .c(state_c), .y(voted));

  logic [3:0] rd_gray_sync;

  sync_tmr #(.WIDTH(4)) sync_rd (.clk(clk_rx), .rst_n(rst_rx_n), .d(rd_gray), .q(rd_gray_sync));

  // CAPTURE AND ALIGNMENT
  logic [3:0] q0_q, q1_q, q1_prev;
  logic [7:0] normal_q, slip_q, normal_prev, slip_prev;
  logic       train_normal_ok, train_slip_ok;
  logic [7:0] byte_q, byte_next;
  logic [15:0] history;

  function automatic logic follows(input logic [7:0] previous, input logic [7:0] current);
    return (previous == 8'h12 && current == 8'h34) || (previous == 8'h34 && current == 8'h56)
        || (previous == 8'h56 && current == 8'h78) || (previous == 8'h78 && current == 8'h12);
  endfunction

  assign byte_next = voted.align ? slip_q : normal_q;

  function automatic logic known(input logic [7:0] value);
    return value inside {T_WRITE, T_READ, T_FLUSH, T_REG_WRITE, T_REG_READ, T_SYNC};
  endfunction

  always_ff @(posedge clk_rx or negedge rst_rx_n)
    if (!rst_rx_n) begin
      q0_q            <= '0;
      q1_q            <= '0;
      q1_prev         <= '0;
      normal_q        <= '0;
      slip_q          <= '0;
      normal_prev     <= '0;
      slip_prev       <= '0;
      train_normal_ok <= 1'b0;
      train_slip_ok   <= 1'b0;
      byte_q          <= '0;
      history         <= '0;
    end else begin
      q0_q            <= rx_q0;
      q1_q            <= rx_q1;
      q1_prev         <= q1_q;
      normal_q        <= {q1_q, q0_q};
      slip_q          <= {q0_q, q1_prev};
      normal_prev     <= normal_q;
      slip_prev       <= slip_q;
      train_normal_ok <= follows(normal_prev, normal_q);
      train_slip_ok   <= follows(slip_prev, slip_q);
      byte_q          <= byte_next;
      history         <= {history[7:0], byte_q};
    end

  // HEADER CRC
  // Each received CRC byte is compared as it arrives and the result is kept, so the last
  // byte needs only an 8-bit compare.
  logic [15:0] crc16_q;
  logic        hcrc_low_ok, hcrc_ok;

  always_ff @(posedge clk_rx) begin
    if (voted.hunt)       crc16_q     <= 16'hFFFF;
    if (voted.crc16_step) crc16_q     <= crc16_byte(crc16_q, byte_q);
    if (voted.crc16_low)  hcrc_low_ok <= byte_q == crc16_q[7:0];
    hcrc_ok <= hcrc_low_ok && byte_q == crc16_q[15:8];
  end

  // PAYLOAD CRC
  logic [31:0] crc32_q;
  logic        pcrc_ok_so_far, pcrc_ok;

  always_ff @(posedge clk_rx) begin
    if (voted.hunt)       crc32_q <= 32'hFFFFFFFF;
    if (voted.crc32_step) crc32_q <= crc32_byte(crc32_q, byte_q);
    if (voted.pcrc_shift) begin
      crc32_q        <= {8'hFF, crc32_q[31:8]};
      pcrc_ok_so_far <= (voted.count[2:0] == 3'd0 || pcrc_ok_so_far) && byte_q == ~crc32_q[7:0];
    end
    pcrc_ok <= pcrc_ok_so_far && byte_q == ~crc32_q[7:0];
  end

  // SOF AND TYPE
  // Both are decoded from the byte about to enter byte_q, so the parser sees registered flags. Both
  // alignments are decoded and the voted choice comes last, to keep the voters off the compare.
  logic sof_seen, type_write, type_known;

  always_ff @(posedge clk_rx or negedge rst_rx_n)
    if (!rst_rx_n) begin
      sof_seen   <= 1'b0;
      type_write <= 1'b0;
      type_known <= 1'b0;
    end else begin
      sof_seen   <= ({history, byte_q} == SOF[31:8]) && (voted.align ? slip_q == SOF[7:0] : normal_q == SOF[7:0]);
      type_write <= voted.align ? slip_q == T_WRITE : normal_q == T_WRITE;
      type_known <= voted.align ? known(slip_q) : known(normal_q);
    end

  // WORD ASSEMBLY
  // Data bits and check bits are both formed from byte_q, so an upset in either register
  // after it is a single error in the stored word and an upset in byte_q fails a CRC. Each byte
  // goes to the lane of its position, so header word 1 lands in lanes 0 to 3. Lanes 4 to 7 clear
  // on every word write, which gives that word its zero upper half.
  // The position is a kept net, so synthesis cannot share the voter's logic with the lane
  // decodes and the CRC compares and deepen the check-bit path.
  (* keep *) logic [2:0] position;
  logic [7:0][7:0] data_lanes;
  logic [7:0]      check_byte, check_acc;

  assign position = voted.count[2:0];

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    if (lane < 4) begin : g_low
      always_ff @(posedge clk_rx)
        if (ctl.word_step && position == 3'(lane)) data_lanes[lane] <= byte_q;
    end else begin : g_high
      always_ff @(posedge clk_rx)
        if (voted.w_pending)                                    data_lanes[lane] <= 8'h00;
        else if (ctl.word_step && position == 3'(lane)) data_lanes[lane] <= byte_q;
    end
  end

  always_ff @(posedge clk_rx) begin
    check_byte <= secded_byte_check(byte_q, position);
    if (voted.acc_step) check_acc <= voted.acc_first ? check_byte : check_acc ^ check_byte;
  end

  assign w_en   = voted.w_pending;
  assign w_addr = ctl.w_addr;
  assign w_data = {check_acc ^ check_byte, data_lanes};

  // FLAGS TO CONTROL
  // Counts are stepped once here from the voted state, and the copies only select the result.
  logic [3:0] wr_count;

  assign wr_count = gray_to_binary(voted.wr_gray);

  always_comb begin
    in.train_normal_ok = train_normal_ok;
    in.train_slip_ok   = train_slip_ok;
    in.sof             = sof_seen;
    in.type_write      = type_write;
    in.type_known      = type_known;
    in.hcrc_ok         = hcrc_ok;
    in.pcrc_ok         = pcrc_ok;
    in.rd_count        = hr_pkg::gray2bin4(rd_gray_sync);
    in.count_next      = voted.count + 9'd1;
    in.train_next      = voted.train + 6'd1;
    in.train_full      = &voted.train;
    in.wr_gray_next    = hr_pkg::bin2gray4(add4(wr_count, 4'd0, 1'b1));
    in.slot_free       = !add4(wr_count, ~voted.rd_count, 1'b1)[3];
  end

  // ERROR TOGGLES
  // They only feed the error counts, so they are single registers.
  always_ff @(posedge clk_rx or negedge rst_rx_n)
    if (!rst_rx_n) begin
      hcrc_toggle     <= 1'b0;
      pcrc_toggle     <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      hcrc_toggle     <= hcrc_toggle ^ ctl.hcrc_error;
      pcrc_toggle     <= pcrc_toggle ^ ctl.pcrc_error;
      overflow_toggle <= overflow_toggle ^ ctl.overflow;
    end

  // STATUS
  assign wr_gray = voted.wr_gray;
  assign locked  = voted.locked;

endmodule
