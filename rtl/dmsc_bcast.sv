// Broadcast launch registers that drive all four partitions.
module dmsc_bcast
  import dmsc_pkg::*;
(
  input  logic pipe_clk,
  input  logic rst_n,
  input  logic [15:0] raw,
  input  logic [15:0] guide,
  input  logic [15:0] out_guide,
  input  position_t position,
  output logic [15:0] bc_raw,
  output logic [15:0] bc_guide,
  output logic [15:0] bc_out_guide,
  output logic [11:0] bc_col,
  output logic [11:0] bc_row,
  output logic [8:0] bc_last_tile_col,
  output logic [8:0] bc_last_tile_row,
  output out_flags_t out_flags
);

  // SAMPLES
  always_ff @(posedge pipe_clk) begin
    bc_raw <= raw;
    bc_guide <= guide;
    bc_out_guide <= out_guide;
  end

  // POSITION AND OUTPUT FLAGS
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_col <= '0;
      bc_row <= '0;
      bc_last_tile_col <= '0;
      bc_last_tile_row <= '0;
      out_flags <= '0;
    end else begin
      bc_col <= position.col;
      bc_row <= position.row;
      bc_last_tile_col <= position.last_tile_col;
      bc_last_tile_row <= position.last_tile_row;
      out_flags.valid <= position.out_row && position.live_col;
      out_flags.first <= position.out_first_row && position.first_col;
      out_flags.last <= position.out_row && position.last_col;
    end
  end

endmodule
