// ===========================================================================
// irc_mem_sched.sv : slot schedule and every macro port request
// ===========================================================================

module irc_mem_sched (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [10:0]      s2_count,
  input  logic             s2_line_start,
  input  logic             s2_frame_start,
  input  logic [9:0]       s2_row,
  input  logic             s2_node_row,
  input  logic [4:0]       s2_node_band,
  input  logic             s2_extra_line,
  input  logic             frame_started,
  input  logic             frame_bank,
  input  logic             frame_prev_valid,
  input  logic             frame_grid_valid,
  output logic             band23_done,

  output logic [1:0]       slot,
  output logic [9:0]       window,
  output logic             first_row,
  output logic             node_row,
  output logic [9:0]       node_row_plus_one,
  output logic             bank,
  output logic             prev_valid,
  output logic             relax_active,
  output logic             grid_valid,
  output logic [1:0]       relax_macro,

  input  logic [3:0]       grid_req,
  input  logic [3:0][8:0]  grid_addr,

  input  logic             win_req,
  input  logic [2:0]       win_sel,
  input  logic [8:0]       win_addr,
  output logic             win_done,

  output logic [7:0]       macro_req_en,
  output logic [7:0]       macro_req_write,
  output logic [7:0][3:0]  macro_req_mask,
  output logic [7:0][8:0]  macro_req_addr,
  input  logic [7:0]       macro_pin_en,
  output logic             acc_a_gate_enable,
  output logic             acc_b_gate_enable,
  output logic [3:0]       grid_gate_enable
);

  // Macro order, as in the register map: grid 0 to 3, then the banks
  localparam int ACC_A_LOW  = 4;
  localparam int ACC_A_HIGH = 5;
  localparam int ACC_B_LOW  = 6;
  localparam int ACC_B_HIGH = 7;

  localparam logic [10:0] SWITCH_COUNT    = 11'd8;
  localparam logic [11:0] SWITCH_POSITION = -12'sd3;
  localparam logic [11:0] PASS_POSITION   = -12'sd12;
  localparam logic [11:0] PASS_START      = 12'd1279;
  localparam logic [11:0] LAST_POSITION   = 12'd1291;
  localparam logic [9:0]  LADDERS         = 10'd320;
  localparam logic [9:0]  LAST_ROW        = 10'd959;
  localparam logic [4:0]  LAST_BAND       = 5'd23;
  localparam logic [8:0]  BAND_WORDS      = 9'd80;

  // ===========================================================================
  // Schedule position
  // ===========================================================================

  // The position is the schedule count less 12, so that it reads as
  // {window, slot}. It follows its own line, not s2_count, because the tail
  // windows 320 to 322 of one line still run after the next DE rise. The
  // next line takes it over at its count 8, one clock before its first
  // request, which also cuts a tail that a short blanking left running.
  // The landing position runs two clocks ahead, where a request made now
  // reaches its macro, and keeps the adder out of the request paths.
  logic [11:0] position;
  logic [11:0] landing;
  logic        active;
  logic        pass;
  logic        line_node;
  logic        line_relax;
  logic        line_last;
  logic        line_counted;
  logic [4:0]  relax_band;
  logic        switch_line;
  logic        pass_start;
  logic        pass_end;
  logic        schedule_end;
  logic        kill;

  assign switch_line  = frame_started & (s2_count == SWITCH_COUNT);
  assign pass_start   = active & line_last & ~pass & (position == PASS_START);
  assign pass_end     = active & pass & (position == LAST_POSITION - 12'd1);
  assign schedule_end = active & (position == LAST_POSITION);

  // A frame boundary or an extra line abandons the band-23 pass and any
  // tail at once, before the compensator reads for the new row.
  assign kill         = s2_line_start & (s2_frame_start | s2_extra_line);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position          <= '0;
      landing           <= '0;
      active            <= 1'b0;
      pass              <= 1'b0;
      first_row         <= 1'b0;
      line_node         <= 1'b0;
      line_relax        <= 1'b0;
      line_last         <= 1'b0;
      line_counted      <= 1'b0;
      relax_band        <= '0;
      node_row_plus_one <= '0;
      bank              <= 1'b0;
      prev_valid        <= 1'b0;
      grid_valid        <= 1'b0;
    end else if (switch_line) begin
      position          <= SWITCH_POSITION;
      landing           <= SWITCH_POSITION + 12'd2;
      active            <= 1'b1;
      pass              <= 1'b0;
      first_row         <= s2_row == 10'd0;
      line_node         <= s2_node_row;
      line_relax        <= s2_node_row & (s2_node_band != 5'd0);
      line_last         <= (s2_row == LAST_ROW) & ~s2_extra_line;
      line_counted      <= ~s2_extra_line;
      relax_band        <= s2_node_band - 5'd1;
      node_row_plus_one <= s2_row + 10'd1;
      bank              <= frame_bank;
      prev_valid        <= frame_prev_valid;
      grid_valid        <= frame_grid_valid;
    end else if (kill | schedule_end) begin
      active <= 1'b0;
    end else if (pass_start) begin
      position   <= PASS_POSITION;
      landing    <= PASS_POSITION + 12'd2;
      pass       <= 1'b1;
      relax_band <= LAST_BAND;
    end else if (active) begin
      position <= position + 12'd1;
      landing  <= landing + 12'd1;
    end
  end

  // One clock pulse in the last clock of the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band23_done <= 1'b0;
    end else begin
      band23_done <= pass_end & ~kill;
    end
  end

  assign slot         = position[1:0];
  assign window       = position[11:2];
  assign node_row     = active & line_node & ~pass;
  assign relax_active = active & (pass | line_relax);
  assign relax_macro  = relax_band[1:0];

  // ===========================================================================
  // Pipeline requests
  // ===========================================================================

  logic [9:0]  landing_window;
  logic [1:0]  landing_slot;
  logic [9:0]  park_ladder;
  logic [9:0]  relax_ladder;
  logic        ladder_window;
  logic        park_window;
  logic        relax_window;
  logic        line_run;
  logic        count_run;
  logic        pass_run;
  logic        sweep_run;

  assign landing_window = landing[11:2];
  assign landing_slot   = landing[1:0];
  assign park_ladder    = landing_window - 10'd3;
  assign relax_ladder   = landing_window - 10'd2;

  // Negative windows wrap to large values and fail these tests
  assign ladder_window = landing_window < LADDERS;
  assign park_window   = park_ladder < LADDERS;
  assign relax_window  = relax_ladder < LADDERS;

  assign line_run  = active & ~pass & ~kill;
  assign count_run = line_run & line_counted;
  assign pass_run  = active & pass & ~kill;
  assign sweep_run = (line_run & line_relax) | pass_run;

  // Accumulator banks, left alone on lines after the 960th
  logic       current_read;
  logic       previous_read;
  logic       current_write;
  logic       park_write;
  logic       pass_read;

  assign current_read  = count_run & (landing_slot == 2'd0) & ladder_window;
  assign previous_read = current_read & line_node & prev_valid;
  assign current_write = count_run & (landing_slot == 2'd2) & ladder_window;
  assign park_write    = count_run & line_node & (landing_slot == 2'd3) & park_window;
  assign pass_read     = pass_run & (landing_slot == 2'd0) & ladder_window;

  logic [7:0] accumulator_request;
  logic [7:0] accumulator_write;
  logic [3:0] current_low_mask;
  logic [3:0] current_high_mask;
  logic [8:0] current_low_address;
  logic [8:0] current_high_address;

  always_comb begin
    accumulator_request = '0;
    accumulator_write   = '0;
    if (bank) begin
      accumulator_request[ACC_B_LOW]  = current_read | current_write;
      accumulator_request[ACC_B_HIGH] = current_read | current_write | park_write | pass_read;
      accumulator_request[ACC_A_LOW]  = previous_read;
      accumulator_request[ACC_A_HIGH] = previous_read;
      accumulator_write[ACC_B_LOW]    = current_write;
      accumulator_write[ACC_B_HIGH]   = current_write | park_write;
    end else begin
      accumulator_request[ACC_A_LOW]  = current_read | current_write;
      accumulator_request[ACC_A_HIGH] = current_read | current_write | park_write | pass_read;
      accumulator_request[ACC_B_LOW]  = previous_read;
      accumulator_request[ACC_B_HIGH] = previous_read;
      accumulator_write[ACC_A_LOW]    = current_write;
      accumulator_write[ACC_A_HIGH]   = current_write | park_write;
    end
  end

  // S in bytes 2:0 of the high word, the parked drop in byte 3
  assign current_low_mask     = 4'b1111;
  assign current_high_mask    = park_write ? 4'b1000 : 4'b0111;
  assign current_low_address  = landing_window[8:0];
  assign current_high_address = park_write ? park_ladder[8:0] : landing_window[8:0];

  // Grid macro of the relaxed band
  logic       grid_read;
  logic       grid_write;
  logic [8:0] band_base;
  logic [8:0] grid_address;
  logic [3:0] grid_mask;
  logic [7:0] relaxation_request;

  assign grid_read  = sweep_run & grid_valid & (landing_slot == 2'd0) & ladder_window & (landing_window[1:0] == 2'd0);
  assign grid_write = sweep_run & (landing_slot == 2'd2) & relax_window;

  assign band_base    = 9'(relax_band[4:2]) * BAND_WORDS;
  assign grid_address = band_base + 9'(grid_write ? relax_ladder[8:2] : landing_window[8:2]);
  assign grid_mask    = 4'b0001 << relax_ladder[1:0];

  always_comb begin
    relaxation_request                  = '0;
    relaxation_request[3'(relax_macro)] = grid_read | grid_write;
  end

  // ===========================================================================
  // Register-port reads
  // ===========================================================================

  // Taken in the first clock in which the macro has no pipeline request, so
  // the pipeline is never delayed. The data is captured three clocks later.
  logic [7:0] compensator_request;
  logic [7:0] pipeline_request;
  logic [7:0] window_request;
  logic [2:0] window_stage;
  logic       window_issue;

  assign compensator_request = {4'b0000, grid_req};
  assign pipeline_request    = accumulator_request | relaxation_request | compensator_request;
  assign window_issue        = win_req & (window_stage == 3'b000) & ~pipeline_request[win_sel];

  always_comb begin
    window_request          = '0;
    window_request[win_sel] = window_issue;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_stage <= '0;
    end else begin
      window_stage <= {window_stage[1:0], window_issue};
    end
  end

  assign win_done = window_stage[2];

  // ===========================================================================
  // Wrapper requests
  // ===========================================================================

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_req_en[m]    = pipeline_request[m] | window_request[m];
      macro_req_write[m] = ~grid_req[m] & relaxation_request[m] & grid_write;
      macro_req_mask[m]  = grid_mask;
      if (grid_req[m]) begin
        macro_req_addr[m] = grid_addr[m];
      end else if (relaxation_request[m]) begin
        macro_req_addr[m] = grid_address;
      end else begin
        macro_req_addr[m] = win_addr;
      end
    end
    for (int m = 4; m < 8; m++) begin
      macro_req_en[m]    = pipeline_request[m] | window_request[m];
      macro_req_write[m] = accumulator_write[m];
      macro_req_mask[m]  = m[0] ? current_high_mask : current_low_mask;
      if (!accumulator_request[m]) begin
        macro_req_addr[m] = win_addr;
      end else if (m[0]) begin
        macro_req_addr[m] = current_high_address;
      end else begin
        macro_req_addr[m] = current_low_address;
      end
    end
  end

  // Each gate opens for the clock in which its macros sample their pins
  assign acc_a_gate_enable = macro_pin_en[ACC_A_LOW] | macro_pin_en[ACC_A_HIGH];
  assign acc_b_gate_enable = macro_pin_en[ACC_B_LOW] | macro_pin_en[ACC_B_HIGH];
  assign grid_gate_enable  = macro_pin_en[3:0];

  // ===========================================================================
  // Port conflicts
  // ===========================================================================

  logic [7:0][3:0] clients;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      clients[m] = {accumulator_request[m], relaxation_request[m], compensator_request[m], window_request[m]};
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_conflict
    assert property (@(posedge clk) disable iff (!rst_n) (clients[m] & (clients[m] - 4'd1)) == 4'd0)
      else $error("macro %0d has two requests in one clock", m);
  end

endmodule
