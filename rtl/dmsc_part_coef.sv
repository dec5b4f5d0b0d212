// Residual d at the window centre and the coefficient write of a and d.
module dmsc_part_coef
  import dmsc_part_pkg::*;
(
  input  logic                     clk,
  input  logic [3:0]               slot_clk,  // clk gated to one slot of each group
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [1:0]               phase,
  input  logic                     line_start,
  input  logic                     task_valid,
  input  logic [TILE_WIDTH-1:0]    task_column,
  input  logic                     task_last,
  input  logic [1:0]               task_band,
  input  logic [TILE_WIDTH-1:0]    task_row,
  input  logic [SAMPLE_WIDTH-1:0]  task_sample,
  input  logic [SAMPLE_WIDTH-1:0]  task_guide,
  input  logic                     quotient_valid,
  input  logic [COEF_WIDTH-1:0]    quotient,
  input  logic [31:0]              product_sum,
  input  logic [31:0]              product_carry,
  output logic [COEF_WIDTH-1:0]    multiply_coef,
  output logic [SAMPLE_WIDTH-1:0]  multiply_guide,
  output logic                     wc_write,
  output logic [1:0]               wc_write_band,
  output logic [TILE_WIDTH-1:0]    wc_write_column,
  output logic [TILE_WIDTH-1:0]    wc_write_row,
  output logic [31:0]              wc_write_data
);

  localparam int OLDEST = TASK_DEPTH - 1;

  logic [TASK_DEPTH-1:0] entry_valid;
  logic [TASK_DEPTH-1:0] entry_last;
  logic [TASK_DEPTH-1:0][TILE_WIDTH-1:0] entry_column;
  logic [TASK_DEPTH-1:0][1:0] entry_band;
  logic [TASK_DEPTH-1:0][TILE_WIDTH-1:0] entry_row;
  logic [TASK_DEPTH-1:0][SAMPLE_WIDTH-1:0] entry_sample;
  logic [OLDEST-1:0][SAMPLE_WIDTH-1:0] entry_guide;  // leaves for a * G a slot before the oldest entry fills

  logic [COEF_WIDTH-1:0] coef_q;
  logic signed [31:0] difference;
  logic signed [RESIDUAL_WIDTH-1:0] residual;
  logic [31:0] write_data_q;
  logic line_pending;

  // ASSERTION ENABLE
  // Scan leaves every schedule below in an arbitrary state, so the checks are off while test_mode or
  // scan_en is high and stay off until the next reset.
  logic scanned;
  logic checks_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanned <= 1'b0;
    end else if (test_mode || scan_en) begin
      scanned <= 1'b1;
    end
  end

  assign checks_on = !test_mode && !scan_en && !scanned;

  // TASKS IN FLIGHT
  // Tasks move one entry per group, so a task is in the entry before the oldest when its quotient arrives.
  always_ff @(posedge slot_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= {entry_valid[TASK_DEPTH-2:0], task_valid};
    end
  end

  always_ff @(posedge slot_clk[2]) begin
    entry_last <= {entry_last[TASK_DEPTH-2:0], task_last};
    entry_column <= {entry_column[TASK_DEPTH-2:0], task_column};
    entry_band <= {entry_band[TASK_DEPTH-2:0], task_band};
    entry_row <= {entry_row[TASK_DEPTH-2:0], task_row};
    entry_sample <= {entry_sample[TASK_DEPTH-2:0], task_sample};
    entry_guide <= {entry_guide[OLDEST-2:0], task_guide};
  end

  // QUOTIENT
  // A quotient arrives in slot 2, DIV_LATENCY advances after its task, and coef_q takes whatever the dividers
  // return in that slot, which only a valid entry uses.
  always_ff @(posedge slot_clk[2]) begin
    coef_q <= quotient;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (quotient_valid == (phase == 2'd2 && entry_valid[OLDEST-1]))
        else $error("quotient valid %0b does not match its task in slot %0d", quotient_valid, phase);
    end
  end

  // RESIDUAL
  // The statistics multiplier forms a * G in slot 3 from operands it loads at the end of slot 2.
  assign multiply_coef = quotient;
  assign multiply_guide = entry_guide[OLDEST-1];

  // d = I - ((a * G + 1024) >> 11) is formed as (2048 I + 1023 - a * G) >> 11, which needs a single adder
  // over the carry-save product.
  assign difference = $signed({5'b0, entry_sample[OLDEST], 11'd1023}) - $signed(product_sum) - $signed(product_carry);
  assign residual = difference[29:11];

  always_ff @(posedge slot_clk[0]) begin
    write_data_q <= {residual, coef_q};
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
      if (line_start && checks_on) begin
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
