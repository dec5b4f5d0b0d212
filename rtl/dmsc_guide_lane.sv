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

  // Lane l of bit b is word bit 4b + l (dmsc_linebuf)
  for (genvar b = 0; b < 16; b++) begin : g_bit
    assign sample[b] = word[4*b + lane];
  end

endmodule
