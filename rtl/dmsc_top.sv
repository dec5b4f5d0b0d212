// Top level of the demosaic engine with its four partitions.
module dmsc_top
  import dmsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic [15:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic s_axis_tuser,
  input  logic s_axis_tlast,
  output logic [255:0] m_axis_tdata,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic m_axis_tuser,
  output logic m_axis_tlast,
  input  logic csr_req,
  input  logic csr_we,
  input  logic [7:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic csr_ack,
  output logic [31:0] csr_rdata,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic core_rst_n;
  logic reg_domain_rst_n;
  logic core_ready;
  logic pipe_clk;

  config_t reg_set;
  config_t active;
  logic [9:0] frame_width_tiles;
  logic [9:0] frame_height_tiles;
  logic start_enable;
  logic apply_request;
  logic apply_grant;
  logic clear_request;
  logic [2:0] clear_mask;
  logic clear_grant;
  logic busy;
  logic [2:0] status_seen;

  logic advance;
  logic idle;
  logic room;
  logic [2:0] events;

  logic [15:0] sample;
  position_t sample_position;
  logic [15:0] gained;
  position_t gained_position;
  logic [3:0][15:0] ring_rows;
  logic [15:0] incoming;
  position_t row_position;
  logic [15:0] guide;
  logic [15:0] raw;
  logic [15:0] out_guide;
  position_t guide_read_position;
  position_t guide_select_position;
  position_t guide_position;

  logic [15:0] bc_raw;
  logic [15:0] bc_guide;
  logic [15:0] bc_out_guide;
  logic [11:0] bc_col;
  logic [11:0] bc_row;
  logic [8:0] bc_last_tile_col;
  logic [8:0] bc_last_tile_row;
  out_flags_t launch_flags;
  logic [3:0][63:0] px_data;

  // RESETS
  dmsc_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_rst_n)
  );

  dmsc_reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(reg_domain_rst_n)
  );

  // The register side sees the core reset through its own synchronizer
  dmsc_reset_sync u_core_view (
    .clk(reg_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_ready)
  );

  // REGISTER PORT
  dmsc_csr u_csr (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_domain_rst_n),
    .scan_en(scan_en),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .reg_set(reg_set),
    .apply_request(apply_request),
    .apply_grant(apply_grant),
    .clear_request(clear_request),
    .clear_mask(clear_mask),
    .clear_grant(clear_grant),
    .busy(busy),
    .status(status_seen)
  );

  dmsc_cfg_cdc u_cfg_cdc (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_domain_rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .reg_set(reg_set),
    .apply_request(apply_request),
    .apply_grant(apply_grant),
    .clear_request(clear_request),
    .clear_mask(clear_mask),
    .clear_grant(clear_grant),
    .busy(busy),
    .status_seen(status_seen),
    .clk(clk),
    .rst_n(core_rst_n),
    .idle(idle),
    .events(events),
    .active(active),
    .frame_width_tiles(frame_width_tiles),
    .frame_height_tiles(frame_height_tiles),
    .start_enable(start_enable)
  );

  // PIPELINE CLOCK
  // The gate also opens while the core is in reset, so that the pipeline's registers take their reset on a
  // clock edge too. A reset net that never falls, as when the synchronizer powers up low, resets nothing
  // behind a stopped gate in an event-driven simulation.
  dmsc_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(advance || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  // SEQUENCER AND GAIN
  dmsc_seq u_seq (
    .clk(clk),
    .pipe_clk(pipe_clk),
    .rst_n(core_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .frame_width_tiles(frame_width_tiles),
    .frame_height_tiles(frame_height_tiles),
    .start_enable(start_enable),
    .room(room),
    .advance(advance),
    .idle(idle),
    .events(events),
    .sample(sample),
    .position(sample_position)
  );

  dmsc_gain u_gain (
    .pipe_clk(pipe_clk),
    .rst_n(core_rst_n),
    .gains(active.gain),
    .sample(sample),
    .position_in(sample_position),
    .gained(gained),
    .position_out(gained_position)
  );

  // LINE BUFFERS AND GUIDE
  dmsc_linebuf u_linebuf (
    .pipe_clk(pipe_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .read_position(sample_position),
    .gained(gained),
    .gained_position(gained_position),
    .ring_rows(ring_rows),
    .incoming(incoming),
    .row_position(row_position),
    .guide_read_position(guide_read_position),
    .guide_select_position(guide_select_position),
    .guide(guide),
    .guide_position(guide_position),
    .out_guide(out_guide)
  );

  dmsc_guide u_guide (
    .pipe_clk(pipe_clk),
    .rst_n(core_rst_n),
    .ring_rows(ring_rows),
    .incoming(incoming),
    .row_position(row_position),
    .guide(guide),
    .raw(raw),
    .read_position(guide_read_position),
    .select_position(guide_select_position),
    .position(guide_position)
  );

  // BROADCAST
  dmsc_bcast u_bcast (
    .pipe_clk(pipe_clk),
    .rst_n(core_rst_n),
    .raw(raw),
    .guide(guide),
    .out_guide(out_guide),
    .position(guide_position),
    .bc_raw(bc_raw),
    .bc_guide(bc_guide),
    .bc_out_guide(bc_out_guide),
    .bc_col(bc_col),
    .bc_row(bc_row),
    .bc_last_tile_col(bc_last_tile_col),
    .bc_last_tile_row(bc_last_tile_row),
    .out_flags(launch_flags)
  );

  // PARTITIONS
  dmsc_part u_part0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .advance(advance),
    .bc_raw(bc_raw),
    .bc_guide(bc_guide),
    .bc_out_guide(bc_out_guide),
    .bc_col(bc_col),
    .bc_row(bc_row),
    .bc_last_tile_col(bc_last_tile_col),
    .bc_last_tile_row(bc_last_tile_row),
    .band_col(2'd0),
    .cfg_lambda(active.lambda),
    .px_data(px_data[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  dmsc_part u_part1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .advance(advance),
    .bc_raw(bc_raw),
    .bc_guide(bc_guide),
    .bc_out_guide(bc_out_guide),
    .bc_col(bc_col),
    .bc_row(bc_row),
    .bc_last_tile_col(bc_last_tile_col),
    .bc_last_tile_row(bc_last_tile_row),
    .band_col(2'd1),
    .cfg_lambda(active.lambda),
    .px_data(px_data[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  dmsc_part u_part2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .advance(advance),
    .bc_raw(bc_raw),
    .bc_guide(bc_guide),
    .bc_out_guide(bc_out_guide),
    .bc_col(bc_col),
    .bc_row(bc_row),
    .bc_last_tile_col(bc_last_tile_col),
    .bc_last_tile_row(bc_last_tile_row),
    .band_col(2'd2),
    .cfg_lambda(active.lambda),
    .px_data(px_data[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  dmsc_part u_part3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .advance(advance),
    .bc_raw(bc_raw),
    .bc_guide(bc_guide),
    .bc_out_guide(bc_out_guide),
    .bc_col(bc_col),
    .bc_row(bc_row),
    .bc_last_tile_col(bc_last_tile_col),
    .bc_last_tile_row(bc_last_tile_row),
    .band_col(2'd3),
    .cfg_lambda(active.lambda),
    .px_data(px_data[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // OUTPUT
  dmsc_merge u_merge (
    .clk(clk),
    .pipe_clk(pipe_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .launch_flags(launch_flags),
    .px_data(px_data),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .room(room)
  );

  // The top's own chains are stitched after placement
  assign scan_out[19:16] = '0;

endmodule
