// ===========================================================================
// scan_shift_tb.sv : shift through every scan chain of the netlist
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime PERIOD     = 50.0;
  localparam int      MAX_REPORT = 4;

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
  // Pattern
  // =========================================================================

  localparam int SHIFTS = 2 * LONGEST + 16;

  logic pattern [CHAIN_COUNT][SHIFTS];

  // A 16-bit LFSR for each chain, from a seed of its own
  initial begin
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr = 16'hACE1 ^ (16'h1F35 * (chain + 1));
      for (int shift = 0; shift < SHIFTS; shift++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        pattern[chain][shift] = lfsr[0];
      end
    end
  end

  // =========================================================================
  // Checks
  // =========================================================================

  int length_errors;
  int data_errors;
  int flop_errors;
  int lockup_errors;
  int measured_length [CHAIN_COUNT];
  int reported [CHAIN_COUNT];

  // Every length error is printed, and the first few others of each chain
  function automatic void report(int chain, string kind, string text);
    if (kind == "length" || reported[chain] < MAX_REPORT) begin
      $display("SCAN ERROR %s: chain %0d %s", kind, chain, text);
    end
    reported[chain]++;
  endfunction

  // After n clocks, flip-flop p of a chain holds the bit shifted in p + 1
  // clocks earlier, and scan_out the bit shifted in CHAIN_LENGTH earlier.
  task automatic check_after(int shifts);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic expected;
      logic observed;

      observed = scan_out[chain];
      if (measured_length[chain] < 0 && !$isunknown(observed)) begin
        measured_length[chain] = shifts;
        if (shifts != CHAIN_LENGTH[chain]) begin
          report(chain, "length", $sformatf("shows its first bit at scan_out after %0d clocks, not %0d",
                                            shifts, CHAIN_LENGTH[chain]));
          length_errors++;
        end
      end
      if (shifts >= CHAIN_LENGTH[chain]) begin
        expected = pattern[chain][shifts - CHAIN_LENGTH[chain]];
        if (observed !== expected) begin
          report(chain, "data", $sformatf("scan_out is %b after %0d clocks, not %b",
                                          observed, shifts, expected));
          data_errors++;
        end
      end

      for (int position = 0; position < CHAIN_LENGTH[chain] && position < shifts; position++) begin
        expected = pattern[chain][shifts - 1 - position];
        observed = flop_state[chain][position];
        if (observed !== expected) begin
          report(chain, "flop", $sformatf("position %0d (%s) holds %b after %0d clocks, not %b",
                                          position, flop_name[chain][position], observed, shifts, expected));
          flop_errors++;
        end
      end
    end

    // A lockup latch is open in the low phase and passes the flip-flop ahead of it
    for (int index = 0; index < LOCKUPS; index++) begin
      int chain;
      int position;
      logic expected;
      chain    = lockup_chain[index];
      position = lockup_position[index];
      if (position == 0 || shifts < position) continue;
      expected = pattern[chain][shifts - position];
      if (lockup_state[index] !== expected) begin
        report(chain, "lockup", $sformatf("latch ahead of position %0d holds %b after %0d clocks, not %b",
                                          position, lockup_state[index], shifts, expected));
        lockup_errors++;
      end
    end
  endtask

  // =========================================================================
  // Shift
  // =========================================================================

  // Both clocks rise at the start of each period. Checks and scan_in changes
  // are made in the low phase, 5 ns after the falling edge.
  initial begin
    int flops;

    foreach (measured_length[chain]) begin
      measured_length[chain] = -1;
    end

    #(PERIOD / 2 + 5.0);
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      check_after(shift);
      if (shift == SHIFTS) break;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern[chain][shift];
      end
      #(PERIOD / 2 - 5.0);
      pix_clk = 1'b1;
      reg_clk = 1'b1;
      #(PERIOD / 2);
      pix_clk = 1'b0;
      reg_clk = 1'b0;
      #5.0;
    end

    flops = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("SCAN chain %0d: %0d flip-flops, first bit at scan_out after %0d clocks",
               chain, CHAIN_LENGTH[chain], measured_length[chain]);
      if (measured_length[chain] < 0) begin
        report(chain, "length", "never shows a known bit at scan_out");
        length_errors++;
      end
      flops += CHAIN_LENGTH[chain];
    end
    $display("SCAN errors: %0d length, %0d data, %0d flop, %0d lockup",
             length_errors, data_errors, flop_errors, lockup_errors);
    if (length_errors + data_errors + flop_errors + lockup_errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d flip-flops, %0d lockup latches, %0d shift clocks",
               CHAIN_COUNT, flops, LOCKUPS, SHIFTS);
    end else begin
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
