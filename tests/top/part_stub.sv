// Stand-in for the partition that returns its broadcast words after the partition latency.
module dmsc_part
  import dmsc_part_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic advance,
  input  logic [15:0] bc_raw,
  input  logic [15:0] bc_guide,
  input  logic [15:0] bc_out_guide,
  input  logic [11:0] bc_col,
  input  logic [11:0] bc_row,
  input  logic [8:0] bc_last_tile_col,
  input  logic [8:0] bc_last_tile_row,
  input  logic [1:0] band_col,
  input  logic [31:0] cfg_lambda,
  output logic [63:0] px_data,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  logic gated_clk;
  logic [63:0] delay [LATENCY+1];
  int log_file;
  longint advances;

  dmsc_clock_gate u_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Input register, then LATENCY stages to px_data
  always_ff @(posedge gated_clk) begin
    delay[0] <= {14'd0, band_col, 4'd0, bc_row, 4'd0, bc_col, bc_out_guide};
    for (int k = 1; k <= LATENCY; k++) begin
      delay[k] <= delay[k-1];
    end
  end

  assign px_data = delay[LATENCY];
  assign scan_out = '0;

  // BROADCAST LOG
  initial begin
    string name;
    log_file = 0;
    advances = 0;
    if ($value$plusargs("bcast_log=%s", name)) begin
      #1;
      if (band_col == 2'd0) begin
        log_file = $fopen(name, "w");
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    advances <= advances + 1;
    if (log_file != 0 && rst_n) begin
      $fwrite(log_file, "%0d %0h %0h %0h %0d %0d %0d %0d %0h\n", advances, bc_raw, bc_guide, bc_out_guide,
              bc_col, bc_row, bc_last_tile_col, bc_last_tile_row, cfg_lambda);
    end
  end

endmodule
