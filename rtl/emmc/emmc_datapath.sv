// Command and data shift registers, CRC7 and CRC16 of one eMMC bus.
module emmc_datapath
  import hr_pkg::*;
  import emmc_pkg::*;
#(
  parameter int SAMPLE_DELAY = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  emmc_drive_t drive,            // pad and ring levels go past the datapath
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] sector,            // held by the core side for the whole command
  input  logic [6:0]  sector_crc,
  input  logic        cmd_in,
  input  logic [7:0]  dat_in,
  input  logic [63:0] ring_rdata,       // corrected data bits
  input  logic        ring_single,
  input  logic        ring_double,
  output logic [71:0] ring_wdata,
  output emmc_sense_t sense,
  output logic        cmd_out,
  output logic [7:0]  dat_out
);

  // INPUT SAMPLE
  logic       cmd_q;
  logic [7:0] dat_q;

  always_ff @(posedge clk) begin
    cmd_q <= cmd_in;
    dat_q <= dat_in;
  end

  // ECHO MASKS
  // Our own last output bits come back for SAMPLE_DELAY + 1 cycles after the drive ends, and a
  // zero among them must not pass for a start bit. A flipped mask bit can only misplace a start
  // bit, which the response or token check then rejects.
  logic [SAMPLE_DELAY:0] cmd_echo, dat_echo;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cmd_echo <= '0;
      dat_echo <= '0;
    end else begin
      cmd_echo <= {cmd_echo[SAMPLE_DELAY-1:0], drive.cmd_oe};
      dat_echo <= {dat_echo[SAMPLE_DELAY-1:0], drive.dat_oe};
    end

  // COMMAND SHIFT REGISTER
  // The frame goes out and the response comes in through one register, because a command never
  // sends and receives at once. It holds response bits 45..1 when the end bit is on the input, so
  // the CRC7 of a good response has just run through zero.
  logic [47:0] frame;
  logic [44:7] response;       // bits 6..0 are the CRC7, checked as it shifts in
  logic [6:0]  response_crc;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)               frame <= '1;
    else if (drive.cmd_load)  frame <= command_frame(drive.cmd_sel, sector, sector_crc);
    else if (drive.cmd_shift) frame <= {frame[46:0], 1'b1};
    else if (drive.rsp_shift) frame <= {frame[46:0], cmd_q};

  always_ff @(posedge clk)
    if (drive.rsp_shift) response_crc <= drive.rsp_clear ? 7'h00 : crc7_bit(response_crc, cmd_q);

  assign cmd_out  = frame[47];
  assign response = frame[44:7];

  logic crc_ok;
  assign crc_ok = response_crc == 7'h00;

  logic rsp_good;
  always_comb
    case (response_of(drive.cmd_sel))
      RSP_R3:  rsp_good = response[44:39] == 6'h3F;
      RSP_R2:  rsp_good = crc_ok;
      default: rsp_good = crc_ok && response[44:39] == index_of(drive.cmd_sel)
                          && !(|(response[38:7] & R1_ERROR_MASK));
    endcase

  // DATA LINES
  logic [63:0]      tx_word, rx_full;
  logic [55:0]      rx_word;
  logic [7:0][15:0] crc;
  logic [7:0]       crc_top, crc_in, dat_next;
  logic             crc_clear, crc_step, crc_update;

  always_comb
    for (int i = 0; i < 8; i++) crc_top[i] = crc[i][15];

  always_comb
    case (drive.dat_sel)
      DS_START: dat_next = 8'h00;
      DS_DATA:  dat_next = tx_word[7:0];
      DS_CRC:   dat_next = crc_top ^ {8{drive.crc_invert}};
      DS_IDLE,
      DS_END:   dat_next = 8'hFF;
      default:  dat_next = dat_out;
    endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) dat_out <= 8'hFF;
    else        dat_out <= dat_next;

  assign crc_clear  = drive.dat_sel == DS_START || drive.rx_clear;
  assign crc_update = drive.dat_sel == DS_DATA || drive.rx_data;
  assign crc_step   = crc_update || drive.dat_sel == DS_CRC || drive.rx_crc;
  assign crc_in     = drive.rx_data ? dat_q : tx_word[7:0];

  always_ff @(posedge clk) begin
    if (drive.dat_sel == DS_START || (drive.dat_sel == DS_DATA && drive.word_load))
      tx_word <= ring_rdata;
    else if (drive.dat_sel == DS_DATA)
      tx_word <= {8'h00, tx_word[63:8]};

    for (int i = 0; i < 8; i++)
      if (crc_clear)     crc[i] <= '0;
      else if (crc_step) crc[i] <= crc_update ? crc16_bit(crc[i], crc_in[i]) : {crc[i][14:0], 1'b0};

    if (drive.rx_data) rx_word <= {dat_q, rx_word[55:8]};
    if (drive.rx_hold) rx_full <= {dat_q, rx_word};
  end

  assign ring_wdata = secded_encode(rx_full);

  // BLOCK CHECKS
  // A flipped bit here can fail a good block, which is retried, or pass a block whose CRC already
  // failed, which takes a second fault.
  logic [2:0] token;
  logic       rx_bad_q;

  always_ff @(posedge clk) begin
    if (drive.token_shift) token <= {token[1:0], dat_q[0]};

    if (drive.rx_clear)    rx_bad_q <= dat_q != 8'h00;
    else if (drive.rx_crc) rx_bad_q <= rx_bad_q || |(dat_q ^ crc_top);
  end

  // SENSE
  assign sense = '{
    cmd:             cmd_q,
    dat:             dat_q,
    cmd_start:       !cmd_q && !(|cmd_echo),
    dat_start:       !dat_q[0] && !(|dat_echo),
    rsp_good:        rsp_good,
    rsp_ocr_ready:   response[38],
    token_good:      token == 3'b010 && dat_q[0],
    rx_bad:          rx_bad_q || dat_q != 8'hFF,
    ring_single:     ring_single,
    ring_double:     ring_double
  };

endmodule
