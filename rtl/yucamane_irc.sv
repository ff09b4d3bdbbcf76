// ===========================================================================
// yucamane_irc.sv : OLED supply IR-drop compensator, top level
// ===========================================================================

module yucamane_irc #(
  parameter int PRED_POINTS = 33
) (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        vin_de,
  input  logic        vin_hs,
  input  logic        vin_vs,
  input  logic [59:0] vin_data,
  output logic        vout_de,
  output logic        vout_hs,
  output logic        vout_vs,
  output logic [59:0] vout_data,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Until the chains are stitched
  assign scan_out = 8'd0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic pix_reset_n;
  logic reg_reset_n;

  irc_reset_sync u_pix_reset_sync (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pix_reset_n)
  );

  irc_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_reset_n)
  );

  // ===========================================================================
  // Register port and register file
  // ===========================================================================

  logic                     hs_req;
  logic                     hs_we;
  logic [15:0]              hs_addr;
  logic [31:0]              hs_wdata;
  logic                     hs_ack;
  logic [31:0]              hs_rdata;

  logic [15:0]              scale;
  logic [8:0]               feed;
  logic [8:0]               coupling;
  logic                     enable;
  logic                     table_write;
  logic                     table_gain;
  logic [1:0]               table_color;
  logic [5:0]               table_entry;
  logic [11:0]              table_data;
  logic [8:0]               predictor_readback;
  logic [11:0]              gain_readback;

  logic [4:0]               err_set;
  logic                     synced;
  logic                     win_req;
  logic [2:0]               win_sel;
  logic [8:0]               win_addr;
  logic                     win_done;
  logic [7:0][31:0]         macro_rdata;

  irc_reg_port u_reg_port (
    .clk       (reg_clk),
    .rst_n     (reg_reset_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .hs_req    (hs_req),
    .hs_we     (hs_we),
    .hs_addr   (hs_addr),
    .hs_wdata  (hs_wdata),
    .hs_ack    (hs_ack),
    .hs_rdata  (hs_rdata)
  );

  // ===========================================================================
  // Video timing and frame state
  // ===========================================================================

  logic        s2_de;
  logic        s2_hs;
  logic        s2_vs;
  logic [59:0] s2_data;
  logic [10:0] s2_count;
  logic        s2_line_start;
  logic        s2_frame_start;
  logic [9:0]  s2_row;
  logic        s2_pass;
  logic        s2_node_row;
  logic [4:0]  s2_node_band;
  logic        s2_extra_line;

  logic        frame_started;
  logic        frame_prev_valid;
  logic        frame_grid_valid;
  logic        frame_bank;
  logic [15:0] frame_scale;
  logic [8:0]  frame_feed;
  logic [8:0]  frame_coupling;
  logic        frame_enable;
  logic        band23_done;

  irc_regs #(
    .PRED_POINTS (PRED_POINTS)
  ) u_regs (
    .clk                (pix_clk),
    .rst_n              (pix_reset_n),
    .hs_req             (hs_req),
    .hs_we              (hs_we),
    .hs_addr            (hs_addr),
    .hs_wdata           (hs_wdata),
    .hs_ack             (hs_ack),
    .hs_rdata           (hs_rdata),
    .err_set            (err_set),
    .synced             (synced),
    .prev_valid         (frame_prev_valid),
    .grid_valid         (frame_grid_valid),
    .bank               (frame_bank),
    .win_req            (win_req),
    .win_sel            (win_sel),
    .win_addr           (win_addr),
    .win_done           (win_done),
    .macro_rdata        (macro_rdata),
    .scale              (scale),
    .feed               (feed),
    .coupling           (coupling),
    .enable             (enable),
    .table_write        (table_write),
    .table_gain         (table_gain),
    .table_color        (table_color),
    .table_entry        (table_entry),
    .table_data         (table_data),
    .predictor_readback (predictor_readback),
    .gain_readback      (gain_readback)
  );

  irc_timing u_timing (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .vin_de           (vin_de),
    .vin_hs           (vin_hs),
    .vin_vs           (vin_vs),
    .vin_data         (vin_data),
    .scale            (scale),
    .feed             (feed),
    .coupling         (coupling),
    .enable           (enable),
    .band23_done      (band23_done),
    .s2_de            (s2_de),
    .s2_hs            (s2_hs),
    .s2_vs            (s2_vs),
    .s2_data          (s2_data),
    .s2_count         (s2_count),
    .s2_line_start    (s2_line_start),
    .s2_frame_start   (s2_frame_start),
    .s2_row           (s2_row),
    .s2_pass          (s2_pass),
    .s2_node_row      (s2_node_row),
    .s2_node_band     (s2_node_band),
    .s2_extra_line    (s2_extra_line),
    .frame_started    (frame_started),
    .frame_prev_valid (frame_prev_valid),
    .frame_grid_valid (frame_grid_valid),
    .frame_bank       (frame_bank),
    .frame_scale      (frame_scale),
    .frame_feed       (frame_feed),
    .frame_coupling   (frame_coupling),
    .frame_enable     (frame_enable),
    .err_set          (err_set),
    .synced           (synced)
  );

  // ===========================================================================
  // Memory schedule
  // ===========================================================================

  logic [1:0]       slot;
  logic [9:0]       window;
  logic             first_row;
  logic             node_row;
  logic [9:0]       node_row_plus_one;
  logic             bank;
  logic             prev_valid;
  logic             relax_active;
  logic             grid_valid;
  logic [1:0]       relax_macro;

  logic [3:0]       grid_req;
  logic [3:0][8:0]  grid_addr;
  logic [7:0]       macro_req_en;
  logic [7:0]       macro_req_write;
  logic [7:0][3:0]  macro_req_mask;
  logic [7:0][8:0]  macro_req_addr;
  logic [7:0]       macro_pin_en;
  logic             acc_a_gate_enable;
  logic             acc_b_gate_enable;
  logic [3:0]       grid_gate_enable;

  irc_mem_sched u_sched (
    .clk               (pix_clk),
    .rst_n             (pix_reset_n),
    .s2_count          (s2_count),
    .s2_line_start     (s2_line_start),
    .s2_frame_start    (s2_frame_start),
    .s2_row            (s2_row),
    .s2_node_row       (s2_node_row),
    .s2_node_band      (s2_node_band),
    .s2_extra_line     (s2_extra_line),
    .frame_started     (frame_started),
    .frame_bank        (frame_bank),
    .frame_prev_valid  (frame_prev_valid),
    .frame_grid_valid  (frame_grid_valid),
    .band23_done       (band23_done),
    .slot              (slot),
    .window            (window),
    .first_row         (first_row),
    .node_row          (node_row),
    .node_row_plus_one (node_row_plus_one),
    .bank              (bank),
    .prev_valid        (prev_valid),
    .relax_active      (relax_active),
    .grid_valid        (grid_valid),
    .relax_macro       (relax_macro),
    .grid_req          (grid_req),
    .grid_addr         (grid_addr),
    .win_req           (win_req),
    .win_sel           (win_sel),
    .win_addr          (win_addr),
    .win_done          (win_done),
    .macro_req_en      (macro_req_en),
    .macro_req_write   (macro_req_write),
    .macro_req_mask    (macro_req_mask),
    .macro_req_addr    (macro_req_addr),
    .macro_pin_en      (macro_pin_en),
    .acc_a_gate_enable (acc_a_gate_enable),
    .acc_b_gate_enable (acc_b_gate_enable),
    .grid_gate_enable  (grid_gate_enable)
  );

  // ===========================================================================
  // Predictor, accumulator and relaxation
  // ===========================================================================

  logic [13:0] row_sum;
  logic [31:0] low_wdata;
  logic [31:0] high_wdata;
  logic [7:0]  fetched_drop;
  logic [31:0] grid_wdata;

  irc_predictor #(
    .PRED_POINTS (PRED_POINTS)
  ) u_predictor (
    .clk         (pix_clk),
    .rst_n       (pix_reset_n),
    .scan_en     (scan_en),
    .s2_de       (s2_de),
    .s2_data     (s2_data),
    .s2_count    (s2_count),
    .table_write (table_write),
    .table_gain  (table_gain),
    .table_color (table_color),
    .table_entry (table_entry),
    .table_data  (table_data[8:0]),
    .readback    (predictor_readback),
    .row_sum     (row_sum)
  );

  irc_accumulator u_accumulator (
    .clk               (pix_clk),
    .rst_n             (pix_reset_n),
    .slot              (slot),
    .first_row         (first_row),
    .node_row          (node_row),
    .node_row_plus_one (node_row_plus_one),
    .bank              (bank),
    .prev_valid        (prev_valid),
    .frame_scale       (frame_scale),
    .frame_feed        (frame_feed),
    .row_sum           (row_sum),
    .acc_a_low_rdata   (macro_rdata[4]),
    .acc_a_high_rdata  (macro_rdata[5]),
    .acc_b_low_rdata   (macro_rdata[6]),
    .acc_b_high_rdata  (macro_rdata[7]),
    .low_wdata         (low_wdata),
    .high_wdata        (high_wdata),
    .fetched_drop      (fetched_drop)
  );

  irc_relaxation u_relaxation (
    .clk            (pix_clk),
    .rst_n          (pix_reset_n),
    .slot           (slot),
    .window         (window),
    .relax_active   (relax_active),
    .grid_valid     (grid_valid),
    .relax_macro    (relax_macro),
    .frame_coupling (frame_coupling),
    .fetched_drop   (fetched_drop),
    .grid_rdata     (macro_rdata[3:0]),
    .grid_wdata     (grid_wdata)
  );

  // ===========================================================================
  // Compensator
  // ===========================================================================

  irc_compensator u_compensator (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .scan_en          (scan_en),
    .s2_de            (s2_de),
    .s2_hs            (s2_hs),
    .s2_vs            (s2_vs),
    .s2_data          (s2_data),
    .s2_count         (s2_count),
    .s2_line_start    (s2_line_start),
    .s2_row           (s2_row),
    .s2_pass          (s2_pass),
    .frame_grid_valid (frame_grid_valid),
    .frame_enable     (frame_enable),
    .table_write      (table_write),
    .table_gain       (table_gain),
    .table_color      (table_color),
    .table_entry      (table_entry),
    .table_data       (table_data),
    .readback         (gain_readback),
    .grid_rdata0      (macro_rdata[0]),
    .grid_rdata1      (macro_rdata[1]),
    .grid_rdata2      (macro_rdata[2]),
    .grid_rdata3      (macro_rdata[3]),
    .grid_req0        (grid_req[0]),
    .grid_req1        (grid_req[1]),
    .grid_req2        (grid_req[2]),
    .grid_req3        (grid_req[3]),
    .grid_addr0       (grid_addr[0]),
    .grid_addr1       (grid_addr[1]),
    .grid_addr2       (grid_addr[2]),
    .grid_addr3       (grid_addr[3]),
    .vout_de          (vout_de),
    .vout_hs          (vout_hs),
    .vout_vs          (vout_vs),
    .vout_data        (vout_data)
  );

  // ===========================================================================
  // Macros and clock gates
  // ===========================================================================

  logic acc_a_clk;
  logic acc_b_clk;
  logic grid_0_clk;
  logic grid_1_clk;
  logic grid_2_clk;
  logic grid_3_clk;

  irc_clock_gate u_cg_acc_a (
    .clk         (pix_clk),
    .enable      (acc_a_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (acc_a_clk)
  );

  irc_clock_gate u_cg_acc_b (
    .clk         (pix_clk),
    .enable      (acc_b_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (acc_b_clk)
  );

  irc_clock_gate u_cg_grid_0 (
    .clk         (pix_clk),
    .enable      (grid_gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (grid_0_clk)
  );

  irc_clock_gate u_cg_grid_1 (
    .clk         (pix_clk),
    .enable      (grid_gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (grid_1_clk)
  );

  irc_clock_gate u_cg_grid_2 (
    .clk         (pix_clk),
    .enable      (grid_gate_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (grid_2_clk)
  );

  irc_clock_gate u_cg_grid_3 (
    .clk         (pix_clk),
    .enable      (grid_gate_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (grid_3_clk)
  );

  irc_sram_512x32 u_grid_0 (
    .clk       (pix_clk),
    .mem_clk   (grid_0_clk),
    .rst_n     (pix_reset_n),
    .req_en    (macro_req_en[0]),
    .req_write (macro_req_write[0]),
    .req_mask  (macro_req_mask[0]),
    .req_addr  (macro_req_addr[0]),
    .wdata     (grid_wdata),
    .rdata     (macro_rdata[0]),
    .pin_en    (macro_pin_en[0])
  );

  irc_sram_512x32 u_grid_1 (
    .clk       (pix_clk),
    .mem_clk   (grid_1_clk),
    .rst_n     (pix_reset_n),
    .req_en    (macro_req_en[1]),
    .req_write (macro_req_write[1]),
    .req_mask  (macro_req_mask[1]),
    .req_addr  (macro_req_addr[1]),
    .wdata     (grid_wdata),
    .rdata     (macro_rdata[1]),
    .pin_en    (macro_pin_en[1])
  );

  irc_sram_512x32 u_grid_2 (
    .clk       (pix_clk),
    .mem_clk   (grid_2_clk),
    .rst_n     (pix_reset_n),
    .req_en    (macro_req_en[2]),
    .req_write (macro_req_write[2]),
    .req_mask  (macro_req_mask[2]),
    .req_addr  (macro_req_addr[2]),
    .wdata     (grid_wdata),
    .rdata     (macro_rdata[2]),
    .pin_en    (macro_pin_en[2])
  );

  irc_sram_512x32 u_grid_3 (
    .clk       (pix_clk),
    .mem_clk   (grid_3_clk),
    .rst_n     (pix_reset_n),
    .req_en    (macro_req_en[3]),
    .req_write (macro_req_write[3]),
    .req_mask  (macro_req_mask[3]),
    .req_addr  (macro_req_addr[3]),
    .wdata     (grid_wdata),
    .rdata     (macro_rdata[3]),
    .pin_en    (macro_pin_en[3])
  );

  irc_sram_512x32 u_acc_a_lo (
    .clk       (pix_clk),
    .mem_clk   (acc_a_clk),
    .rst_n     (pix_reset_n),
    .req_en    (macro_req_en[4]),
    .req_write (macro_req_write[4]),
    .req_mask  (macro_req_mask[4]),
    .req_addr  (macro_req_addr[4]),
    .wdata     (low_wdata),
    .rdata     (macro_rdata[4]),
    .pin_en    (macro_pin_en[4])
  );

  irc_sram_512x32 u_acc_a_hi (
    .clk       (pix_clk),
    .mem_clk   (acc_a_clk),
    .rst_n     (pix_reset_n),
    .req_en    (macro_req_en[5]),
    .req_write (macro_req_write[5]),
    .req_mask  (macro_req_mask[5]),
    .req_addr  (macro_req_addr[5]),
    .wdata     (high_wdata),
    .rdata     (macro_rdata[5]),
    .pin_en    (macro_pin_en[5])
  );

  irc_sram_512x32 u_acc_b_lo (
    .clk       (pix_clk),
    .mem_clk   (acc_b_clk),
    .rst_n     (pix_reset_n),
    .req_en    (macro_req_en[6]),
    .req_write (macro_req_write[6]),
    .req_mask  (macro_req_mask[6]),
    .req_addr  (macro_req_addr[6]),
    .wdata     (low_wdata),
    .rdata     (macro_rdata[6]),
    .pin_en    (macro_pin_en[6])
  );

  irc_sram_512x32 u_acc_b_hi (
    .clk       (pix_clk),
    .mem_clk   (acc_b_clk),
    .rst_n     (pix_reset_n),
    .req_en    (macro_req_en[7]),
    .req_write (macro_req_write[7]),
    .req_mask  (macro_req_mask[7]),
    .req_addr  (macro_req_addr[7]),
    .wdata     (high_wdata),
    .rdata     (macro_rdata[7]),
    .pin_en    (macro_pin_en[7])
  );

endmodule
