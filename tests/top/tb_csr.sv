`timescale 1ns / 1ps

// Register port bench of the top, driven by a command script.
module tb_csr;

  import dmsc_pkg::*;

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
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic [19:0] scan_out;

  int errors = 0;
  int checks = 0;
  int line_number = 0;
  int last_latency = 0;
  logic last_ack = 1'b0;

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
    .scan_in('0),
    .scan_out(scan_out)
  );

  function automatic void fail(string text);
    $display("ERROR line %0d: %s", line_number, text);
    errors++;
  endfunction

  // PORT RULES
  always @(posedge reg_clk) begin
    if (!csr_ack && csr_rdata != 32'd0) begin
      fail($sformatf("csr_rdata %h outside csr_ack", csr_rdata));
    end
    if (csr_ack && last_ack) begin
      fail("csr_ack high for two cycles");
    end
    last_ack <= csr_ack;
  end

  always @(posedge clk) begin
    if (!rst_n && s_axis_tready) begin
      fail("s_axis_tready high during the core reset");
    end
  end

  // REGISTER ACCESS
  // Latency counts reg_clk edges from the one that starts the access to the one that sees csr_ack
  task automatic csr_access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = addr;
    csr_wdata = data;
    last_latency = 0;
    do begin
      @(negedge reg_clk);
      last_latency++;
      if (last_latency > 100000) begin
        fail("no csr_ack");
        break;
      end
    end while (!csr_ack);
    read_data = csr_rdata;
    csr_req = 1'b0;
  endtask

  task automatic push_beat(input logic [15:0] data, input logic user, input logic last);
    logic taken;
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    do begin
      @(posedge clk);
      taken = s_axis_tready;
      @(negedge clk);
    end while (!taken);
    s_axis_tvalid = 1'b0;
  endtask

  // SCRIPT
  initial begin
    string script_name;
    string command;
    int script;
    logic [31:0] address;
    logic [31:0] value;
    logic [31:0] extra;
    logic [31:0] read_data;
    logic [308:0] set_value;
    int count;

    if (!$value$plusargs("script=%s", script_name)) begin
      $fatal(1, "usage: +script=FILE");
    end
    script = $fopen(script_name, "r");

    while ($fscanf(script, "%s", command) == 1) begin
      line_number++;
      case (command)
        "release": begin
          count = $fscanf(script, "%d", value);
          repeat (value) @(negedge reg_clk);
          rst_n = 1'b1;
          reg_rst_n = 1'b1;
        end
        "write": begin
          count = $fscanf(script, "%h %h", address, value);
          csr_access(1'b1, address[7:0], value, read_data);
          checks++;
        end
        "read": begin
          count = $fscanf(script, "%h %h", address, value);
          csr_access(1'b0, address[7:0], 32'd0, read_data);
          checks++;
          if (read_data !== value) begin
            fail($sformatf("read %h returned %h, expected %h", address, read_data, value));
          end
        end
        "latency_max": begin
          count = $fscanf(script, "%d", value);
          checks++;
          if (last_latency > int'(value)) begin
            fail($sformatf("acknowledged after %0d cycles, expected at most %0d", last_latency, value));
          end
        end
        "latency_min": begin
          count = $fscanf(script, "%d", value);
          checks++;
          if (last_latency < int'(value)) begin
            fail($sformatf("acknowledged after %0d cycles, expected at least %0d", last_latency, value));
          end
          $display("line %0d: held access acknowledged after %0d cycles", line_number, last_latency);
        end
        "wait_reg": begin
          count = $fscanf(script, "%d", value);
          repeat (value) @(negedge reg_clk);
        end
        "wait_clk": begin
          count = $fscanf(script, "%d", value);
          repeat (value) @(negedge clk);
        end
        "wait_idle": begin
          do begin
            csr_access(1'b0, 8'h10, 32'd0, read_data);
          end while (read_data[0]);
        end
        "wait_frames_done": begin
          count = 0;
          while (count < 200) begin
            @(negedge clk);
            count = dut.u_seq.idle ? count + 1 : 0;
          end
        end
        "pending": begin
          count = $fscanf(script, "%h", set_value);
          checks++;
          if (dut.u_cfg_cdc.pending !== set_value) begin
            fail($sformatf("pending set %h, expected %h", dut.u_cfg_cdc.pending, set_value));
          end
        end
        "active": begin
          count = $fscanf(script, "%h", set_value);
          checks++;
          if (dut.u_cfg_cdc.active !== set_value) begin
            fail($sformatf("active set %h, expected %h", dut.u_cfg_cdc.active, set_value));
          end
        end
        "idle": begin
          count = $fscanf(script, "%d", value);
          checks++;
          if (dut.u_seq.idle !== value[0]) begin
            fail($sformatf("sequencer idle %b, expected %b", dut.u_seq.idle, value[0]));
          end
        end
        "core_reset": begin
          count = $fscanf(script, "%d", value);
          @(negedge clk);
          rst_n = 1'b0;
          repeat (value) @(negedge clk);
          rst_n = 1'b1;
        end
        "core_reset_on": begin
          @(negedge clk);
          rst_n = 1'b0;
        end
        "core_reset_off": begin
          @(negedge clk);
          rst_n = 1'b1;
        end
        "reg_reset": begin
          count = $fscanf(script, "%d", value);
          @(negedge reg_clk);
          reg_rst_n = 1'b0;
          repeat (value) @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end
        "beat": begin
          count = $fscanf(script, "%h %d %d", value, address, extra);
          push_beat(value[15:0], address[0], extra[0]);
        end
        "tready": begin
          count = $fscanf(script, "%d", value);
          repeat (4) @(negedge clk);
          checks++;
          if (s_axis_tready !== value[0]) begin
            fail($sformatf("s_axis_tready %b, expected %b", s_axis_tready, value[0]));
          end
        end
        default: begin
          $fatal(1, "unknown command %s", command);
        end
      endcase
    end

    $display("checks %0d errors %0d", checks, errors);
    $finish;
  end

endmodule
