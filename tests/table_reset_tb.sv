// ===========================================================================
// table_reset_tb.sv : table writes right after each domain's reset
// ===========================================================================

`timescale 1ns/1ps

module table_reset_tb;

  localparam realtime PIX_PERIOD   = 12.755;
  localparam realtime REG_PERIOD   = 25.0;
  localparam realtime REG_OFFSET   = 3.3;
  localparam realtime RESET_LENGTH = 110.0;
  localparam realtime WATCHDOG     = 30_000_000.0;
  localparam int      ACK_LIMIT    = 64;
  localparam int      POINTS       = 33;
  localparam int      PASSES       = 10;
  localparam int      MAX_REPORT   = 40;

  localparam logic [15:0] PRED_BASE  = 16'h0100;
  localparam logic [15:0] GAIN_BASE  = 16'h0200;
  localparam logic [11:0] GAIN_RESET = 12'd2048;
  localparam logic [8:0]  POINT_RESET = 9'd0;

  // =========================================================================
  // Block
  // =========================================================================

  logic        pix_clk   = 1'b0;
  logic        pix_rst_n;
  logic        reg_clk   = 1'b0;
  logic        reg_rst_n;
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [15:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        test_mode = 1'b0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         vout_de;
  wire         vout_hs;
  wire         vout_vs;
  wire  [59:0] vout_data;
  wire  [7:0]  scan_out;

  yucamane_irc dut (
    .pix_clk   (pix_clk),
    .pix_rst_n (pix_rst_n),
    .vin_de    (1'b0),
    .vin_hs    (1'b0),
    .vin_vs    (1'b0),
    .vin_data  (60'd0),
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
    .test_mode (test_mode),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // Unrelated clocks
  always #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;

  initial begin
    #(REG_OFFSET);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  realtime pix_rise_time = 0.0;
  always @(posedge pix_clk) pix_rise_time = $realtime;

  // =========================================================================
  // Expected tables
  // =========================================================================

  logic [11:0] gain_expected  [3][64];
  logic [8:0]  point_expected [3][POINTS];
  int          error_count   = 0;
  int          reads_checked = 0;
  int          writes_done   = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= MAX_REPORT) $display("TABLE_RESET ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void expect_pixel_reset();
    for (int color = 0; color < 3; color++) begin
      for (int entry = 0; entry < 64; entry++) gain_expected[color][entry] = GAIN_RESET;
      for (int entry = 0; entry < POINTS; entry++) point_expected[color][entry] = POINT_RESET;
    end
  endfunction

  function automatic logic [15:0] gain_address(int color, int entry);
    return GAIN_BASE + 16'(color * 64 + entry);
  endfunction

  function automatic logic [15:0] point_address(int color, int entry);
    return PRED_BASE + 16'(color * 64 + entry);
  endfunction

  // Distinct per entry and pass, never a reset value
  function automatic logic [11:0] gain_value(int color, int entry, int pass);
    logic [11:0] value;
    value = 12'((color * 64 + entry) * 53 + pass * 977 + 7);
    return value == GAIN_RESET ? value + 12'd1 : value;
  endfunction

  function automatic logic [8:0] point_value(int color, int entry, int pass);
    logic [8:0] value;
    value = 9'((color * POINTS + entry) * 11 + pass * 131 + 3);
    return value == POINT_RESET ? 9'd1 : value;
  endfunction

  // =========================================================================
  // Register port
  // =========================================================================

  logic    ack_seen_last = 1'b0;
  realtime ack_time      = 0.0;

  // Acknowledge only with a request, one cycle long
  always @(posedge reg_clk) begin
    if (reg_ack === 1'b1 && reg_req !== 1'b1) fail("reg_ack with no request");
    if (reg_ack === 1'b1 && ack_seen_last) fail("reg_ack high for two cycles");
    if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack unknown");
    ack_seen_last = reg_ack === 1'b1;
  end

  // One transfer. The requester drives on the falling edge of reg_clk, or at
  // once when immediate is set, which the reset releases use. A register
  // reset ends the transfer unacknowledged.
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit acked, input bit immediate = 0);
    int waited;
    if (!immediate) @(negedge reg_clk);
    reg_addr  = address;
    reg_we    = write;
    reg_wdata = write ? data : 32'hA5A5_5A5A ^ {16'd0, address};
    reg_req   = 1'b1;
    waited    = 0;
    acked     = 1'b0;
    rdata     = 'x;
    forever begin
      @(posedge reg_clk);
      if (reg_rst_n !== 1'b1) break;
      if (reg_ack === 1'b1) begin
        acked    = 1'b1;
        rdata    = reg_rdata;
        ack_time = $realtime;
        break;
      end
      if (++waited > ACK_LIMIT) begin
        fail($sformatf("no reg_ack for the %s of %h", write ? "write" : "read", address));
        break;
      end
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    if (acked && write && rdata !== 32'd0) fail($sformatf("reg_rdata %h on a write acknowledge", rdata));
  endtask

  task automatic write_gain(int color, int entry, logic [11:0] value, bit immediate = 0);
    logic [31:0] rdata;
    bit          acked;
    transfer(1'b1, gain_address(color, entry), {20'd0, value}, rdata, acked, immediate);
    if (!acked) fail($sformatf("gain write color %0d entry %0d not acknowledged", color, entry));
    gain_expected[color][entry] = value;
    writes_done++;
  endtask

  task automatic write_point(int color, int entry, logic [8:0] value, bit immediate = 0);
    logic [31:0] rdata;
    bit          acked;
    transfer(1'b1, point_address(color, entry), {23'd0, value}, rdata, acked, immediate);
    if (!acked) fail($sformatf("point write color %0d entry %0d not acknowledged", color, entry));
    point_expected[color][entry] = value;
    writes_done++;
  endtask

  task automatic check_gain(string stage, int color, int entry);
    logic [31:0] rdata;
    bit          acked;
    transfer(1'b0, gain_address(color, entry), '0, rdata, acked);
    reads_checked++;
    if (!acked || rdata !== {20'd0, gain_expected[color][entry]})
      fail($sformatf("%s: gain color %0d entry %0d reads %h, expected %h",
                     stage, color, entry, rdata, gain_expected[color][entry]));
  endtask

  task automatic check_point(string stage, int color, int entry);
    logic [31:0] rdata;
    bit          acked;
    transfer(1'b0, point_address(color, entry), '0, rdata, acked);
    reads_checked++;
    if (!acked || rdata !== {23'd0, point_expected[color][entry]})
      fail($sformatf("%s: point color %0d entry %0d reads %h, expected %h",
                     stage, color, entry, rdata, point_expected[color][entry]));
  endtask

  // Every entry of both tables
  task automatic check_all(string stage);
    for (int color = 0; color < 3; color++) begin
      for (int entry = 0; entry < 64; entry++) check_gain(stage, color, entry);
      for (int entry = 0; entry < POINTS; entry++) check_point(stage, color, entry);
    end
  endtask

  // The entry in every color of both tables, and its neighbours
  task automatic check_near(string stage, int entry);
    for (int color = 0; color < 3; color++) begin
      for (int near = entry - 1; near <= entry + 1; near++) begin
        if (near >= 0 && near < 64) check_gain(stage, color, near);
        if (near >= 0 && near < POINTS) check_point(stage, color, near);
      end
    end
  endtask

  // Downwards, a write that also lands on a higher entry is seen, which an
  // upward fill overwrites
  task automatic fill_tables(int pass, bit downwards = 0);
    for (int color = 0; color < 3; color++) begin
      for (int step = 0; step < 64; step++) begin
        int entry = downwards ? 63 - step : step;
        write_gain(color, entry, gain_value(color, entry, pass));
      end
      for (int step = 0; step < POINTS; step++) begin
        int entry = downwards ? POINTS - 1 - step : step;
        write_point(color, entry, point_value(color, entry, pass));
      end
    end
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  // Release offset ns after a falling edge of reg_clk
  task automatic wait_release(realtime offset);
    @(negedge reg_clk);
    #(offset);
  endtask

  // pix_rst_n alone while reg_clk runs, then a gain write and a point write
  // as early as the port allows. Odd passes raise the gain request inside
  // the reset, which the pixel side serves once it leaves reset.
  task automatic pixel_reset_pass(int pass, realtime offset, bit full);
    int      color;
    int      entry;
    realtime release_time;
    string   stage;
    color = pass % 3;
    entry = (pass * 23 + 5) % POINTS;
    stage = $sformatf("pixel reset %0d (test_mode %0b, offset %0.2f ns)", pass, test_mode, offset);
    @(negedge reg_clk);
    #(offset * 0.41);
    pix_rst_n = 1'b0;
    expect_pixel_reset();
    #(RESET_LENGTH);
    wait_release(offset);
    if (pass % 2 == 1) begin
      fork
        write_gain(color, entry, gain_value(color, entry, pass + 16), 1'b1);
        begin
          #(REG_PERIOD * 0.8);
          pix_rst_n = 1'b1;
          release_time = $realtime;
        end
      join
    end else begin
      pix_rst_n = 1'b1;
      release_time = $realtime;
      write_gain(color, entry, gain_value(color, entry, pass + 16), 1'b1);
    end
    $display("TABLE_RESET %s: gain write acknowledged %0.1f ns after release", stage, ack_time - release_time);
    write_point((color + 1) % 3, entry, point_value((color + 1) % 3, entry, pass + 16));
    if (full) check_all(stage);
    else check_near(stage, entry);
  endtask

  // reg_rst_n alone while pix_clk runs. The tables keep their entries; the
  // first write is requested in the instant of the release.
  task automatic register_reset_pass(int pass, realtime offset, bit full);
    int      color;
    int      entry;
    realtime release_time;
    string   stage;
    color = (pass + 1) % 3;
    entry = (pass * 41 + 7) % POINTS;
    stage = $sformatf("register reset %0d (test_mode %0b, offset %0.2f ns)", pass, test_mode, offset);
    @(negedge reg_clk);
    #(offset * 0.61);
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    #(RESET_LENGTH);
    wait_release(offset);
    reg_rst_n = 1'b1;
    release_time = $realtime;
    write_point(color, entry, point_value(color, entry, pass + 32), 1'b1);
    $display("TABLE_RESET %s: point write acknowledged %0.1f ns after release", stage, ack_time - release_time);
    write_gain((color + 2) % 3, entry, gain_value((color + 2) % 3, entry, pass + 32));
    if (full) check_all(stage);
    else check_near(stage, entry);
  endtask

  // A gain write in flight when pix_rst_n falls, the reset placed the given
  // number of pixel clocks after the request. The write stands only where it
  // is acknowledged after the release (interface, section 3.3).
  task automatic inflight_pixel_pass(int pass, int clocks);
    int          color;
    int          entry;
    logic [11:0] value;
    realtime     release_time;
    logic [31:0] rdata;
    bit          acked;
    string       stage;
    color = pass % 3;
    entry = (pass * 13 + 3) % 64;
    value = gain_value(color, entry, pass + 48);
    stage = $sformatf("write in flight at pixel reset %0d (%0d clocks)", pass, clocks);
    fork
      transfer(1'b1, gain_address(color, entry), {20'd0, value}, rdata, acked);
      begin
        @(posedge reg_req);
        repeat (clocks) @(posedge pix_clk);
        #(PIX_PERIOD * 0.3);
        pix_rst_n = 1'b0;
        expect_pixel_reset();
        #(RESET_LENGTH);
        pix_rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    if (!acked) fail($sformatf("%s: not acknowledged", stage));
    if (acked && ack_time > release_time) gain_expected[color][entry] = value;
    writes_done++;
    check_gain(stage, color, entry);
    check_near(stage, entry);
  endtask

  // Writes that alternate table and color, each to the entry just read
  task automatic interleaved_writes(int pass);
    for (int step = 0; step < 12; step++) begin
      int color;
      int entry;
      color = step % 3;
      entry = (step * 7 + pass) % POINTS;
      check_gain("interleaved read", color, entry);
      write_gain(color, entry, gain_value(color, entry, pass + step));
      write_point((color + 1) % 3, entry, point_value((color + 1) % 3, entry, pass + step));
      check_gain("interleaved write", color, entry);
      check_point("interleaved write", (color + 1) % 3, entry);
    end
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  // The resets fall after time 0, and then a second time once the
  // synchronized resets have risen. The gated table flip-flops see no clock
  // during reset and take it at a falling edge of the synchronized reset. A
  // two-state simulator starts the synchronizers' outputs at 0, so the first
  // reset gives them no falling edge; the second does. A four-state
  // simulator resets them at both.
  initial begin
    realtime offset;
    pix_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #1;
    for (int pulse = 0; pulse < 2; pulse++) begin
      pix_rst_n = 1'b0;
      reg_rst_n = 1'b0;
      expect_pixel_reset();
      #(RESET_LENGTH);
      pix_rst_n = 1'b1;
      reg_rst_n = 1'b1;
      repeat (4) @(posedge reg_clk);
    end

    // Reset values, then every entry written
    check_all("after power-up");
    fill_tables(1);
    check_all("after filling");
    fill_tables(5, 1);
    check_all("after filling downwards");
    interleaved_writes(2);

    // Register resets first, while the tables hold written entries
    for (int pass = 0; pass < PASSES; pass++) begin
      offset = 0.7 + pass * 2.3;
      register_reset_pass(pass, offset, pass == PASSES - 1);
    end

    // Release swept across both clocks' cycles, never on a reg_clk edge
    for (int pass = 0; pass < PASSES; pass++) begin
      offset = 0.9 + pass * 2.3;
      pixel_reset_pass(pass, offset, pass == 0 || pass == PASSES - 1);
    end

    // Writes in flight, the reset swept over the handshake
    fill_tables(3);
    for (int clocks = 0; clocks < 14; clocks++) inflight_pixel_pass(clocks, clocks);

    // Synchronizers bypassed
    test_mode = 1'b1;
    fill_tables(4);
    register_reset_pass(PASSES, 4.1, 1'b0);
    pixel_reset_pass(PASSES, 9.7, 1'b1);
    pixel_reset_pass(PASSES + 1, 17.3, 1'b0);
    test_mode = 1'b0;

    $display("TABLE_RESET %0d writes, %0d reads checked", writes_done, reads_checked);
    // A two-state simulator may end the run at the end of the time step,
    // not at $finish, so the failure branch stands apart
    if (error_count == 0 && reads_checked > 0) begin
      $display("TABLE_RESET PASS");
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("TABLE_RESET ERROR: %0d errors", error_count);
      $fatal(1, "table reset bench failed");
    end
  end

  // Watchdog
  initial begin
    #(WATCHDOG);
    fail("watchdog");
    $display("TABLE_RESET ERROR: %0d errors", error_count);
    $fatal(1, "table reset bench timed out");
  end

endmodule
