// Register side of the top with its reset synchronizers, wired as in dmsc_top.
module reg_side
  import dmsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic csr_req,
  input  logic csr_we,
  input  logic [7:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic csr_ack,
  output logic [31:0] csr_rdata,
  input  logic test_mode,
  input  logic scan_en,
  input  logic idle,                            // sequencer idle, from the bench
  input  logic [2:0] events,
  output config_t active,
  output logic [9:0] frame_width_tiles,
  output logic [9:0] frame_height_tiles,
  output logic start_enable
);

  logic core_rst_n;
  logic reg_domain_rst_n;
  logic core_ready;

  config_t reg_set;
  logic apply_request;
  logic apply_grant;
  logic clear_request;
  logic [2:0] clear_mask;
  logic clear_grant;
  logic busy;
  logic [2:0] status_seen;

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

endmodule
