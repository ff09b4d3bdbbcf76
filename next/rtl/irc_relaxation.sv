// ===========================================================================
// irc_relaxation.sv : Gauss-Seidel sweep of one grid band
// ===========================================================================

module irc_relaxation (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       slot,
  input  logic [9:0]       window,
  input  logic             relax_active,
  input  logic             grid_valid,
  input  logic [1:0]       relax_macro,
  input  logic [8:0]       frame_coupling,
  input  logic [7:0]       fetched_drop,

  input  logic [3:0][31:0] grid_rdata,
  output logic [31:0]      grid_wdata
);

  localparam logic [9:0] LAST_WINDOW = 10'd320;

  // G(l) is formed in window l + 1, once x(l + 1) has been fetched, and
  // written in slot 2 of window l + 2. The grid word that holds g(l + 1) is
  // read in slot 0 of the window that fetches x(l + 1).
  logic               first_ladder;
  logic               last_ladder;
  logic               word_load;
  logic [7:0]         drop;
  logic [7:0]         next_drop;
  logic [3:0][7:0]    grid_word;
  logic [7:0]         left;
  logic [7:0]         right;
  logic [7:0]         relaxed;
  logic signed [10:0] difference;

  assign first_ladder = window == 10'd1;
  assign last_ladder  = window == LAST_WINDOW;
  assign word_load    = grid_valid & (window < LAST_WINDOW) & (window[1:0] == 2'd0);

  // Neighbours, with g taken as x over an invalid grid
  always_comb begin
    if (first_ladder) begin
      left = grid_valid ? grid_word[0] : drop;
    end else begin
      left = relaxed;
    end
    if (last_ladder) begin
      right = grid_valid ? grid_word[3] : drop;
    end else begin
      right = grid_valid ? grid_word[window[1:0]] : next_drop;
    end
  end

  // G = x + (c (left + right - 2x) + 256) / 512, the 512 x term taken out
  // of the specified form; the shift floors the signed sum.
  logic signed [20:0] weighted;
  logic [7:0]         correction;

  assign weighted   = signed'({12'd0, frame_coupling}) * 21'(difference) + 21'sd256;
  assign correction = 8'(weighted >>> 9);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_drop  <= '0;
      drop       <= '0;
      grid_word  <= '0;
      difference <= '0;
      relaxed    <= '0;
    end else if (relax_active) begin
      case (slot)
        2'd1: begin
          next_drop <= fetched_drop;
          drop      <= next_drop;
          if (word_load) begin
            grid_word <= grid_rdata[relax_macro];
          end
        end
        2'd2: begin
          difference <= 11'(left) + 11'(right) - 11'({drop, 1'b0});
        end
        2'd3: begin
          relaxed <= drop + correction;
        end
        default: ;
      endcase
    end
  end

  assign grid_wdata = {4{relaxed}};

endmodule
