// ===========================================================================
// irc_sram_512x32.sv : IHP 512x32 SRAM with pin and capture registers
// ===========================================================================

module irc_sram_512x32 (
  input  logic        clk,
  input  logic        mem_clk,
  input  logic        rst_n,
  input  logic        req_en,
  input  logic        req_write,
  input  logic [3:0]  req_mask,
  input  logic [8:0]  req_addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  output logic        pin_en
);

  logic        pin_write;
  logic [3:0]  pin_mask;
  logic [8:0]  pin_addr;
  logic [31:0] bit_mask;
  logic        read_pending;
  logic [31:0] macro_data;

  // Pin registers, one set for each macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_en    <= 1'b0;
      pin_write <= 1'b0;
      pin_mask  <= '0;
      pin_addr  <= '0;
    end else begin
      pin_en    <= req_en;
      pin_write <= req_write;
      pin_mask  <= req_mask;
      pin_addr  <= req_addr;
    end
  end

  assign bit_mask = {{8{pin_mask[3]}}, {8{pin_mask[2]}}, {8{pin_mask[1]}}, {8{pin_mask[0]}}};

  // Port B and the BIST inputs are unused, and the delay pins must be tied high
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (mem_clk),
    .A_MEN       (pin_en),
    .A_WEN       (pin_write),
    .A_REN       (~pin_write),
    .A_ADDR      (pin_addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (1'b0),
    .B_MEN       (1'b0),
    .B_WEN       (1'b0),
    .B_REN       (1'b0),
    .B_ADDR      (9'd0),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Read data is valid within the cycle of the macro edge, but the capture
  // stays one clock later so that both kits keep the same schedule.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      rdata        <= '0;
    end else begin
      read_pending <= pin_en & ~pin_write;
      if (read_pending) begin
        rdata <= macro_data;
      end
    end
  end

endmodule
