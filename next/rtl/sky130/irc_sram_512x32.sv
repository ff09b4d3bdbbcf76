// ===========================================================================
// irc_sram_512x32.sv : sky130 512x32 SRAM with pin and capture registers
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

  // Port 1 is tied off, because every client is served by port 0
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (mem_clk),
    .csb0   (~pin_en),
    .web0   (~pin_write),
    .wmask0 (pin_mask),
    .addr0  (pin_addr),
    .din0   (wdata),
    .dout0  (macro_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // The macro drives its data after the falling edge that follows its
  // clock, so the capture register at the pins takes it one clock later.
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
