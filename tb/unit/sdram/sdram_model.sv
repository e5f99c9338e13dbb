// Behavioural 72-bit SDR SDRAM that stores data and checks command timing at its pins.
module sdram_model (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] a,
  input  logic [8:0]  dqm,
  input  logic [71:0] dq_in,
  input  logic        dq_oe,
  output logic [71:0] dq_out,
  output logic        dq_drive
);

  import hr_pkg::*;

  // DEVICE FIGURES
  // Kept in nanoseconds here, apart from the controller's own clock conversion.
  localparam real CLOCK_NS   = 1000.0 / 90.0;
  localparam real T_RCD      = 20.0;
  localparam real T_RP       = 20.0;
  localparam real T_RAS      = 44.0;
  localparam real T_RAS_MAX  = 100_000.0;
  localparam real T_RC       = 66.0;
  localparam real T_RFC      = 66.0;
  localparam real T_RRD      = 15.0;
  localparam real T_REFI     = 15_625.0;
  localparam real T_POWER_UP = 100_000.0;
  localparam int  T_WR       = 2;
  localparam int  T_MRD      = 2;
  localparam int  CL         = 2;
  localparam int  BL         = 8;

  int checks   = 0;
  int failures = 0;

  function automatic void rule(input bit ok, input string name);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 20) $display("sdram_model: %s violated at cycle %0d", name, cycle);
    end
  endfunction

  function automatic real since(input longint from);
    return real'(cycle - from) * CLOCK_NS;
  endfunction

  // STORAGE
  logic [71:0] mem [int unsigned];

  function automatic logic [71:0] fill_word(input int unsigned addr);
    return secded_encode(64'(addr) * 64'h9E37_79B9_7F4A_7C15);
  endfunction

  function automatic logic [71:0] peek(input int unsigned addr);
    if (mem.exists(addr)) return mem[addr];
    return fill_word(addr);
  endfunction

  function automatic void poke(input int unsigned addr, input logic [71:0] word);
    mem[addr] = word;
  endfunction

  // STATE
  longint cycle = 0;
  longint cke_high_at = -1;
  longint last_active_any = -1_000_000;
  longint last_refresh = -1_000_000;
  longint last_mode = -1_000_000;
  longint last_access = -1_000_000;
  longint last_read = -1_000_000;
  longint last_write = -1_000_000;
  bit     precharged_once, mode_set, refresh_late, cke_dropped;
  int     init_refreshes;
  int     refresh_total;
  longint refresh_gap_max;

  bit     bank_open [4];
  int     bank_row [4];
  longint bank_active [4];
  longint bank_precharge [4];
  longint bank_read [4];
  longint bank_write [4];
  bit     bank_overdue [4];

  int          write_left;
  int unsigned write_addr;
  logic [71:0] drive_data [longint];

  initial begin
    for (int b = 0; b < 4; b++) begin
      bank_active[b]    = -1_000_000;
      bank_precharge[b] = -1_000_000;
      bank_read[b]      = -1_000_000;
      bank_write[b]     = -1_000_000;
    end
    dq_drive = 1'b0;
    dq_out   = '0;
  end

  function automatic bit initialized();
    return mode_set;
  endfunction

  function automatic void check_precharge(input int b);
    if (!bank_open[b]) return;
    rule(since(bank_active[b]) >= T_RAS, "tRAS");
    rule(cycle - bank_read[b] >= BL, "read burst before PRECHARGE");
    rule(cycle - bank_write[b] >= BL - 1 + T_WR, "tWR");
    bank_open[b]      = 1'b0;
    bank_precharge[b] = cycle;
  endfunction

  // COMMANDS
  always @(posedge clk) begin
    logic [3:0]  code;
    int unsigned addr;
    cycle++;

    // Pins as sampled on this edge were driven in the cycle just ended.
    if (dq_drive && dq_oe) rule(1'b0, "bus contention");

    if (cke && cke_high_at < 0) cke_high_at = cycle;
    if (!cke && cke_high_at >= 0 && !cke_dropped) begin
      cke_dropped = 1'b1;
      rule(1'b0, "CKE low after power-up");
    end

    code = {cs_n, ras_n, cas_n, we_n};
    if (!code[3] && code != 4'b0111) begin
      rule(cke_high_at >= 0 && since(cke_high_at) >= T_POWER_UP, "power-up wait");
      rule(cycle - last_mode >= T_MRD, "tMRD");
    end

    case (code)
      4'b0011: begin                                   // ACTIVE
        rule(initialized(), "ACTIVE before LOAD MODE");
        rule(!bank_open[ba], "ACTIVE to an open bank");
        rule(since(bank_precharge[ba]) >= T_RP, "tRP");
        rule(since(bank_active[ba]) >= T_RC, "tRC");
        rule(since(last_active_any) >= T_RRD, "tRRD");
        rule(since(last_refresh) >= T_RFC, "tRFC");
        bank_open[ba]    = 1'b1;
        bank_row[ba]     = int'(a);
        bank_active[ba]  = cycle;
        bank_overdue[ba] = 1'b0;
        last_active_any  = cycle;
      end

      4'b0101, 4'b0100: begin                          // READ, WRITE
        rule(bank_open[ba], "access to a closed bank");
        rule(since(bank_active[ba]) >= T_RCD, "tRCD");
        rule(cycle - last_access >= BL, "burst interrupted");
        rule(a[2:0] == 3'd0 && a[10] == 1'b0, "column alignment or auto precharge");
        addr = {bank_row[ba][11:0], ba, a[9:0]};
        if (code == 4'b0101) begin
          // Word i is valid at edge READ + CL + i and the tAC of 5.4 ns puts it on the bus in the clock
          // before, where the registered output below holds it across that edge.
          for (int i = 0; i < BL; i++) drive_data[cycle + CL - 2 + i] = peek(addr + i);
          bank_read[ba] = cycle;
          last_read     = cycle;
        end else begin
          rule(cycle - last_read >= BL + CL + 1, "read to write turnaround");
          write_left    = BL;
          write_addr    = addr;
          bank_write[ba] = cycle;
          last_write    = cycle;
        end
        last_access = cycle;
      end

      4'b0010: begin                                   // PRECHARGE
        if (a[10]) begin
          for (int b = 0; b < 4; b++) check_precharge(b);
          for (int b = 0; b < 4; b++) bank_precharge[b] = cycle;
          precharged_once = 1'b1;
        end else begin
          rule(bank_open[ba], "PRECHARGE of a closed bank");
          check_precharge(ba);
        end
      end

      4'b0001: begin                                   // AUTO REFRESH
        rule(precharged_once, "REFRESH before PRECHARGE ALL");
        for (int b = 0; b < 4; b++) begin
          rule(!bank_open[b], "REFRESH with an open bank");
          rule(since(bank_precharge[b]) >= T_RP, "tRP before REFRESH");
          rule(since(bank_active[b]) >= T_RC, "tRC before REFRESH");
        end
        rule(since(last_refresh) >= T_RFC, "tRFC");
        if (mode_set) begin
          rule(since(last_refresh) <= T_REFI, "refresh interval");
          if (cycle - last_refresh > refresh_gap_max) refresh_gap_max = cycle - last_refresh;
        end else begin
          init_refreshes++;
        end
        refresh_total++;
        last_refresh = cycle;
        refresh_late = 1'b0;
      end

      4'b0000: begin                                   // LOAD MODE
        rule(init_refreshes >= 2, "two REFRESH before LOAD MODE");
        rule(a == 12'h023 && ba == 2'd0, "mode word");
        for (int b = 0; b < 4; b++) rule(!bank_open[b], "LOAD MODE with an open bank");
        rule(since(last_refresh) >= T_RFC, "tRFC before LOAD MODE");
        mode_set  = 1'b1;
        last_mode = cycle;
      end

      4'b0110: rule(1'b0, "BURST TERMINATE");
      default: ;
    endcase

    // WRITE DATA
    if (write_left > 0) begin
      rule(dq_oe && dqm == '0, "write data driven");
      mem[write_addr] = dq_in;
      write_addr++;
      write_left--;
    end

    // READ DATA
    if (drive_data.exists(cycle)) begin
      rule(dqm == '0, "read data mask");
      dq_out   <= drive_data[cycle];
      dq_drive <= 1'b1;
      drive_data.delete(cycle);
    end else begin
      dq_out   <= {$urandom, $urandom, $urandom};
      dq_drive <= 1'b0;
    end

    // LIMITS THAT NEED NO COMMAND
    if (mode_set && !refresh_late && since(last_refresh) > T_REFI) begin
      refresh_late = 1'b1;
      rule(1'b0, "refresh overdue");
    end
    for (int b = 0; b < 4; b++)
      if (bank_open[b] && !bank_overdue[b] && since(bank_active[b]) > T_RAS_MAX) begin
        bank_overdue[b] = 1'b1;
        rule(1'b0, "tRAS maximum");
      end
  end

endmodule
