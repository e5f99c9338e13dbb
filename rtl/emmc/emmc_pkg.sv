// Types, command table and CRC functions of the eMMC channel.
package emmc_pkg;

  // COMMAND INDEX
  localparam logic [5:0] CMD_GO_IDLE        = 6'd0;
  localparam logic [5:0] CMD_SEND_OP_COND   = 6'd1;
  localparam logic [5:0] CMD_ALL_SEND_CID   = 6'd2;
  localparam logic [5:0] CMD_SET_RCA        = 6'd3;
  localparam logic [5:0] CMD_SWITCH         = 6'd6;
  localparam logic [5:0] CMD_SELECT         = 6'd7;
  localparam logic [5:0] CMD_STOP           = 6'd12;
  localparam logic [5:0] CMD_READ_MULTIPLE  = 6'd18;
  localparam logic [5:0] CMD_BLOCK_COUNT    = 6'd23;
  localparam logic [5:0] CMD_WRITE_MULTIPLE = 6'd25;

  // ARGUMENTS
  localparam logic [31:0] ARG_OP_COND    = 32'h40FF_8080;
  localparam logic [31:0] ARG_RCA        = 32'h0001_0000;
  localparam logic [31:0] ARG_BUS_WIDTH8 = 32'h03B7_0200;
  localparam logic [31:0] ARG_HS_TIMING  = 32'h03B9_0100;
  localparam logic [31:0] ARG_CHUNK      = 32'd16;

  // Bits 23 and 22 report on the previous command, so a stop sent in the wrong state would
  // otherwise fail the next chunk command as well.
  localparam logic [31:0] R1_ERROR_MASK  = 32'hFD38_0080;

  // DONE STATUS
  localparam logic [1:0] STATUS_OK        = 2'd0;
  localparam logic [1:0] STATUS_CRC       = 2'd1;
  localparam logic [1:0] STATUS_TIMEOUT   = 2'd2;
  localparam logic [1:0] STATUS_NOT_READY = 2'd3;

  // CHANNEL SEQUENCE
  // A step that sends a command has the code of that command's select, so the sequence register
  // is the command select and the identification steps run 0 to 6 in order.
  typedef enum logic [3:0] {
    SQ_GO_IDLE, SQ_OP_COND, SQ_CID, SQ_RCA, SQ_SELECT, SQ_BUS_WIDTH, SQ_HS_TIMING,
    SQ_COUNT,     // CMD23
    SQ_WRITE,     // CMD25, then the data blocks
    SQ_STOP,      // CMD12 after a failed attempt
    SQ_READ,      // CMD18 and the data blocks
    SQ_RESET,     // device reset pin low
    SQ_POWER,     // reset released, slow clock running
    SQ_IDLE,
    SQ_DONE,      // ack raised, waiting for the request to drop
    SQ_RELEASE
  } sequence_t;

  // COMMAND SELECT
  localparam logic [3:0] SEL_GO_IDLE = SQ_GO_IDLE;
  localparam logic [3:0] SEL_OP_COND = SQ_OP_COND;
  localparam logic [3:0] SEL_CID     = SQ_CID;
  localparam logic [3:0] SEL_COUNT   = SQ_COUNT;
  localparam logic [3:0] SEL_WRITE   = SQ_WRITE;
  localparam logic [3:0] SEL_STOP    = SQ_STOP;
  localparam logic [3:0] SEL_READ    = SQ_READ;

  typedef enum logic [1:0] {RSP_NONE, RSP_R1, RSP_R2, RSP_R3} response_t;

  function automatic response_t response_of(input logic [3:0] sel);
    case (sel)
      SEL_GO_IDLE: return RSP_NONE;
      SEL_OP_COND: return RSP_R3;
      SEL_CID:     return RSP_R2;
      default:     return RSP_R1;
    endcase
  endfunction

  function automatic logic busy_after(input logic [3:0] sel);
    return sel inside {4'd4, 4'd5, 4'd6, SEL_STOP};
  endfunction

  function automatic logic [5:0] index_of(input logic [3:0] sel);
    case (sel)
      4'd0:       return CMD_GO_IDLE;
      4'd1:       return CMD_SEND_OP_COND;
      4'd2:       return CMD_ALL_SEND_CID;
      4'd3:       return CMD_SET_RCA;
      4'd4:       return CMD_SELECT;
      4'd5, 4'd6: return CMD_SWITCH;
      SEL_COUNT:  return CMD_BLOCK_COUNT;
      SEL_WRITE:  return CMD_WRITE_MULTIPLE;
      SEL_READ:   return CMD_READ_MULTIPLE;
      default:    return CMD_STOP;
    endcase
  endfunction

  function automatic logic [31:0] argument_of(input logic [3:0] sel);
    case (sel)
      4'd1:      return ARG_OP_COND;
      4'd3, 4'd4: return ARG_RCA;
      4'd5:      return ARG_BUS_WIDTH8;
      4'd6:      return ARG_HS_TIMING;
      SEL_COUNT: return ARG_CHUNK;
      default:   return 32'h0;
    endcase
  endfunction

  // CRC
  function automatic logic [6:0] crc7_bit(input logic [6:0] crc, input logic b);
    return {crc[5:0], 1'b0} ^ ((crc[6] ^ b) ? 7'h09 : 7'h00);
  endfunction

  function automatic logic [6:0] crc7_of(input logic [39:0] bits);
    logic [6:0] crc;
    crc = '0;
    for (int i = 39; i >= 0; i--) crc = crc7_bit(crc, bits[i]);
    return crc;
  endfunction

  function automatic logic [15:0] crc16_bit(input logic [15:0] crc, input logic b);
    return {crc[14:0], 1'b0} ^ ((crc[15] ^ b) ? 16'h1021 : 16'h0000);
  endfunction

  // The CRC7 starts from zero and is linear, so the CRC of a sector command is the CRC of its
  // index with a zero argument plus the CRC of the sector alone, which the core side forms once.
  function automatic logic [47:0] command_frame(input logic [3:0] sel, input logic [31:0] sector,
                                                input logic [6:0] sector_crc);
    logic [5:0]  index;
    logic [31:0] arg;
    logic [6:0]  crc;
    index = index_of(sel);
    arg   = argument_of(sel);
    crc   = crc7_of({2'b01, index, arg});
    if (sel == SEL_WRITE || sel == SEL_READ) begin
      arg = sector;
      crc = crc ^ sector_crc;
    end
    return {2'b01, index, arg, crc, 1'b1};
  endfunction

  typedef enum logic [2:0] {CP_IDLE, CP_GAP, CP_SEND, CP_WAIT, CP_RECV, CP_SKIP, CP_BUSY, CP_DONE} command_phase_t;

  typedef enum logic [3:0] {
    DP_IDLE,
    DP_WR_GAP, DP_WR_DATA, DP_WR_CRC, DP_WR_END,
    DP_WR_TOKEN_WAIT, DP_WR_TOKEN, DP_WR_SKIP, DP_WR_BUSY,
    DP_RD_WAIT, DP_RD_DATA, DP_RD_CRC, DP_RD_END,
    DP_DONE
  } data_phase_t;

  // RES_OTHER is an uncorrectable ring word for the data engine and a device still busy in
  // CMD1 for the command engine.
  typedef enum logic [1:0] {RES_OK, RES_CRC, RES_TIMEOUT, RES_OTHER} result_t;

  typedef enum logic [2:0] {DS_HOLD, DS_IDLE, DS_START, DS_DATA, DS_CRC, DS_END} dat_select_t;

  localparam int SLOW_BITS     = 7;       // emmc clocks per slow period, as a power of two
  localparam int PRESCALE_BITS = 9;       // slow periods per timeout tick, as a power of two
  localparam int IDENT_ATTEMPTS = 4;      // failed identifications before the device is given up

  // CROSSING WORDS
  typedef struct packed {
    logic       read;
    logic       half;
    logic [3:0] retry_limit;
  } emmc_desc_t;

  typedef struct packed {
    logic [1:0] status;
    logic       ring_single;   // a ring word was corrected on the way to the bus
    logic       ring_double;   // an uncorrectable ring word aborted the chunk
  } emmc_report_t;

  // Each toggles once per event, and events are far enough apart for a level synchronizer.
  typedef struct packed {
    logic crc_error;
    logic timeout;
    logic retry;
    logic scrub_single;
    logic scrub_double;
    logic scrub_pass;
  } emmc_toggles_t;

  // EMMC SIDE CONTROL STATE
  // Counters count up to all ones from a preset, so every wait ends on the same full detect.
  typedef struct packed {
    sequence_t                seq;
    logic                     read;        // taken when the request arrives
    logic                     half;
    logic [3:0]               retries;     // retries left in this chunk
    logic [SLOW_BITS-1:0]     div;
    logic [PRESCALE_BITS-1:0] prescale;
    result_t                  result;      // first failure of the attempt, or of the identification step
    logic                     ring_single;
    logic                     ring_double;
    emmc_toggles_t            toggles;
    command_phase_t           cmd_phase;
    logic [7:0]               cmd_count;
    data_phase_t              dat_phase;
    logic [9:0]               dat_count;
    logic [3:0]               block;
    logic [1:0]               attempts;    // failed identifications since the reset
    logic                     absent;      // identification given up, every command refused
  } emmc_bus_state_t;

  // Strobes toward the datapath and levels toward the pads, all for the coming cycle.
  typedef struct packed {
    logic        cmd_load;
    logic        cmd_shift;
    logic [3:0]  cmd_sel;
    logic        rsp_shift;
    logic        rsp_clear;
    dat_select_t dat_sel;
    logic        word_load;
    logic        crc_invert;
    logic        rx_clear;
    logic        rx_data;
    logic        rx_hold;
    logic        rx_crc;
    logic        token_shift;
    logic        ring_en;
    logic        ring_we;
    logic [10:0] ring_addr;
    logic        clk_en;
    logic        rst_n;
    logic        cmd_oe;
    logic        dat_oe;
  } emmc_drive_t;

  typedef struct packed {
    logic        cmd;            // sampled pad values
    logic [7:0]  dat;
    logic        cmd_start;      // a start bit that is not the echo of our own output
    logic        dat_start;
    logic        rsp_good;       // response checks of the current command, end bit aside
    logic        rsp_ocr_ready;
    logic        token_good;     // CRC status token 010 and its end bit
    logic        rx_bad;         // start bits, CRC and end bits of the block just read
    logic        ring_single;
    logic        ring_double;
  } emmc_sense_t;

  typedef struct packed {
    logic          ready;
    logic          busy;
    logic          ack;
    logic          given_up;      // identification given up, ready stays high
    emmc_toggles_t toggles;
    emmc_report_t  report;
  } emmc_bus_status_t;

  // CORE SIDE CONTROL STATE
  typedef struct packed {
    logic          busy;
    logic          req;
    logic          done;
    logic          ready;         // bus ready, the mask of the command valid and the ch_ready output
    logic          load;          // the sector registers load from their input registers
    logic [1:0]    settle;        // synchronizer refill after a core reset
    emmc_desc_t    desc;
    emmc_report_t  report;
    emmc_toggles_t toggles_seen;
  } emmc_port_state_t;

  typedef struct packed {
    logic crc_error;
    logic timeout;
    logic retry;
    logic chunk_written;
    logic chunk_read;
    logic scrub_single;
    logic scrub_double;
    logic scrub_pass;
  } emmc_events_t;

endpackage
