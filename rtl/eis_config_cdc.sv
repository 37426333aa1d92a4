// Clock crossings between the ring and the core: commit, resend and snapshot.
module eis_config_cdc
  import eis_pkg::*;
(
  // Ring side
  input  logic            clk_ring,
  input  logic            rst_ring_n,
  input  eis_cfg_t        cfg_work,
  input  logic            commit,
  output logic            commit_busy,
  output logic [15:0]     snap_frames_started,
  output logic [15:0]     snap_frames_skipped,
  output logic [19:0]     snap_latency,
  output eis_corr_state_t snap_corr0,
  output eis_corr_state_t snap_corr1,
  output logic [5:0]      status_set,

  // Core side
  input  logic            clk_core,
  input  logic            rst_core_n,
  output eis_cfg_t        cfg_pending,
  input  logic [15:0]     frames_started,
  input  logic [15:0]     frames_skipped,
  input  logic [19:0]     latency,
  input  eis_corr_state_t corr0,
  input  eis_corr_state_t corr1,
  input  logic [5:0]      error_events,

  input  logic            test_mode
);

  // HANDSHAKE FLOPS
  // Each crossing bit comes straight from one of these flops.
  logic commit_req;     // ring: held configuration is valid
  logic commit_ack;     // core: held configuration taken
  logic resend_req;     // core: asks for the held configuration after a core reset
  logic resend_ack;     // ring: a resend transfer will follow
  logic resent;         // core: takes transfers again after the resend handshake
  logic snap_req;       // core: held snapshot is valid
  logic snap_ack;       // ring: held snapshot taken

  logic commit_ack_ring;
  logic resend_req_ring;
  logic resent_ring;
  logic snap_req_ring;
  logic commit_req_core;
  logic resend_ack_core;
  logic snap_ack_core;

  eis_sync #(.WIDTH(4)) u_sync_ring (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     ({commit_ack, resend_req, resent, snap_req}),
    .q     ({commit_ack_ring, resend_req_ring, resent_ring, snap_req_ring})
  );

  eis_sync #(.WIDTH(3)) u_sync_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     ({commit_req, resend_ack, snap_ack}),
    .q     ({commit_req_core, resend_ack_core, snap_ack_core})
  );

  // ==========================================================================
  // RING SIDE
  // ==========================================================================

  logic     rst_ring_q;
  logic     ack_wait;     // request dropped, waiting for the acknowledge to fall
  logic     commit_queued;
  logic     held_stale;   // held copy outlived a ring reset
  eis_cfg_t held_cfg;
  logic     ring_idle;

  always_ff @(posedge clk_ring) begin
    rst_ring_q <= rst_ring_n;
  end

  assign ring_idle   = ~commit_req & ~ack_wait;
  assign commit_busy = commit_req | ack_wait | commit_queued;

  // COMMIT AND RESEND TRANSFERS
  // A ring reset lets a transfer in flight finish with its held copy, because
  // the core may be sampling it. The held copy takes its defaults once the
  // core has acknowledged. A commit that reaches this unit as the reset
  // arrives is started all the same, because the node has already
  // acknowledged its write. A queued commit is dropped by the reset.
  logic       commit_start;
  logic       resend_start;
  logic       core_discards;
  logic       keep_request;
  logic       commit_req_next;
  logic [2:0] resend_quiet;  // ring cycles since resend_ack was last high

  assign commit_start = ring_idle & (commit | (rst_ring_q & commit_queued));
  assign resend_start = ring_idle & rst_ring_q & ~commit & ~commit_queued & resend_ack & ~resend_req_ring;

  // A transfer is abandoned once the core is seen discarding (in reset, or
  // before its resend handshake) and resend_ack has been low long enough that
  // the core cannot have left that state since. The core would only discard
  // it, and the resend brings the held copy. This also settles the request
  // from an unknown power-up state, since it is not reset.
  assign core_discards   = ~resent_ring & (resend_quiet == 3'd6);
  assign keep_request    = ~commit_ack_ring & ~core_discards;
  assign commit_req_next = (commit_req & keep_request) | commit_start | resend_start;

  always_ff @(posedge clk_ring) begin
    commit_req <= commit_req_next;
    ack_wait   <= (commit_req & ~keep_request) | (ack_wait & commit_ack_ring);
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_q) begin
      commit_queued <= 1'b0;
      resend_ack    <= 1'b0;
      resend_quiet  <= 3'd0;
    end else begin
      if (commit_start) begin
        commit_queued <= 1'b0;
      end else if (commit) begin
        commit_queued <= 1'b1;
      end

      if (resend_start) begin
        resend_ack <= 1'b0;
      end else if (ring_idle && !commit && !commit_queued && !resend_ack && resend_req_ring && !snap_req_ring && !snap_ack) begin
        resend_ack <= 1'b1;
      end

      if (resend_ack) begin
        resend_quiet <= 3'd0;
      end else if (resend_quiet != 3'd6) begin
        resend_quiet <= resend_quiet + 3'd1;
      end
    end
  end

  // HELD COPY
  // The wide copies of this unit are clock gated, being loaded rarely.
  logic held_clear;
  logic held_gclk;

  assign held_clear = (held_stale | ~rst_ring_q) & ~commit_req_next;

  always_ff @(posedge clk_ring) begin
    if (commit_start) begin
      held_stale <= ~rst_ring_q;
    end else if (held_clear || !rst_ring_q) begin
      held_stale <= ~rst_ring_q;
    end
  end

  eis_clock_gate u_held_gate (
    .clk         (clk_ring),
    .enable      (commit_start | held_clear),
    .test_enable (test_mode),
    .gclk        (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    held_cfg <= commit_start ? cfg_work : EIS_CFG_RESET;
  end

  // SNAPSHOT CAPTURE
  logic [15:0]     held_frames_started;
  logic [15:0]     held_frames_skipped;
  logic [19:0]     held_latency;
  eis_corr_state_t held_corr0;
  eis_corr_state_t held_corr1;
  logic [5:0]      held_errors;
  logic            snap_take;

  assign snap_take  = rst_ring_q & snap_req_ring & ~snap_ack;
  assign status_set = snap_take ? held_errors : 6'd0;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_q) begin
      snap_ack <= 1'b0;
    end else if (snap_take) begin
      snap_ack <= 1'b1;
    end else if (!snap_req_ring) begin
      snap_ack <= 1'b0;
    end
  end

  logic snap_gclk;

  eis_clock_gate u_snap_gate (
    .clk         (clk_ring),
    .enable      (snap_take | ~rst_ring_q),
    .test_enable (test_mode),
    .gclk        (snap_gclk)
  );

  always_ff @(posedge snap_gclk) begin
    if (!rst_ring_q) begin
      snap_frames_started <= 16'd0;
      snap_frames_skipped <= 16'd0;
      snap_latency        <= 20'd0;
      snap_corr0          <= '0;
      snap_corr1          <= '0;
    end else begin
      snap_frames_started <= held_frames_started;
      snap_frames_skipped <= held_frames_skipped;
      snap_latency        <= held_latency;
      snap_corr0          <= held_corr0;
      snap_corr1          <= held_corr1;
    end
  end

  // ==========================================================================
  // CORE SIDE
  // ==========================================================================

  logic rst_core_q;

  always_ff @(posedge clk_core) begin
    rst_core_q <= rst_core_n;
  end

  // COMMIT RECEIVE
  // Until the resend handshake completes, transfers are acknowledged without
  // being taken. A transfer begun before the core reset carries nothing that
  // the resend does not, and after power-up it may carry garbage.
  logic pending_load;
  logic pending_gclk;

  assign pending_load = ~commit_ack & commit_req_core & resent;

  always_ff @(posedge clk_core) begin
    if (!rst_core_q) begin
      commit_ack <= 1'b0;
    end else begin
      commit_ack <= commit_req_core;
    end
  end

  eis_clock_gate u_pending_gate (
    .clk         (clk_core),
    .enable      (pending_load | ~rst_core_q),
    .test_enable (test_mode),
    .gclk        (pending_gclk)
  );

  always_ff @(posedge pending_gclk) begin
    if (!rst_core_q) begin
      cfg_pending <= EIS_CFG_RESET;
    end else begin
      cfg_pending <= held_cfg;
    end
  end

  // RESEND REQUEST
  always_ff @(posedge clk_core) begin
    if (!rst_core_q) begin
      resend_req <= 1'b0;
      resent     <= 1'b0;
    end else if (!resent) begin
      if (!resend_req && !resend_ack_core) begin
        resend_req <= 1'b1;
      end else if (resend_req && resend_ack_core) begin
        resend_req <= 1'b0;
        resent     <= 1'b1;
      end
    end
  end

  // SNAPSHOT SEND
  // Error events are collected between captures. The held snapshot is not
  // reset, and a new capture waits for the resend handshake, which the ring
  // answers only with the snapshot channel idle, so a capture never changes
  // data that the ring side may still be sampling.
  logic [5:0] error_acc;
  logic       snap_capture;

  assign snap_capture = resent & ~snap_req & ~snap_ack_core;

  always_ff @(posedge clk_core) begin
    if (!rst_core_q) begin
      snap_req  <= 1'b0;
      error_acc <= 6'd0;
    end else begin
      if (snap_capture) begin
        snap_req  <= 1'b1;
        error_acc <= error_events;
      end else begin
        error_acc <= error_acc | error_events;
        if (snap_req && snap_ack_core) begin
          snap_req <= 1'b0;
        end
      end
    end
  end

  logic capture_gclk;

  eis_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (snap_capture),
    .test_enable (test_mode),
    .gclk        (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    held_frames_started <= frames_started;
    held_frames_skipped <= frames_skipped;
    held_latency        <= latency;
    held_corr0          <= corr0;
    held_corr1          <= corr1;
    held_errors         <= error_acc;
  end

endmodule
