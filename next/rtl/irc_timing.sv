// ===========================================================================
// irc_timing.sv : input registers, line and frame counting, geometry
// ===========================================================================

module irc_timing (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        vin_de,
  input  logic        vin_hs,
  input  logic        vin_vs,
  input  logic [59:0] vin_data,

  input  logic [15:0] scale,
  input  logic [8:0]  feed,
  input  logic [8:0]  coupling,
  input  logic        enable,
  input  logic        band23_done,

  output logic        s2_de,
  output logic        s2_hs,
  output logic        s2_vs,
  output logic [59:0] s2_data,
  output logic [10:0] s2_count,
  output logic        s2_line_start,
  output logic        s2_frame_start,
  output logic [9:0]  s2_row,
  output logic        s2_pass,
  output logic        s2_node_row,
  output logic [4:0]  s2_node_band,
  output logic        s2_extra_line,

  output logic        frame_started,
  output logic        frame_prev_valid,
  output logic        frame_grid_valid,
  output logic        frame_bank,
  output logic [15:0] frame_scale,
  output logic [8:0]  frame_feed,
  output logic [8:0]  frame_coupling,
  output logic        frame_enable,

  output logic [4:0]  err_set,
  output logic        synced
);

  localparam logic [10:0] COUNT_LIMIT    = 11'd2047;
  localparam logic [10:0] ACTIVE_CLOCKS  = 11'd1280;
  localparam logic [9:0]  LAST_ROW       = 10'd959;
  localparam logic [5:0]  BAND_ROWS      = 6'd40;
  localparam logic [5:0]  NODE_OFFSET    = 6'd20;
  localparam logic [4:0]  BLANK_CLOCKS   = 5'd16;
  localparam logic [8:0]  UNITY          = 9'd256;

  // ===========================================================================
  // Stage 1
  // ===========================================================================

  logic        in_de;
  logic        in_hs;
  logic        in_vs;
  logic [59:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_de   <= 1'b0;
      in_hs   <= 1'b0;
      in_vs   <= 1'b0;
      in_data <= '0;
    end else begin
      in_de   <= vin_de;
      in_hs   <= vin_hs;
      in_vs   <= vin_vs;
      in_data <= vin_data;
    end
  end

  // Events of the pair that enters stage 2 at the next edge
  logic de_rise;
  logic de_fall;
  logic vs_event;
  logic vs_pending;
  logic boundary;

  assign de_rise  = in_de & ~s2_de;
  assign de_fall  = ~in_de & s2_de;
  assign vs_event = in_vs & ~s2_vs;
  assign boundary = de_rise & (vs_pending | vs_event);

  // ===========================================================================
  // Stage 2
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_de          <= 1'b0;
      s2_hs          <= 1'b0;
      s2_vs          <= 1'b0;
      s2_data        <= '0;
      s2_line_start  <= 1'b0;
      s2_frame_start <= 1'b0;
      s2_count       <= '0;
      s2_pass        <= 1'b0;
      vs_pending     <= 1'b0;
    end else begin
      s2_de          <= in_de;
      s2_hs          <= in_hs;
      s2_vs          <= in_vs;
      s2_data        <= in_data;
      s2_line_start  <= de_rise;
      s2_frame_start <= boundary;
      if (de_rise) begin
        s2_count <= '0;
      end else if (s2_count != COUNT_LIMIT) begin
        s2_count <= s2_count + 11'd1;
      end
      s2_pass    <= s2_pass | vs_event;
      vs_pending <= ~boundary & (vs_pending | vs_event);
    end
  end

  assign synced = s2_pass;

  // ===========================================================================
  // Rows and bands
  // ===========================================================================

  // The band phase is (row + 20) mod 40, so it is 0 on the node rows
  // 40b + 20, and the node band counts the node rows already passed.
  logic [5:0] band_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_row        <= '0;
      band_phase    <= NODE_OFFSET;
      s2_node_band  <= '0;
      s2_extra_line <= 1'b0;
    end else if (boundary) begin
      s2_row        <= '0;
      band_phase    <= NODE_OFFSET;
      s2_node_band  <= '0;
      s2_extra_line <= 1'b0;
    end else if (de_rise) begin
      s2_extra_line <= s2_row == LAST_ROW;
      if (s2_row != LAST_ROW) begin
        s2_row     <= s2_row + 10'd1;
        band_phase <= (band_phase == BAND_ROWS - 6'd1) ? 6'd0 : band_phase + 6'd1;
        if (band_phase == 6'd0) begin
          s2_node_band <= s2_node_band + 5'd1;
        end
      end
    end
  end

  assign s2_node_row = band_phase == 6'd0;

  // ===========================================================================
  // Geometry checks
  // ===========================================================================

  logic [4:0] blank_length;
  logic       last_line_ends;
  logic       last_line_ended;
  logic       pass_due;
  logic       band23_complete;
  logic       in_frame;
  logic       long_line;
  logic       short_line;
  logic       extra_line;
  logic       early_vs;
  logic       short_blank;

  // Low pairs up to the one in stage 2, saturating at the minimum blanking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_length <= '0;
    end else if (in_de) begin
      blank_length <= '0;
    end else if (blank_length != BLANK_CLOCKS) begin
      blank_length <= blank_length + 5'd1;
    end
  end

  assign last_line_ends = de_fall & (s2_row == LAST_ROW) & ~s2_extra_line;

  // The band-23 pass is due once the 960th line has ended, until an extra
  // line abandons it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_line_ended <= 1'b0;
      pass_due        <= 1'b0;
      band23_complete <= 1'b0;
    end else begin
      last_line_ended <= ~boundary & (last_line_ended | last_line_ends);
      pass_due        <= ~boundary & ~extra_line & (pass_due | last_line_ends);
      band23_complete <= ~s2_frame_start & (band23_complete | band23_done);
    end
  end

  // Errors count only inside a frame, which starts after the first VS event
  assign in_frame    = frame_started | s2_frame_start;
  assign long_line   = in_frame & s2_de & (s2_count == ACTIVE_CLOCKS);
  assign short_line  = in_frame & de_fall & (s2_count < ACTIVE_CLOCKS - 11'd1);
  assign extra_line  = in_frame & de_rise & ~boundary & (s2_row == LAST_ROW);
  assign early_vs    = in_frame & vs_event & ~last_line_ended & ~last_line_ends;
  assign short_blank = in_frame & ((de_rise & (blank_length < BLANK_CLOCKS)) |
                                   (boundary & pass_due & ~band23_complete & ~band23_done));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_set <= '0;
    end else begin
      err_set <= {short_blank, early_vs, extra_line, short_line, long_line};
    end
  end

  // ===========================================================================
  // Frame state
  // ===========================================================================

  // Every error of a frame has reached err_set by its closing boundary
  // clock, and none of the next frame's can be there yet.
  logic broken;
  logic good;

  assign good = frame_started & ~broken & (err_set == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broken           <= 1'b0;
      frame_started    <= 1'b0;
      frame_prev_valid <= 1'b0;
      frame_grid_valid <= 1'b0;
      frame_bank       <= 1'b0;
      frame_scale      <= '0;
      frame_feed       <= '0;
      frame_coupling   <= '0;
      frame_enable     <= 1'b0;
    end else if (s2_frame_start) begin
      broken           <= 1'b0;
      frame_started    <= 1'b1;
      frame_prev_valid <= good;
      frame_grid_valid <= good;
      frame_bank       <= good & ~frame_bank;
      frame_scale      <= scale;
      frame_feed       <= (feed > UNITY) ? UNITY : feed;
      frame_coupling   <= (coupling > UNITY) ? UNITY : coupling;
      frame_enable     <= enable;
    end else begin
      broken <= broken | (err_set != 5'd0);
    end
  end

endmodule
