// ===========================================================================
// yucamane_irc_tb.sv : self-checking top-level testbench
// ===========================================================================

`timescale 1ns/1ps

module yucamane_irc_tb;

  import irc_tb_pkg::*;

  // =========================================================================
  // Ports of the block
  // =========================================================================

  logic        pix_clk;
  logic        pix_rst_n;
  logic        vin_de;
  logic        vin_hs;
  logic        vin_vs;
  logic [59:0] vin_data;
  wire         vout_de;
  wire         vout_hs;
  wire         vout_vs;
  wire  [59:0] vout_data;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        test_mode;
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
    .test_mode (test_mode),
    // The scan inputs are held at constant 0, as in the chip's functional
    // mode, not driven from a process: on the final netlist a scan enable
    // that a timed process writes keeps every scan multiplexer live in a
    // two-state simulator, which then ran the bench four to eight times
    // slower than on the synthesized netlist (testbench README, section 5)
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // =========================================================================
  // Run settings
  // =========================================================================

  localparam real REG_PERIOD = 25.0;

  string       test_name = "workload";
  int          seed = 1;
  real         period = 12.755;
  int unsigned rng_state = 1;
  irc_model    model;
  int          points = 17;

  // Video checks
  bit          check_on = 0;
  bit          model_on = 0;
  int          pix_live = 0;
  longint      pix_edge = 0;
  real         pix_rise_time = 0.0;
  int          error_count = 0;
  int          max_latency = 0;
  longint      rise_edges [$];
  bit          last_vout_de = 0;
  bit          last_exp_de = 0;
  longint      pairs_out = 0;
  longint      span_clocks = 0;
  longint      out_rise_edge = 0;
  longint      pairs_checked = 0;
  longint      pairs_compensated = 0;
  longint      pairs_either = 0;
  int unsigned dut_sum [8];
  int unsigned model_sum [8];
  int          frames_out = 0;

  // Expected outputs, indexed by the edge that sampled the input
  bit          ring_de      [16];
  bit          ring_hs      [16];
  bit          ring_vs      [16];
  bit [59:0]   ring_data    [16];
  bit          ring_checked [16];
  bit          ring_alt     [16];
  bit [59:0]   ring_alt_data[16];
  int          ring_serial  [16];
  real         ring_time    [16];
  int          ring_frame   [16];

  // Gain writes that pairs may race
  int          gain_serial = 0;
  bit          gain_pending = 0;
  real         gain_req_time [16];
  real         gain_ack_time [16];

  // Register port
  bit          reg_check_on = 0;
  bit          last_ack = 0;
  real         last_ack_time = -1.0e30;
  real         last_reset_time = -1.0e30;
  int          reg_resets = 0;
  int          transfers = 0;
  int          max_reg_latency = 0;
  int          max_window_latency = 0;
  bit          port_busy = 0;
  bit          drop_request = 0;
  longint      busy_edge = 0;
  int          windows_checked = 0;
  int          windows_unknown = 0;
  logic [31:0] snapshot [8][512];
  bit          snapshot_valid [8][512];

  // =========================================================================
  // Errors and verdict
  // =========================================================================

  function void fail(string text);
    error_count++;
    if (error_count <= 40) $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (error_count == 40) $display("ERROR further errors are counted but not printed");
  endfunction

  task automatic finish_run();
    if (model.ambiguous) fail({"bench: ", model.ambiguous_text});
    $display("transfers %0d, worst acknowledge %0d cycles (registers) and %0d (windows)",
             transfers, max_reg_latency, max_window_latency);
    $display("pairs %0d checked, %0d compensated, %0d either value, windows %0d checked and %0d unknown",
             pairs_checked, pairs_compensated, pairs_either, windows_checked, windows_unknown);
    $display("frames %0d good and %0d broken", model.good_frames, model.broken_frames);
    $display("FIGURE latency_clocks %0d", max_latency);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // =========================================================================
  // Random numbers of the bench
  // =========================================================================

  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function int unsigned random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // =========================================================================
  // Video stimulus
  // =========================================================================

  typedef struct {
    int total;
    int active;
    int hs_from;
    int hs_to;
    int vs_from;
    int vs_to;
    int frame;
    int row;
    int pattern;
    bit hold;
  } line_t;

  line_t       plan [$];
  bit [63:0]   garbage = 64'h0123_4567_89AB_CDEF;
  line_t       current_line;
  bit          line_busy = 0;
  int          line_clock = 0;
  bit          line_release = 0;
  bit          vs_mute = 0;
  bit [3:0]    vs_script = 0;
  int          vs_script_edges = 0;
  int          safe_color = -1;
  bit [9:0]    safe_code = 0;
  event        line_event;
  event        idle_event;

  function automatic bit [9:0] pattern_code(int pattern, int frame, int row, int x, int color, int unsigned noise);
    case (pattern)
      0: return 10'(((x >> 4) * 29 + (row >> 3) * 47 + frame * 101 + color * 331 + ((x * row) & 63)) & 1023);
      1: return 10'((((x >> 3) * 37 + (row >> 4) * 53 + frame * 89 + color * 200) & 511) + (noise & 511));
      default: begin
        if (row < 24) return 10'(noise);
        case ((x >> 6) & 3)
          0: return 10'd0;
          1: return 10'd1023;
          2: return ((x ^ row) & 1) ? 10'd1023 : 10'd0;
          default: return 10'(noise);
        endcase
      end
    endcase
  endfunction

  function automatic bit [59:0] make_pair(line_t line, int clock);
    bit [59:0]   data;
    bit [63:0]   noise;
    int unsigned key;
    int          x;
    x = 2 * clock;
    noise = 0;
    if (line.pattern != 0) begin
      key = x * 32'h9E37 + line.row * 32'h85EB_CA6B + line.frame * 32'h0001_0001 + seed;
      noise = {mix(key), mix(key ^ 32'h68E3_1DA4)};
    end
    for (int c = 0; c < 3; c++) begin
      data[20 - 10 * c +: 10] = pattern_code(line.pattern, line.frame, line.row, x, c, noise[10 * c +: 10]);
      data[50 - 10 * c +: 10] = pattern_code(line.pattern, line.frame, line.row, x + 1, c, noise[30 + 10 * c +: 10]);
    end
    if (safe_color >= 0) begin
      data[20 - 10 * safe_color +: 10] = safe_code;
      data[50 - 10 * safe_color +: 10] = safe_code;
    end
    return data;
  endfunction

  task automatic drive_video();
    bit        de;
    bit        hs;
    bit        vs;
    bit [59:0] data;
    if (line_busy && line_clock >= current_line.total) line_busy = 0;
    if (!line_busy && plan.size() != 0 && (!plan[0].hold || line_release)) begin
      current_line = plan.pop_front();
      if (current_line.hold) line_release = 0;
      line_busy = 1;
      line_clock = 0;
    end
    garbage = garbage * 64'h5851_F42D_4C95_7F2D + 64'h1405_7B7E_F767_814F;
    data = garbage[63:4];
    de = 0;
    hs = 0;
    vs = 0;
    if (line_busy) begin
      busy_edge = pix_edge;
      de = line_clock < current_line.active;
      hs = line_clock >= current_line.hs_from && line_clock < current_line.hs_to;
      vs = line_clock >= current_line.vs_from && line_clock < current_line.vs_to && !vs_mute;
      if (de) data = make_pair(current_line, line_clock);
      line_clock++;
    end else if (plan.size() == 0) ->idle_event;
    if (vs_script_edges > 0) begin
      vs = vs_script[0];
      vs_script = vs_script >> 1;
      vs_script_edges--;
    end
    vin_de <= de;
    vin_hs <= hs;
    vin_vs <= vs;
    vin_data <= data;
  endtask

  function void push_line(int total, int active, int hs_from, int hs_to, int vs_from, int vs_to,
                          int frame, int row, int pattern, bit hold = 0);
    line_t line;
    line.total = total;
    line.active = active;
    line.hs_from = hs_from;
    line.hs_to = hs_to;
    line.vs_from = vs_from;
    line.vs_to = vs_to;
    line.frame = frame;
    line.row = row;
    line.pattern = pattern;
    line.hold = hold;
    plan.push_back(line);
  endfunction

  // Blank lines at the minimum timing, the first with a VS pulse
  function void push_vsync(int count = 2);
    for (int i = 0; i < count; i++)
      push_line(MIN_LINE, 0, 1282, 1290, i == 0 ? 200 : -1, i == 0 ? 600 : -1, -1, -1, 0);
  endfunction

  function void push_min_line(int frame, int row, int pattern, int blank = MIN_HBLANK, int active = ACTIVE_CLOCKS);
    push_line(active + blank, active, active + 2, active + 10, -1, -1, frame, row, pattern);
  endfunction

  // A frame at the minimum timing, VS rising as the last line ends. With
  // vary set, one line in six away from the node rows gets 17 to 19 clocks
  // of blanking instead of 16.
  function void push_min_frame(int frame, int pattern, int rows = ACTIVE_LINES, int vblank = 4, bit vary = 0);
    for (int y = 0; y < rows - 1; y++) begin
      int blank;
      blank = MIN_HBLANK;
      if (vary && y % 40 != 19 && y % 40 != 20 && y % 40 != 21 && random_range(0, 5) == 0) blank = random_range(17, 19);
      push_min_line(frame, y, pattern, blank);
    end
    push_line(MIN_LINE, ACTIVE_CLOCKS, 1282, 1290, ACTIVE_CLOCKS, MIN_LINE, frame, rows - 1, pattern);
    for (int i = 0; i < vblank; i++)
      push_line(MIN_LINE, 0, 1282, 1290, i == 0 ? 0 : -1, i == 0 ? 400 : -1, -1, -1, pattern);
  endfunction

  task automatic wait_video_idle();
    while (line_busy || plan.size() != 0) @(idle_event);
  endtask

  // Waits for the start of a row of a frame, as the model counts them
  task automatic wait_row(int frame, int row);
    while (!(model.in_frame && (model.frame > frame || (model.frame == frame && model.row >= row))))
      @(line_event);
  endtask

  task automatic wait_pix(int clocks);
    repeat (clocks) @(posedge pix_clk);
  endtask

  task automatic wait_reg(int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  // =========================================================================
  // Clocks
  // =========================================================================

  // The register clock is offset by 2 ps modulo 5 ps from the pixel clock,
  // so at the nominal periods no two rising edges ever coincide.
  task automatic run_pix_clock(real offset);
    real high;
    real low;
    high = $floor(period * 500.0) / 1000.0;
    low = period - high;
    #(offset);
    forever begin
      pix_rise_time = $realtime;
      pix_clk = 1;
      #(high);
      pix_clk = 0;
      #(low);
    end
  endtask

  task automatic run_reg_clock(real offset);
    #(offset);
    forever begin
      reg_clk = 1;
      #(REG_PERIOD / 2.0);
      reg_clk = 0;
      #(REG_PERIOD / 2.0);
    end
  endtask

  // =========================================================================
  // Video checker and model
  // =========================================================================

  function void zero_ring();
    for (int i = 0; i < 16; i++) begin
      ring_de[i] = 0;
      ring_hs[i] = 0;
      ring_vs[i] = 0;
      ring_data[i] = 0;
      ring_checked[i] = 1;
      ring_alt[i] = 0;
      ring_alt_data[i] = 0;
      ring_serial[i] = -1;
      ring_time[i] = 0.0;
      ring_frame[i] = -1;
    end
    rise_edges.delete();
    last_exp_de = 0;
  endfunction

  // Whether the bits of one color in both pixels of a pair are equal
  function automatic bit color_equal(bit [59:0] a, bit [59:0] b, int color);
    return a[20 - 10 * color +: 10] == b[20 - 10 * color +: 10]
        && a[50 - 10 * color +: 10] == b[50 - 10 * color +: 10];
  endfunction

  function void check_video();
    int  slot;
    bit  ok;
    slot = int'((pix_edge - LATENCY) & 15);

    // Framing
    if (vout_de !== ring_de[slot] || vout_hs !== ring_hs[slot] || vout_vs !== ring_vs[slot])
      fail($sformatf("framing: vout de/hs/vs %b%b%b, expected %b%b%b (model frame %0d row %0d)",
                     vout_de, vout_hs, vout_vs, ring_de[slot], ring_hs[slot], ring_vs[slot],
                     model.frame, model.row));

    // Data
    if (!ring_de[slot]) begin
      if (vout_data !== 60'd0) fail($sformatf("vout_data %h while vout_de is low", vout_data));
    end else if (ring_checked[slot]) begin
      pairs_checked++;
      if (!ring_alt[slot]) ok = vout_data === ring_data[slot];
      else begin
        int  serial;
        real t_in;
        serial = ring_serial[slot] & 15;
        t_in = ring_time[slot];
        if (t_in > gain_ack_time[serial] + 0.0005) ok = vout_data === ring_alt_data[slot];
        else if (t_in < gain_req_time[serial] - 10.0 * period - 0.0005) ok = vout_data === ring_data[slot];
        else begin
          pairs_either++;
          ok = 1;
          for (int c = 0; c < 3; c++)
            if (!color_equal(vout_data, ring_data[slot], c) && !color_equal(vout_data, ring_alt_data[slot], c))
              ok = 0;
        end
      end
      if (!ok)
        fail($sformatf("pair of frame %0d: vout_data %h, expected %h%s (input at %0.3f ns)",
                       ring_frame[slot], vout_data, ring_data[slot],
                       ring_alt[slot] ? $sformatf(" or %h", ring_alt_data[slot]) : "", ring_time[slot]));
    end

    // Checksums and throughput
    if (vout_de === 1'b1) pairs_out++;
    if (ring_de[slot] && ring_frame[slot] >= 0 && ring_frame[slot] < 8) begin
      int f;
      f = ring_frame[slot];
      dut_sum[f] = dut_sum[f] * 31 + 32'(vout_data[29:0]) + 32'(vout_data[59:30]) * 3;
      model_sum[f] = model_sum[f] * 31 + 32'(ring_data[slot][29:0]) + 32'(ring_data[slot][59:30]) * 3;
      if (f + 1 > frames_out) frames_out = f + 1;
    end

    // Latency of each DE rise
    if (vout_de !== 1'b1 && last_vout_de) span_clocks += pix_edge - out_rise_edge;
    if (vout_de === 1'b1 && !last_vout_de) begin
      out_rise_edge = pix_edge;
      if (rise_edges.size() == 0) fail("vout_de rises with no DE rise at the input");
      else begin
        longint latency;
        latency = pix_edge - rise_edges.pop_front();
        if (latency > max_latency) max_latency = int'(latency);
      end
    end
    last_vout_de = vout_de === 1'b1;
  endfunction

  // The block samples its inputs from the third rising edge after the pixel
  // reset port rises, or from the first in test mode, where the port acts
  // directly.
  always @(posedge pix_clk) begin
    int slot;
    pix_edge++;
    if (check_on) check_video();

    if (pix_rst_n !== 1'b1) pix_live = 0;
    else if (pix_live < 3) pix_live++;

    slot = int'(pix_edge & 15);
    if (model_on && pix_rst_n === 1'b1 && pix_live >= (test_mode === 1'b1 ? 1 : 3)) begin
      expect_t expected;
      expected = model.step(vin_de, vin_hs, vin_vs, vin_data, pix_rise_time);
      ring_de[slot] = expected.de;
      ring_hs[slot] = expected.hs;
      ring_vs[slot] = expected.vs;
      ring_data[slot] = expected.data;
      ring_checked[slot] = expected.checked;
      ring_alt[slot] = expected.alt;
      ring_alt_data[slot] = expected.alt_data;
      ring_serial[slot] = expected.alt ? gain_serial : -1;
      ring_time[slot] = pix_rise_time;
      ring_frame[slot] = expected.de ? expected.frame : -1;
      if (expected.de && expected.compensated && expected.checked) pairs_compensated++;
      if (expected.de && !last_exp_de) rise_edges.push_back(pix_edge);
      last_exp_de = expected.de;
      if (expected.started) ->line_event;
    end else begin
      ring_de[slot] = 0;
      ring_hs[slot] = 0;
      ring_vs[slot] = 0;
      ring_data[slot] = 0;
      ring_checked[slot] = 1;
      ring_alt[slot] = 0;
      ring_frame[slot] = -1;
      last_exp_de = 0;
    end

    drive_video();
  end

  // =========================================================================
  // Register port checker
  // =========================================================================

  always @(posedge reg_clk) begin
    if (reg_check_on) begin
      if (reg_rst_n !== 1'b1 && (reg_ack !== 1'b0 || reg_rdata !== 32'd0))
        fail($sformatf("reg_ack %b, reg_rdata %h during the register-port reset", reg_ack, reg_rdata));
      if (reg_ack !== 1'b1 && reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata %h outside reg_ack", reg_rdata));
      if (reg_ack === 1'b1 && last_ack)
        fail("reg_ack high for two cycles");
      if (reg_ack === 1'b1 && reg_req !== 1'b1)
        fail($sformatf("reg_ack with no request (address %h)", reg_addr));
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack unknown");
    end
    last_ack = reg_ack === 1'b1;
  end

  // The request falls half a cycle after its acknowledge, unless the next
  // transfer has taken the port by then
  always @(negedge reg_clk)
    if (drop_request) begin
      reg_req = 0;
      drop_request = 0;
    end

  // =========================================================================
  // Register port driver
  // =========================================================================

  // One transfer. The requester drives its signals on the falling edge of
  // reg_clk, away from the sampling edge, or at once when immediate is set
  // (used right after a reset ends). A register-port reset ends the transfer
  // unacknowledged.
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit acked,
                          output real t_req, output real t_ack, input bit immediate = 0);
    int  resets;
    int  waited;
    bit  first;
    int  cycles;
    int  gap;
    int  limit;
    bit  window;

    while (port_busy) @(posedge reg_clk);
    port_busy = 1;
    drop_request = 0;
    resets = reg_resets;
    acked = 0;
    rdata = 0;
    t_req = 1.0e30;
    t_ack = 1.0e30;
    if (!immediate) @(negedge reg_clk);

    // A requester in reset raises nothing
    if (reg_resets != resets || reg_rst_n !== 1'b1) begin
      port_busy = 0;
      return;
    end
    reg_addr = address;
    reg_we = write;
    reg_wdata = write ? data : random32();
    reg_req = 1;
    transfers++;
    waited = 0;
    first = 1;
    forever begin
      @(posedge reg_clk);
      if (first) begin
        t_req = $realtime;
        if (gain_pending) gain_req_time[gain_serial & 15] = t_req;
      end
      first = 0;
      if (reg_resets != resets) break;
      if (reg_ack === 1'b1) begin
        acked = 1;
        rdata = reg_rdata;
        t_ack = $realtime;
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("no reg_ack for address %h within 400 cycles", address));
        break;
      end
    end
    if (reg_resets == resets) drop_request = 1;
    port_busy = 0;

    // Acknowledge latency, with both sides out of reset
    if (acked && last_reset_time < t_req - 10.0 * REG_PERIOD) begin
      cycles = int'((t_ack - t_req) / REG_PERIOD + 0.5);
      gap = int'((t_req - last_ack_time) / REG_PERIOD + 0.5);
      window = address >= 16'h1000 && address < 16'h2800;
      limit = (window ? 12 : 8) + (gap < 6 ? 6 : 0);
      if (cycles > limit)
        fail($sformatf("acknowledge of %s %h after %0d cycles, limit %0d (previous %0d cycles before)",
                       write ? "write" : "read", address, cycles, limit, gap));
      if (gap >= 6) begin
        if (window && cycles > max_window_latency) max_window_latency = cycles;
        if (!window && cycles > max_reg_latency) max_reg_latency = cycles;
      end
    end
    if (acked) last_ack_time = t_ack;
  endtask

  // No pair has entered for long enough that none is left in the pipeline
  function bit video_quiet();
    return !line_busy && plan.size() == 0 && pix_edge - busy_edge > 32;
  endfunction

  // Checked write: the model takes the value at the acknowledge. A gain write
  // lets pairs near it take either value, and a predictor write during video
  // holds that color at a code which does not use the point being written.
  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit          acked;
    real         t_req;
    real         t_ack;
    bit          gain_write;
    bit          pred_write;
    bit          scalar;
    int          offset;
    int          arm_cycles;

    arm_cycles = int'(11.0 * period / REG_PERIOD) + 2;
    gain_write = address >= GAIN_BASE && address < GAIN_BASE + 16'h00C0 && model.synced && !video_quiet();
    pred_write = model.writable(address) && address >= PRED_BASE && address < PRED_BASE + 16'h00C0
                 && model.synced && !video_quiet();
    scalar = address == REG_CONTROL || address == REG_SCALE || address == REG_FEED || address == REG_COUPLING;

    if (gain_write) begin
      offset = int'(address - GAIN_BASE);
      gain_serial++;
      gain_req_time[gain_serial & 15] = 1.0e30;
      gain_ack_time[gain_serial & 15] = 1.0e30;
      model.alt_color = offset >> 6;
      model.alt_entry = offset & 63;
      model.alt_value = data[11:0];
      model.alt_armed = 1;
      gain_pending = 1;
      wait_reg(arm_cycles);
    end
    if (pred_write) begin
      offset = int'(address - PRED_BASE);
      safe_code = 10'(((offset & 63) == 0 ? 1 : 0) << model.seg_shift);
      safe_color = offset >> 6;
      wait_reg(arm_cycles);
    end
    if (scalar) model.scalar_inflight = 1;

    transfer(1, address, data, rdata, acked, t_req, t_ack);
    if (acked) model.write_register(address, data, t_ack);
    if (rdata !== 32'd0) fail($sformatf("reg_rdata %h on the acknowledge of a write", rdata));

    if (gain_write) begin
      gain_req_time[gain_serial & 15] = t_req;
      gain_ack_time[gain_serial & 15] = t_ack;
      gain_pending = 0;
      model.alt_armed = 0;
    end
    if (pred_write) begin
      wait_pix(2);
      safe_color = -1;
    end
    if (scalar) model.scalar_inflight = 0;
  endtask

  // Compares one read of a memory window with the model or the snapshot
  function void check_window(logic [15:0] address, logic [31:0] data, real t_req, real t_ack);
    int  m;
    int  w;
    bit  checked;
    m = window_macro(address);
    w = int'(address) & 511;
    if (word_used(m, w)) begin
      if (!model.window_matches(m, w, data, t_req - 12.0 * period, t_ack + 12.0 * period, checked))
        fail($sformatf("%s word %0d reads %h, expected %h (before the last write %h, known bytes %b); frame %0d row %0d count %0d",
                       macro_name(m), w, data, model.mem[m][w], model.mem_old[m][w], model.mem_known[m][w],
                       model.frame, model.row, model.count));
      if (checked) windows_checked++;
      else windows_unknown++;
    end else if (snapshot_valid[m][w]) begin
      windows_checked++;
      if (data !== snapshot[m][w])
        fail($sformatf("%s word %0d, never written, changed from %h to %h", macro_name(m), w, snapshot[m][w], data));
    end else windows_unknown++;
  endfunction

  // Checked read
  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bit          acked;
    real         t_req;
    real         t_ack;
    logic [31:0] expected;
    transfer(0, address, 0, data, acked, t_req, t_ack);
    if (!acked) return;
    if (window_macro(address) >= 0) check_window(address, data, t_req, t_ack);
    else if (address == REG_STATUS) begin
      if (!model.status_matches(data, t_req - 16.0 * period, t_ack + 2.0 * period))
        fail($sformatf("STATUS reads %h, expected %h", data, model.status_word()));
    end else begin
      expected = model.read_register(address);
      if (data !== expected) fail($sformatf("register %h reads %h, expected %h", address, data, expected));
    end
  endtask

  task automatic reg_check(logic [15:0] address);
    logic [31:0] data;
    reg_read(address, data);
  endtask

  // Unchecked transfers
  task automatic raw_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit          acked;
    real         t_req;
    real         t_ack;
    transfer(1, address, data, rdata, acked, t_req, t_ack);
  endtask

  task automatic raw_read(logic [15:0] address, output logic [31:0] data);
    bit  acked;
    real t_req;
    real t_ack;
    transfer(0, address, 0, data, acked, t_req, t_ack);
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  real pix_reset_length;
  real reg_reset_length;

  task automatic assert_pix_reset();
    pix_rst_n = 0;
    vs_mute = 1;
    last_reset_time = $realtime;
    model.pixel_reset($realtime);
    zero_ring();
    last_vout_de = 0;
  endtask

  task automatic assert_reg_reset();
    reg_rst_n = 0;
    reg_req = 0;
    reg_resets++;
    last_reset_time = $realtime;
  endtask

  // Delays a reset release until it is at least 0.5 ns from every rising
  // edge of pix_clk, where the first edge that the block samples is exact
  task automatic clear_of_edges();
    real since;
    since = $realtime - pix_rise_time;
    if (since < 0.5) #(0.5 - since);
    else if (period - since < 0.5) #(period - since + 0.5);
  endtask

  // Asserts the chosen resets for the given time. VS is held low until 12
  // clocks after a pixel reset ends, so that no VS event falls on the release.
  task automatic reset_block(bit pix, bit regs, real length);
    if (pix) assert_pix_reset();
    if (regs) assert_reg_reset();
    #(length);
    if (pix) begin
      clear_of_edges();
      pix_rst_n = 1;
    end
    if (regs) reg_rst_n = 1;
    last_reset_time = $realtime;
    if (pix) fork
      begin
        wait_pix(12);
        vs_mute = 0;
      end
    join_none
  endtask

  // =========================================================================
  // Configuration
  // =========================================================================

  // PRED_POINTS from the mapped predictor addresses
  task automatic find_points();
    logic [31:0] data;
    raw_write(PRED_BASE + 16'd32, 32'h1FF);
    raw_write(PRED_BASE + 16'd16, 32'h1FF);
    raw_write(PRED_BASE + 16'd8, 32'h1FF);
    raw_read(PRED_BASE + 16'd32, data);
    if (data == 32'h1FF) points = 33;
    else begin
      raw_read(PRED_BASE + 16'd16, data);
      if (data == 32'h1FF) points = 17;
      else begin
        raw_read(PRED_BASE + 16'd8, data);
        if (data == 32'h1FF) points = 9;
        else begin
          fail("no predictor point reads back; PRED_POINTS is not 9, 17 or 33");
          points = 17;
        end
      end
    end
    model.points = points;
    model.seg_shift = points == 9 ? 7 : points == 17 ? 6 : 5;
    for (int c = 0; c < 3; c++) model.build_current(c);
    for (int i = 8; i <= 32; i *= 2)
      if (i < points) model.write_register(PRED_BASE + 16'(i), 32'h1FF, $realtime);
    $display("PRED_POINTS %0d", points);
  endtask

  task automatic write_pred_table(int color, int kind);
    int value;
    for (int i = 0; i < points; i++) begin
      case (kind)
        0: value = (40 + (13 * i * 16) / (points - 1) + 29 * color + ((i * i * 7) % 23)) % 512;
        1: value = random_range(0, 511);
        3: value = random_range(0, 3);
        default: value = i == 0 ? 0 : i == points - 1 ? 511 : (i % 5 == 2 ? 511 : i % 5 == 3 ? 0 : random_range(0, 511));
      endcase
      reg_write(PRED_BASE + 16'(64 * color + i), 32'(value));
    end
  endtask

  task automatic write_gain_table(int color, int kind);
    int value;
    for (int i = 0; i < 64; i++) begin
      case (kind)
        0: value = 2048 + 16 * i + 8 * color;
        1: value = 1100 + ((i * 97 + color * 31) * 53) % 2900;
        default: value = (i % 7 == 0) ? 4095 : (i % 7 == 1) ? 0 : random_range(0, 4095);
      endcase
      reg_write(GAIN_BASE + 16'(64 * color + i), 32'(value));
    end
  endtask

  task automatic configure(int pred_kind, int gain_kind, int scale, int feed, int coupling, bit enable);
    for (int c = 0; c < 3; c++) write_pred_table(c, pred_kind);
    for (int c = 0; c < 3; c++) write_gain_table(c, gain_kind);
    reg_write(REG_SCALE, 32'(scale));
    reg_write(REG_FEED, 32'(feed));
    reg_write(REG_COUPLING, 32'(coupling));
    reg_write(REG_CONTROL, 32'(enable));
  endtask

  // =========================================================================
  // Memory windows
  // =========================================================================

  task automatic read_window(int m, int w);
    reg_check(window_address(m, w));
  endtask

  // Words that the pipeline never writes, read once as a reference
  task automatic snapshot_unused();
    logic [31:0] data;
    for (int m = 0; m < 8; m++)
      for (int w = 0; w < 512; w++)
        if (!word_used(m, w)) begin
          raw_read(window_address(m, w), data);
          snapshot[m][w] = data;
          snapshot_valid[m][w] = 1;
        end
  endtask

  task automatic read_unused_windows();
    for (int m = 0; m < 8; m++)
      for (int w = 0; w < 512; w++)
        if (!word_used(m, w)) read_window(m, w);
  endtask

  task automatic read_all_windows(bit used_only = 0);
    for (int m = 0; m < 8; m++)
      for (int w = 0; w < 512; w++)
        if (!used_only || word_used(m, w)) read_window(m, w);
  endtask

  // Random window reads until the video stops or traffic_stop is set. The
  // gap may be changed while they run.
  int traffic_gap;
  bit traffic_stop = 0;

  task automatic window_traffic(int gap_max);
    traffic_gap = gap_max;
    while (!traffic_stop && (line_busy || plan.size() != 0)) begin
      read_window(random_range(0, 7), random_range(0, 511) % (random_range(0, 3) == 0 ? 512 : 320));
      if (traffic_gap > 0) wait_reg(random_range(0, traffic_gap));
    end
  endtask

  // =========================================================================
  // Runs
  // =========================================================================

  `include "yucamane_irc_tb_runs.svh"

  // =========================================================================
  // Start
  // =========================================================================

  initial begin
    real pix_offset;
    real reg_offset;

    pix_clk = 0;
    pix_rst_n = 1;
    vin_de = 0;
    vin_hs = 0;
    vin_vs = 0;
    vin_data = 0;
    reg_clk = 0;
    reg_rst_n = 1;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    test_mode = 0;
    for (int i = 0; i < 8; i++) begin
      dut_sum[i] = 0;
      model_sum[i] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      gain_req_time[i] = 1.0e30;
      gain_ack_time[i] = 1.0e30;
    end
    for (int m = 0; m < 8; m++)
      for (int w = 0; w < 512; w++) begin
        snapshot[m][w] = 0;
        snapshot_valid[m][w] = 0;
      end
    zero_ring();

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    rng_state = mix(32'(seed) + 32'h1234_5678) | 1;
    pix_reset_length = 8.0 * period > 100.0 ? 8.0 * period : 100.0;
    reg_reset_length = 4.0 * REG_PERIOD;
    $display("run %s, seed %0d, pix_clk %0.3f ns", test_name, seed, period);

    model = new(17, period);

    // Both resets are asserted at 1 ns, so that the first clock edges find
    // the block already in reset whatever state it started in.
    pix_offset = 2.0 + 0.005 * (random32() % 1000);
    reg_offset = 2.0 + 0.005 * (random32() % 2000) + 0.002;
    fork
      run_pix_clock(pix_offset);
      run_reg_clock(reg_offset);
    join_none

    #1.0;
    assert_pix_reset();
    assert_reg_reset();
    model_on = 1;

    // A reset that is low from the start makes no edge inside the block, so
    // the outputs are judged from the second edge of each clock on.
    fork
      begin
        @(posedge pix_clk);
        #0.1;
        check_on = 1;
      end
      begin
        @(posedge reg_clk);
        #0.1;
        reg_check_on = 1;
      end
    join_none

    case (test_name)
      "workload":   run_workload();
      "resets":     run_resets();
      "vblank_min": run_vblank_min();
      "windows":    run_windows();
      "geometry":   run_geometry();
      "tables":     run_tables();
      "regs":       run_regs();
      "short_blank": run_short_blank();
      default:      fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    real limit;
    limit = 80.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
