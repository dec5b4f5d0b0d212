// Transfer of the applied set to the core clock and of the status flags back.
module dmsc_cfg_cdc
  import dmsc_pkg::*;
(
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic scan_en,
  input  logic core_ready,                      // core out of reset, cleared asynchronously by rst_n
  input  config_t reg_set,
  input  logic apply_request,
  output logic apply_grant,
  input  logic clear_request,
  input  logic [2:0] clear_mask,
  output logic clear_grant,
  output logic busy,
  output logic [2:0] status_seen,
  input  logic clk,
  input  logic rst_n,
  input  logic idle,
  input  logic [2:0] events,
  output config_t active,
  output logic [9:0] frame_width_tiles,         // C of the set a frame starting now runs on
  output logic [9:0] frame_height_tiles,        // T of that set
  output logic start_enable
);

  logic core_seen;

  logic transfer_clk;
  config_t transfer;
  logic transfer_valid;
  logic transfer_armed;
  logic transfer_req;
  logic transfer_ack;
  logic transfer_req_seen;
  logic transfer_ack_seen;
  logic transfer_idle;
  logic replay;
  logic start_replay;

  logic [2:0] clear_hold;
  logic clear_armed;
  logic clear_req;
  logic clear_ack;
  logic clear_req_seen;
  logic clear_ack_seen;
  logic clear_started;
  logic clear_done;
  logic reg_running;
  logic start_clear;
  logic [2:0] cleared;
  logic [2:0] status;

  logic capture;
  logic pending_clk;
  logic active_clk;
  config_t pending;

  // CORE RESET VIEW
  // core_ready falls at any time when rst_n asserts, so every register-side decision takes the core
  // reset from this synchronizer and changes only on reg_clk edges. It has no reset of its own: a
  // register reset must not make the core look reset, or an APPLY waiting behind a transfer would be
  // granted at once while the core may still be capturing.
  dmsc_sync u_core_seen_sync (
    .clk(reg_clk),
    .rst_n(1'b1),
    .d(core_ready),
    .q(core_seen)
  );

  // SET TRANSFER, REGISTER SIDE
  dmsc_sync #(.RESET_VALUE(1'b1)) u_transfer_ack_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(transfer_ack),
    .q(transfer_ack_seen)
  );

  assign transfer_idle = !transfer_armed && !transfer_req && !transfer_ack_seen;
  assign apply_grant = apply_request && (!core_seen || transfer_idle);
  assign start_replay = core_seen && transfer_idle && replay && transfer_valid && !apply_request;
  assign busy = transfer_armed || transfer_req || transfer_ack_seen || (replay && transfer_valid);

  // Kept through the register reset, so that a core reset can still be followed by a replay
  dmsc_clock_gate u_transfer_gate (
    .clk(reg_clk),
    .enable(apply_grant),
    .test_enable(scan_en),
    .gated_clk(transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer <= reg_set;
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      transfer_valid <= 1'b0;
      replay <= 1'b0;
    end else begin
      if (apply_grant) begin
        transfer_valid <= 1'b1;
      end
      if (!core_seen) begin
        replay <= 1'b1;
      end else if (transfer_idle) begin
        replay <= 1'b0;
      end
    end
  end

  // A register reset that asserts near the edge granting an APPLY can reach the register set before
  // that edge loads the transfer register, so the request waits one edge behind transfer_armed: a
  // register reset that asserted before the load holds transfer_armed low on the next edge, since the
  // reset synchronizer keeps it asserted for two edges at least. transfer_armed takes no view of the
  // core reset. An APPLY presented while a replay is due is sent in its place.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      transfer_armed <= 1'b0;
    end else begin
      transfer_armed <= apply_grant && core_seen;
    end
  end

  // The request has no asynchronous reset, so that neither reset can open the transfer gate between
  // clock edges. It drops on the first edge of a register reset, where the acknowledge synchronizer
  // reads 1, and on the first edge that sees the core in reset.
  always_ff @(posedge reg_clk) begin
    if ((transfer_armed && core_seen) || start_replay) begin
      transfer_req <= 1'b1;
    end else if (transfer_ack_seen || !core_seen) begin
      transfer_req <= 1'b0;
    end
  end

  // SET TRANSFER, CORE SIDE
  // ack and the synchronizer of req come out of reset high, so a request raised before a core reset
  // is never captured, and the core first waits for req to be seen low.
  dmsc_sync #(.RESET_VALUE(1'b1)) u_transfer_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(transfer_req),
    .q(transfer_req_seen)
  );

  assign capture = transfer_req_seen && !transfer_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_ack <= 1'b1;
    end else if (capture) begin
      transfer_ack <= 1'b1;
    end else if (!transfer_req_seen) begin
      transfer_ack <= 1'b0;
    end
  end

  // PENDING AND ACTIVE SETS
  // Each set takes a clock gate enabled by its load, so it needs no hold path. The gates also open in
  // reset, so a simulation that starts in reset loads the defaults on the first edges.
  dmsc_clock_gate u_pending_gate (
    .clk(clk),
    .enable(capture || !rst_n),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  dmsc_clock_gate u_active_gate (
    .clk(clk),
    .enable(idle || !rst_n),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= CONFIG_DEFAULT;
    end else begin
      pending <= transfer;
    end
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= CONFIG_DEFAULT;
    end else begin
      active <= pending;
    end
  end

  // A frame starts on the set that becomes active on the clock of its first advance. Its start
  // waits on the pending enable, which is already the next set on the last clock of a frame.
  assign frame_width_tiles = idle ? pending.width_tiles : active.width_tiles;
  assign frame_height_tiles = idle ? pending.height_tiles : active.height_tiles;
  assign start_enable = pending.enable;

  // STATUS CLEAR, REGISTER SIDE
  dmsc_sync #(.RESET_VALUE(1'b1)) u_clear_ack_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(clear_ack),
    .q(clear_ack_seen)
  );

  assign start_clear = clear_request && core_seen && !clear_started && !clear_ack_seen;
  assign clear_grant = clear_request && (!core_seen || (clear_started && !clear_armed && !clear_req && !clear_ack_seen));

  always_ff @(posedge reg_clk) begin
    if (start_clear) begin
      clear_hold <= clear_mask;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_running <= 1'b0;
    end else begin
      reg_running <= 1'b1;
    end
  end

  // The clear request waits one edge behind clear_armed, as the transfer request does behind
  // transfer_armed, so that no request leaves from an edge at which a register reset had asserted.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      clear_armed <= 1'b0;
    end else begin
      clear_armed <= start_clear;
    end
  end

  // Like transfer_req, these change on clock edges only, and a register reset clears the mark of a
  // withdrawn write through reg_running. clear_started stays set through the cycle of csr_ack, because a register reset in
  // that cycle drops csr_ack and presents the served write again before the acknowledge synchronizer
  // reads 1.
  always_ff @(posedge reg_clk) begin
    clear_done <= clear_grant;
    if (clear_armed && core_seen) begin
      clear_req <= 1'b1;
    end else if ((clear_req && clear_ack_seen) || !core_seen) begin
      clear_req <= 1'b0;
    end
    if (start_clear) begin
      clear_started <= 1'b1;
    end else if (clear_done || !reg_running || !core_seen) begin
      clear_started <= 1'b0;
    end
  end

  // STATUS, CORE SIDE
  dmsc_sync #(.RESET_VALUE(1'b1)) u_clear_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(clear_req),
    .q(clear_req_seen)
  );

  assign cleared = clear_req_seen && !clear_ack ? clear_hold : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_ack <= 1'b1;
      status <= '0;
    end else begin
      status <= (status & ~cleared) | events;
      if (clear_req_seen && !clear_ack) begin
        clear_ack <= 1'b1;
      end else if (!clear_req_seen) begin
        clear_ack <= 1'b0;
      end
    end
  end

  // STATUS, REGISTER SIDE
  dmsc_sync #(.WIDTH(3)) u_status_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(status),
    .q(status_seen)
  );

endmodule
