// Simulation model of the ECP5 EHXPLLL with static dividers and phases.
/* verilator lint_off UNUSED */
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
) (
  input  wire  CLKI, CLKFB,
  input  wire  PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  wire  STDBY, PLLWAKESYNC, RST,
  input  wire  ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output wire  CLKOP, CLKOS, CLKOS2, CLKOS3,
  output logic LOCK,
  output wire  INTLOCK, REFCLK, CLKINTFB
);

`ifndef VERILATOR
  timeunit 1ps;
  timeprecision 1ps;

  // Synthesis reads this file as the black-box declaration of the cell, so the module scope declares no
  // parameter, localparam or genvar beyond the cell's own.

  // OUTPUT SETTINGS
  function automatic int divider(input int n);
    case (n)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic int phase_eighths(input int n);
    case (n)
      0:       return 8 * CLKOP_CPHASE + CLKOP_FPHASE;
      1:       return 8 * CLKOS_CPHASE + CLKOS_FPHASE;
      2:       return 8 * CLKOS2_CPHASE + CLKOS2_FPHASE;
      default: return 8 * CLKOS3_CPHASE + CLKOS3_FPHASE;
    endcase
  endfunction

  function automatic bit enabled(input int n);
    case (n)
      0:       return CLKOP_ENABLE == "ENABLED";
      1:       return CLKOS_ENABLE == "ENABLED";
      2:       return CLKOS2_ENABLE == "ENABLED";
      default: return CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  // The feedback output is aligned to CLKI, and the others keep their phase distance from it.
  function automatic int feedback();
    if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS")   return 1;
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") return 2;
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") return 3;
    return 0;
  endfunction

  // REFERENCE MEASUREMENT
  wire     held = (PLLRST_ENA == "ENABLED" && RST) || (STDBY_ENABLE == "ENABLED" && STDBY);
  realtime input_period, last_edge, start_time, vco_period;
  int      edges, session;
  logic    running;

  initial begin
    edges   = 0;
    session = 0;
    running = 1'b0;
    LOCK    = 1'b0;
  end

  always @(posedge CLKI or posedge held)
    if (held) begin
      edges   = 0;
      running = 1'b0;
      LOCK    = 1'b0;
      session = session + 1;
    end else begin
      if (edges > 0)
        input_period = $realtime - last_edge;
      last_edge = $realtime;
      if (edges < 16)
        edges = edges + 1;
      if (edges == 2) begin
        vco_period = input_period * CLKI_DIV / (CLKFB_DIV * divider(feedback()));
        start_time = $realtime;
        running    = 1'b1;
      end
      // Lock after 16 input cycles, far sooner than the device.
      if (edges == 16)
        LOCK = 1'b1;
    end

  // OUTPUT DIVIDERS
  logic [3:0] clock_out;

  initial clock_out = 4'b0000;

  task automatic run_divider(input int n);
    int      own_session;
    realtime half, offset, next_edge;

    forever begin
      wait (running && enabled(n));
      own_session = session;
      half        = vco_period * divider(n) / 2.0;
      offset      = (phase_eighths(n) - phase_eighths(feedback())) * vco_period / 8.0;
      while (offset < 0.0)
        offset = offset + 2.0 * half;
      while (offset >= 2.0 * half)
        offset = offset - 2.0 * half;

      next_edge = start_time + offset;
      while (next_edge < $realtime)
        next_edge = next_edge + 2.0 * half;
      while (session == own_session) begin
        #(next_edge - $realtime);
        if (session == own_session) clock_out[n] = 1'b1;
        next_edge = next_edge + half;
        #(next_edge - $realtime);
        clock_out[n] = 1'b0;
        next_edge = next_edge + half;
      end
    end
  endtask

  initial run_divider(0);
  initial run_divider(1);
  initial run_divider(2);
  initial run_divider(3);

  assign {CLKOS3, CLKOS2, CLKOS, CLKOP} = clock_out;
  assign CLKINTFB = clock_out[feedback()];
`else
  // hr_top is only linted under Verilator, and the Verilator testbench drives the core clocks itself.
  initial LOCK = 1'b0;

  assign {CLKOS3, CLKOS2, CLKOS, CLKOP, CLKINTFB} = 5'b00000;
`endif

  assign INTLOCK = LOCK;
  assign REFCLK  = CLKI;

endmodule
