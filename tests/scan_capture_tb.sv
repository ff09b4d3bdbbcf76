// ===========================================================================
// scan_capture_tb.sv : one capture clock into the gated tables
// ===========================================================================

`timescale 1ns/1ps

module scan_capture_tb;

  localparam realtime PERIOD       = 50.0;
  localparam int      MAX_REPORT   = 10;
  localparam int      GAIN_COLOR   = 1;
  localparam int      GAIN_ENTRY   = 37;
  localparam logic [11:0] GAIN_DATA = 12'hA5C;

  // =========================================================================
  // Block
  // =========================================================================

  logic        pix_clk   = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b1;
  logic [7:0]  scan_in   = '0;
  wire  [7:0]  scan_out;
  wire         vout_de;
  wire         vout_hs;
  wire         vout_vs;
  wire  [59:0] vout_data;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  yucamane_irc dut (
    .pix_clk   (pix_clk),
    .pix_rst_n (1'b1),
    .vin_de    (1'b0),
    .vin_hs    (1'b0),
    .vin_vs    (1'b0),
    .vin_data  (60'd0),
    .vout_de   (vout_de),
    .vout_hs   (vout_hs),
    .vout_vs   (vout_vs),
    .vout_data (vout_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b1),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Chain lengths and probes
  `include "scan_chains.svh"

  // =========================================================================
  // Names
  // =========================================================================

  function automatic bit starts_with(string name, string head);
    return name.len() >= head.len() && name.substr(0, head.len() - 1) == head;
  endfunction

  // The number in brackets that starts at position, and the position after it
  function automatic int number_at(string name, inout int position);
    int value = 0;
    while (position < name.len() && name.getc(position) >= "0" && name.getc(position) <= "9") begin
      value = value * 10 + (name.getc(position) - "0");
      position++;
    end
    return value;
  endfunction

  // Register NAME[bit], or a one-bit NAME, as bit 0
  function automatic bit register_bit(string name, string register, output int bit_index);
    int position;
    bit_index = 0;
    if (starts_with(name, {register, "$"})) return 1;
    if (!starts_with(name, {register, "["})) return 0;
    position = register.len() + 1;
    bit_index = number_at(name, position);
    return 1;
  endfunction

  // Table flip-flop PREFIX_color[c].entries[k], as its color and flat bit
  function automatic bit table_bit(string name, string prefix, output int color, output int flat);
    int position;
    color = 0;
    flat = 0;
    if (!starts_with(name, {prefix, "_color["})) return 0;
    position = prefix.len() + 7;
    color = number_at(name, position);
    position += 10;
    flat = number_at(name, position);
    return 1;
  endfunction

  // =========================================================================
  // Load and expected state
  // =========================================================================

  logic load     [CHAIN_COUNT][LONGEST];
  logic expected [CHAIN_COUNT][LONGEST];
  int   gain_flops;
  int   point_flops;
  int   written_flops;
  int   control_flops;

  // Random bits but for the command registers, which hold a write of
  // GAIN_DATA to gain entry GAIN_ENTRY of color GAIN_COLOR
  initial begin
    logic [15:0] lfsr;
    logic [15:0] address;
    address = 16'h0200 | 16'(GAIN_COLOR * 64 + GAIN_ENTRY);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr = 16'hBEEF ^ (16'h2C47 * (chain + 1));
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        string name;
        int    bit_index;
        int    color;
        int    flat;
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        name = flop_name[chain][position];
        load[chain][position] = lfsr[0];
        if (register_bit(name, "u_regs.table_write", bit_index)) begin
          load[chain][position] = 1'b1;
          control_flops++;
        end else if (register_bit(name, "u_regs.command_address", bit_index)) begin
          load[chain][position] = address[bit_index];
          control_flops++;
        end else if (register_bit(name, "u_regs.command_data", bit_index)) begin
          load[chain][position] = bit_index < 12 ? GAIN_DATA[bit_index] : lfsr[0];
          control_flops++;
        end
      end
    end

    // Table flip-flops hold, but for the addressed entry, which takes the data
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        int color;
        int flat;
        expected[chain][position] = 1'bx;
        if (table_bit(flop_name[chain][position], "u_compensator.gain", color, flat)) begin
          gain_flops++;
          expected[chain][position] = load[chain][position];
          if (color == GAIN_COLOR && flat / 12 == GAIN_ENTRY) begin
            expected[chain][position] = GAIN_DATA[flat % 12];
            written_flops++;
          end
        end else if (table_bit(flop_name[chain][position], "u_predictor.point", color, flat)) begin
          point_flops++;
          expected[chain][position] = load[chain][position];
        end
      end
    end
  end

  // =========================================================================
  // Run
  // =========================================================================

  int errors;

  task automatic pulse();
    #(PERIOD / 2 - 5.0);
    pix_clk = 1'b1;
    reg_clk = 1'b1;
    #(PERIOD / 2);
    pix_clk = 1'b0;
    reg_clk = 1'b0;
    #5.0;
  endtask

  // Both clocks rise at the start of each period, and inputs change 5 ns
  // after the falling edge. After LONGEST shifts flip-flop p of a chain
  // holds the bit shifted in LONGEST - 1 - p clocks from the start.
  initial begin
    #(PERIOD / 2 + 5.0);
    for (int shift = 0; shift < LONGEST; shift++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int position = LONGEST - 1 - shift;
        scan_in[chain] = position < CHAIN_LENGTH[chain] ? load[chain][position] : 1'b0;
      end
      pulse();
    end

    // Loaded as planned
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (flop_state[chain][position] !== load[chain][position]) begin
          if (errors < MAX_REPORT) $display("CAPTURE ERROR load: %s holds %b, loaded %b",
                                            flop_name[chain][position], flop_state[chain][position],
                                            load[chain][position]);
          errors++;
        end
      end
    end

    // One capture clock with the scan enable low
    scan_en = 1'b0;
    pulse();

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (expected[chain][position] === 1'bx) continue;
        if (flop_state[chain][position] !== expected[chain][position]) begin
          if (errors < MAX_REPORT) $display("CAPTURE ERROR table: %s holds %b after the capture, not %b",
                                            flop_name[chain][position], flop_state[chain][position],
                                            expected[chain][position]);
          errors++;
        end
      end
    end

    $display("CAPTURE %0d gain and %0d point flip-flops checked, %0d written, %0d command bits loaded",
             gain_flops, point_flops, written_flops, control_flops);
    if (written_flops != 12 || gain_flops != 2304 || point_flops != 891 || control_flops != 33) begin
      $display("CAPTURE ERROR: the chains do not hold the tables and command registers as expected");
      errors++;
    end
    if (errors == 0) begin
      $display("CAPTURE PASS: gain color %0d entry %0d written in one capture clock, every other entry held",
               GAIN_COLOR, GAIN_ENTRY);
    end else begin
      $error("CAPTURE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
