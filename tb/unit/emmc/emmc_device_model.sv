// Behavioural eMMC device for the channel unit testbench, stepped once per pad clock.
module emmc_device_model #(
  parameter int SLOW_PERIOD = 125     // fewest emmc cycles per pad clock before the mode switch
) (
  input  logic       clk,             // clk_emmc; the device acts on its falling edge
  input  logic       pad_clk,         // pad clock pulse in this cycle
  input  logic       rst_n,
  input  logic       cmd,             // resolved pad levels
  input  logic [7:0] dat,
  output logic       cmd_drive,
  output logic       cmd_oe,
  output logic [7:0] dat_drive,
  output logic       dat_oe
);

  // KNOBS, SET BY THE TESTBENCH
  int ncr             = 2;            // clocks from command end bit to response start bit
  int nac             = 6;            // clocks before each read block
  int busy_clocks     = 20;           // programming time after each written block
  int switch_busy     = 6;            // busy after CMD7, CMD6 and CMD12
  int op_cond_busy    = 3;            // CMD1 answers before the device reports ready
  int write_faults    = 0;            // attempts whose block write_fault_block gets a CRC error token
  int write_fault_block = 0;
  int read_faults     = 0;            // attempts whose block read_fault_block goes out with a bad CRC
  int read_fault_block = 0;
  int drop_count      = 0;            // commands with index drop_index that get no response
  int drop_index      = -1;

  // OBSERVATIONS
  int protocol_errors = 0;
  int blocks_stored   = 0;
  int blocks_sent     = 0;
  int commands_seen   = 0;
  int stops_seen      = 0;
  bit hs_mode         = 0;
  bit width8          = 0;
  bit ready           = 0;
  byte unsigned store [longint];

  function automatic byte unsigned stored_byte(input longint address);
    return store.exists(address) ? store[address] : 8'(address * 7 + 3);
  endfunction

  // CRC
  function automatic logic [6:0] crc7(input logic [119:0] bits, input int count);
    logic [6:0] r;
    r = '0;
    for (int i = count - 1; i >= 0; i--) begin
      logic feedback;
      feedback = r[6] ^ bits[i];
      r = r << 1;
      if (feedback) r ^= 7'b000_1001;
    end
    return r;
  endfunction

  function automatic logic [15:0] crc16_next(input logic [15:0] r, input logic b);
    logic feedback;
    feedback = r[15] ^ b;
    r = r << 1;
    if (feedback) r ^= 16'h1021;
    return r;
  endfunction

  localparam logic [119:0] CID_BODY = 120'h15_0100_4D4D4331_32_00_DEADBEEF_A5;

  // BUS STATE
  int            since_pulse;
  int            cmd_count;
  logic [47:0]   cmd_shift;
  bit            cmd_receiving;
  logic [135:0]  response;
  int            response_left, response_wait, busy_after_response;
  int            dat_busy;
  int            op_cond_count;
  int            block_count;

  typedef enum {W_IDLE, W_START, W_DATA, W_CRC, W_END, W_TOKEN_WAIT, W_TOKEN, W_BUSY, W_DISCARD} write_state_t;
  typedef enum {R_IDLE, R_GAP, R_START, R_DATA, R_CRC, R_END} read_state_t;

  write_state_t  wstate;
  read_state_t   rstate;
  int            wcount, wblock, rcount, rblock;
  longint        wsector, rsector;
  logic [15:0]   wcrc [8];
  logic [15:0]   rcrc [8];
  byte unsigned  wbuf [512];
  bit            wbad, rbad_block;
  logic [4:0]    token;

  function automatic void send(input logic [135:0] bits, input int length, input int busy);
    response            = bits;
    response_left       = length;
    response_wait       = ncr;
    busy_after_response = busy;
  endfunction

  function automatic logic [47:0] r1(input logic [5:0] index, input logic [31:0] status);
    logic [39:0] body;
    body = {2'b00, index, status};
    return {body, crc7({80'h0, body}, 40), 1'b1};
  endfunction

  function automatic void fail(input string what);
    protocol_errors++;
    $display("%t emmc model: %s", $time, what);
  endfunction

  // COMMANDS
  function automatic void command(input logic [47:0] frame);
    logic [5:0]  index;
    logic [31:0] arg;
    index = frame[45:40];
    arg   = frame[39:8];
    commands_seen++;
    if (frame[47:46] != 2'b01 || !frame[0] || crc7({80'h0, frame[47:8]}, 40) != frame[7:1]) begin
      fail($sformatf("bad command frame %h", frame));
      return;
    end
    if (drop_count > 0 && int'(index) == drop_index) begin
      drop_count--;
      return;
    end
    case (index)
      6'd0: begin
        op_cond_count = 0;
        hs_mode = 0;
        width8 = 0;
        ready = 0;
      end
      6'd1: begin
        if (arg != 32'h40FF8080) fail("CMD1 argument");
        op_cond_count++;
        send({88'h0, 2'b00, 6'h3F, (op_cond_count > op_cond_busy) ? 32'hC0FF8080 : 32'h40FF8080,
              8'hFF}, 48, 0);
      end
      6'd2: send({2'b00, 6'h3F, CID_BODY, crc7(CID_BODY, 120), 1'b1}, 136, 0);
      6'd3: begin
        if (arg != 32'h0001_0000) fail("CMD3 argument");
        send({88'h0, r1(index, 32'h0000_0500)}, 48, 0);
      end
      6'd7: begin
        if (arg != 32'h0001_0000) fail("CMD7 argument");
        send({88'h0, r1(index, 32'h0000_0700)}, 48, switch_busy);
      end
      6'd6: begin
        if (arg == 32'h03B7_0200) width8 = 1;
        else if (arg == 32'h03B9_0100 && width8) begin
          hs_mode = 1;
          ready = 1;
        end else fail($sformatf("CMD6 argument %h", arg));
        send({88'h0, r1(index, 32'h0000_0900)}, 48, switch_busy);
      end
      6'd23: begin
        if (arg != 32'd16 || !ready) fail("CMD23 argument or state");
        block_count = 16;
        send({88'h0, r1(index, 32'h0000_0900)}, 48, 0);
      end
      6'd25: begin
        if (block_count != 16) fail("CMD25 without CMD23");
        block_count = 0;
        wsector = longint'(arg);
        wblock = 0;
        wstate = W_START;
        send({88'h0, r1(index, 32'h0000_0900)}, 48, 0);
      end
      6'd18: begin
        if (block_count != 16) fail("CMD18 without CMD23");
        block_count = 0;
        rsector = longint'(arg);
        rblock = 0;
        rcount = nac;
        rstate = R_GAP;
        send({88'h0, r1(index, 32'h0000_0900)}, 48, 0);
      end
      6'd12: begin
        stops_seen++;
        if (wstate != W_IDLE || rstate != R_IDLE) begin
          wstate = W_IDLE;
          rstate = R_IDLE;
          send({88'h0, r1(index, 32'h0000_0C00)}, 48, switch_busy);
        end
      end
      default: fail($sformatf("unexpected CMD%0d", index));
    endcase
  endfunction

  // ONE PAD CLOCK
  function automatic void step();
    logic [7:0] out_dat;
    bit         out_dat_oe;

    if (!hs_mode && since_pulse < SLOW_PERIOD - 1)
      fail($sformatf("pad clock period %0d cycles during identification", since_pulse + 1));

    // command line in
    if (cmd_receiving) begin
      cmd_shift = {cmd_shift[46:0], cmd};
      cmd_count++;
      if (cmd_count == 48) begin
        cmd_receiving = 0;
        command(cmd_shift);
      end
    end else if (!cmd_oe && response_left == 0 && !cmd) begin
      cmd_receiving = 1;
      cmd_shift = 48'h0;
      cmd_count = 1;
    end

    // data lines in
    case (wstate)
      W_START:
        if (!dat_oe && dat != 8'hFF) begin
          if (dat != 8'h00) fail($sformatf("start bit not on all lines: %h block %0d", dat, wblock));
          wcount = 0;
          wbad = 0;
          for (int i = 0; i < 8; i++) wcrc[i] = '0;
          wstate = W_DATA;
        end
      W_DATA: begin
        wbuf[wcount] = dat;
        for (int i = 0; i < 8; i++) wcrc[i] = crc16_next(wcrc[i], dat[i]);
        wcount++;
        if (wcount == 512) begin
          wcount = 0;
          wstate = W_CRC;
        end
      end
      W_CRC: begin
        for (int i = 0; i < 8; i++) begin
          if (dat[i] != wcrc[i][15]) wbad = 1;
          wcrc[i] = wcrc[i] << 1;
        end
        wcount++;
        if (wcount == 16) wstate = W_END;
      end
      W_END: begin
        if (dat != 8'hFF) wbad = 1;
        if (write_faults > 0 && wblock == write_fault_block) begin
          write_faults--;
          wbad = 1;
        end
        if (!wbad) begin
          for (int i = 0; i < 512; i++) store[(wsector + longint'(wblock)) * 512 + longint'(i)] = wbuf[i];
          blocks_stored++;
        end
        token = wbad ? 5'b0_101_1 : 5'b0_010_1;
        wcount = 0;
        wstate = W_TOKEN_WAIT;
      end
      default: ;
    endcase

    // command line out
    cmd_oe = 0;
    if (response_left > 0) begin
      if (response_wait > 1) begin
        response_wait--;
      end else begin
        cmd_oe = 1;
        cmd_drive = response[response_left - 1];
        response_left--;
        if (response_left == 0 && busy_after_response > 0) dat_busy = busy_after_response + 2;
      end
    end

    // data lines out
    out_dat = 8'hFF;
    out_dat_oe = 0;
    if (dat_busy > 0) begin
      dat_busy--;
      if (dat_busy > 0 && dat_busy <= busy_after_response) begin
        out_dat = 8'hFE;
        out_dat_oe = 1;
      end
    end

    case (wstate)
      W_TOKEN_WAIT: begin
        wcount++;
        if (wcount == 2) begin
          wcount = 0;
          wstate = W_TOKEN;
        end
      end
      W_TOKEN: begin
        out_dat = {7'h7F, token[4 - wcount]};
        out_dat_oe = 1;
        wcount++;
        if (wcount == 5) begin
          wcount = 0;
          wstate = wbad ? W_DISCARD : W_BUSY;
        end
      end
      W_BUSY: begin
        out_dat = 8'hFE;
        out_dat_oe = 1;
        wcount++;
        if (wcount >= busy_clocks) begin
          wblock++;
          wstate = (wblock == 16) ? W_IDLE : W_START;
        end
      end
      default: ;
    endcase

    case (rstate)
      R_GAP: begin
        rcount--;
        if (rcount <= 0) rstate = R_START;
      end
      R_START: begin
        out_dat = 8'h00;
        out_dat_oe = 1;
        for (int i = 0; i < 8; i++) rcrc[i] = '0;
        rbad_block = read_faults > 0 && rblock == read_fault_block;
        if (rbad_block) read_faults--;
        rcount = 0;
        rstate = R_DATA;
      end
      R_DATA: begin
        out_dat = stored_byte((rsector + longint'(rblock)) * 512 + longint'(rcount));
        out_dat_oe = 1;
        for (int i = 0; i < 8; i++) rcrc[i] = crc16_next(rcrc[i], out_dat[i]);
        rcount++;
        if (rcount == 512) begin
          rcount = 0;
          rstate = R_CRC;
        end
      end
      R_CRC: begin
        for (int i = 0; i < 8; i++) begin
          out_dat[i] = rcrc[i][15];
          rcrc[i] = rcrc[i] << 1;
        end
        if (rbad_block && rcount == 5) out_dat[3] = ~out_dat[3];
        out_dat_oe = 1;
        rcount++;
        if (rcount == 16) rstate = R_END;
      end
      R_END: begin
        out_dat = 8'hFF;
        out_dat_oe = 1;
        blocks_sent++;
        rblock++;
        rcount = 2;
        rstate = (rblock == 16) ? R_IDLE : R_GAP;
      end
      default: ;
    endcase

    dat_drive = out_dat;
    dat_oe = out_dat_oe;
  endfunction

  always @(negedge clk)
    if (!rst_n) begin
      cmd_oe = 0;
      dat_oe = 0;
      cmd_drive = 1;
      dat_drive = 8'hFF;
      cmd_receiving = 0;
      response_left = 0;
      dat_busy = 0;
      block_count = 0;
      wstate = W_IDLE;
      rstate = R_IDLE;
      hs_mode = 0;
      width8 = 0;
      ready = 0;
      since_pulse = SLOW_PERIOD;
    end else if (pad_clk) begin
      step();
      since_pulse = 0;
    end else begin
      since_pulse++;
    end

endmodule
