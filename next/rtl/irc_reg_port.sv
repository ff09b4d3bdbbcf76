// ===========================================================================
// irc_reg_port.sv : reg_clk side of the register handshake
// ===========================================================================

module irc_reg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        hs_req,
  output logic        hs_we,
  output logic [15:0] hs_addr,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [31:0] hs_rdata
);

  logic       acknowledge_seen;
  logic [1:0] warmup;
  logic       idle;
  logic       start;
  logic       finish;

  irc_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hs_ack),
    .q     (acknowledge_seen)
  );

  // The acknowledge synchronizer restarts at 0, so a low output is trusted
  // only two clocks after reset, once it holds a real sample of the line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warmup <= 2'b00;
    end else begin
      warmup <= {warmup[0], 1'b1};
    end
  end

  // The requester still holds reg_req in the reg_ack cycle. A pixel reset can
  // drop the acknowledge that early, so that cycle never starts an access.
  assign idle   = warmup[1] & ~acknowledge_seen & ~hs_req & ~reg_ack;
  assign start  = idle & reg_req;
  assign finish = hs_req & acknowledge_seen;

  // Request level and acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_req    <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      hs_req    <= start | (hs_req & ~acknowledge_seen);
      reg_ack   <= finish;
      reg_rdata <= (finish & ~hs_we) ? hs_rdata : '0;
    end
  end

  // Holders are not reset, so a request already in the pixel-side
  // synchronizer at a register-port reset keeps its own address and data.
  always_ff @(posedge clk) begin
    if (start) begin
      hs_we    <= reg_we;
      hs_addr  <= reg_addr;
      hs_wdata <= reg_wdata;
    end
  end

endmodule
