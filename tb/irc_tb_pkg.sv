// ===========================================================================
// irc_tb_pkg.sv : testbench reference model of Yucamane-IRC
// ===========================================================================

`timescale 1ns/1ps

package irc_tb_pkg;

  // =========================================================================
  // Register map
  // =========================================================================

  localparam logic [15:0] REG_ID       = 16'h0000;
  localparam logic [15:0] REG_CONTROL  = 16'h0001;
  localparam logic [15:0] REG_STATUS   = 16'h0002;
  localparam logic [15:0] REG_SCALE    = 16'h0003;
  localparam logic [15:0] REG_FEED     = 16'h0004;
  localparam logic [15:0] REG_COUPLING = 16'h0005;
  localparam logic [15:0] PRED_BASE    = 16'h0100;
  localparam logic [15:0] GAIN_BASE    = 16'h0200;
  localparam logic [31:0] ID_VALUE     = 32'h5943_0001;

  // STATUS bits
  localparam int LONG_LINE   = 0;
  localparam int SHORT_LINE  = 1;
  localparam int EXTRA_LINE  = 2;
  localparam int EARLY_VS    = 3;
  localparam int SHORT_BLANK = 4;

  // =========================================================================
  // Video geometry
  // =========================================================================

  localparam int ACTIVE_CLOCKS = 1280;
  localparam int ACTIVE_LINES  = 960;
  localparam int LADDERS       = 320;
  localparam int BANDS         = 24;
  localparam int COLUMNS       = 2560;
  localparam int MIN_HBLANK    = 16;
  localparam int MIN_LINE      = ACTIVE_CLOCKS + MIN_HBLANK;
  localparam int LATENCY       = 10;

  // The band-23 pass starts after count 1303 of the 960th line and takes
  // 1292 clocks. A boundary this far from both ends is unambiguous.
  localparam int PASS_CUT      = 2500;
  localparam int PASS_DONE     = 2700;

  // =========================================================================
  // Memory windows
  // =========================================================================

  // Macros 0 to 3 are u_grid_0..3, then u_acc_a_lo, u_acc_a_hi, u_acc_b_lo
  // and u_acc_b_hi.
  function automatic int window_macro(logic [15:0] address);
    if (address >= 16'h1000 && address < 16'h1800) return int'(address - 16'h1000) >> 9;
    if (address >= 16'h2000 && address < 16'h2800) return 4 + (int'(address - 16'h2000) >> 9);
    return -1;
  endfunction

  function automatic logic [15:0] window_address(int macro, int word);
    if (macro < 4) return 16'(16'h1000 + 512 * macro + word);
    return 16'(16'h2000 + 512 * (macro - 4) + word);
  endfunction

  function automatic string macro_name(int macro);
    case (macro)
      0, 1, 2, 3: return $sformatf("u_grid_%0d", macro);
      4:          return "u_acc_a_lo";
      5:          return "u_acc_a_hi";
      6:          return "u_acc_b_lo";
      default:    return "u_acc_b_hi";
    endcase
  endfunction

  // Words that the pipeline writes; the rest are never touched
  function automatic bit word_used(int macro, int word);
    return macro < 4 ? word < 480 : word < LADDERS;
  endfunction

  // Expected output of one input pair, with the value a racing gain write
  // would give
  typedef struct packed {
    bit        de;
    bit        hs;
    bit        vs;
    bit        checked;
    bit        alt;
    bit        started;
    bit        compensated;
    bit [59:0] data;
    bit [59:0] alt_data;
    int        frame;
  } expect_t;

  // =========================================================================
  // Reference model
  // =========================================================================

  class irc_model;

    // Port facts
    int  points;
    int  seg_shift;
    real period;

    // Programmed registers
    bit        enable;
    bit [4:0]  errors;
    bit [15:0] scale;
    bit [8:0]  feed;
    bit [8:0]  coupling;
    bit [8:0]  pred [3][33];
    bit [11:0] gain [3][64];
    int        current [3][1024];

    // Frame state
    bit     synced;
    bit     in_frame;
    bit     vs_pending;
    bit     prev_valid;
    bit     grid_valid;
    bit     bank;
    bit     frame_enable;
    longint frame_scale;
    longint frame_feed;
    int     frame_coupling;
    bit     use_gain;
    bit     frame_broken;
    bit     tainted;
    bit     pass_done;
    int     frame;
    int     lines;
    int     row;
    int     count;
    int     low_run;
    bit     last_de;
    bit     last_vs;
    int     ladder_next;
    int     ladder_sum;
    real    line_time;
    bit     line_started;
    int     good_frames;
    int     broken_frames;
    bit     ambiguous;
    string  ambiguous_text;
    bit     scalar_inflight;

    // Accumulator sums of the current frame and totals of the previous one
    int unsigned sum_s    [LADDERS];
    int unsigned sum_d    [LADDERS];
    int unsigned total_t  [LADDERS];
    int unsigned moment_m [LADDERS];

    // Memory image, with the old value and the write time of each byte
    int unsigned mem       [8][512];
    int unsigned mem_old   [8][512];
    real         mem_from  [8][512][4];
    real         mem_until [8][512][4];
    bit [3:0]    mem_known [8][512];
    bit [3:0]    old_known [8][512];

    // Compensator
    bit [7:0] grid_use [BANDS][LADDERS];
    bit [5:0] idx_line [COLUMNS];
    int       col_ladder [COLUMNS];
    int       col_weight [COLUMNS];
    int       ladder_v [LADDERS + 1];

    // Pending gain write whose pairs may take either value
    bit        alt_armed;
    int        alt_serial;
    int        alt_color;
    int        alt_entry;
    bit [11:0] alt_value;

    // STATUS history for reads that race an update
    bit [31:0] status_value [16];
    real       status_time  [16];
    int        status_next;
    bit [4:0]  status_either;
    real       status_cleared;

    function new(int points_in, real period_in);
      points = points_in;
      period = period_in;
      seg_shift = points == 9 ? 7 : points == 17 ? 6 : 5;
      for (int x = 0; x < COLUMNS; x++) begin
        int p;
        p = 2 * x - 7;
        col_ladder[x] = p < 0 ? 0 : ((p >> 4) > 319 ? 319 : p >> 4);
        col_weight[x] = (p < 0 || (p >> 4) >= 319) ? 0 : p & 15;
      end
      for (int m = 0; m < 8; m++)
        for (int w = 0; w < 512; w++) begin
          mem[m][w] = 0;
          mem_old[m][w] = 0;
          mem_known[m][w] = 4'b0000;
          old_known[m][w] = 4'b0000;
          for (int b = 0; b < 4; b++) begin
            mem_from[m][w][b] = 0.0;
            mem_until[m][w][b] = 0.0;
          end
        end
      ambiguous = 0;
      ambiguous_text = "";
      good_frames = 0;
      broken_frames = 0;
      pixel_reset(0.0);
    endfunction

    // =======================================================================
    // Resets and registers
    // =======================================================================

    function void pixel_reset(real now);
      enable = 0;
      errors = 0;
      scale = 0;
      feed = 0;
      coupling = 0;
      for (int c = 0; c < 3; c++) begin
        for (int i = 0; i < 33; i++) pred[c][i] = 0;
        for (int i = 0; i < 64; i++) gain[c][i] = 12'd2048;
        build_current(c);
      end
      synced = 0;
      in_frame = 0;
      vs_pending = 0;
      prev_valid = 0;
      grid_valid = 0;
      bank = 0;
      frame_enable = 0;
      frame_scale = 0;
      frame_feed = 0;
      frame_coupling = 0;
      use_gain = 0;
      frame_broken = 0;
      tainted = 0;
      pass_done = 0;
      frame = -1;
      lines = 0;
      row = 0;
      count = 100000;
      low_run = 100000;
      last_de = 0;
      last_vs = 0;
      ladder_next = LADDERS;
      ladder_sum = 0;
      line_time = now;
      alt_armed = 0;
      scalar_inflight = 0;
      status_either = 0;
      for (int l = 0; l < LADDERS; l++) begin
        sum_s[l] = 0;
        sum_d[l] = 0;
        total_t[l] = 0;
        moment_m[l] = 0;
      end

      // Writes in flight at the reset may or may not have landed
      for (int m = 0; m < 8; m++)
        for (int w = 0; w < 512; w++)
          if (word_used(m, w)) mem_known[m][w] = 4'b0000;

      for (int i = 0; i < 16; i++) begin
        status_value[i] = 0;
        status_time[i] = -1.0e30;
      end
      status_time[0] = now;
      status_next = 1;
      status_cleared = now;
    endfunction

    function void build_current(int c);
      int span;
      span = 1 << seg_shift;
      for (int x = 0; x < 1024; x++) begin
        int i;
        int f;
        int diff;
        i = x >> seg_shift;
        f = x & (span - 1);
        diff = int'(pred[c][i + 1]) - int'(pred[c][i]);
        current[c][x] = int'(pred[c][i]) + ((diff * f) >>> seg_shift);
      end
    endfunction

    function bit [31:0] status_word();
      return {20'd0, bank, grid_valid, prev_valid, synced, 3'd0, errors};
    endfunction

    function void note_status(real now);
      bit [31:0] value;
      int last;
      value = status_word();
      last = (status_next + 15) % 16;
      if (status_value[last] != value || status_time[last] < -1.0e29) begin
        status_value[status_next] = value;
        status_time[status_next] = now;
        status_next = (status_next + 1) % 16;
      end
    endfunction

    function void set_error(int which, real now);
      if (!synced) return;
      errors[which] = 1'b1;
      status_either[which] = 1'b0;
      note_status(now);
    endfunction

    // Reset value of a register address
    function bit [31:0] reset_value(logic [15:0] address);
      if (address == REG_ID) return ID_VALUE;
      if (address >= GAIN_BASE && address < GAIN_BASE + 16'h00C0) return 32'd2048;
      return 0;
    endfunction

    // Whether a register address is mapped and writable
    function bit writable(logic [15:0] address);
      int offset;
      if (address == REG_CONTROL || address == REG_STATUS || address == REG_SCALE
          || address == REG_FEED || address == REG_COUPLING) return 1;
      if (address >= PRED_BASE && address < PRED_BASE + 16'h00C0) begin
        offset = int'(address - PRED_BASE);
        return (offset & 63) < points;
      end
      if (address >= GAIN_BASE && address < GAIN_BASE + 16'h00C0) return 1;
      return 0;
    endfunction

    // Current value of a register (memory windows aside)
    function bit [31:0] read_register(logic [15:0] address);
      int offset;
      case (address)
        REG_ID:       return ID_VALUE;
        REG_CONTROL:  return {31'd0, enable};
        REG_STATUS:   return status_word();
        REG_SCALE:    return {16'd0, scale};
        REG_FEED:     return {23'd0, feed};
        REG_COUPLING: return {23'd0, coupling};
        default: ;
      endcase
      if (address >= PRED_BASE && address < PRED_BASE + 16'h00C0) begin
        offset = int'(address - PRED_BASE);
        if ((offset & 63) < points) return {23'd0, pred[offset >> 6][offset & 63]};
        return 0;
      end
      if (address >= GAIN_BASE && address < GAIN_BASE + 16'h00C0) begin
        offset = int'(address - GAIN_BASE);
        return {20'd0, gain[offset >> 6][offset & 63]};
      end
      return 0;
    endfunction

    // Write as the pixel side performs it
    function void write_register(logic [15:0] address, bit [31:0] data, real now);
      int offset;
      case (address)
        REG_CONTROL:  enable = data[0];
        REG_STATUS: begin
          errors = errors & ~data[4:0];
          status_either = status_either & ~data[4:0];
          status_cleared = now;
          note_status(now);
        end
        REG_SCALE:    scale = data[15:0];
        REG_FEED:     feed = data[8:0];
        REG_COUPLING: coupling = data[8:0];
        default: ;
      endcase
      if (address >= PRED_BASE && address < PRED_BASE + 16'h00C0) begin
        offset = int'(address - PRED_BASE);
        if ((offset & 63) < points) begin
          pred[offset >> 6][offset & 63] = data[8:0];
          build_current(offset >> 6);
        end
      end
      if (address >= GAIN_BASE && address < GAIN_BASE + 16'h00C0) begin
        offset = int'(address - GAIN_BASE);
        gain[offset >> 6][offset & 63] = data[11:0];
      end
    endfunction

    // A STATUS read may return any value held between the request and the
    // acknowledge, with a margin for the pipeline's detection delay. A write
    // to STATUS has taken effect by its acknowledge, so no value from before
    // it is accepted.
    function bit status_matches(bit [31:0] data, real start, real stop);
      bit [31:0] mask;
      mask = ~{27'd0, status_either};
      if (start < status_cleared) start = status_cleared;
      for (int i = 0; i < 16; i++) begin
        int next;
        next = (i + 1) % 16;
        if (status_time[i] < -1.0e29) continue;
        if (status_time[i] > stop) continue;
        if (next != status_next && status_time[next] > -1.0e29 && status_time[next] <= start) continue;
        if (((status_value[i] ^ data) & mask) == 0) return 1;
      end
      return 0;
    endfunction

    // =======================================================================
    // Memory image
    // =======================================================================

    function void mem_write(int m, int w, int unsigned value, bit [3:0] mask, real start, real stop);
      for (int b = 0; b < 4; b++)
        if (mask[b]) begin
          int unsigned lane;
          lane = 32'hFF << (8 * b);
          mem_old[m][w] = (mem_old[m][w] & ~lane) | (mem[m][w] & lane);
          mem[m][w] = (mem[m][w] & ~lane) | (value & lane);
          mem_from[m][w][b] = start;
          mem_until[m][w][b] = stop;
          old_known[m][w][b] = mem_known[m][w][b];
          mem_known[m][w][b] = !tainted;
        end
    endfunction

    function bit [7:0] grid_byte(int b, int l);
      int unsigned word;
      word = mem[b % 4][(b / 4) * 80 + l / 4];
      return word[8 * (l % 4) +: 8];
    endfunction

    function void forget_band(int b);
      for (int w = 0; w < 80; w++) mem_known[b % 4][(b / 4) * 80 + w] = 4'b0000;
    endfunction

    // Checks one read of a window, performed between start and stop; each byte
    // may be old or new where the pipeline wrote it in that interval.
    function bit window_matches(int m, int w, int unsigned data, real start, real stop,
                                output bit checked);
      checked = 0;
      for (int b = 0; b < 4; b++) begin
        bit [7:0] got;
        bit [7:0] now_byte;
        bit [7:0] old_byte;
        if (!mem_known[m][w][b]) continue;
        checked = 1;
        got = data[8 * b +: 8];
        now_byte = mem[m][w][8 * b +: 8];
        old_byte = mem_old[m][w][8 * b +: 8];
        if (mem_until[m][w][b] < start) begin
          if (got != now_byte) return 0;
        end else if (mem_from[m][w][b] > stop && !old_known[m][w][b]) begin
          checked = 0;
        end else if (mem_from[m][w][b] > stop) begin
          if (got != old_byte) return 0;
        end else if (!old_known[m][w][b]) begin
          if (got != now_byte) checked = 0;
        end else if (got != now_byte && got != old_byte) return 0;
      end
      return 1;
    endfunction

    // =======================================================================
    // Accumulator, drop and relaxation
    // =======================================================================

    function int node_drop(int r, int l);
      longint t;
      longint m;
      longint q;
      longint bottom;
      longint bracket;
      longint product;
      t = prev_valid ? longint'(total_t[l]) : 0;
      m = prev_valid ? longint'(moment_m[l]) : 0;
      q = (m * 69833) >>> 24;
      bottom = t - q;
      bracket = longint'(r + 1) * t - 4 * longint'(sum_d[l])
                - ((frame_feed * longint'(r + 1) * bottom) >>> 8);
      if (bracket < 0) return 0;
      product = (bracket * frame_scale) >>> 32;
      return product > 255 ? 255 : int'(product);
    endfunction

    function void finish_ladder(int l, int row_sum);
      int unsigned s;
      int unsigned d;
      int lo;
      int hi;
      real start;
      lo = 4 + 2 * bank;
      hi = 5 + 2 * bank;
      start = line_time + (12 + 4 * l) * period;

      if (row % 40 == 20) begin
        int drop;
        drop = node_drop(row, l);
        mem_write(hi, l, int'(drop) << 24, 4'b1000, start + 12 * period, start + 16 * period);
      end

      s = (row == 0 ? 0 : sum_s[l]) + row_sum;
      d = (row == 0 ? 0 : sum_d[l]) + (s >> 2);
      sum_s[l] = s;
      sum_d[l] = d;
      mem_write(lo, l, d, 4'b1111, start, start + 4 * period);
      mem_write(hi, l, s & 32'h00FF_FFFF, 4'b0111, start, start + 4 * period);
    endfunction

    function void finish_line();
      while (ladder_next < LADDERS) begin
        finish_ladder(ladder_next, ladder_sum);
        ladder_sum = 0;
        ladder_next++;
      end
    endfunction

    function void relax(int b, real start, real stop);
      bit [7:0] x [LADDERS];
      bit [7:0] g [LADDERS];
      int c;
      int left;
      int right;
      int updated;
      c = frame_coupling;
      for (int l = 0; l < LADDERS; l++) begin
        x[l] = mem[5 + 2 * bank][l][31:24];
        g[l] = grid_valid ? grid_byte(b, l) : x[l];
      end
      updated = 0;
      for (int l = 0; l < LADDERS; l++) begin
        left = l == 0 ? int'(g[0]) : updated;
        right = l == LADDERS - 1 ? int'(g[LADDERS - 1]) : int'(g[l + 1]);
        updated = ((256 - c) * 2 * int'(x[l]) + c * (left + right) + 256) >> 9;
        mem_write(b % 4, (b / 4) * 80 + l / 4, updated << (8 * (l % 4)),
                  4'b0001 << (l % 4), start, stop);
      end
    endfunction

    // =======================================================================
    // Compensator
    // =======================================================================

    function void build_index();
      int q;
      int b0;
      int wv;
      q = row - 20;
      b0 = q < 0 ? 0 : (q / 40 > 23 ? 23 : q / 40);
      wv = (q < 0 || q / 40 >= 23) ? 0 : q % 40;
      for (int l = 0; l < LADDERS; l++)
        ladder_v[l] = int'(grid_use[b0][l]) * (40 - wv) + (wv == 0 ? 0 : int'(grid_use[b0 + 1][l]) * wv);
      ladder_v[LADDERS] = 0;
      for (int x = 0; x < COLUMNS; x++) begin
        int l0;
        int wh;
        int h;
        l0 = col_ladder[x];
        wh = col_weight[x];
        h = ladder_v[l0] * (16 - wh) + (wh == 0 ? 0 : ladder_v[l0 + 1] * wh);
        idx_line[x] = 6'(h / 2560);
      end
    endfunction

    function bit [9:0] apply_gain(bit [9:0] code, bit [11:0] g);
      int value;
      value = (int'(code) * int'(g) + 1024) >> 11;
      return value > 1023 ? 10'd1023 : 10'(value);
    endfunction

    function bit [59:0] compensate(bit [59:0] data, int x0, int x1, bit alternative);
      bit [59:0] result;
      int i0;
      int i1;
      i0 = idx_line[x0];
      i1 = idx_line[x1];
      for (int c = 0; c < 3; c++) begin
        bit [11:0] g0;
        bit [11:0] g1;
        g0 = gain[c][i0];
        g1 = gain[c][i1];
        if (alternative && c == alt_color) begin
          if (i0 == alt_entry) g0 = alt_value;
          if (i1 == alt_entry) g1 = alt_value;
        end
        result[20 - 10 * c +: 10] = apply_gain(data[20 - 10 * c +: 10], g0);
        result[50 - 10 * c +: 10] = apply_gain(data[50 - 10 * c +: 10], g1);
      end
      return result;
    endfunction

    // =======================================================================
    // Frame boundary
    // =======================================================================

    function void frame_boundary(real now);
      bit good;
      bit pass_ok;
      pass_ok = 1;
      if (in_frame && lines == ACTIVE_LINES) begin
        if (count < PASS_CUT) pass_ok = 0;
        else if (count < PASS_DONE) begin
          ambiguous = 1;
          ambiguous_text = $sformatf("frame boundary %0d clocks after the 960th line starts", count);
        end
        if (!pass_ok) begin
          set_error(SHORT_BLANK, now);
          forget_band(23);
        end
      end

      // A frame with no completed pass may or may not count as a short blank
      if (in_frame && lines != ACTIVE_LINES && !errors[SHORT_BLANK]) status_either[SHORT_BLANK] = 1'b1;

      if (scalar_inflight) begin
        ambiguous = 1;
        ambiguous_text = "scalar write in flight at a frame boundary";
      end

      good = in_frame && !frame_broken && lines == ACTIVE_LINES && pass_ok;
      if (in_frame) begin
        if (good) good_frames++;
        else begin
          broken_frames++;
          forget_all();
        end
      end

      if (good) begin
        for (int l = 0; l < LADDERS; l++) begin
          total_t[l] = sum_s[l];
          moment_m[l] = sum_d[l];
        end
        prev_valid = 1;
        grid_valid = 1;
        bank = !bank;
      end else begin
        prev_valid = 0;
        grid_valid = 0;
        bank = 0;
      end

      frame_enable = enable;
      frame_scale = longint'(scale);
      frame_feed = feed > 256 ? 256 : longint'(feed);
      frame_coupling = coupling > 256 ? 256 : int'(coupling);
      use_gain = frame_enable && grid_valid;
      if (grid_valid)
        for (int b = 0; b < BANDS; b++)
          for (int l = 0; l < LADDERS; l++)
            grid_use[b][l] = grid_byte(b, l);

      frame++;
      lines = 1;
      row = 0;
      in_frame = 1;
      vs_pending = 0;
      frame_broken = 0;
      tainted = 0;
      pass_done = 0;
      note_status(now);
    endfunction

    // Both banks and the grid are unknown after a broken frame
    function void forget_all();
      for (int m = 0; m < 8; m++)
        for (int w = 0; w < 512; w++)
          if (word_used(m, w)) begin
            mem_known[m][w] = 4'b0000;
            old_known[m][w] = 4'b0000;
          end
    endfunction

    // A geometry error makes what the frame writes unknown at once
    function void break_frame();
      frame_broken = 1;
      if (!tainted) begin
        tainted = 1;
        forget_all();
      end
    endfunction

    // =======================================================================
    // One pixel clock, as the block samples its inputs
    // =======================================================================

    function expect_t step(bit de, bit hs, bit vs, bit [59:0] data, real now);
      expect_t result;
      bit rise;
      bit fall;
      rise = de && !last_de;
      fall = !de && last_de;
      line_started = 0;

      // VS event
      if (vs && !last_vs) begin
        if (!synced) begin
          synced = 1;
          note_status(now);
        end else if (in_frame && (lines < ACTIVE_LINES || (lines == ACTIVE_LINES && de && !rise))) begin
          set_error(EARLY_VS, now);
          frame_broken = 1;
        end
        if (synced) vs_pending = 1;
      end

      // Line start
      if (rise) begin
        if (in_frame) finish_line();
        if (synced && in_frame && low_run < MIN_HBLANK) begin
          set_error(SHORT_BLANK, now);
          break_frame();
        end
        if (vs_pending) frame_boundary(now);
        else if (in_frame) begin
          lines++;
          if (lines > ACTIVE_LINES) begin
            set_error(EXTRA_LINE, now);
            break_frame();
          end
        end
        row = lines > ACTIVE_LINES ? ACTIVE_LINES - 1 : (lines == 0 ? 0 : lines - 1);
        count = 0;
        line_time = now;
        line_started = 1;
        ladder_next = (in_frame && lines <= ACTIVE_LINES) ? 0 : LADDERS;
        ladder_sum = 0;
        if (in_frame && lines <= ACTIVE_LINES) begin
          if (row >= 60 && row <= 940 && row % 40 == 20)
            relax((row - 60) / 40, now, now + 1400 * period);
          if (use_gain) build_index();
        end
      end else if (count < 100000) count++;

      if (de) low_run = 0;
      else if (low_run < 100000) low_run++;

      // Line length
      if (in_frame && de && !rise && count == ACTIVE_CLOCKS) begin
        set_error(LONG_LINE, now);
        break_frame();
      end
      if (in_frame && fall) begin
        if (count < ACTIVE_CLOCKS) begin
          set_error(SHORT_LINE, now);
          break_frame();
        end
        finish_line();
      end

      // Band-23 pass
      if (in_frame && lines == ACTIVE_LINES && count == 1304 && !pass_done) begin
        finish_line();
        pass_done = 1;
        relax(23, now, now + 1400 * period);
      end

      // Pixels
      result = '0;
      result.de = synced && de;
      result.hs = synced && hs;
      result.vs = synced && vs;
      result.checked = 1;
      result.started = line_started;
      result.frame = in_frame ? frame : -1;
      if (synced && de) begin
        if (in_frame && lines <= ACTIVE_LINES) begin
          if (count < ACTIVE_CLOCKS) begin
            ladder_sum += current[0][data[29:20]] + current[1][data[19:10]] + current[2][data[9:0]]
                        + current[0][data[59:50]] + current[1][data[49:40]] + current[2][data[39:30]];
            if ((count & 3) == 3) begin
              finish_ladder(ladder_next, ladder_sum);
              ladder_next++;
              ladder_sum = 0;
            end
          end
          if (use_gain) begin
            int x0;
            int x1;
            x0 = 2 * count > COLUMNS - 1 ? COLUMNS - 1 : 2 * count;
            x1 = 2 * count + 1 > COLUMNS - 1 ? COLUMNS - 1 : 2 * count + 1;
            result.compensated = 1;
            result.data = compensate(data, x0, x1, 0);
            if (alt_armed) begin
              result.alt_data = compensate(data, x0, x1, 1);
              result.alt = result.alt_data != result.data;
            end
          end else result.data = data;
        end else if (!in_frame) result.data = data;
        else result.checked = 0;
      end

      last_de = de;
      last_vs = vs;
      return result;
    endfunction

  endclass

endpackage
