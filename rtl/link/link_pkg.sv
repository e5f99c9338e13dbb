// Host link frame constants, CRC steps and the control state of every link unit.
package link_pkg;

  // FRAME TYPES
  localparam logic [7:0] T_WRITE     = 8'h01;
  localparam logic [7:0] T_READ      = 8'h02;
  localparam logic [7:0] T_FLUSH     = 8'h03;
  localparam logic [7:0] T_REG_WRITE = 8'h04;
  localparam logic [7:0] T_REG_READ  = 8'h05;
  localparam logic [7:0] T_SYNC      = 8'h10;
  localparam logic [7:0] T_ACK       = 8'h81;
  localparam logic [7:0] T_READ_DATA = 8'h82;
  localparam logic [7:0] T_REG_DATA  = 8'h83;
  localparam logic [7:0] T_EVENT     = 8'h84;

  localparam logic [31:0] SOF = 32'hFB473AD5;      // first byte in the top bits
  localparam logic [7:0]  EV_SEQ_GAP = 8'd4;

  // CRC STEPS
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] c;
    c = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++) c = c[15] ? {c[14:0], 1'b0} ^ 16'h1021 : {c[14:0], 1'b0};
    return c;
  endfunction

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++) c = c[0] ? {1'b0, c[31:1]} ^ 32'hEDB88320 : {1'b0, c[31:1]};
    return c;
  endfunction

  // 4-BIT COUNTS
  // Written as bit logic, because these sums sit between two voters, where a carry chain keeps
  // synthesis from flattening the test into a few LUT levels. The Gray decode is written with
  // every bit as its own XOR, which synthesis otherwise keeps as a chain of three.
  function automatic logic [3:0] gray_to_binary(input logic [3:0] g);
    logic [3:0] b;
    for (int i = 0; i < 4; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  function automatic logic [3:0] add4(input logic [3:0] a, input logic [3:0] b, input logic carry_in);
    logic [3:0] sum;
    logic       carry;
    carry = carry_in;
    for (int i = 0; i < 4; i++) begin
      sum[i] = a[i] ^ b[i] ^ carry;
      carry  = (a[i] & b[i]) | (carry & (a[i] ^ b[i]));
    end
    return sum;
  endfunction

  // Check bits contributed by one byte at byte position pos of a 64-bit word.
  function automatic logic [7:0] secded_byte_check(input logic [7:0] data, input logic [2:0] pos);
    logic [7:0] c;
    c = 8'h00;
    for (int b = 0; b < 8; b++)
      if (data[b]) c ^= hr_pkg::H_COL[{pos, 3'(b)}];
    return c;
  endfunction

  // SECDED FLAGS
  // A syndrome is a single error when it matches a column. The test is split on the high nibble,
  // each term a set test of the low nibble, which maps to four LUT levels instead of waiting on
  // the 64 column matches of the correction. It is written with compares, because a constant
  // table indexed by a register becomes a ROM whose register synthesis moves in front of the lookup.
  function automatic logic [15:0][15:0] column_sets();
    logic [15:0][15:0] sets;
    logic [7:0]        unit;
    sets = '0;
    for (int k = 0; k < 64; k++) sets[hr_pkg::H_COL[k][7:4]][hr_pkg::H_COL[k][3:0]] = 1'b1;
    for (int k = 0; k < 8; k++) begin
      unit = 8'd1 << k;
      sets[unit[7:4]][unit[3:0]] = 1'b1;
    end
    return sets;
  endfunction

  localparam logic [15:0][15:0] COLUMNS = column_sets();

  function automatic logic single_syndrome(input logic [7:0] value);
    logic [15:0] low_hit;
    for (int v = 0; v < 16; v++) begin
      low_hit[v] = 1'b0;
      for (int l = 0; l < 16; l++) if (COLUMNS[v][l] && value[3:0] == 4'(l)) low_hit[v] = 1'b1;
    end
    return |(low_hit & (16'd1 << value[7:4]));
  endfunction

  // RX CONTROL
  typedef enum logic [1:0] {RX_HUNT, RX_HEADER, RX_PAYLOAD, RX_PCRC} rx_phase_t;

  typedef struct packed {
    logic       locked;
    logic       align;           // 1: half-cycle slip, the candidate while training
    logic [5:0] train;           // pattern bytes in a row at the candidate alignment
    rx_phase_t  phase;
    logic [8:0] count;           // byte index in the phase
    logic       slot_ok;         // a FIFO slot was free at SOF
    logic       payload;
    logic       type_ok;
    logic [3:0] wr_gray;         // committed count, kept in Gray code only
    logic [3:0] rd_count;        // core read count, binary, one clock behind its synchronizer
    logic       acc_step;        // byte register held a word byte last clock
    logic       acc_first;
    logic       hunt;            // datapath strobes for the byte now in byte_q
    logic       crc16_step;
    logic       crc16_low;
    logic       crc32_step;
    logic       pcrc_shift;
    logic       w_pending;       // word completed last clock, written now
    logic [6:0] w_index;
  } rx_state_t;

  typedef struct packed {
    logic       train_normal_ok;
    logic       train_slip_ok;
    logic       sof;
    logic       type_write;
    logic       type_known;
    logic       hcrc_ok;
    logic       pcrc_ok;
    logic [3:0] rd_count;
    logic [8:0] count_next;        // formed from the voted state
    logic [5:0] train_next;
    logic       train_full;
    logic [3:0] wr_gray_next;
    logic       slot_free;
  } rx_in_t;

  // Outputs that are plain state bits are voted from the copies' registers by the parent.
  typedef struct packed {
    logic       word_step;
    logic [9:0] w_addr;
    logic       hcrc_error;
    logic       pcrc_error;
    logic       overflow;
  } rx_out_t;

  // CLOCK MONITOR CONTROL
  typedef enum logic [1:0] {CM_HELD, CM_RELEASE, CM_UP, CM_DRAIN} clkmon_phase_t;

  typedef struct packed {
    clkmon_phase_t phase;
    logic [7:0]    quiet;         // core clocks since the last rx toggle edge
    logic [9:0]    alive;         // core clocks with edges while held
    logic [1:0]    zero_reads;
    logic          toggle_last;
    logic          run;           // rx domain released
    logic          up;            // clock_ok
  } clkmon_state_t;

  // TX CONTROL
  typedef enum logic [2:0] {TX_INIT, TX_IDLE, TX_LOAD, TX_SOF, TX_HEADER, TX_HCRC, TX_PAYLOAD, TX_PCRC} tx_phase_t;
  typedef enum logic [2:0] {B_IDLE, B_SOF, B_HEADER, B_HCRC, B_PAYLOAD, B_PCRC} tx_byte_t;

  // The credit is always ack_seq + RX_SLOTS, so only ack_seq crosses and the tx side adds.
  typedef struct packed {
    logic        parity;           // even parity of the other bits
    logic [15:0] ack_seq;
    logic [2:0]  status;           // seq_valid, link_up, rx_locked
  } ack_bundle_t;

  typedef struct packed {
    tx_phase_t   phase;
    logic [8:0]  count;            // byte index in the phase
    logic        half;             // second tx clock of a byte
    logic        last;             // last byte of the phase, registered on the first clock
    logic        ack_frame;
    logic        crc16_pending;    // the byte register holds a header byte
    logic        crc32_pending;    // the byte register holds a payload byte
    logic        r_en;             // return FIFO read this clock
    logic [5:0]  read_word;
    tx_byte_t    byte_sel;         // strobes for this clock, decoded from the state a clock ahead
    logic        header_read;
    logic        header_second;    // header word 1 is read this clock
    logic        header_load;
    logic        payload;          // the loaded header is READ_DATA
    logic        crc_init;
    logic        word_advance;
    logic [3:0]  pick;             // index of the byte picked for the next slot
    logic        pick_payload;     // that byte is a payload byte
    logic        pick_next;        // and it comes from the prefetched word
    logic [2:0]  capture_pipe;
    logic [3:0]  target;           // committed count adopted after reset, Gray
    logic [3:0]  committed;        // synchronized core count, Gray, one clock later
    logic        ack_wanted;       // bundle changed or repeat due, one clock later
    logic        changed;          // bundle differs from the last ACK sent
    logic        frame_waiting;    // a committed return frame is not yet sent, one clock later
    logic [3:0]  rd_gray;          // read count, kept in Gray code only
    logic [2:0]  rd_slot;          // the same count, binary, bits 2:0
    logic        bundle_ack;
    logic [7:0]  timer;
    logic        repeat_due;
  } tx_state_t;

  typedef struct packed {
    logic [3:0]  committed;        // synchronized core count, Gray
    logic        bundle_req;       // synchronized core toggle
    logic        bundle_differs;   // core bundle differs from the one held here
    logic        frame_payload;    // loaded header is READ_DATA
    logic [8:0]  count_next;       // counts one step on, formed from the voted state
    logic [3:0]  pick_ahead;
    logic [7:0]  timer_next;       // wraps to zero at the repeat
    logic        timer_end;
    logic [5:0]  read_word_next;
    logic [3:0]  rd_gray_next;
  } tx_in_t;

  // Outputs that are plain state bits are voted from the copies' registers by the parent.
  typedef struct packed {
    logic        crc16_step;
    logic        crc32_step;
    logic        bundle_take;      // hold the core bundle this clock
    logic        clk_en;
  } tx_out_t;

  // COMMAND CONTROL
  typedef enum logic [3:0] {
    C_IDLE, C_HEADER, C_DECIDE, C_CM_REQ, C_CM_WAIT, C_SD_REQ, C_SD_MOVE, C_DONE_WAIT,
    C_READ_DATA, C_READ_HEADER, C_REG_REQ, C_REG_WAIT, C_REG_HEADER, C_GAP_EVENT, C_FINISH
  } cmd_phase_t;

  typedef enum logic [2:0] {K_OTHER, K_WRITE, K_READ, K_FLUSH, K_REG_WRITE, K_REG_READ, K_SYNC} frame_kind_t;

  typedef enum logic [1:0] {H_EVENT, H_GAP, H_REG, H_READ} header_src_t;

  localparam int NTOGGLE = 5;      // rx hcrc, rx pcrc, rx overflow, return corrected, return uncorrectable

  typedef struct packed {
    logic         frame;             // frame taken from the RX FIFO
    logic         down;              // discarded while link_up = 0
    logic         replay;            // behind E, acknowledged and discarded
    logic         ahead;             // ahead of E, discarded
    logic         header_bad;        // uncorrectable header word
    logic         gap;               // SEQ_GAP raised
    logic         cancel;            // request withdrawn on clock loss
    logic         clock_loss;        // link declared down
  } cmd_count_t;

  // Header fields, LBA and grant address stay in SECDED words of the datapath, so the copies
  // keep only the frame kind and the sequence comparison.
  typedef struct packed {
    cmd_phase_t   phase;
    logic [1:0]   step;
    logic [6:0]   word;
    frame_kind_t  kind;
    logic         frame_pending;     // SYNC flags bit0
    logic         frame_bad;         // header word uncorrectable
    logic         seq_equal;         // seq == E
    logic         seq_back;          // (seq - E) mod 65536 >= 32768
    logic         adopt;             // a good SYNC takes its seq as E
    logic         execute;           // frame advances E when it finishes
    logic         done_seen;
    logic         read_status;
    logic         cancel;
    logic [15:0]  expected;
    logic         seq_valid;
    logic         link_up;
    logic [3:0]   rd_gray;           // counts are kept in Gray code only
    logic [3:0]   ret_gray;
    logic         reserved;
    logic [1:0]   event_step;
    header_src_t  hdr_src;
    logic         hdr_write;         // encoded header word is written this clock
    logic [3:0]   hdr_addr;
    logic         hdr_commit;        // and it completes a return frame
    logic         reader_idle;
    logic         bundle_req;
    logic         tx_started;        // the return link has taken a bundle since reset
    logic [3:0]   ret_read;          // return read count, binary, one clock behind its synchronizer
    logic         header_read;       // header words are read this clock
    logic         moving;            // SDRAM pulls read slot words
    logic         clock_last;
    logic         head_load;         // the FIFO output is header word 0
    logic         arg_load;          // the FIFO output is header word 1
    logic         grant_wait;        // a grant loads the SDRAM address
    logic         read_owed;         // a READ left on a clock loss still owes its words and done
    // port registers
    logic         cm_req_valid;
    logic [1:0]   cm_req_op;
    logic         cm_cancel;
    logic         cm_move_done;
    logic         sd_req_valid;
    logic         reg_req_valid;
    logic         reg_req_write;
    logic         ev_ready;
    logic         locked_status;
  } cmd_state_t;

  typedef struct packed {
    logic [3:0]   committed;         // synchronized rx count, Gray
    logic [3:0]   ret_read;          // synchronized return read count, binary
    logic         bundle_ack;
    logic         clock_ok;
    logic         locked;            // synchronized rx lock
    frame_kind_t  fifo_kind;         // type of the word on the FIFO output
    logic         fifo_pending;      // and its flags bit 0
    logic         fifo_equal;        // its seq equals E
    logic         fifo_back;         // its seq is behind E
    logic         fifo_double;
    logic [15:0]  expected_load;     // seq of the held header at C_DECIDE, else E + 1
    logic [3:0]   rd_gray_next;
    logic [6:0]   word_next;
    logic         cm_req_ready;
    logic         cm_grant_valid;
    logic         cm_done_valid;
    logic         cm_cancel_ack;
    logic         sd_req_ready;
    logic         sd_wr_pull;
    logic         sd_wr_done;
    logic         reg_req_ready;
    logic         reg_resp_valid;
    logic         ev_valid;
    logic         rd_valid;
    logic         rd_last;
    logic         rd_status;
  } cmd_in_t;

  // Count pulses leave through the output voter and a register of the parent. The RAM ports and
  // the other outputs that follow from the state alone are formed by the parent from the voted state.
  typedef struct packed {
    cmd_count_t   count;             // count pulses, registered once by the parent
  } cmd_out_t;

endpackage
