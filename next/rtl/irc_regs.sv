// ===========================================================================
// irc_regs.sv : pixel-side registers, table port and memory-window reads
// ===========================================================================

module irc_regs #(
  parameter int PRED_POINTS = 33
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     hs_req,
  input  logic                     hs_we,
  input  logic [15:0]              hs_addr,
  input  logic [31:0]              hs_wdata,
  output logic                     hs_ack,
  output logic [31:0]              hs_rdata,

  input  logic [4:0]               err_set,
  input  logic                     synced,
  input  logic                     prev_valid,
  input  logic                     grid_valid,
  input  logic                     bank,

  output logic                     win_req,
  output logic [2:0]               win_sel,
  output logic [8:0]               win_addr,
  input  logic                     win_done,
  input  logic [7:0][31:0]         macro_rdata,

  output logic [15:0]              scale,
  output logic [8:0]               feed,
  output logic [8:0]               coupling,
  output logic                     enable,

  output logic                     table_write,
  output logic                     table_gain,
  output logic [1:0]               table_color,
  output logic [5:0]               table_entry,
  output logic [11:0]              table_data,
  input  logic [8:0]               predictor_readback,
  input  logic [11:0]              gain_readback
);

  localparam logic [31:0] ID_VALUE         = 32'h5943_0001;
  localparam logic [2:0]  ADDRESS_ID       = 3'd0;
  localparam logic [2:0]  ADDRESS_CONTROL  = 3'd1;
  localparam logic [2:0]  ADDRESS_STATUS   = 3'd2;
  localparam logic [2:0]  ADDRESS_SCALE    = 3'd3;
  localparam logic [2:0]  ADDRESS_FEED     = 3'd4;
  localparam logic [2:0]  ADDRESS_COUPLING = 3'd5;
  localparam logic [7:0]  PAGE_PREDICTOR   = 8'h01;
  localparam logic [7:0]  PAGE_GAIN        = 8'h02;
  localparam logic [6:0]  POINT_COUNT      = 7'(PRED_POINTS);

  // =========================================================================
  // Handshake and command capture
  // =========================================================================

  logic        request_seen;
  logic        start;
  logic        perform;
  logic        perform_read;
  logic        window_finish;
  logic        finish;
  logic        command_write;
  logic [15:0] command_address;
  logic [15:0] command_data;

  irc_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hs_req),
    .q     (request_seen)
  );

  assign start = request_seen & ~perform & ~perform_read & ~win_req & ~window_finish & ~hs_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perform         <= 1'b0;
      command_write   <= 1'b0;
      command_address <= '0;
      command_data    <= '0;
    end else begin
      perform <= start;
      if (start) begin
        command_write   <= hs_we;
        command_address <= hs_addr;
        command_data    <= hs_wdata[15:0];
      end
    end
  end

  // =========================================================================
  // Address decode
  // =========================================================================

  logic [2:0] scalar_index;
  logic       scalar_hit;
  logic       predictor_hit;
  logic       gain_hit;
  logic       window_hit;
  logic       window_read;
  logic       write_access;

  assign scalar_index = command_address[2:0];
  assign table_color  = command_address[7:6];
  assign table_entry  = command_address[5:0];

  assign scalar_hit    = command_address[15:3] == '0;
  assign predictor_hit = command_address[15:8] == PAGE_PREDICTOR
                       && table_color != 2'd3
                       && {1'b0, table_entry} < POINT_COUNT;
  assign gain_hit      = command_address[15:8] == PAGE_GAIN
                       && table_color != 2'd3;
  assign window_hit    = command_address[15:14] == 2'b00
                       && (command_address[13] ^ command_address[12])
                       && !command_address[11];

  assign window_read  = window_hit & ~command_write;
  assign write_access = perform & command_write;

  // Grid macros from 0x1000, accumulator macros from 0x2000
  assign win_sel  = {command_address[13], command_address[10:9]};
  assign win_addr = command_address[8:0];

  // =========================================================================
  // Scalars and status
  // =========================================================================

  logic [4:0] status_error;
  logic [4:0] status_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable   <= 1'b0;
      scale    <= '0;
      feed     <= '0;
      coupling <= '0;
    end else if (write_access && scalar_hit) begin
      case (scalar_index)
        ADDRESS_CONTROL:  enable   <= command_data[0];
        ADDRESS_SCALE:    scale    <= command_data[15:0];
        ADDRESS_FEED:     feed     <= command_data[8:0];
        ADDRESS_COUPLING: coupling <= command_data[8:0];
        default:          ;
      endcase
    end
  end

  // A new error in the clock of a clear wins
  assign status_clear = (write_access && scalar_hit && scalar_index == ADDRESS_STATUS)
                      ? command_data[4:0]
                      : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_error <= '0;
    end else begin
      status_error <= (status_error & ~status_clear) | err_set;
    end
  end

  // =========================================================================
  // Table port
  // =========================================================================

  // The tables stand beside their lookups in the predictor and the
  // compensator. Every line of the port leaves a register, because it
  // crosses the macro field, so a write lands as the acknowledge rises.
  assign table_gain = command_address[9];
  assign table_data = command_data[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write <= 1'b0;
    end else begin
      table_write <= write_access & (predictor_hit | gain_hit);
    end
  end

  // =========================================================================
  // Register read path
  // =========================================================================

  logic [31:0] scalar_value;
  logic [31:0] scalar_word;
  logic        read_scalar;
  logic        read_predictor;
  logic        read_gain;
  logic [31:0] read_value;

  always_comb begin
    scalar_word = '0;
    case (scalar_index)
      ADDRESS_ID:       scalar_word = ID_VALUE;
      ADDRESS_CONTROL:  scalar_word[0] = enable;
      ADDRESS_STATUS:   scalar_word[11:0] = {bank, grid_valid, prev_valid, synced,
                                             3'b000, status_error};
      ADDRESS_SCALE:    scalar_word[15:0] = scale;
      ADDRESS_FEED:     scalar_word[8:0] = feed;
      ADDRESS_COUPLING: scalar_word[8:0] = coupling;
      default:          scalar_word = '0;
    endcase
  end

  // A register read takes two clocks. In the first the predictor and the
  // compensator register the addressed entry of their tables, and the
  // scalar word is registered here. The second selects among them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perform_read   <= 1'b0;
      scalar_value   <= '0;
      read_scalar    <= 1'b0;
      read_predictor <= 1'b0;
      read_gain      <= 1'b0;
    end else begin
      perform_read <= perform & ~window_read;
      if (perform) begin
        scalar_value   <= scalar_word;
        read_scalar    <= scalar_hit;
        read_predictor <= predictor_hit;
        read_gain      <= gain_hit;
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (read_scalar) begin
      read_value = scalar_value;
    end
    if (read_predictor) begin
      read_value[8:0] = predictor_readback;
    end
    if (read_gain) begin
      read_value[11:0] = gain_readback;
    end
  end

  // =========================================================================
  // Memory-window data
  // =========================================================================

  // The grid macros and the accumulator macros are each selected into a
  // register of their own, which is placed beside that group's capture
  // registers, so only two words cross the macro field. The word is
  // therefore taken one clock after the done pulse.
  logic [31:0] grid_window;
  logic [31:0] accumulator_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_window        <= '0;
      accumulator_window <= '0;
      window_finish      <= 1'b0;
    end else begin
      window_finish <= win_req & win_done;
      if (win_req && win_done) begin
        grid_window        <= macro_rdata[{1'b0, win_sel[1:0]}];
        accumulator_window <= macro_rdata[{1'b1, win_sel[1:0]}];
      end
    end
  end

  // =========================================================================
  // Acknowledge
  // =========================================================================

  assign finish = perform_read | window_finish;

  // The acknowledge rises only while the request is still seen, so an access
  // whose request a register-port reset withdrew ends without one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_req <= 1'b0;
      hs_ack  <= 1'b0;
    end else begin
      win_req <= (win_req & ~win_done) | (perform & window_read);
      hs_ack  <= request_seen & (hs_ack | finish);
    end
  end

  // Not reset, so the reg_clk side can still take it across a pixel reset
  always_ff @(posedge clk) begin
    if (finish) begin
      if (!window_finish) begin
        hs_rdata <= read_value;
      end else if (win_sel[2]) begin
        hs_rdata <= accumulator_window;
      end else begin
        hs_rdata <= grid_window;
      end
    end
  end

endmodule
