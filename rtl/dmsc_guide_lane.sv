// Read word of one guide-ring macro and the lane it offers to the output select.
module dmsc_guide_lane (
  input  logic read_clk,
  input  logic [63:0] rdata,
  input  logic [1:0] lane,
  output logic [15:0] sample
);

  logic [63:0] word;

  always_ff @(posedge read_clk) begin
    word <= rdata;
  end

  assign sample = word[16*lane +: 16];

endmodule
