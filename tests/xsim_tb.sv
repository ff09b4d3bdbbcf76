// ===========================================================================
// xsim_tb.sv : no unknown control output after reset
// ===========================================================================

`timescale 1ns/1ps

module xsim_tb;

  localparam realtime PIX_PERIOD    = 12.755;
  localparam realtime REG_PERIOD    = 25.0;
  localparam realtime REG_OFFSET    = 3.1;
  localparam realtime RESET_LENGTH  = 100.0;
  localparam realtime WATCHDOG      = 1_000_000.0;
  localparam int      LINE_CLOCKS   = 1320;
  localparam int      ACTIVE_CLOCKS = 1280;
  localparam int      IDLE_LINES    = 3;
  localparam int      ACTIVE_LINES  = 4;
  localparam int      MAX_REPORT    = 5;

  localparam logic [31:0] ID_VALUE = 32'h5943_0001;

  // =========================================================================
  // Block
  // =========================================================================

  logic        pix_clk   = 1'b0;
  logic        pix_rst_n;
  logic        vin_de    = 1'b0;
  logic        vin_hs    = 1'b0;
  logic        vin_vs    = 1'b0;
  logic [59:0] vin_data  = '0;
  wire         vout_de;
  wire         vout_hs;
  wire         vout_vs;
  wire  [59:0] vout_data;
  logic        reg_clk   = 1'b0;
  logic        reg_rst_n;
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [15:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [7:0]  scan_out;

  yucamane_irc dut (
    .pix_clk   (pix_clk),
    .pix_rst_n (pix_rst_n),
    .vin_de    (vin_de),
    .vin_hs    (vin_hs),
    .vin_vs    (vin_vs),
    .vin_data  (vin_data),
    .vout_de   (vout_de),
    .vout_hs   (vout_hs),
    .vout_vs   (vout_vs),
    .vout_data (vout_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  always #(PIX_PERIOD / 2) pix_clk = ~pix_clk;

  initial begin
    #REG_OFFSET;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Both resets fall from X at time 0, so that they act before the first
  // clock edge, and stay low for their minimum length.
  logic pix_out_of_reset = 1'b0;
  logic reg_out_of_reset = 1'b0;

  initial begin
    pix_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #RESET_LENGTH;
    pix_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    pix_out_of_reset = 1'b1;
    reg_out_of_reset = 1'b1;
  end

  initial begin
    #WATCHDOG;
    $fatal(1, "XSIM FAIL: watchdog at %0t", $time);
  end

  // =========================================================================
  // Checks at every rising edge after the reset of the domain
  // =========================================================================

  localparam string CHECKED [6] = '{"vout_de", "vout_hs", "vout_vs", "vout_data", "reg_ack", "scan_out"};

  int unknown_count [string];
  int pix_edges;
  int reg_edges;
  int output_pixels;

  // In the final netlist each scan output is the last flip-flop of its
  // chain, which in functional mode holds data such as unwritten SRAM words,
  // so a run of that netlist leaves scan_out unchecked.
  bit scan_checked;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    foreach (CHECKED[index]) unknown_count[CHECKED[index]] = 0;
    scan_checked = !$test$plusargs("unchecked_scan_out");
  end

  // The first few of each output are printed
  function automatic void unknown(string name, logic [63:0] value, string clock);
    if (unknown_count[name] < MAX_REPORT) begin
      $display("XSIM ERROR: %s is %0h at the %s edge of %t", name, value, clock, $realtime);
    end
    unknown_count[name]++;
  endfunction

  always @(posedge pix_clk) begin
    if (pix_out_of_reset) begin
      pix_edges++;
      if ($isunknown(vout_de)) unknown("vout_de", 64'(vout_de), "pix_clk");
      if ($isunknown(vout_hs)) unknown("vout_hs", 64'(vout_hs), "pix_clk");
      if ($isunknown(vout_vs)) unknown("vout_vs", 64'(vout_vs), "pix_clk");
      if (vout_de === 1'b0 && $isunknown(vout_data)) unknown("vout_data", 64'(vout_data), "pix_clk");
      if (vout_de === 1'b1) output_pixels += 2;
      if (scan_checked && reg_out_of_reset && $isunknown(scan_out)) unknown("scan_out", 64'(scan_out), "pix_clk");
    end
  end

  always @(posedge reg_clk) begin
    if (reg_out_of_reset) begin
      reg_edges++;
      if ($isunknown(reg_ack)) unknown("reg_ack", 64'(reg_ack), "reg_clk");
      if (scan_checked && pix_out_of_reset && $isunknown(scan_out)) unknown("scan_out", 64'(scan_out), "reg_clk");
    end
  end

  // =========================================================================
  // Video: idle lines, a VS event and a few active lines
  // =========================================================================

  logic video_done = 1'b0;

  task automatic video_line(bit active, bit vsync);
    for (int clock = 0; clock < LINE_CLOCKS; clock++) begin
      @(negedge pix_clk);
      vin_de   = active && clock < ACTIVE_CLOCKS;
      vin_hs   = clock >= ACTIVE_CLOCKS + 8 && clock < ACTIVE_CLOCKS + 24;
      vin_vs   = vsync;
      vin_data = vin_de ? {$urandom, $urandom} : '0;
    end
  endtask

  initial begin
    wait (pix_out_of_reset);
    for (int line = 0; line < IDLE_LINES; line++) video_line(1'b0, 1'b0);
    video_line(1'b0, 1'b1);
    for (int line = 0; line < ACTIVE_LINES; line++) video_line(1'b1, 1'b0);
    video_line(1'b0, 1'b0);
    video_done = 1'b1;
  end

  // =========================================================================
  // Register traffic, driven on the falling edge of reg_clk
  // =========================================================================

  int accesses;
  int traffic_errors;

  task automatic access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 40);
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      $display("XSIM ERROR: no reg_ack for address %h within 40 cycles", address);
      traffic_errors++;
    end
    accesses++;
    @(negedge reg_clk);
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  endtask

  task automatic traffic_round(int round);
    logic [31:0] value;
    access(1'b0, 16'h0000, '0, value);
    if (value !== ID_VALUE) begin
      $display("XSIM ERROR: ID reads %h", value);
      traffic_errors++;
    end
    access(1'b1, 16'h0003, 32'h1234 + round, value);
    access(1'b0, 16'h0003, '0, value);
    access(1'b1, 16'h0004, 32'd200, value);
    access(1'b1, 16'h0005, 32'd64, value);
    access(1'b1, 16'h0001, 32'd1, value);
    access(1'b1, 16'h0200 + 16'(round), 32'd1900, value);
    access(1'b1, 16'h0140 + 16'(round), 32'd17 * round, value);
    access(1'b0, 16'h0002, '0, value);
    access(1'b1, 16'h0002, 32'h1F, value);
    access(1'b0, 16'h1000 + 16'(7 * round), '0, value);
    access(1'b0, 16'h2000 + 16'(round), '0, value);
    access(1'b0, 16'h2600 + 16'(round), '0, value);
  endtask

  initial begin
    wait (reg_out_of_reset);
    repeat (20) @(posedge reg_clk);
    for (int round = 0; !video_done; round++) begin
      traffic_round(round % 16);
      repeat (200) @(posedge reg_clk);
    end
  end

  // =========================================================================
  // Verdict
  // =========================================================================

  initial begin
    int unknown_errors;
    wait (video_done);
    repeat (40) @(posedge pix_clk);
    $display("XSIM %0d pix_clk and %0d reg_clk edges checked, %0d output pixels, %0d register accesses",
             pix_edges, reg_edges, output_pixels, accesses);
    unknown_errors = 0;
    foreach (CHECKED[index]) begin
      if (CHECKED[index] == "scan_out" && !scan_checked) $display("XSIM scan_out not checked");
      else $display("XSIM %s unknown at %0d edges", CHECKED[index], unknown_count[CHECKED[index]]);
      unknown_errors += unknown_count[CHECKED[index]];
    end
    if (output_pixels < ACTIVE_LINES * ACTIVE_CLOCKS * 2) begin
      $display("XSIM ERROR: %0d output pixels, fewer than the %0d that entered",
               output_pixels, ACTIVE_LINES * ACTIVE_CLOCKS * 2);
      traffic_errors++;
    end
    if (unknown_errors == 0 && traffic_errors == 0) begin
      $display("XSIM PASS: no unknown control output at %0d pix_clk and %0d reg_clk edges%s",
               pix_edges, reg_edges, scan_checked ? "" : ", scan_out not checked");
    end else begin
      $error("XSIM FAIL: %0d unknown control outputs, %0d traffic errors", unknown_errors, traffic_errors);
    end
    $finish;
  end

endmodule
