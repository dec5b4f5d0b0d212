`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 11.428;
  localparam real REG_CLK_PERIOD = 40.0;
  localparam int IDLE_CLOCKS = 400;
  localparam int AFTER_CLOCKS = 100;
  localparam logic [31:0] ID = 32'h444D5343;
  localparam logic [31:0] LAMBDA = 32'h0001_2345;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tuser;
  wire m_axis_tlast;
  wire [19:0] scan_out;

  int core_checks = 0;
  int reg_checks = 0;
  int failures = 0;
  logic checking = 1'b0;

  // DEVICE
  dmsc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_axis_tdata(16'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #7.31;
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // CONTROL OUTPUTS
  always @(negedge clk) begin
    if (checking) begin
      core_checks++;
      // Each output is tested alone. Icarus 13 read a concatenation of the netlist's output nets as
      // unknown for three clocks after every one of them had settled.
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid) || $isunknown(m_axis_tuser) ||
          $isunknown(m_axis_tlast)) begin
        failures++;
        if (failures <= 10) begin
          $display("XPROP UNKNOWN at %t: s_axis_tready %b m_axis_tvalid %b m_axis_tuser %b m_axis_tlast %b",
                   $time, s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast);
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      reg_checks++;
      if ($isunknown(csr_ack)) begin
        failures++;
        if (failures <= 10) begin
          $display("XPROP UNKNOWN at %t: csr_ack %b", $time, csr_ack);
        end
      end
    end
  end

  // REGISTER ACCESS
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < 20);
    read_data = csr_rdata;
    if (csr_ack !== 1'b1) begin
      failures++;
      $display("XPROP FAIL no csr_ack for address 0x%02h", address);
    end
    @(negedge reg_clk);
    csr_req = 1'b0;
    csr_we = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] read_data;

    $timeformat(-9, 1, " ns", 0);
    repeat (20) @(negedge clk);
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
    checking = 1'b1;
    repeat (IDLE_CLOCKS) @(negedge clk);

    access(1'b0, 8'h00, 32'd0, read_data);
    if (read_data !== ID) begin
      failures++;
      $display("XPROP FAIL ID reads %h", read_data);
    end
    access(1'b1, 8'h0C, LAMBDA, read_data);
    access(1'b0, 8'h0C, 32'd0, read_data);
    if (read_data !== LAMBDA) begin
      failures++;
      $display("XPROP FAIL LAMBDA reads %h", read_data);
    end
    repeat (AFTER_CLOCKS) @(negedge clk);

    $display("XPROP CHECKED %0d core clocks and %0d register clocks", core_checks, reg_checks);
    if (failures == 0 && core_checks > IDLE_CLOCKS && reg_checks > 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
