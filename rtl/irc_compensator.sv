// ===========================================================================
// irc_compensator.sv : grid interpolation, gain tables and video delay line
// ===========================================================================

module irc_compensator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         s2_de,
  input  logic         s2_hs,
  input  logic         s2_vs,
  input  logic [59:0]  s2_data,
  input  logic [10:0]  s2_count,
  input  logic         s2_line_start,
  input  logic [9:0]   s2_row,
  input  logic         s2_pass,

  input  logic         frame_grid_valid,
  input  logic         frame_enable,

  input  logic         table_write,
  input  logic         table_gain,
  input  logic [1:0]   table_color,
  input  logic [5:0]   table_entry,
  input  logic [11:0]  table_data,
  output logic [11:0]  readback,

  input  logic [31:0]  grid_rdata0,
  input  logic [31:0]  grid_rdata1,
  input  logic [31:0]  grid_rdata2,
  input  logic [31:0]  grid_rdata3,
  output logic         grid_req0,
  output logic         grid_req1,
  output logic         grid_req2,
  output logic         grid_req3,
  output logic [8:0]   grid_addr0,
  output logic [8:0]   grid_addr1,
  output logic [8:0]   grid_addr2,
  output logic [8:0]   grid_addr3,

  output logic         vout_de,
  output logic         vout_hs,
  output logic         vout_vs,
  output logic [59:0]  vout_data
);

  localparam logic [11:0] GAIN_UNITY = 12'd2048;

  // ===========================================================================
  // Video delay line
  // ===========================================================================

  // Plain registers only, because the stream crosses the macro field
  logic [7:1]            video_de;
  logic [7:1]            video_hs;
  logic [7:1]            video_vs;
  logic [6:1][5:0][9:0]  video_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      video_de   <= '0;
      video_hs   <= '0;
      video_vs   <= '0;
      video_data <= '0;
    end else begin
      video_de   <= {video_de[6:1], s2_de & s2_pass};
      video_hs   <= {video_hs[6:1], s2_hs & s2_pass};
      video_vs   <= {video_vs[6:1], s2_vs & s2_pass};
      video_data <= {video_data[5:1], s2_data};
    end
  end

  // ===========================================================================
  // Row parameters
  // ===========================================================================

  // The parameters of a row are set when the line before it is done, from
  // the row that follows it: row + 1, or row 0 after row 959. The guess
  // fails only when a frame ends early or runs long, and the pixels that it
  // feeds are then passed at unity gain or are unspecified.
  logic [9:0]  next_offset;
  logic [4:0]  offset_bands;
  logic [5:0]  offset_rows;
  logic [5:0]  offset_rest;
  logic        between_nodes;

  logic [4:0]  row_band;
  logic [5:0]  band_weight;
  logic [5:0]  next_band_weight;

  // Next row plus 20, so that whole bands count from the first node row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_offset <= 10'd20;
    end else begin
      next_offset <= (s2_row >= 10'd959) ? 10'd20 : s2_row + 10'd21;
    end
  end

  // Offset over 40 as ((offset / 8) * 205) / 1024, exact below 8192
  always_comb begin
    offset_bands  = 5'((15'(next_offset[9:3]) * 15'd205) >> 10);
    offset_rows   = 6'(next_offset) - 6'(offset_bands * 6'd40);
    offset_rest   = 6'(offset_bands * 6'd40) + 6'd40 - 6'(next_offset);
    between_nodes = (offset_bands != 5'd0) & (offset_bands != 5'd24);
  end

  // A line is done with its row when DE falls, or at count 1280 on a long
  // line, whose later pairs all sit on ladder 319.
  logic de_before;
  logic line_done;

  assign line_done = de_before & (~s2_de | (s2_count == 11'd1280)) & (s2_count <= 11'd1280);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      de_before        <= 1'b0;
      row_band         <= '0;
      band_weight      <= 6'd40;
      next_band_weight <= '0;
    end else begin
      de_before <= s2_de;
      if (line_done) begin
        row_band         <= (offset_bands == 5'd0) ? 5'd0 : (offset_bands == 5'd24) ? 5'd23 : offset_bands - 5'd1;
        band_weight      <= between_nodes ? offset_rest : 6'd40;
        next_band_weight <= between_nodes ? offset_rows : 6'd0;
      end
    end
  end

  // ===========================================================================
  // Grid reads
  // ===========================================================================

  logic [1:0]       band_macro;
  logic [1:0]       next_band_macro;
  logic             two_bands;
  logic [8:0]       word_base;

  assign band_macro      = row_band[1:0];
  assign next_band_macro = row_band[1:0] + 2'd1;
  assign two_bands       = next_band_weight != 6'd0;
  assign word_base       = 9'(row_band[4:2]) * 9'd80;

  // Requests leave a register, so each is decided a clock early. A count of
  // 2 mod 4 now would put the request on 3 mod 4, whose access lands in
  // slot 1, which is kept free for register reads.
  //
  // A line may start one clock after the line before ends, too soon for a
  // read of its first ladders. Bytes 0 and 1 of word 0 of each band are
  // therefore kept in a register of the band's macro. At each DE rise of a
  // row of band b, word 0 of bands b to b + 2 (up to band 23) is read. It
  // gives the row its ladders 2 and 3 at count 4, and it refreshes the kept
  // bytes, so that those of band b + 2 are in place at least 20 rows before
  // a row uses them. When the 960th line is done, word 0 of bands 0 and 1
  // is read for row 0 of the next frame. The macros so read are never the
  // one that the relaxation uses in that row, and no band is rewritten
  // before the compensator's last row on it.
  logic       word_due;
  logic       first_pending;
  logic       first_issue;
  logic [3:0] start_macros;
  logic [3:0] kept_macros;
  logic [6:0] word_index;

  assign word_due    = s2_de & (s2_count[3:0] == 4'd7) & (s2_count[10:4] < 7'd79);
  assign first_issue = first_pending & ~s2_line_start & ~word_due & (s2_count[1:0] != 2'd2);
  assign word_index  = word_due ? s2_count[10:4] + 7'd1 : 7'd0;

  always_comb begin
    start_macros = '0;
    for (int d = 0; d < 3; d++) begin
      if (row_band + 5'(d) <= 5'd23) start_macros[2'(row_band[1:0] + 2'(d))] = 1'b1;
    end
    kept_macros = s2_line_start ? start_macros : first_issue ? 4'b0011 : 4'b0000;
  end

  logic [3:0]       grid_request;
  logic [3:0][8:0]  grid_address;
  logic [3:0]       read_pending;
  logic [3:0][3:0]  kept_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
      grid_request  <= '0;
      grid_address  <= '0;
      read_pending  <= '0;
      kept_pending  <= '0;
    end else begin
      first_pending <= (line_done & (s2_row == 10'd959)) | (first_pending & ~first_issue & ~s2_line_start);
      for (int m = 0; m < 4; m++) begin
        grid_request[m] <= (word_due & ((2'(m) == band_macro) | (two_bands & (2'(m) == next_band_macro)))) |
                           kept_macros[m];
        if (word_due | s2_line_start) begin
          grid_address[m] <= word_base + 9'(word_index) + ((2'(m) < band_macro) ? 9'd80 : 9'd0);
        end else if (first_issue) begin
          grid_address[m] <= 9'd0;
        end
      end
      // A DE rise drops the reads still in flight for the line before
      read_pending <= s2_line_start ? 4'b0001 : {read_pending[2:0], word_due};
      kept_pending <= {kept_pending[2:0], kept_macros};
    end
  end

  assign grid_req0  = grid_request[0];
  assign grid_req1  = grid_request[1];
  assign grid_req2  = grid_request[2];
  assign grid_req3  = grid_request[3];
  assign grid_addr0 = grid_address[0];
  assign grid_addr1 = grid_address[1];
  assign grid_addr2 = grid_address[2];
  assign grid_addr3 = grid_address[3];

  // Slot 1 stays free
  always_ff @(posedge clk) begin
    if (grid_request != 4'd0) begin
      assert (s2_count[1:0] != 2'd3);
    end
  end

  // ===========================================================================
  // Band words
  // ===========================================================================

  // Bytes 0 and 1 of word 0 of each macro's band. They take no reset, to
  // save area, because a frame that uses them has read them first.
  logic [3:0][31:0] grid_data;
  logic [3:0][15:0] first_bytes;

  assign grid_data = {grid_rdata3, grid_rdata2, grid_rdata1, grid_rdata0};

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (kept_pending[3][m]) begin
        first_bytes[m] <= grid_data[m][15:0];
      end
    end
  end

  // Each band word shifts down one ladder as its byte 0 is used. A DE rise
  // uses the kept byte 0 at once and holds byte 1 for count 1. Word 0 lands
  // again at count 4 and shifts twice to reach ladder 2 by count 7. Word k
  // lands in the clock that uses the last ladder of word k - 1.
  logic [31:0]      band_word;
  logic [31:0]      next_band_word;
  logic [15:0]      start_bytes;
  logic [15:0]      start_next_bytes;
  logic [7:0]       ladder_byte;
  logic [7:0]       next_ladder_byte;
  logic             ladder_used;

  assign start_bytes      = first_bytes[band_macro];
  assign start_next_bytes = first_bytes[next_band_macro];
  assign ladder_byte      = s2_line_start ? start_bytes[7:0] : band_word[7:0];
  assign next_ladder_byte = s2_line_start ? start_next_bytes[7:0] : next_band_word[7:0];
  assign ladder_used      = s2_de & ((s2_count == 11'd1) | (s2_count == 11'd5) | (s2_count == 11'd6) |
                                     ((s2_count[1:0] == 2'd3) & (s2_count >= 11'd7) & (s2_count <= 11'd1275)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_word      <= '0;
      next_band_word <= '0;
    end else if (s2_line_start) begin
      band_word      <= 32'(start_bytes[15:8]);
      next_band_word <= 32'(start_next_bytes[15:8]);
    end else if (read_pending[3]) begin
      band_word      <= grid_data[band_macro];
      next_band_word <= two_bands ? grid_data[next_band_macro] : 32'd0;
    end else if (ladder_used) begin
      band_word      <= band_word >> 8;
      next_band_word <= next_band_word >> 8;
    end
  end

  // ===========================================================================
  // Vertical interpolation per ladder
  // ===========================================================================

  logic [13:0] ladder_value;
  logic [13:0] left_value;
  logic [13:0] right_value;
  logic [14:0] value_step;
  logic        ladder_advance;

  // Ladders 0 and 1 enter at counts 1 and 2, so ladder 0 is on the left
  // when the pair of count 0 reaches this stage at count 3. Ladder l + 1
  // then enters at count 4l + 4. The last pair of a line is three clocks
  // from the drop stage, so a DE rise one clock after the line's end comes
  // while that pair still needs an advance. The clock of a DE rise, which
  // advances nothing of its own line, therefore advances as the count of
  // the line before would have, held from the clock before.
  logic advance_next;

  function automatic logic advance_at(logic [10:0] count);
    return (count == 11'd1) | (count == 11'd2) |
           ((count[1:0] == 2'd0) & (count >= 11'd8) & (count <= 11'd1280));
  endfunction

  assign ladder_advance = s2_line_start ? advance_next : advance_at(s2_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_next <= 1'b0;
      ladder_value <= '0;
      left_value   <= '0;
      right_value  <= '0;
      value_step   <= '0;
    end else begin
      advance_next <= advance_at(s2_count + 11'd1);
      ladder_value <= 14'(ladder_byte) * 14'(band_weight) + 14'(next_ladder_byte) * 14'(next_band_weight);
      if (ladder_advance) begin
        right_value <= ladder_value;
        left_value  <= right_value;
        value_step  <= 15'(ladder_value) - 15'(right_value);
      end
    end
  end

  // ===========================================================================
  // Gain tables
  // ===========================================================================

  // Entries in register order: red, green, blue. Each color has a clock
  // gate of its own, opened only in the clock of a write to that color, so
  // the table takes no clock between writes. The scan enable opens every
  // gate for shift.
  logic [2:0][63:0][11:0] gain_table;

  for (genvar color = 0; color < 3; color++) begin : gain_color
    logic              load;
    logic              color_clk;
    logic [63:0][11:0] entries;

    assign load = table_write & table_gain & (table_color == 2'(color));

    irc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (color_clk)
    );

    always_ff @(posedge color_clk or negedge rst_n) begin
      if (!rst_n) begin
        entries <= {64 {GAIN_UNITY}};
      end else begin
        for (int entry = 0; entry < 64; entry++) begin
          if (table_entry == 6'(entry)) begin
            entries[entry] <= table_data;
          end
        end
      end
    end

    assign gain_table[color] = entries;
  end

  // Read-back of the addressed entry, color 3 reading blue. The register
  // file returns 0 for color 3.
  logic [63:0][11:0] color_gains;

  always_comb begin
    case (table_color)
      2'd0:    color_gains = gain_table[0];
      2'd1:    color_gains = gain_table[1];
      default: color_gains = gain_table[2];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback <= '0;
    end else begin
      readback <= color_gains[table_entry];
    end
  end

  // ===========================================================================
  // Horizontal interpolation, index and gain per pixel
  // ===========================================================================

  // Pair of count c: p0 is at weight 4((c - 2) mod 4) + 1 and p1 two
  // sixteenths further, between centres only for counts 2 to 1277.
  logic [3:1][1:0] column_phase;
  logic [3:1]      interior;
  logic [5:2]      unity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_phase <= '0;
      interior     <= '0;
      unity        <= '0;
    end else begin
      column_phase <= {column_phase[2:1], ~s2_count[1], s2_count[0]};
      interior     <= {interior[2:1], (s2_count >= 11'd2) & (s2_count <= 11'd1277)};
      // Sampled in stage 1, the first clock that shows a new frame's flags
      unity        <= {unity[4:2], ~(frame_enable & frame_grid_valid)};
    end
  end

  logic [1:0][3:0]    column_weight;
  logic signed [19:0] drop_term [2];
  logic [1:0][17:0]   drop;
  logic [1:0][5:0]    gain_index;
  logic [5:0][11:0]   gain;

  always_comb begin
    column_weight[0] = interior[3] ? {column_phase[3], 2'b01} : 4'd0;
    column_weight[1] = interior[3] ? {column_phase[3], 2'b11} : 4'd0;
    for (int p = 0; p < 2; p++) begin
      drop_term[p]   = signed'({2'b00, left_value, 4'b0000}) + signed'(value_step) * signed'({1'b0, column_weight[p]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop       <= '0;
      gain_index <= '0;
      gain       <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        drop[p] <= drop_term[p][17:0];
        // Drop over 2560 as ((drop / 512) * 205) / 1024, exact below 2^19
        gain_index[p] <= 6'((16'(drop[p][17:9]) * 16'd205) >> 10);
      end
      for (int s = 0; s < 6; s++) begin
        gain[s] <= unity[5] ? GAIN_UNITY : gain_table[2 - s % 3][gain_index[s / 3]];
      end
    end
  end

  // ===========================================================================
  // Gain multiply, rounding and clamp
  // ===========================================================================

  logic [5:0][21:0] rounded;
  logic [5:0][10:0] scaled;
  logic [5:0][9:0]  compensated;

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      rounded[s] = 22'(video_data[6][s]) * 22'(gain[s]) + 22'd1024;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled      <= '0;
      vout_de     <= 1'b0;
      vout_hs     <= 1'b0;
      vout_vs     <= 1'b0;
      compensated <= '0;
    end else begin
      for (int s = 0; s < 6; s++) begin
        scaled[s] <= rounded[s][21:11];
      end
      vout_de <= video_de[7];
      vout_hs <= video_hs[7];
      vout_vs <= video_vs[7];
      for (int s = 0; s < 6; s++) begin
        compensated[s] <= ~video_de[7] ? 10'd0 : scaled[s][10] ? 10'd1023 : scaled[s][9:0];
      end
    end
  end

  assign vout_data = compensated;

endmodule
