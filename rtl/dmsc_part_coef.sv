// Residual d at the window centre and the coefficient write of a and d.
module dmsc_part_coef
  import dmsc_part_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              phase,
  input  logic                    line_start,
  input  logic                    task_valid,
  input  logic [TILE_WIDTH-1:0]   task_column,
  input  logic                    task_last,
  input  logic [1:0]              task_band,
  input  logic [TILE_WIDTH-1:0]   task_row,
  input  logic [SAMPLE_WIDTH-1:0] task_sample,
  input  logic [SAMPLE_WIDTH-1:0] task_guide,
  input  logic                    quotient_valid,
  input  logic [COEF_WIDTH-1:0]   quotient,
  input  logic [23:0]             product_high,
  input  logic [23:0]             product_low,
  output logic [COEF_WIDTH-1:0]   multiply_coef,
  output logic [SAMPLE_WIDTH-1:0] multiply_guide,
  output logic                    wc_write,
  output logic [1:0]              wc_write_band,
  output logic [TILE_WIDTH-1:0]   wc_write_column,
  output logic [TILE_WIDTH-1:0]   wc_write_row,
  output logic [31:0]             wc_write_data
);

  localparam int OLDEST = TASK_DEPTH - 1;

  logic [TASK_DEPTH-1:0] entry_valid;
  logic [TASK_DEPTH-1:0] entry_last;
  logic [TASK_DEPTH-1:0][TILE_WIDTH-1:0] entry_column;
  logic [TASK_DEPTH-1:0][1:0] entry_band;
  logic [TASK_DEPTH-1:0][TILE_WIDTH-1:0] entry_row;
  logic [TASK_DEPTH-1:0][SAMPLE_WIDTH-1:0] entry_sample;
  logic [TASK_DEPTH-1:0][SAMPLE_WIDTH-1:0] entry_guide;

  logic [COEF_WIDTH-1:0] coef_q;
  logic [31:0] product;
  logic [31:0] rounded;
  logic signed [RESIDUAL_WIDTH-1:0] residual;
  logic [31:0] write_data_q;
  logic line_pending;

  // TASKS IN FLIGHT
  // Tasks move one entry per group, so the oldest entry meets its quotient DIV_LATENCY advances after the task.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (phase == 2'd2) begin
      entry_valid <= {entry_valid[TASK_DEPTH-2:0], task_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      entry_last <= {entry_last[TASK_DEPTH-2:0], task_last};
      entry_column <= {entry_column[TASK_DEPTH-2:0], task_column};
      entry_band <= {entry_band[TASK_DEPTH-2:0], task_band};
      entry_row <= {entry_row[TASK_DEPTH-2:0], task_row};
      entry_sample <= {entry_sample[TASK_DEPTH-2:0], task_sample};
      entry_guide <= {entry_guide[TASK_DEPTH-2:0], task_guide};
    end
  end

  // QUOTIENT
  always_ff @(posedge clk) begin
    if (quotient_valid) begin
      coef_q <= quotient;
    end
  end

  // RESIDUAL
  // The product a * G comes from the statistics multiplier, which is free in slot 3.
  assign multiply_coef = coef_q;
  assign multiply_guide = entry_guide[OLDEST];
  assign product = {product_high, 8'b0} + {8'b0, product_low};
  assign rounded = product + 32'd1024;
  assign residual = $signed({3'b0, entry_sample[OLDEST]}) - $signed({1'b0, rounded[28:11]});

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      write_data_q <= {residual, coef_q};
    end
  end

  // COEFFICIENT WRITE
  assign wc_write = phase == 2'd1 && entry_valid[OLDEST];
  assign wc_write_band = entry_band[OLDEST];
  assign wc_write_column = entry_column[OLDEST];
  assign wc_write_row = entry_row[OLDEST];
  assign wc_write_data = write_data_q;

  // LINE END CHECK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_pending <= 1'b0;
    end else begin
      if (line_start) begin
        assert (!line_pending) else $error("last coefficient write of the line has not landed at the line start");
      end
      if (task_valid && task_last) begin
        line_pending <= 1'b1;
      end else if (wc_write && entry_last[OLDEST]) begin
        line_pending <= 1'b0;
      end
    end
  end

endmodule
