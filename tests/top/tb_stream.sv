`timescale 1ns / 1ps

// Pixel stream bench of the top with stand-in partitions.
module tb_stream;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [15:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [255:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic [19:0] scan_out;

  longint cycle = 0;
  int ready_percent = 100;
  int seed = 1;
  longint max_cycles = 64'd50_000_000;
  int out_file;
  int errors = 0;
  logic input_done = 1'b0;

  longint stall_cycles = 0;
  longint skid_full_cycles = 0;
  longint fifo_full_cycles = 0;
  longint quiet_cycles = 0;
  logic held_valid = 1'b0;
  logic [257:0] held_beat;

  always #5.714 clk = !clk;
  always #20 reg_clk = !reg_clk;

  dmsc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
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
    .scan_in('0),
    .scan_out(scan_out)
  );

  // REGISTER PORT
  task automatic csr_access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = addr;
    csr_wdata = data;
    do begin
      @(negedge reg_clk);
    end while (!csr_ack);
    read_data = csr_rdata;
    csr_req = 1'b0;
  endtask

  // OUTPUT SIDE
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (m_axis_tvalid && m_axis_tready) begin
      $fwrite(out_file, "beat %0d %0d %0d %064h\n", cycle, m_axis_tuser, m_axis_tlast, m_axis_tdata);
    end
    if (held_valid && (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tdata} != held_beat)) begin
      $display("ERROR: output changed before it was taken at cycle %0d", cycle);
      errors++;
    end
    held_valid <= m_axis_tvalid && !m_axis_tready;
    if (!m_axis_tvalid) begin
      quiet_cycles <= quiet_cycles + 1;
      if (m_axis_tuser || m_axis_tlast) begin
        $display("ERROR: m_axis_tuser %b m_axis_tlast %b with m_axis_tvalid low at cycle %0d", m_axis_tuser,
                 m_axis_tlast, cycle);
        errors++;
      end
    end

    // Coverage of the flow control
    if (!dut.u_seq.idle && !dut.advance) begin
      stall_cycles <= stall_cycles + 1;
    end
    if (dut.u_merge.count == 2'd3) begin
      skid_full_cycles <= skid_full_cycles + 1;
    end
    if (dut.u_seq.count == 3'd4) begin
      fifo_full_cycles <= fifo_full_cycles + 1;
    end
    held_beat <= {m_axis_tuser, m_axis_tlast, m_axis_tdata};
  end

  // Deterministic ready pattern from a xorshift generator
  logic [31:0] ready_state = 32'd1;

  always @(negedge clk) begin
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 17);
    ready_state = ready_state ^ (ready_state << 5);
    m_axis_tready = ready_state % 100 < 32'(ready_percent);
  end

  // INPUT SIDE
  initial begin
    string config_name;
    string beats_name;
    string out_name;
    int config_file;
    int beats_file;
    int address;
    int value;
    int gap;
    int data;
    int user;
    int last;
    logic taken;
    logic [31:0] read_data;
    longint quiet;

    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if (!$value$plusargs("config=%s", config_name) || !$value$plusargs("beats=%s", beats_name)
        || !$value$plusargs("out=%s", out_name)) begin
      $fatal(1, "usage: +config=FILE +beats=FILE +out=FILE");
    end
    ready_state = 32'(seed) | 32'd1;
    out_file = $fopen(out_name, "w");

    // Resets
    repeat (3) @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (3) @(negedge reg_clk);

    // Configuration
    config_file = $fopen(config_name, "r");
    while ($fscanf(config_file, "%h %h", address, value) == 2) begin
      csr_access(1'b1, 8'(address), 32'(value), read_data);
    end
    $fclose(config_file);
    csr_access(1'b1, 8'h10, 32'd1, read_data);
    do begin
      csr_access(1'b0, 8'h10, 32'd0, read_data);
    end while (read_data[0]);
    repeat (4) @(negedge clk);

    // Samples
    beats_file = $fopen(beats_name, "r");
    @(negedge clk);
    while ($fscanf(beats_file, "%d %h %d %d", gap, data, user, last) == 4) begin
      s_axis_tvalid = 1'b0;
      repeat (gap) @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = 16'(data);
      s_axis_tuser = user[0];
      s_axis_tlast = last[0];
      do begin
        @(posedge clk);
        taken = s_axis_tready;
        @(negedge clk);
      end while (!taken);
    end
    s_axis_tvalid = 1'b0;
    $fclose(beats_file);
    input_done = 1'b1;

    // Drain
    quiet = 0;
    while (quiet < 2000 && cycle < max_cycles) begin
      @(negedge clk);
      quiet = dut.u_seq.idle && !m_axis_tvalid ? quiet + 1 : 0;
    end
    if (cycle >= max_cycles) begin
      $display("ERROR: engine did not drain within %0d cycles", max_cycles);
      errors++;
    end

    csr_access(1'b0, 8'h14, 32'd0, read_data);
    $fwrite(out_file, "status %0d\n", read_data);
    $fwrite(out_file, "cover %0d %0d %0d\n", stall_cycles, skid_full_cycles, fifo_full_cycles);
    $fwrite(out_file, "quiet %0d\n", quiet_cycles);
    $fwrite(out_file, "errors %0d\n", errors);
    $fclose(out_file);
    $finish;
  end

endmodule
