// Kaituna-EIS, electronic image stabilization engine for two camera streams.
module kaituna_eis
  import eis_pkg::*;
#(
  parameter int LANES = 32
) (
  // Clocks, resets and test
  input  logic          clk_core,
  input  logic          clk_ring,
  input  logic          rst_core_n,
  input  logic          rst_ring_n,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          scan_en,     // used by the inserted scan chains
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out,

  // ISP luma tap
  input  logic          isp_tvalid,
  output logic          isp_tready,
  input  logic [31:0]   isp_tdata,
  input  logic          isp_tdest,
  input  logic          isp_tuser,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          isp_tlast,   // lines are counted from the geometry
  /* verilator lint_on UNUSEDSIGNAL */

  // NoC read manager
  output logic          noc_arvalid,
  input  logic          noc_arready,
  output logic [39:0]   noc_araddr,
  output logic [7:0]    noc_arlen,
  input  logic          noc_rvalid,
  output logic          noc_rready,
  input  logic [127:0]  noc_rdata,
  input  logic [1:0]    noc_rresp,
  input  logic          noc_rlast,

  // Encoder stream
  output logic          enc_tvalid,
  input  logic          enc_tready,
  output logic [63:0]   enc_tdata,
  output logic          enc_tdest,
  output logic          enc_tuser,
  output logic          enc_tlast,

  // Register ring
  input  logic          ring_in_valid,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [31:0]   ring_out_data,
  output logic          irq
);

  // Scan chains are stitched by the flow
  assign scan_out = 16'd0;

  // ==========================================================================
  // RESETS
  // ==========================================================================

  logic rst_core_sync;
  logic rst_ring_sync;
  logic rst_core_q;  // first stage of the core reset tree, one load per unit

  eis_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync)
  );

  eis_reset_sync u_rst_ring (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_sync)
  );

  always_ff @(posedge clk_core) begin
    rst_core_q <= rst_core_sync;
  end

  // ==========================================================================
  // ISP TAP INPUT
  // ==========================================================================

  // isp_tready rises in the cycle in which the units leave reset. It falls at the first
  // edge of a core reset, so it is reset from the synchronizer output itself.
  logic        tap_valid;
  logic        tap_stream;
  logic        tap_first;
  logic [31:0] tap_data;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync)
      isp_tready <= 1'b0;
    else
      isp_tready <= rst_core_q;
  end

  always_ff @(posedge clk_core) begin
    tap_valid  <= isp_tvalid & isp_tready;
    tap_stream <= isp_tdest;
    tap_first  <= isp_tuser;
    tap_data   <= isp_tdata;
  end

  // ==========================================================================
  // REGISTER RING AND CLOCK CROSSINGS
  // ==========================================================================

  logic            reg_write;
  logic [5:0]      reg_waddr;
  logic [31:0]     reg_wdata;
  logic [5:0]      reg_raddr;
  logic [31:0]     reg_rdata;
  eis_cfg_t        cfg_work;
  logic            commit;
  logic            commit_busy;
  logic [15:0]     snap_frames_started;
  logic [15:0]     snap_frames_skipped;
  logic [19:0]     snap_latency;
  eis_corr_state_t snap_corr0;
  eis_corr_state_t snap_corr1;
  logic [5:0]      status_set;
  eis_cfg_t        cfg_pending;

  // Core events and counters for the snapshot
  logic [1:0]      early_err;
  logic [1:0]      late_err;
  logic            overrun_err;
  logic            noc_err;
  logic [15:0]     frames_started;
  logic [15:0]     frames_skipped;
  logic [19:0]     latency;
  eis_corr_state_t corr_state0;
  eis_corr_state_t corr_state1;

  eis_ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_n          (rst_ring_sync),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_write      (reg_write),
    .reg_waddr      (reg_waddr),
    .reg_wdata      (reg_wdata),
    .reg_raddr      (reg_raddr),
    .reg_rdata      (reg_rdata)
  );

  eis_regs u_regs (
    .clk                 (clk_ring),
    .rst_n               (rst_ring_sync),
    .reg_write           (reg_write),
    .reg_waddr           (reg_waddr),
    .reg_wdata           (reg_wdata),
    .reg_raddr           (reg_raddr),
    .reg_rdata           (reg_rdata),
    .cfg_work            (cfg_work),
    .commit              (commit),
    .commit_busy         (commit_busy),
    .snap_frames_started (snap_frames_started),
    .snap_frames_skipped (snap_frames_skipped),
    .snap_latency        (snap_latency),
    .snap_corr0          (snap_corr0),
    .snap_corr1          (snap_corr1),
    .status_set          (status_set),
    .irq                 (irq)
  );

  eis_config_cdc u_config_cdc (
    .clk_ring            (clk_ring),
    .rst_ring_n          (rst_ring_sync),
    .cfg_work            (cfg_work),
    .commit              (commit),
    .commit_busy         (commit_busy),
    .snap_frames_started (snap_frames_started),
    .snap_frames_skipped (snap_frames_skipped),
    .snap_latency        (snap_latency),
    .snap_corr0          (snap_corr0),
    .snap_corr1          (snap_corr1),
    .status_set          (status_set),
    .clk_core            (clk_core),
    .test_mode           (test_mode),
    .rst_core_n          (rst_core_q),
    .cfg_pending         (cfg_pending),
    .frames_started      (frames_started),
    .frames_skipped      (frames_skipped),
    .latency             (latency),
    .corr0               (corr_state0),
    .corr1               (corr_state1),
    .error_events        ({noc_err, overrun_err, late_err, early_err})
  );

  // ==========================================================================
  // PROFILES AND SEARCH
  // ==========================================================================

  logic                pair_done;
  eis_cfg_t            pair_cfg;
  logic [1:0]          pair_search;
  logic [1:0]          pair_en;
  logic                corr_stream;
  logic                corr_cur_ce;
  logic [7:0]          corr_cur_addr;
  logic                corr_prev_ce;
  logic [7:0]          corr_prev_addr;
  logic [255:0]        corr_cur_rdata;
  logic [255:0]        corr_prev_rdata;
  logic [1:0]          search_release;
  logic                shift_valid;
  logic                shift_stream;
  logic signed [13:0]  shift_t;
  logic signed [13:0]  shift_b;
  logic signed [13:0]  shift_l;
  logic signed [13:0]  shift_r;

  eis_profile u_profile (
    .clk             (clk_core),
    .rst_n           (rst_core_q),
    .test_mode       (test_mode),
    .tap_valid       (tap_valid),
    .tap_stream      (tap_stream),
    .tap_first       (tap_first),
    .tap_data        (tap_data),
    .cfg_pending     (cfg_pending),
    .pair_done       (pair_done),
    .pair_cfg        (pair_cfg),
    .pair_search     (pair_search),
    .pair_en         (pair_en),
    .early_err       (early_err),
    .corr_stream     (corr_stream),
    .corr_cur_ce     (corr_cur_ce),
    .corr_cur_addr   (corr_cur_addr),
    .corr_prev_ce    (corr_prev_ce),
    .corr_prev_addr  (corr_prev_addr),
    .corr_cur_rdata  (corr_cur_rdata),
    .corr_prev_rdata (corr_prev_rdata),
    .search_release  (search_release)
  );

  eis_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk             (clk_core),
    .rst_n           (rst_core_q),
    .test_mode       (test_mode),
    .pair_done       (pair_done),
    .pair_cfg        (pair_cfg),
    .pair_search     (pair_search),
    .corr_stream     (corr_stream),
    .corr_cur_ce     (corr_cur_ce),
    .corr_cur_addr   (corr_cur_addr),
    .corr_prev_ce    (corr_prev_ce),
    .corr_prev_addr  (corr_prev_addr),
    .corr_cur_rdata  (corr_cur_rdata),
    .corr_prev_rdata (corr_prev_rdata),
    .search_release  (search_release),
    /* verilator lint_off PINCONNECTEMPTY */
    .search_busy     (),  // no unit waits on it
    /* verilator lint_on PINCONNECTEMPTY */
    .shift_valid     (shift_valid),
    .shift_stream    (shift_stream),
    .shift_t         (shift_t),
    .shift_b         (shift_b),
    .shift_l         (shift_l),
    .shift_r         (shift_r)
  );

  // ==========================================================================
  // MOTION FIT AND FRAME TIMING
  // ==========================================================================

  logic            fit_valid;
  logic            fit_stream;
  eis_terms_t      fit_terms;
  eis_corr_state_t fit_state;
  logic            fit_done;

  eis_motion_fit u_motion_fit (
    .clk          (clk_core),
    .rst_n        (rst_core_q),
    .pair_done    (pair_done),
    .pair_cfg     (pair_cfg),
    .pair_en      (pair_en),
    .pair_search  (pair_search),
    .shift_valid  (shift_valid),
    .shift_stream (shift_stream),
    .shift_t      (shift_t),
    .shift_b      (shift_b),
    .shift_l      (shift_l),
    .shift_r      (shift_r),
    .fit_valid    (fit_valid),
    .fit_stream   (fit_stream),
    .fit_terms    (fit_terms),
    .fit_state    (fit_state),
    .fit_done     (fit_done)
  );

  logic               strip_start;
  logic               strip_stream;
  logic [39:4]        strip_base_y;
  logic [39:4]        strip_base_c;
  logic [15:4]        strip_stride;
  logic [11:4]        strip_x0;
  logic [11:0]        strip_y0;
  logic [10:0]        strip_c0;
  logic [4:0]         strip_beats;
  logic [4:0]         strip_luma_lines;
  logic [3:0]         strip_chroma_lines;
  logic               strip_filled;
  logic               tile_valid;
  logic               tile_take;
  logic               tile_stream;
  logic               tile_first;
  logic signed [35:0] tile_x;
  logic signed [35:0] tile_y;
  logic signed [35:0] tile_yc;
  logic signed [21:0] warp_a0;
  logic signed [21:0] warp_b0;
  logic signed [21:0] warp_a1;
  logic signed [21:0] warp_b1;
  logic [8:0]         last_x;
  logic [4:0]         last_y;
  logic [7:0]         last_xc;
  logic [3:0]         last_yc;
  logic [1:0]         read_done;
  logic               warp_idle;

  eis_tile_sequencer u_tile_sequencer (
    .clk                (clk_core),
    .rst_n              (rst_core_q),
    .pair_done          (pair_done),
    .pair_cfg           (pair_cfg),
    .pair_en            (pair_en),
    .pair_search        (pair_search),
    .fit_valid          (fit_valid),
    .fit_stream         (fit_stream),
    .fit_terms          (fit_terms),
    .fit_state          (fit_state),
    .fit_done           (fit_done),
    .late_err           (late_err),
    .overrun_err        (overrun_err),
    .frames_started     (frames_started),
    .frames_skipped     (frames_skipped),
    .latency            (latency),
    .corr_state0        (corr_state0),
    .corr_state1        (corr_state1),
    .strip_start        (strip_start),
    .strip_stream       (strip_stream),
    .strip_base_y       (strip_base_y),
    .strip_base_c       (strip_base_c),
    .strip_stride       (strip_stride),
    .strip_x0           (strip_x0),
    .strip_y0           (strip_y0),
    .strip_c0           (strip_c0),
    .strip_beats        (strip_beats),
    .strip_luma_lines   (strip_luma_lines),
    .strip_chroma_lines (strip_chroma_lines),
    .strip_filled       (strip_filled),
    .tile_valid         (tile_valid),
    .tile_take          (tile_take),
    .tile_stream        (tile_stream),
    .tile_first         (tile_first),
    .tile_x             (tile_x),
    .tile_y             (tile_y),
    .tile_yc            (tile_yc),
    .warp_a0            (warp_a0),
    .warp_b0            (warp_b0),
    .warp_a1            (warp_a1),
    .warp_b1            (warp_b1),
    .last_x             (last_x),
    .last_y             (last_y),
    .last_xc            (last_xc),
    .last_yc            (last_yc),
    .read_done          (read_done),
    .warp_idle          (warp_idle)
  );

  // ==========================================================================
  // STRIP FETCH AND WARP
  // ==========================================================================

  logic         fill_valid;
  logic         fill_stream;
  logic         fill_chroma;
  logic         fill_parity;
  logic [7:0]   fill_addr;
  logic [127:0] fill_data;

  eis_strip_fetch u_strip_fetch (
    .clk                (clk_core),
    .rst_n              (rst_core_q),
    .rst_port_n         (rst_core_sync),
    .strip_start        (strip_start),
    .strip_stream       (strip_stream),
    .strip_base_y       (strip_base_y),
    .strip_base_c       (strip_base_c),
    .strip_stride       (strip_stride),
    .strip_x0           (strip_x0),
    .strip_y0           (strip_y0),
    .strip_c0           (strip_c0),
    .strip_beats        (strip_beats),
    .strip_luma_lines   (strip_luma_lines),
    .strip_chroma_lines (strip_chroma_lines),
    .strip_filled       (strip_filled),
    .noc_arvalid        (noc_arvalid),
    .noc_arready        (noc_arready),
    .noc_araddr         (noc_araddr),
    .noc_arlen          (noc_arlen),
    .noc_rvalid         (noc_rvalid),
    .noc_rready         (noc_rready),
    .noc_rdata          (noc_rdata),
    .noc_rresp          (noc_rresp),
    .noc_rlast          (noc_rlast),
    .noc_err            (noc_err),
    .fill_valid         (fill_valid),
    .fill_stream        (fill_stream),
    .fill_chroma        (fill_chroma),
    .fill_parity        (fill_parity),
    .fill_addr          (fill_addr),
    .fill_data          (fill_data)
  );

  eis_warp u_warp (
    .clk         (clk_core),
    .rst_n       (rst_core_q),
    .rst_port_n  (rst_core_sync),
    .test_mode   (test_mode),
    .fill_valid  (fill_valid),
    .fill_stream (fill_stream),
    .fill_chroma (fill_chroma),
    .fill_parity (fill_parity),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .tile_valid  (tile_valid),
    .tile_take   (tile_take),
    .tile_stream (tile_stream),
    .tile_first  (tile_first),
    .tile_x      (tile_x),
    .tile_y      (tile_y),
    .tile_yc     (tile_yc),
    .warp_a0     (warp_a0),
    .warp_b0     (warp_b0),
    .warp_a1     (warp_a1),
    .warp_b1     (warp_b1),
    .last_x      (last_x),
    .last_y      (last_y),
    .last_xc     (last_xc),
    .last_yc     (last_yc),
    .read_done   (read_done),
    .warp_idle   (warp_idle),
    .enc_tvalid  (enc_tvalid),
    .enc_tready  (enc_tready),
    .enc_tdata   (enc_tdata),
    .enc_tdest   (enc_tdest),
    .enc_tuser   (enc_tuser),
    .enc_tlast   (enc_tlast)
  );

endmodule
