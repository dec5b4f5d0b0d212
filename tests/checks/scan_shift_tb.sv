`timescale 1ns/1ps

module scan_shift_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int EXTRA = 256;
  localparam int MAX_CYCLES = 4096;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int length [CHAINS];
  int source [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES];

  // DEVICE
`ifdef LEVEL_TOP
  dmsc_top dut (
    .clk(clk),
    .reg_clk(clk),
    .rst_n(1'b1),
    .reg_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(16'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .m_axis_tuser(),
    .m_axis_tlast(),
    .csr_req(1'b0),
    .csr_we(1'b0),
    .csr_addr(8'd0),
    .csr_wdata(32'd0),
    .csr_rdata(),
    .csr_ack()
  );
`else
  dmsc_part dut (
    .clk(clk),
    .rst_n(1'b1),
    .advance(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bc_raw(16'd0),
    .bc_guide(16'd0),
    .bc_out_guide(16'd0),
    .bc_col(12'd0),
    .bc_row(12'd0),
    .bc_last_tile_col(9'd0),
    .bc_last_tile_row(9'd0),
    .band_col(2'd0),
    .cfg_lambda(32'd0),
    .px_data()
  );
`endif

  always #20 clk = ~clk;

  // SHIFT AND COMPARE
  initial begin
    int cycles;
    int seed;
    int value;
    int compared [CHAINS];
    int errors;
    logic expected;

    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value)) begin
        $display("SCAN FAIL no length for chain %0d", k);
        $finish;
      end
      length[k] = value;
      if (!$value$plusargs($sformatf("source%0d=%%d", k), value)) begin
        $display("SCAN FAIL no source for chain %0d", k);
        $finish;
      end
      source[k] = value;
      if (length[k] + EXTRA > cycles) begin
        cycles = length[k] + EXTRA;
      end
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL chain longer than %0d", MAX_CYCLES - EXTRA);
      $finish;
    end

    seed = 7;
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        pattern[k][t] = $random(seed);
      end
    end

    errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      compared[k] = 0;
    end
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      if (t > 0) begin
        for (int k = 0; k < CHAINS; k++) begin
          if (t - length[k] >= 0) begin
            expected = pattern[source[k]][t - length[k]];
            compared[k]++;
            if (scan_out[k] !== expected) begin
              if (errors < 10) begin
                $display("SCAN MISMATCH chain %0d cycle %0d got %b expected %b", k, t, scan_out[k], expected);
              end
              errors++;
            end
          end
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][t];
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN CHAIN scan_in[%0d] scan_out[%0d] length %0d bits compared %0d",
               source[k], k, length[k], compared[k]);
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
