// ===========================================================================
// irc_accumulator.sv : ladder sums, node drops, park and fetch
// ===========================================================================

module irc_accumulator (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  slot,
  input  logic        first_row,
  input  logic        node_row,
  input  logic [9:0]  node_row_plus_one,
  input  logic        bank,
  input  logic        prev_valid,
  input  logic [15:0] frame_scale,
  input  logic [8:0]  frame_feed,
  input  logic [13:0] row_sum,

  input  logic [31:0] acc_a_low_rdata,
  input  logic [31:0] acc_a_high_rdata,
  input  logic [31:0] acc_b_low_rdata,
  input  logic [31:0] acc_b_high_rdata,
  output logic [31:0] low_wdata,
  output logic [31:0] high_wdata,
  output logic [7:0]  fetched_drop
);

  localparam logic [16:0] RECIPROCAL = 17'd69833;

  // ===========================================================================
  // Sums
  // ===========================================================================

  logic [31:0] current_low;
  logic [31:0] current_high;
  logic [31:0] previous_low;
  logic [23:0] previous_total;
  logic [23:0] sum_above;
  logic [31:0] double_above;
  logic [23:0] sum;
  logic [31:0] double_sum;
  logic [7:0]  park_drop;

  assign current_low   = bank ? acc_b_low_rdata  : acc_a_low_rdata;
  assign current_high  = bank ? acc_b_high_rdata : acc_a_high_rdata;
  assign previous_low  = bank ? acc_a_low_rdata  : acc_b_low_rdata;
  assign previous_total = bank ? acc_a_high_rdata[23:0] : acc_b_high_rdata[23:0];

  // One-cycle update in slot 1: the read is captured at the start of the
  // clock and its write data must reach the macro pins by its end.
  assign sum_above    = first_row ? 24'd0 : current_high[23:0];
  assign double_above = first_row ? 32'd0 : current_low;
  assign sum          = sum_above + 24'(row_sum);
  assign double_sum   = double_above + 32'(sum[23:2]);

  // The byte masks pick S and D in slot 2 and the parked drop in slot 3
  assign low_wdata    = double_sum;
  assign high_wdata   = {park_drop, sum};
  assign fetched_drop = current_high[31:24];

  // ===========================================================================
  // Node drop
  // ===========================================================================

  // One ladder enters every window, so each stage below works in fixed
  // slots, and the ladder multiplier serves all four slots in turn.
  logic               capture;
  logic               ladder_step;
  logic               bottom_step;
  logic               weight_step;
  logic               scale_step;
  logic [23:0]        total;
  logic [31:0]        moment;
  logic [31:0]        double_node;
  logic [23:0]        quotient;
  logic [33:0]        row_total;
  logic [23:0]        bottom;
  logic [17:0]        bottom_weight;
  logic [41:0]        bottom_product;
  logic signed [34:0] partial;
  logic signed [34:0] bracket;
  logic [49:0]        scaled;
  logic [7:0]         drop;

  assign capture     = node_row & (slot == 2'd1);
  assign ladder_step = node_row & (slot == 2'd2);
  assign bottom_step = node_row & (slot == 2'd3);
  assign weight_step = node_row & (slot == 2'd0);
  assign scale_step  = node_row & (slot == 2'd3 | slot == 2'd0);

  // Ladder multiplier: (r + 1) T in slot 2, F (r + 1) in slot 3, and the
  // two halves of F (r + 1) BOT in slots 0 and 1
  logic [9:0]  ladder_factor;
  logic [23:0] ladder_operand;
  logic [41:0] ladder_addend;
  logic [41:0] ladder_product;

  always_comb begin
    case (slot)
      2'd2: begin
        ladder_factor  = node_row_plus_one;
        ladder_operand = total;
      end
      2'd3: begin
        ladder_factor  = {1'b0, frame_feed};
        ladder_operand = 24'(node_row_plus_one);
      end
      2'd0: begin
        ladder_factor  = {1'b0, bottom_weight[17:9]};
        ladder_operand = bottom;
      end
      default: begin
        ladder_factor  = {1'b0, bottom_weight[8:0]};
        ladder_operand = bottom;
      end
    endcase
    ladder_addend  = (slot == 2'd1) ? bottom_product << 9 : 42'd0;
    ladder_product = 42'(ladder_factor) * 42'(ladder_operand) + ladder_addend;
  end

  // Scale multiplier: the upper byte of SCALE in slot 3, the lower in slot 0
  logic [7:0]  scale_byte;
  logic [49:0] scale_addend;
  logic [49:0] scale_product;

  assign scale_byte    = (slot == 2'd3) ? frame_scale[15:8] : frame_scale[7:0];
  assign scale_addend  = (slot == 2'd0) ? scaled << 8 : 50'd0;
  assign scale_product = 50'(bracket[33:0]) * 50'(scale_byte) + scale_addend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total          <= '0;
      moment         <= '0;
      double_node    <= '0;
      quotient       <= '0;
      row_total      <= '0;
      bottom         <= '0;
      partial        <= '0;
      bottom_weight  <= '0;
      bottom_product <= '0;
      bracket        <= '0;
      scaled         <= '0;
      drop           <= '0;
      park_drop      <= '0;
    end else begin
      // Slot 1 of window l: T, M and D of ladder l
      if (capture) begin
        total       <= prev_valid ? previous_total : 24'd0;
        moment      <= prev_valid ? previous_low : 32'd0;
        double_node <= current_low;
      end

      // Slot 2: Q and (r + 1) T, and the bracket of ladder l - 1. Q is kept
      // to 24 bits because it stays below T: each of the 960 rows adds at
      // most T / 4 to M, and the reciprocal is about 4 / 961.
      if (ladder_step) begin
        quotient  <= 24'((50'(moment) * 50'(RECIPROCAL)) >> 24);
        row_total <= ladder_product[33:0];
        bracket   <= partial - signed'(35'(bottom_product[41:8]));
      end

      // Slot 3: BOT and (r + 1) T - 4 D, and F (r + 1)
      if (bottom_step) begin
        bottom        <= total - quotient;
        partial       <= signed'(35'(row_total)) - signed'({1'b0, double_node, 2'b00});
        bottom_weight <= ladder_product[17:0];
      end

      // Slots 0 and 1: F (r + 1) BOT, upper half first
      if (weight_step | capture) begin
        bottom_product <= ladder_product;
      end

      // Slots 3 and 0: BRACKET x SCALE, upper byte first
      if (scale_step) begin
        scaled <= scale_product;
      end

      // Slot 1: clamp, and hold the previous drop for its park write
      if (capture) begin
        if (bracket < 0) begin
          drop <= 8'd0;
        end else if (scaled[49:40] != 10'd0) begin
          drop <= 8'd255;
        end else begin
          drop <= scaled[39:32];
        end
        park_drop <= drop;
      end
    end
  end

endmodule
