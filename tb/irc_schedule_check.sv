// ===========================================================================
// irc_schedule_check.sv : macro selects against the slot schedule
// ===========================================================================

`timescale 1ns/1ps

package irc_schedule_pkg;

  // Select of each macro, as its chip select pin shows it, in the register
  // map's order: u_grid_0..3, u_acc_a_lo, u_acc_a_hi, u_acc_b_lo, u_acc_b_hi
  logic [7:0] select_level = '0;
  bit   [7:0] probe_bound = '0;

  localparam string MACRO_NAMES [8] = '{"u_grid_0", "u_grid_1", "u_grid_2", "u_grid_3",
                                        "u_acc_a_lo", "u_acc_a_hi", "u_acc_b_lo", "u_acc_b_hi"};

  // The macro whose wrapper name the path holds. A synthesized or flattened
  // design keeps it inside an escaped instance name.
  function automatic int macro_index(string path);
    int found;
    found = -1;
    for (int m = 0; m < 8; m++)
      for (int i = 0; i + MACRO_NAMES[m].len() <= path.len(); i++)
        if (path.substr(i, i + MACRO_NAMES[m].len() - 1) == MACRO_NAMES[m]) found = m;
    return found;
  endfunction

endpackage

// Bound into every instance of the SRAM model
module irc_select_probe (
  input logic csb0
);

  int index = -1;

  initial begin
    index = irc_schedule_pkg::macro_index($sformatf("%m"));
    if (index < 0) $error("SLOT ERROR: no macro name in the path %m");
    else if (irc_schedule_pkg::probe_bound[index]) $error("SLOT ERROR: two macros named %s", irc_schedule_pkg::MACRO_NAMES[index]);
    else begin
      irc_schedule_pkg::probe_bound[index] = 1;
      irc_schedule_pkg::select_level[index] = ~csb0;
    end
  end

  always @(csb0)
    if (index >= 0) irc_schedule_pkg::select_level[index] = ~csb0;

endmodule

module irc_schedule_check (
  input logic        pix_clk,
  input logic        pix_rst_n,
  input logic        test_mode,
  input logic        vin_de,
  input logic        vin_vs,
  input logic        reg_clk,
  input logic        reg_rst_n,
  input logic        reg_req,
  input logic        reg_we,
  input logic [15:0] reg_addr,
  input logic        reg_ack
);

  localparam int ACC_A_LOW  = 4;
  localparam int ACC_A_HIGH = 5;
  localparam int ACC_B_LOW  = 6;
  localparam int ACC_B_HIGH = 7;

  localparam int LAST_LINE_COUNT = 1303;
  localparam int LAST_READ_COUNT = 1291;
  localparam int FIRST_PARK      = 27;
  localparam int PASS_FIRST      = 1304;
  localparam int PASS_LAST_READ  = 2580;
  localparam int PASS_LAST       = 2595;
  localparam int FIRST_WINDOW    = 12;
  localparam int ACTIVE_LINES    = 960;
  localparam int NEVER           = 100000;

  // Schedule of one line, as its DE rise started it
  typedef struct {
    bit valid;
    int count;
    bit in_frame;
    int row;
    bit node;
    bit last;
    bit extra;
    int bank;
  } line_t;

  function automatic string macro_name(int macro);
    return irc_schedule_pkg::MACRO_NAMES[macro];
  endfunction

  function automatic int window_macro(logic [15:0] address);
    if (address >= 16'h1000 && address < 16'h1800) return int'(address - 16'h1000) >> 9;
    if (address >= 16'h2000 && address < 16'h2800) return 4 + (int'(address - 16'h2000) >> 9);
    return -1;
  endfunction

  // ===========================================================================
  // Register reads of memory windows
  // ===========================================================================

  // Each read of a window may select its macro once outside the schedule,
  // from its request until its acknowledge. A read cut by a register-port
  // reset may still be performed, so it keeps its allowance for 64 clocks,
  // and one in flight at a pixel reset is performed again after it.
  bit     read_held = 0;
  int     read_macro = -1;
  bit     allowance [8];
  longint allowance_end [8];
  longint pix_edge = 0;

  initial
    for (int m = 0; m < 8; m++) begin
      allowance[m] = 0;
      allowance_end[m] = 0;
    end

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      if (read_held && read_macro >= 0) allowance_end[read_macro] = pix_edge + 64;
      read_held = 0;
    end else begin
      if (read_held && reg_ack === 1'b1) begin
        if (read_macro >= 0) begin
          allowance[read_macro] = 0;
          allowance_end[read_macro] = pix_edge;
        end
        read_held = 0;
      end else if (!read_held && reg_req === 1'b1) begin
        read_held = 1;
        read_macro = reg_we === 1'b0 ? window_macro(reg_addr) : -1;
        if (read_macro >= 0) begin
          allowance[read_macro] = 1;
          allowance_end[read_macro] = NEVER * 1000;
        end
      end
    end
  end

  function automatic bit take_allowance(int macro);
    if (allowance[macro] && pix_edge <= allowance_end[macro]) begin
      allowance[macro] = 0;
      return 1;
    end
    return 0;
  endfunction

  // ===========================================================================
  // Line and frame counting
  // ===========================================================================

  // The block samples its inputs from the third rising edge after the pixel
  // reset port rises, or from the first with test_mode high.
  int    live = 0;
  bit    in_reset = 1;
  bit    reset_seen = 0;
  bit    vs_pending = 0;
  bit    in_frame = 0;
  int    lines = 0;
  bit    last_de = 0;
  bit    last_vs = 0;
  int    frame_bank = -1;
  line_t line;
  line_t tail;

  always @(negedge pix_rst_n) reset_seen = 1;

  function automatic void restart();
    vs_pending = 0;
    in_frame = 0;
    lines = 0;
    last_de = 0;
    last_vs = 0;
    frame_bank = -1;
    line = '{default: 0};
    tail = '{default: 0};
  endfunction

  function automatic void step(bit de, bit vs);
    if (vs && !last_vs) vs_pending = 1;

    if (de && !last_de) begin
      tail = line;
      if (vs_pending) begin
        in_frame = 1;
        lines = 1;
        vs_pending = 0;
        frame_bank = -1;
      end else if (in_frame) lines++;
      line.valid = 1;
      line.count = 0;
      line.in_frame = in_frame && lines <= ACTIVE_LINES;
      line.row = lines - 1;
      line.node = line.in_frame && line.row % 40 == 20;
      line.last = line.in_frame && lines == ACTIVE_LINES;
      line.extra = in_frame && lines > ACTIVE_LINES;
    end else if (line.valid && line.count < NEVER) line.count++;

    if (tail.valid && tail.count < NEVER) tail.count++;
    if (line.count >= FIRST_WINDOW) tail.valid = 0;

    last_de = de;
    last_vs = vs;
  endfunction

  // ===========================================================================
  // Selects that a line's schedule allows and requires
  // ===========================================================================

  // Accumulator slots of section 5.5 and the band-23 pass of section 5.6.
  // The read of the previous bank on node rows serves only a valid previous
  // frame, so it is allowed there and never required. Until the current
  // bank of a frame is seen, both banks are allowed. A line's schedule, or
  // the band-23 pass, may run on after the next DE rise until that line's
  // first window.
  function automatic bit [7:0] allowed(line_t one);
    bit [7:0] result;
    int       slot;
    int       current_low;
    int       current_high;
    result = '0;
    if (!one.valid) return result;
    slot = one.count % 4;

    if (one.count <= LAST_LINE_COUNT && slot != 1) result[3:0] = 4'b1111;
    if (one.last && one.count >= PASS_FIRST && one.count <= PASS_LAST && slot != 1) result[3] = 1;

    if (one.in_frame) begin
      for (int bank = 0; bank < 2; bank++) begin
        current_low = ACC_A_LOW + 2 * bank;
        current_high = ACC_A_HIGH + 2 * bank;
        if (one.bank >= 0 && one.bank != bank) begin
          if (one.node && slot == 0 && one.count >= FIRST_WINDOW && one.count <= LAST_READ_COUNT) begin
            result[current_low] = 1;
            result[current_high] = 1;
          end
          continue;
        end
        if ((slot == 0 || slot == 2) && one.count >= FIRST_WINDOW && one.count <= LAST_READ_COUNT) begin
          result[current_low] = 1;
          result[current_high] = 1;
        end
        if (one.node && slot == 3 && one.count >= FIRST_PARK && one.count <= LAST_LINE_COUNT)
          result[current_high] = 1;
        if (one.last && slot == 0 && one.count >= PASS_FIRST && one.count <= PASS_LAST_READ)
          result[current_high] = 1;
      end
    end
    return result;
  endfunction

  function automatic bit [7:0] required(line_t one);
    bit [7:0] result;
    int       slot;
    result = '0;
    if (!one.valid || !one.in_frame || one.bank < 0) return result;
    slot = one.count % 4;
    if ((slot == 0 || slot == 2) && one.count >= FIRST_WINDOW && one.count <= LAST_READ_COUNT) begin
      result[ACC_A_LOW + 2 * one.bank] = 1;
      result[ACC_A_HIGH + 2 * one.bank] = 1;
    end
    if (one.node && slot == 3 && one.count >= FIRST_PARK && one.count <= LAST_LINE_COUNT)
      result[ACC_A_HIGH + 2 * one.bank] = 1;
    if (one.last && slot == 0 && one.count >= PASS_FIRST && one.count <= PASS_LAST_READ)
      result[ACC_A_HIGH + 2 * one.bank] = 1;
    return result;
  endfunction

  // The current bank of a frame is the one written in its first slot 2, or
  // read in the first slot 0 of a row that is not a node row
  function automatic void learn_bank(bit [7:0] value);
    int slot;
    bit a_taken;
    bit b_taken;
    if (frame_bank >= 0 || !line.in_frame || line.count < FIRST_WINDOW || line.count > LAST_READ_COUNT) return;
    slot = line.count % 4;
    if (!(slot == 2 || (slot == 0 && !line.node))) return;
    a_taken = value[ACC_A_LOW] && value[ACC_A_HIGH];
    b_taken = value[ACC_B_LOW] && value[ACC_B_HIGH];
    if (a_taken != b_taken) frame_bank = a_taken ? 0 : 1;
  endfunction

  // ===========================================================================
  // Check of every clock
  // ===========================================================================

  // The select that a rising edge samples was driven in the clock that the
  // edge ends, so each edge judges the schedule state of the clock before.
  int mismatches = 0;

  // Only the first 20 mismatches of each kind are printed, as a stuck
  // select fails in nearly every clock. The kinds are reset, no line, and
  // each slot of a line.
  int printed [6] = '{default: 0};

  function automatic void complain(int kind, string text);
    mismatches++;
    printed[kind]++;
    if (printed[kind] <= 20) $error("SLOT ERROR: %s", text);
  endfunction

  function automatic void report(int macro, bit value, string expected, line_t one);
    if (!one.valid)
      complain(1, $sformatf("%s select %b before the first line after reset, expected %s",
                            macro_name(macro), value, expected));
    else
      complain(2 + one.count % 4, $sformatf("%s select %b in slot %0d, count %0d of row %0d, expected %s",
                                            macro_name(macro), value, one.count % 4, one.count, one.row, expected));
  endfunction

  function automatic void judge(bit [7:0] value);
    bit [7:0] may;
    bit [7:0] must;
    line_t    shown;
    learn_bank(value);
    line.bank = frame_bank;
    may = allowed(line) | allowed(tail);
    must = required(line);
    shown = line.valid ? line : tail;
    for (int m = 0; m < 8; m++) begin
      if (value[m] && !may[m] && !take_allowance(m)) begin
        if (m >= ACC_A_LOW && line.extra)
          report(m, 1'b1, "low, as lines after the 960th of a frame make no accumulator access", shown);
        else report(m, 1'b1, "low, as no schedule or register read uses the macro", shown);
      end
      if (!value[m] && must[m]) report(m, 1'b0, "high, as the schedule uses the macro", line);
    end
  endfunction

  initial $display("SLOTS checking the selects of 8 macros in %m");

  always @(posedge pix_clk) begin
    logic [7:0] value;
    pix_edge++;
    value = irc_schedule_pkg::select_level;
    if (pix_edge == 1 && irc_schedule_pkg::probe_bound != 8'hFF)
      $error("SLOT ERROR: probes found on macros %b only", irc_schedule_pkg::probe_bound);

    if (in_reset || reset_seen || pix_rst_n !== 1'b1) begin
      for (int m = 0; m < 8; m++)
        if (value[m] !== 1'b0) complain(0, $sformatf("%s select %b with the pixel side in reset", macro_name(m), value[m]));
    end else if ($isunknown(value)) complain(1, $sformatf("selects %b are unknown", value));
    else judge(value);

    if (pix_rst_n !== 1'b1) begin
      live = 0;
      if (read_held && read_macro >= 0) allowance[read_macro] = 1;
    end else if (live < 3) live++;
    reset_seen = 0;

    in_reset = !(pix_rst_n === 1'b1 && live >= (test_mode === 1'b1 ? 1 : 3));
    if (in_reset) restart();
    else step(vin_de === 1'b1, vin_vs === 1'b1);
  end

endmodule

// The probes sit on the chip select pins of the SRAM models, whose instances
// keep the wrapper names in the RTL and in a flattened copy of it alike
bind sky130_sram_2kbyte_1rw1r_32x512_8 irc_select_probe u_select_probe (
  .csb0 (csb0)
);

bind yucamane_irc irc_schedule_check u_schedule_check (
  .pix_clk   (pix_clk),
  .pix_rst_n (pix_rst_n),
  .test_mode (test_mode),
  .vin_de    (vin_de),
  .vin_vs    (vin_vs),
  .reg_clk   (reg_clk),
  .reg_rst_n (reg_rst_n),
  .reg_req   (reg_req),
  .reg_we    (reg_we),
  .reg_addr  (reg_addr),
  .reg_ack   (reg_ack)
);
