// ===========================================================================
// irc_predictor.sv : subpixel current tables and ladder row sums
// ===========================================================================

module irc_predictor #(
  parameter int PRED_POINTS = 33
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     s2_de,
  input  logic [59:0]              s2_data,
  input  logic [10:0]              s2_count,

  input  logic                     table_write,
  input  logic                     table_gain,
  input  logic [1:0]               table_color,
  input  logic [5:0]               table_entry,
  input  logic [8:0]               table_data,
  output logic [8:0]               readback,

  output logic [13:0]              row_sum
);

  localparam int INDEX_BITS    = (PRED_POINTS == 9) ? 3 : (PRED_POINTS == 17) ? 4 : 5;
  localparam int FRACTION_BITS = 10 - INDEX_BITS;
  localparam int PRODUCT_BITS  = 10 + FRACTION_BITS;

  // ===========================================================================
  // Tables
  // ===========================================================================

  // Points in register order: red, green, blue. Each color has a clock
  // gate of its own, opened only in the clock of a write to that color, so
  // the table takes no clock between writes. The scan enable opens every
  // gate for shift.
  logic [2:0][PRED_POINTS-1:0][8:0] points;

  for (genvar color = 0; color < 3; color++) begin : point_color
    logic                        load;
    logic                        color_clk;
    logic [PRED_POINTS-1:0][8:0] entries;

    assign load = table_write & ~table_gain & (table_color == 2'(color));

    irc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (color_clk)
    );

    always_ff @(posedge color_clk or negedge rst_n) begin
      if (!rst_n) begin
        entries <= '0;
      end else begin
        for (int entry = 0; entry < PRED_POINTS; entry++) begin
          if (table_entry == 6'(entry)) begin
            entries[entry] <= table_data;
          end
        end
      end
    end

    assign points[color] = entries;
  end

  // Read-back of the addressed point. Color 3 reads blue and every entry
  // past the table its last point, so that no select leaves the array. The
  // register file returns 0 for those addresses.
  logic [PRED_POINTS-1:0][8:0] color_points;
  logic [INDEX_BITS-1:0]       entry_low;
  logic                        entry_last;

  always_comb begin
    case (table_color)
      2'd0:    color_points = points[0];
      2'd1:    color_points = points[1];
      default: color_points = points[2];
    endcase
  end

  assign entry_low  = table_entry[INDEX_BITS-1:0];
  assign entry_last = (table_entry >> INDEX_BITS) != 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback <= '0;
    end else begin
      readback <= entry_last ? color_points[PRED_POINTS-1] : color_points[entry_low];
    end
  end

  // Segment ends per color, in the order of the pair word: blue, green, red
  logic [2:0][PRED_POINTS-2:0][8:0] lower_points;
  logic [2:0][PRED_POINTS-2:0][8:0] upper_points;

  for (genvar color = 0; color < 3; color++) begin : g_segment
    assign lower_points[color] = points[2-color][PRED_POINTS-2:0];
    assign upper_points[color] = points[2-color][PRED_POINTS-1:1];
  end

  // ===========================================================================
  // Pair tags
  // ===========================================================================

  // Ladder phase travels with each pair, and pairs outside DE add nothing.
  // Pairs past count 1279 fall in ladders 320 and up, whose sums are never
  // read.
  logic [8:1][1:0] phase;
  logic [6:1]      active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase   <= '0;
      active  <= '0;
    end else begin
      phase   <= {phase[7:1], s2_count[1:0]};
      active  <= {active[5:1], s2_de};
    end
  end

  // ===========================================================================
  // Interpolation, six subpixels a clock
  // ===========================================================================

  logic [5:0][9:0]               code;
  logic [5:0][8:0]               lower_point;
  logic [5:0][8:0]               upper_point;
  logic [5:0][FRACTION_BITS-1:0] fraction;
  logic [5:0][8:0]               base_point;
  logic [5:0][9:0]               rise;
  logic [5:0][FRACTION_BITS-1:0] rise_fraction;
  logic [5:0][8:0]               product_base;
  logic [5:0][PRODUCT_BITS-1:0]  product;
  logic [5:0][8:0]               current;

  logic [5:0][INDEX_BITS-1:0]    segment;
  logic signed [PRODUCT_BITS-1:0] rise_signed     [6];
  logic signed [PRODUCT_BITS-1:0] fraction_signed [6];

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      segment[s]         = code[s][9 -: INDEX_BITS];
      rise_signed[s]     = PRODUCT_BITS'(signed'(rise[s]));
      fraction_signed[s] = PRODUCT_BITS'(rise_fraction[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code          <= '0;
      lower_point   <= '0;
      upper_point   <= '0;
      fraction      <= '0;
      base_point    <= '0;
      rise          <= '0;
      rise_fraction <= '0;
      product_base  <= '0;
      product       <= '0;
      current       <= '0;
    end else begin
      // Local copy for the wide table selects
      code <= s2_data;

      // Table lookup
      for (int s = 0; s < 6; s++) begin
        lower_point[s] <= lower_points[s % 3][segment[s]];
        upper_point[s] <= upper_points[s % 3][segment[s]];
        fraction[s]    <= code[s][FRACTION_BITS-1:0];
      end

      // Signed rise of the segment
      for (int s = 0; s < 6; s++) begin
        base_point[s]    <= lower_point[s];
        rise[s]          <= {1'b0, upper_point[s]} - {1'b0, lower_point[s]};
        rise_fraction[s] <= fraction[s];
      end

      // Rise times fraction
      for (int s = 0; s < 6; s++) begin
        product_base[s] <= base_point[s];
        product[s]      <= PRODUCT_BITS'(rise_signed[s] * fraction_signed[s]);
      end

      // The arithmetic shift floors towards minus infinity, and the sum fits
      // in 9 bits, so its low bits are exact.
      for (int s = 0; s < 6; s++) begin
        current[s] <= product_base[s] + product[s][FRACTION_BITS +: 9];
      end
    end
  end

  // ===========================================================================
  // Row sum per ladder
  // ===========================================================================

  logic [1:0][10:0] pixel_sum;
  logic [11:0]      pair_sum;
  logic [13:0]      ladder_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_sum  <= '0;
      pair_sum   <= '0;
      ladder_sum <= '0;
      row_sum    <= '0;
    end else begin
      pixel_sum[0] <= 11'(current[0]) + 11'(current[1]) + 11'(current[2]);
      pixel_sum[1] <= 11'(current[3]) + 11'(current[4]) + 11'(current[5]);

      pair_sum <= active[6] ? 12'(pixel_sum[0]) + 12'(pixel_sum[1]) : 12'd0;

      if (phase[7] == 2'd0) begin
        ladder_sum <= 14'(pair_sum);
      end else begin
        ladder_sum <= ladder_sum + 14'(pair_sum);
      end

      // Loaded once a window, so it holds through counts 4l + 12 to 4l + 15
      if (phase[8] == 2'd3) begin
        row_sum <= ladder_sum;
      end
    end
  end

endmodule
