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

  longint reg_edges = 0;
  longint seen_edge = 0;
  longint release_edge = 0;
  int release_reference = 0;

  logic [2:0] status_core;
  logic [2:0] status_last = '0;
  int status_age [3] = '{1000, 1000, 1000};
  longint status_edge = 0;

  logic watching = 1'b0;
  logic watch_running = 1'b0;
  int watch_bound = 0;
  int watch_reads = 0;
  int watch_late = 0;
  int watch_at_bound = 0;
  int watch_changes = 0;
  longint quiet_clocks = 0;
  logic frame_ended = 1'b0;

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
    if (errors >= 100) begin
      $display("checks %0d errors %0d, stopped", checks, errors);
      $finish;
    end
  endfunction

  // PORT RULES
  always @(posedge reg_clk) begin
    reg_edges <= reg_edges + 1;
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
    if (!m_axis_tvalid) begin
      quiet_clocks <= quiet_clocks + 1;
      if (m_axis_tuser || m_axis_tlast) begin
        fail($sformatf("m_axis_tuser %b m_axis_tlast %b while m_axis_tvalid is low", m_axis_tuser, m_axis_tlast));
      end
    end
  end

  // Latches the first clock the sequencer is idle, which ends the padding of the frame in progress
  always @(posedge clk) begin
    if (dut.u_seq.idle) begin
      frame_ended <= 1'b1;
    end
  end

  // CORE STATUS FLAGS
  // Ages count reg_clk edges since each flag last changed on the core side
  assign status_core = dut.u_cfg_cdc.status;

  always @(status_core) begin
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      if (status_core[bit_index] != status_last[bit_index]) begin
        status_age[bit_index] = 0;
        watch_changes += watching ? 1 : 0;
      end
    end
    status_last = status_core;
    status_edge = reg_edges;
  end

  always @(posedge reg_clk) begin
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      if (status_age[bit_index] < 1000) begin
        status_age[bit_index]++;
      end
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
    seen_edge = reg_edges + 1;
    csr_req = 1'b0;
  endtask

  // Drops the request before csr_ack, after the given number of cycles
  task automatic csr_withdraw(input logic write, input logic [7:0] addr, input logic [31:0] data, input int cycles);
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = addr;
    csr_wdata = data;
    repeat (cycles) begin
      @(negedge reg_clk);
      if (csr_ack) begin
        fail("acknowledged before it was withdrawn");
      end
    end
    csr_req = 1'b0;
  endtask

  // Register reset with an access that starts in the given cycle after the domain leaves reset. Cycle 1 is
  // a request held across the release, whose acknowledge edge gives the reference for the later cycles.
  task automatic release_access(input int cycles, input int start, input logic write, input logic [7:0] addr,
                                input logic [31:0] data, output logic [31:0] read_data);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    if (start <= 1) begin
      csr_req = 1'b1;
      csr_we = write;
      csr_addr = addr;
      csr_wdata = data;
    end
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    release_edge = reg_edges;
    if (start > 1) begin
      repeat (release_reference + start - 3) @(negedge reg_clk);
      csr_req = 1'b1;
      csr_we = write;
      csr_addr = addr;
      csr_wdata = data;
    end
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
    seen_edge = reg_edges + 1;
    csr_req = 1'b0;
  endtask

  // STATUS READS AGAINST THE CORE FLAGS
  // A read seen at the bound's edge after a change, or later, must return the flag's new value
  task automatic check_status_read(input logic [31:0] value);
    logic at_bound;
    at_bound = 1'b0;
    watch_reads++;
    if (value[31:3] != '0) begin
      fail($sformatf("STATUS read %h", value));
    end
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      if (status_age[bit_index] + 1 == watch_bound) begin
        at_bound = 1'b1;
      end
      if (value[bit_index] !== status_core[bit_index]) begin
        if (status_age[bit_index] + 1 >= watch_bound) begin
          fail($sformatf("STATUS bit %0d read %b, %0d reg_clk edges after the core flag changed to %b",
                         bit_index, value[bit_index], status_age[bit_index] + 1, status_core[bit_index]));
        end else begin
          watch_late++;
        end
      end
    end
    watch_at_bound += at_bound ? 1 : 0;
  endtask

  task automatic watch_status();
    logic [31:0] value;
    watch_running = 1'b1;
    while (watching) begin
      csr_access(1'b0, 8'h14, 32'd0, value);
      check_status_read(value);
    end
    watch_running = 1'b0;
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
    logic [31:0] expected;
    int count;
    int cycles;
    int reads;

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
        "withdraw": begin
          count = $fscanf(script, "%d %h %h %d", extra, address, value, cycles);
          csr_withdraw(extra[0], address[7:0], value, cycles);
        end
        "release_reference": begin
          count = $fscanf(script, "%d", value);
          release_access(value, 1, 1'b0, 8'h00, 32'd0, read_data);
          release_reference = int'(seen_edge - release_edge);
          checks++;
          if (read_data !== 32'h444D5343 || release_reference < 2) begin
            fail($sformatf("reference read returned %h, seen %0d edges after the release", read_data,
                           release_reference));
          end
          $display("line %0d: read held across the release seen %0d edges after it", line_number, release_reference);
        end
        "release_read": begin
          count = $fscanf(script, "%d %d %h %h", value, extra, address, expected);
          release_access(value, extra, 1'b0, address[7:0], 32'd0, read_data);
          checks++;
          if (read_data !== expected) begin
            fail($sformatf("read %h starting in cycle %0d after the release returned %h, expected %h", address,
                           extra, read_data, expected));
          end
        end
        "release_write": begin
          count = $fscanf(script, "%d %d %h %h", value, extra, address, expected);
          release_access(value, extra, 1'b1, address[7:0], expected, read_data);
          checks++;
        end
        "seen_min", "seen_max": begin
          count = $fscanf(script, "%d", value);
          checks++;
          if (command == "seen_min" ? seen_edge - release_edge < release_reference + int'(value)
                                    : seen_edge - release_edge > release_reference + int'(value)) begin
            fail($sformatf("acknowledge seen %0d edges after the release, expected %s %0d", seen_edge - release_edge,
                           command == "seen_min" ? "at least" : "at most", release_reference + int'(value)));
          end
          $display("line %0d: acknowledge seen %0d edges after the release (reference %0d)", line_number,
                   seen_edge - release_edge, release_reference);
        end
        "status_change_min", "status_change_max": begin
          count = $fscanf(script, "%d", value);
          checks++;
          if (command == "status_change_min" ? status_edge - release_edge < release_reference + int'(value)
                                             : status_edge - release_edge > release_reference + int'(value)) begin
            fail($sformatf("core flags changed %0d edges after the release, expected %s %0d", status_edge - release_edge,
                           command == "status_change_min" ? "at least" : "at most", release_reference + int'(value)));
          end
          $display("line %0d: core flags changed %0d edges after the release", line_number, status_edge - release_edge);
        end
        "status_until_idle": begin
          count = $fscanf(script, "%h", value);
          checks++;
          reads = 0;
          @(negedge clk);
          frame_ended = 1'b0;
          do begin
            csr_access(1'b0, 8'h14, 32'd0, read_data);
            if (!frame_ended) begin
              reads++;
              if (read_data !== value) begin
                fail($sformatf("STATUS read %h while the frame runs, expected %h", read_data, value));
              end
            end
          end while (!frame_ended && reads < 100000);
          if (reads == 0) begin
            fail("no STATUS read completed while the frame ran");
          end
          $display("line %0d: %0d STATUS reads while the frame ran", line_number, reads);
        end
        "watch_begin": begin
          count = $fscanf(script, "%d", value);
          watch_bound = value;
          watch_reads = 0;
          watch_late = 0;
          watch_at_bound = 0;
          watch_changes = 0;
          watching = 1'b1;
          fork
            watch_status();
          join_none
          wait (watch_running);
        end
        "watch_end": begin
          watching = 1'b0;
          wait (!watch_running);
          checks++;
          if (watch_changes == 0 || watch_at_bound == 0) begin
            fail($sformatf("%0d flag changes and %0d reads at the bound", watch_changes, watch_at_bound));
          end
          $display("line %0d: %0d STATUS reads over %0d flag changes, %0d late reads, %0d reads at %0d edges",
                   line_number, watch_reads, watch_changes, watch_late, watch_at_bound, watch_bound);
        end
        default: begin
          $fatal(1, "unknown command %s", command);
        end
      endcase
    end

    $display("clocks with m_axis_tvalid low %0d", quiet_clocks);
    $display("checks %0d errors %0d", checks, errors);
    $finish;
  end

endmodule
