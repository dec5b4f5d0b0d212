// Hardened partition serving the four bands of one column phase.
module dmsc_part
  import dmsc_part_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [15:0] bc_raw,
  input  logic [15:0] bc_guide,
  input  logic [15:0] bc_out_guide,
  input  logic [11:0] bc_col,
  input  logic [11:0] bc_row,
  input  logic [8:0]  bc_last_tile_col,
  input  logic [8:0]  bc_last_tile_row,
  input  logic [1:0]  band_col,
  input  logic [31:0] cfg_lambda,
  output logic [63:0] px_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic gated_clk;
  logic [3:0] slot_clk;

  logic [SAMPLE_WIDTH-1:0] raw_q;
  logic [SAMPLE_WIDTH-1:0] guide_q;
  logic [SAMPLE_WIDTH-1:0] out_guide_q;
  logic [POSITION_WIDTH-1:0] col_q;
  logic [POSITION_WIDTH-1:0] row_q;
  logic [TILE_WIDTH-1:0] last_col_q;
  logic [TILE_WIDTH-1:0] last_row_q;
  logic [1:0] band_q;
  logic [LAMBDA_WIDTH-1:0] lambda_q;

  logic [1:0] phase;
  logic signed [12:0] offset;
  logic signed [10:0] tile;
  logic signed [12:0] row;
  logic line_start;
  logic frame_start;

  logic ws_read;
  logic [1:0] ws_read_band;
  logic [TILE_WIDTH-1:0] ws_read_column;
  logic ws_write;
  logic [1:0] ws_write_band;
  logic [TILE_WIDTH-1:0] ws_write_column;
  logic ws_write_parity;
  logic [31:0] ws_write_data;
  logic wc_write;
  logic [1:0] wc_write_band;
  logic [TILE_WIDTH-1:0] wc_write_column;
  logic [TILE_WIDTH-1:0] wc_write_row;
  logic [31:0] wc_write_data;
  logic wc_read;
  logic [TILE_WIDTH-1:0] wc_read_column;
  logic [3:0][TILE_WIDTH-1:0] read_row;
  logic [3:0][1:0] read_fraction;
  logic [BANK_DATA_WIDTH-1:0] bank_a_data;
  logic [BANK_DATA_WIDTH-1:0] bank_b_data;

  logic [COEF_WIDTH-1:0] multiply_coef;
  logic [SAMPLE_WIDTH-1:0] multiply_guide;
  logic [31:0] product_sum;
  logic [31:0] product_carry;

  logic task_valid;
  logic [TILE_WIDTH-1:0] task_column;
  logic task_last;
  logic [1:0] task_band;
  logic [TILE_WIDTH-1:0] task_row;
  logic [SAMPLE_WIDTH-1:0] task_sample;
  logic [SAMPLE_WIDTH-1:0] task_guide;
  logic signed [MOMENT_WIDTH-1:0] numerator;
  logic [MOMENT_WIDTH-1:0] denominator;
  logic quotient_valid;
  logic [COEF_WIDTH-1:0] quotient;

  // ROOT CLOCK GATE
  // The root and slot gates also open while the partition is in reset, so that its registers take their reset
  // on a clock edge too. A reset net that never falls resets nothing behind a stopped gate in simulation.
  dmsc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // INPUT REGISTERS
  // The position resets to row 0, which decodes to no bank access until the first word arrives.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      col_q <= '0;
      row_q <= '0;
    end else begin
      col_q <= bc_col;
      row_q <= bc_row;
    end
  end

  always_ff @(posedge gated_clk) begin
    raw_q <= bc_raw;
    guide_q <= bc_guide;
    out_guide_q <= bc_out_guide;
    last_col_q <= bc_last_tile_col;
    last_row_q <= bc_last_tile_row;
    band_q <= band_col;
    lambda_q <= cfg_lambda;
  end

  // POSITION DECODE
  assign phase = col_q[1:0] - band_q;
  assign offset = $signed({1'b0, col_q}) - $signed({11'b0, band_q});
  assign tile = offset[12:2];
  assign row = $signed({1'b0, row_q}) - 13'sd2;
  assign line_start = col_q == '0;
  assign frame_start = line_start && row_q == '0;

  // SLOT CLOCK GATES
  // Registers loaded once a group take the clock of their slot and need no hold path.
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    dmsc_clock_gate u_slot_gate (
      .clk         (gated_clk),
      .enable      (phase == 2'(slot) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );
  end

  // UNITS
  dmsc_part_stats u_stats (
    .clk             (gated_clk),
    .slot_clk        (slot_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .phase           (phase),
    .tile            (tile),
    .row             (row),
    .sample          (raw_q),
    .guide           (guide_q),
    .last_col        (last_col_q),
    .last_row        (last_row_q),
    .lambda          (lambda_q),
    .bank_a_data     (bank_a_data),
    .bank_b_data     (bank_b_data),
    .multiply_coef   (multiply_coef),
    .multiply_guide  (multiply_guide),
    .ws_read         (ws_read),
    .ws_read_band    (ws_read_band),
    .ws_read_column  (ws_read_column),
    .ws_write        (ws_write),
    .ws_write_band   (ws_write_band),
    .ws_write_column (ws_write_column),
    .ws_write_parity (ws_write_parity),
    .ws_write_data   (ws_write_data),
    .product_sum     (product_sum),
    .product_carry   (product_carry),
    .task_valid      (task_valid),
    .task_column     (task_column),
    .task_last       (task_last),
    .task_band       (task_band),
    .task_row        (task_row),
    .task_sample     (task_sample),
    .task_guide      (task_guide),
    .numerator       (numerator),
    .denominator     (denominator)
  );

  dmsc_part_div u_div (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .task_valid     (task_valid),
    .task_column    (task_column),
    .numerator      (numerator),
    .denominator    (denominator),
    .quotient_valid (quotient_valid),
    .quotient       (quotient)
  );

  dmsc_part_coef u_coef (
    .clk             (gated_clk),
    .slot_clk        (slot_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .phase           (phase),
    .line_start      (line_start),
    .task_valid      (task_valid),
    .task_column     (task_column),
    .task_last       (task_last),
    .task_band       (task_band),
    .task_row        (task_row),
    .task_sample     (task_sample),
    .task_guide      (task_guide),
    .quotient_valid  (quotient_valid),
    .quotient        (quotient),
    .product_sum     (product_sum),
    .product_carry   (product_carry),
    .multiply_coef   (multiply_coef),
    .multiply_guide  (multiply_guide),
    .wc_write        (wc_write),
    .wc_write_band   (wc_write_band),
    .wc_write_column (wc_write_column),
    .wc_write_row    (wc_write_row),
    .wc_write_data   (wc_write_data)
  );

  dmsc_part_bank u_bank (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .phase           (phase),
    .frame_start     (frame_start),
    .ws_read         (ws_read),
    .ws_read_band    (ws_read_band),
    .ws_read_column  (ws_read_column),
    .ws_write        (ws_write),
    .ws_write_band   (ws_write_band),
    .ws_write_column (ws_write_column),
    .ws_write_parity (ws_write_parity),
    .ws_write_data   (ws_write_data),
    .wc_write        (wc_write),
    .wc_write_band   (wc_write_band),
    .wc_write_column (wc_write_column),
    .wc_write_row    (wc_write_row),
    .wc_write_data   (wc_write_data),
    .wc_read         (wc_read),
    .wc_read_column  (wc_read_column),
    .read_row        (read_row),
    .read_fraction   (read_fraction),
    .bank_a_data     (bank_a_data),
    .bank_b_data     (bank_b_data)
  );

  dmsc_part_interp u_interp (
    .clk            (gated_clk),
    .slot_clk       (slot_clk),
    .phase          (phase),
    .tile           (tile),
    .row            (row),
    .out_guide      (out_guide_q),
    .last_col       (last_col_q),
    .last_row       (last_row_q),
    .bank_a_data    (bank_a_data),
    .bank_b_data    (bank_b_data),
    .wc_read        (wc_read),
    .wc_read_column (wc_read_column),
    .read_row       (read_row),
    .read_fraction  (read_fraction),
    .px_data        (px_data)
  );

  // SCAN
  assign scan_out = '0;

endmodule
