// Band gain with rounding and saturation.
module dmsc_gain
  import dmsc_pkg::*;
(
  input  logic pipe_clk,
  input  logic rst_n,
  input  logic [15:0][15:0] gains,
  input  logic [15:0] sample,
  input  position_t position_in,
  output logic [15:0] gained,
  output position_t position_out
);

  logic [15:0] raw;
  logic [15:0] gain;
  logic [23:0] product_low;
  logic [23:0] product_high;
  logic [31:0] rounded;
  position_t position_select;
  position_t position_product;

  // BAND SELECT
  always_ff @(posedge pipe_clk) begin
    raw <= sample;
    gain <= gains[{position_in.row[1:0], position_in.col[1:0]}];
  end

  // PARTIAL PRODUCTS
  always_ff @(posedge pipe_clk) begin
    product_low <= raw * gain[7:0];
    product_high <= raw * gain[15:8];
  end

  // ROUNDING AND SATURATION
  assign rounded = {product_high, 8'd0} + 32'(product_low) + 32'd2048;

  always_ff @(posedge pipe_clk) begin
    gained <= rounded[31:28] != 4'd0 ? 16'hFFFF : rounded[27:12];
  end

  // POSITION
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_select <= '0;
      position_product <= '0;
      position_out <= '0;
    end else begin
      position_select <= position_in;
      position_product <= position_select;
      position_out <= position_product;
    end
  end

endmodule
