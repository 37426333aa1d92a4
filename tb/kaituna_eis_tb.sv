module kaituna_eis_tb;
  import eis_tb_pkg::*;

  // CASE OPERATIONS
  localparam int OP_END = 0;
  localparam int OP_PRINT = 1;
  localparam int OP_SCENE = 2;
  localparam int OP_FRAME = 3;
  localparam int OP_WRITE = 4;
  localparam int OP_READ = 5;
  localparam int OP_POLL = 6;
  localparam int OP_RAW = 7;
  localparam int OP_EXPECT = 8;
  localparam int OP_TAP = 9;
  localparam int OP_WAIT_TAP = 10;
  localparam int OP_WAIT_TAP_BEATS = 11;
  localparam int OP_WAIT_OUT = 12;
  localparam int OP_WAIT_OUT_BEATS = 13;
  localparam int OP_WAIT_CORE = 14;
  localparam int OP_WAIT_RING = 15;
  localparam int OP_RESET = 16;
  localparam int OP_WAIT_RESET = 17;
  localparam int OP_ENC = 18;
  localparam int OP_NOC = 19;
  localparam int OP_IDLE = 20;
  localparam int OP_FIGURE_PPC = 21;
  localparam int OP_FIGURE_LATENCY = 22;
  localparam int OP_IRQ = 23;
  localparam int OP_LIMIT = 24;
  localparam int OP_FLUSH = 25;
  localparam int OP_WARP_TIME = 26;

  localparam int CASE_WORDS = 1 << 19;
  localparam int MOST_ERRORS = 20;
  localparam int MOST_OUTSTANDING = 72;

  // RUN ARGUMENTS
  string test_name;
  string case_file;
  real period_ns;
  int seed;
  logic [63:0] case_words [0:CASE_WORDS-1];

  // CLOCKS
  bit clk_core = 0;
  bit clk_ring = 0;
  real ring_phase_ns;

  // PORTS
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic isp_tvalid_q = 1'b0;
  logic [31:0] isp_tdata = '0;
  logic isp_tdest = 1'b0;
  logic isp_tuser = 1'b0;
  logic isp_tlast = 1'b0;
  wire isp_tvalid = isp_tvalid_q & rst_core_n;
  wire isp_tready;
  wire noc_arvalid;
  logic noc_arready_q = 1'b0;
  wire noc_arready = noc_arready_q & rst_core_n;
  wire [39:0] noc_araddr;
  wire [7:0] noc_arlen;
  logic noc_rvalid_q = 1'b0;
  wire noc_rvalid = noc_rvalid_q & rst_core_n;
  logic noc_rlast = 1'b0;
  logic [127:0] noc_rdata = '0;
  logic [1:0] noc_rresp = '0;
  wire noc_rready;
  wire enc_tvalid;
  wire enc_tdest;
  wire enc_tuser;
  wire enc_tlast;
  wire [63:0] enc_tdata;
  logic enc_tready_q = 1'b0;
  wire enc_tready = enc_tready_q & rst_core_n;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire irq;

  kaituna_eis dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .isp_tvalid(isp_tvalid),
    .isp_tdest(isp_tdest),
    .isp_tuser(isp_tuser),
    .isp_tlast(isp_tlast),
    .isp_tdata(isp_tdata),
    .isp_tready(isp_tready),
    .noc_arvalid(noc_arvalid),
    .noc_arready(noc_arready),
    .noc_araddr(noc_araddr),
    .noc_arlen(noc_arlen),
    .noc_rvalid(noc_rvalid),
    .noc_rlast(noc_rlast),
    .noc_rdata(noc_rdata),
    .noc_rresp(noc_rresp),
    .noc_rready(noc_rready),
    .enc_tvalid(enc_tvalid),
    .enc_tdest(enc_tdest),
    .enc_tuser(enc_tuser),
    .enc_tlast(enc_tlast),
    .enc_tdata(enc_tdata),
    .enc_tready(enc_tready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .irq(irq)
  );

  // REPORTING
  longint core_cycle = 0;
  longint ring_cycle = 0;
  int errors = 0;
  int record_number = 0;
  bit finished = 0;

  function automatic string stamp();
    return $sformatf("cycle %0d (%0.3f ns, record %0d)", core_cycle, $realtime, record_number);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MOST_ERRORS) $display("ERROR %s %s: %s", test_name, stamp(), message);
    if (errors == MOST_ERRORS) begin
      $display("ERROR %s: stopping after %0d errors", test_name, errors);
      finish_run();
    end
  endfunction

  // Counters printed at the end of the run
  longint beats_checked = 0;
  longint bursts_checked = 0;
  longint read_beats = 0;
  longint tap_beats = 0;
  longint ring_packets = 0;
  int pairs_checked = 0;
  int tiles_hashed = 0;
  int core_resets = 0;
  int ring_resets = 0;
  real ppc_min = 1.0e9;
  int ppc_pairs = 0;

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    foreach (port_breaks[rule]) begin
      if (port_breaks[rule] > 1) $display("ERROR %s: %s, %0d times in the run", test_name, port_messages[rule], port_breaks[rule]);
    end
    $display("SUMMARY %s: %0d core cycles, %0d pairs and %0d beats checked, %0d tile hashes, %0d bursts, %0d read beats (%0d with SLVERR), %0d tap beats, %0d ring packets, %0d core and %0d ring resets",
             test_name, core_cycle, pairs_checked, beats_checked, tiles_hashed, bursts_checked, read_beats, noc_errors_sent,
             tap_beats, ring_packets, core_resets, ring_resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  // Watchdog
  longint cycle_limit = 3000000;

  // CORE RESET CONTROL
  int core_reset_request = 0;      // length in core cycles of a requested reset
  int core_reset_delay = 0;        // core negedges to wait once triggered
  int core_reset_trigger = 0;      // 0 now, 1 ring write data beat, 2 ring reset assertion
  realtime core_trigger_time = 0;
  bit core_triggered = 0;
  int core_reset_left = 0;
  longint core_release_cycle = 0;
  int core_releases = 0;
  longint core_assert_cycle = 0;
  bit core_reset_seen = 0;         // the first reset has been applied and released

  // RING RESET CONTROL
  int ring_reset_request = 0;
  int ring_reset_delay = 0;
  int ring_reset_trigger = 0;
  realtime ring_trigger_time = 0;
  bit ring_triggered = 0;
  int ring_reset_left = 0;
  longint ring_release_cycle = -100;
  longint ring_assert_cycle = 0;
  bit ring_reset_seen = 0;

  // ISP TAP DRIVER
  class Tap;
    int tag;
    int frame_id[2];
    longint vblank;
    longint start[2];
    longint hblank[2];
    int lines[2];
    int beats[2];                  // a stream stops after this many beats, 0 for the whole frame
    int mode;
    int idle_percent;
    bit after_reset;               // waits for the next core reset and starts as it ends
    bit from_minimum;              // ends vblank cycles after the minimum frame period
    int releases;
  endclass

  Tap tap_queue[$];
  Tap tap_current;
  bit tap_active = 0;
  longint tap_origin = 0;
  longint tap_last_beat = 0;
  int tap_line[2];
  int tap_beat[2];
  longint tap_ready_at[2];
  bit tap_done[2];
  int tap_sent[2];
  longint tap_first_beat[2];
  int tap_last_stream = 1;
  bit tap_holding = 0;
  int tap_holding_stream = 0;
  int taps_done_tag = -1;
  int tap_progress_tag = -1;
  int tap_progress[2];
  longint tap_end[int];            // cycle of each tap's last beat
  longint tap_period_from = 0;
  longint tap_period = 0;

  // NOC RESPONDER
  longint noc_latency = 100;
  int ar_mode = 0;
  int ar_param = 0;
  int r_mode = 0;
  int r_param = 0;
  int ar_gap_left = 0;
  int ar_gap_next = 0;
  int r_gap_left = 0;
  int r_gap_next = 0;
  longint error_from = -1;
  int error_count = 0;
  longint bursts_accepted = 0;
  longint burst_address_q[$];
  int burst_beats_q[$];
  longint burst_ready_q[$];
  bit burst_error_q[$];
  int r_beat = 0;
  bit ar_waiting = 0;
  logic [39:0] ar_waiting_address;
  logic [7:0] ar_waiting_length;
  longint noc_errors_sent = 0;

  // ENCODER SINK
  int enc_mode = 0;
  int enc_param_a = 0;
  int enc_param_b = 0;
  int enc_param_c = 0;
  int enc_stall_length = 0;
  int enc_stall_left = 0;
  int enc_beats_to_stall = 0;
  bit enc_waiting = 0;
  logic [66:0] enc_waiting_payload;

  // OUTPUT AND FETCH CHECKERS
  Pair expected[$];
  int out_index = 0;
  int out_tile = 0;
  int out_pixel = 0;
  longint out_hash = FNV_START;
  longint out_first_cycle = 0;
  int out_pair_beats = 0;
  int ar_index = 0;
  int ar_burst = 0;
  int pair_mismatches = 0;
  bit idle_check = 0;
  bit pair_done[int];
  longint pair_end[int];           // cycle of each pair's last beat
  longint warp_minimum = 0;        // minimum frame period, from the warp time of a pair

  // RING AGENT
  class RingBeat;
    bit valid;
    logic [31:0] data;
    bit check;
    logic [31:0] expect_data;
    int packet;
    longint at_cycle;              // ring cycle (after the last release) to drive it at, or -1
  endclass

  RingBeat ring_tx[$];
  int ring_packet_counter = 0;
  logic [31:0] ring_response[int];

  // Expected output of the node one ring cycle after each input beat
  bit mon_pending[2];
  bit mon_valid[2];
  logic [31:0] mon_data[2];
  bit mon_read_data[2];            // data beat of a read executed by the node
  int mon_packet[2];
  bit mon_check[2];
  logic [31:0] mon_expect[2];
  int parse_phase = 0;
  bit parse_drop = 0;
  bit parse_ours = 0;
  bit parse_read = 0;
  logic [31:0] parse_header;

  // CASE LOADING
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.842;
    if (!$value$plusargs("case=%s", case_file)) case_file = {"tests/cases/", test_name, "/case.hex"};
    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = '1;
    $readmemh(case_file, case_words);
    ring_phase_ns = 3.0 + real'(seed % 97) * 0.0513;
    void'($urandom(seed));
    for (int s = 0; s < 2; s++) begin
      tap_line[s] = 0;
      tap_beat[s] = 0;
      tap_ready_at[s] = 0;
      tap_done[s] = 1;
      tap_sent[s] = 0;
      tap_first_beat[s] = 0;
      tap_progress[s] = 0;
      mon_pending[s] = 0;
      mon_valid[s] = 0;
      mon_data[s] = '0;
      mon_read_data[s] = 0;
      mon_packet[s] = -1;
      mon_check[s] = 0;
      mon_expect[s] = '0;
    end
  end

  initial begin
    #0.001;
    forever begin
      #(period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    #0.002;
    #(ring_phase_ns);
    forever begin
      #5.0 clk_ring = ~clk_ring;
    end
  end

  // CORE SIDE, once a cycle at the falling edge
  // Inputs driven here are sampled at the next rising edge, where the outputs seen here are
  // still stable, so every handshake below is the one that completes at that edge.
  always @(negedge clk_core) begin
    if (!finished) begin
      core_cycle++;
      core_reset_step();
      check_core_ports();
      isp_step();
      noc_step();
      enc_step();
      if (core_cycle > cycle_limit) begin
        fail($sformatf("watchdog: the run passed %0d core cycles", cycle_limit));
        finish_run();
      end
    end
  end

  function automatic void core_reset_step();
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_core_n = 1'b1;
        core_release_cycle = core_cycle;
        core_releases++;
        core_reset_seen = 1;
        tap_last_beat = core_cycle;
      end
      return;
    end
    if (core_reset_request == 0) return;
    if (core_reset_trigger == 1 && !(core_triggered && $realtime > core_trigger_time)) return;
    if (core_reset_trigger == 2 && !(ring_reset_left > 0 || ring_reset_request == 0)) return;
    if (core_reset_delay > 0) begin
      core_reset_delay--;
      return;
    end
    rst_core_n = 1'b0;
    core_reset_left = core_reset_request;
    core_reset_request = 0;
    core_assert_cycle = core_cycle;
    core_resets++;
    core_flush();
  endfunction

  // Everything behind rst_core_n starts again: the ISP, the NoC and the encoder reset with the core.
  function automatic void core_flush();
    Tap kept[$];
    tap_active = 0;
    foreach (tap_queue[i]) if (tap_queue[i].after_reset) kept.push_back(tap_queue[i]);
    tap_queue = kept;
    tap_holding = 0;
    isp_tvalid_q = 1'b0;
    burst_address_q.delete();
    burst_beats_q.delete();
    burst_ready_q.delete();
    burst_error_q.delete();
    r_beat = 0;
    noc_rvalid_q = 1'b0;
    ar_waiting = 0;
    enc_waiting = 0;
    expected.delete();
    out_index = 0;
    out_tile = 0;
    out_pixel = 0;
    out_hash = FNV_START;
    out_pair_beats = 0;
    pair_mismatches = 0;
    ar_index = 0;
    ar_burst = 0;
  endfunction

  // PORT RULES
  // Each rule reports its first break and counts the rest, so that one fault does not hide the rest of the run.
  int port_breaks[6] = '{0, 0, 0, 0, 0, 0};
  string port_messages[6];

  function automatic void port_rule(int rule, bit broken, string message);
    if (!broken) return;
    port_breaks[rule]++;
    port_messages[rule] = message;
    if (port_breaks[rule] == 1) begin
      fail($sformatf("%s (%0d cycles after rst_core_n %s)", message, rst_core_n ? core_cycle - core_release_cycle
                     : core_cycle - core_assert_cycle, rst_core_n ? "rose" : "fell"));
    end
  endfunction

  function automatic void check_core_ports();
    longint in_reset_for;
    longint out_of_reset_for;
    if (!core_reset_seen) return;
    if ($isunknown({isp_tready, noc_arvalid, noc_rready, enc_tvalid})) begin
      fail($sformatf("unknown control output: isp_tready %b noc_arvalid %b noc_rready %b enc_tvalid %b",
                     isp_tready, noc_arvalid, noc_rready, enc_tvalid));
    end
    if (!rst_core_n) begin
      // The ready outputs fall at the first edge in reset, the valid outputs by the third.
      in_reset_for = core_cycle - core_assert_cycle;
      if (in_reset_for >= 1) begin
        port_rule(0, isp_tready !== 1'b0, "isp_tready high while the core is in reset");
        port_rule(1, noc_rready !== 1'b0, "noc_rready high while the core is in reset");
      end
      if (in_reset_for >= 3) begin
        port_rule(2, enc_tvalid !== 1'b0, "enc_tvalid high while the core is in reset");
        port_rule(3, noc_arvalid !== 1'b0, "noc_arvalid high while the core is in reset");
      end
    end else begin
      out_of_reset_for = core_cycle - core_release_cycle;
      if (out_of_reset_for >= 4) begin
        port_rule(4, isp_tready !== 1'b1, "isp_tready low while the core is out of reset");
        port_rule(5, noc_rready !== 1'b1, "noc_rready low while the core is out of reset");
      end
    end
  endfunction

  // ISP TAP
  function automatic bit tap_stream_ready(int s);
    if (tap_done[s]) return 0;
    return core_cycle >= tap_ready_at[s];
  endfunction

  function automatic void tap_begin();
    Tap tap;
    longint beats;
    tap = tap_queue[0];
    tap_queue.pop_front();
    tap_current = tap;
    tap_active = 1;
    tap_origin = tap_last_beat + tap.vblank;
    if (tap.from_minimum) begin
      // The beats of both streams follow one a cycle, so the last one ends the period.
      beats = 0;
      for (int s = 0; s < 2; s++) begin
        if (tap.frame_id[s] >= 0) beats += tap.lines[s] * frames[tap.frame_id[s]].width / 4;
      end
      tap_period_from = tap_last_beat;
      tap_period = warp_minimum + tap.vblank;
      tap_origin = tap_last_beat + tap_period - (beats - 1);
      if (warp_minimum <= 0) fail($sformatf("tap %0d: no minimum frame period has been measured", tap.tag));
      if (tap_origin < core_cycle) fail($sformatf("tap %0d: a frame period of %0d cycles starts %0d cycles in the past",
                                                  tap.tag, tap_period, core_cycle - tap_origin));
    end
    if (tap_origin < core_cycle) tap_origin = core_cycle;
    for (int s = 0; s < 2; s++) begin
      tap_line[s] = 0;
      tap_beat[s] = 0;
      tap_sent[s] = 0;
      tap_done[s] = tap.frame_id[s] < 0 || tap.lines[s] == 0;
      tap_ready_at[s] = tap_origin + tap.start[s];
      tap_first_beat[s] = -1;
      tap_progress[s] = 0;
    end
    tap_progress_tag = tap.tag;
  endfunction

  function automatic void isp_step();
    int s;
    int width;
    Frame frame;
    bit ready0;
    bit ready1;
    if (!rst_core_n) begin
      isp_tvalid_q = 1'b0;
      return;
    end

    if (!tap_active && tap_queue.size() > 0) begin
      if (!tap_queue[0].after_reset || tap_queue[0].releases != core_releases) tap_begin();
    end
    if (!tap_active) begin
      isp_tvalid_q = 1'b0;
      return;
    end

    if (tap_holding) begin
      s = tap_holding_stream;
    end else begin
      ready0 = tap_stream_ready(0);
      ready1 = tap_stream_ready(1);
      if (!ready0 && !ready1) begin
        isp_tvalid_q = 1'b0;
        tap_check_done();
        return;
      end
      if (tap_current.idle_percent > 0 && ($urandom % 100) < tap_current.idle_percent) begin
        isp_tvalid_q = 1'b0;
        return;
      end
      if (ready0 && ready1) begin
        // A stream's first beat goes first, so a start offset is exact.
        if (tap_sent[0] == 0 && tap_sent[1] != 0) s = 0;
        else if (tap_sent[1] == 0 && tap_sent[0] != 0) s = 1;
        else if (tap_current.mode == 1) s = $urandom % 2;
        else s = 1 - tap_last_stream;
      end else begin
        s = ready0 ? 0 : 1;
      end
    end

    frame = frames[tap_current.frame_id[s]];
    width = frame.width;
    isp_tvalid_q = 1'b1;
    isp_tdest = 1'(s);
    isp_tuser = tap_line[s] == 0 && tap_beat[s] == 0;
    isp_tlast = tap_beat[s] == width / 4 - 1;
    for (int k = 0; k < 4; k++) isp_tdata[8 * k +: 8] = 8'(frame.luma_at(4 * tap_beat[s] + k, tap_line[s]));

    if (isp_tready !== 1'b1) begin
      tap_holding = 1;
      tap_holding_stream = s;
      return;
    end

    // Accepted at the next edge
    tap_holding = 0;
    tap_last_stream = s;
    tap_beats++;
    if (tap_sent[s] == 0) tap_first_beat[s] = core_cycle;
    tap_sent[s]++;
    tap_progress[s] = tap_sent[s];
    tap_last_beat = core_cycle;
    tap_beat[s]++;
    if (tap_beat[s] == width / 4) begin
      tap_beat[s] = 0;
      tap_line[s]++;
      tap_ready_at[s] = core_cycle + 1 + tap_current.hblank[s];
      if (tap_line[s] == tap_current.lines[s]) tap_done[s] = 1;
    end
    if (tap_sent[s] == tap_current.beats[s]) tap_done[s] = 1;
    tap_check_done();
  endfunction

  function automatic void tap_check_done();
    if (tap_done[0] && tap_done[1]) begin
      tap_active = 0;
      taps_done_tag = tap_current.tag;
      tap_end[tap_current.tag] = tap_last_beat;
      if (tap_current.from_minimum && tap_last_beat - tap_period_from != tap_period) begin
        fail($sformatf("tap %0d ended %0d cycles after the tap before it, not %0d", tap_current.tag,
                       tap_last_beat - tap_period_from, tap_period));
      end
      if (tap_current.frame_id[0] >= 0 && tap_current.frame_id[1] >= 0 && tap_first_beat[0] >= 0 && tap_first_beat[1] >= 0) begin
        $display("NOTE %s %s: tap %0d done, stream 1 began %0d cycles after stream 0", test_name, stamp(),
                 tap_current.tag, tap_first_beat[1] - tap_first_beat[0]);
      end
    end
  endfunction

  // NOC READ RESPONDER
  function automatic bit gap_pass(int mode, int param, ref int left);
    if (mode == 1) return ($urandom % 100) >= param;
    if (mode == 2) begin
      if (left > 0) begin
        left--;
        return 0;
      end
      return 1;
    end
    return 1;
  endfunction

  function automatic void gap_after(int mode, int param, ref int left, ref int next);
    if (mode == 2) begin
      left = next;
      next = next >= param ? 0 : next + 1;
    end
  endfunction

  function automatic void noc_step();
    logic [127:0] data;
    string where;
    if (!rst_core_n) begin
      noc_arready_q = 1'b0;
      noc_rvalid_q = 1'b0;
      ar_waiting = 0;
      return;
    end

    // Address channel rules
    if (ar_waiting) begin
      if (noc_arvalid !== 1'b1) fail("noc_arvalid dropped before noc_arready");
      else if (noc_araddr !== ar_waiting_address || noc_arlen !== ar_waiting_length) begin
        fail($sformatf("noc_araddr/noc_arlen changed while stalled: %h/%0d, then %h/%0d", ar_waiting_address,
                       ar_waiting_length, noc_araddr, noc_arlen));
      end
    end

    noc_arready_q = gap_pass(ar_mode, ar_param, ar_gap_left);
    ar_waiting = noc_arvalid === 1'b1 && !noc_arready_q;
    ar_waiting_address = noc_araddr;
    ar_waiting_length = noc_arlen;
    if (noc_arvalid === 1'b1 && noc_arready_q) begin
      burst_accept(longint'(noc_araddr), int'(noc_arlen) + 1);
      gap_after(ar_mode, ar_param, ar_gap_left, ar_gap_next);
    end

    // Read data channel
    noc_rvalid_q = 1'b0;
    if (burst_address_q.size() > 0 && core_cycle >= burst_ready_q[0]) begin
      if (gap_pass(r_mode, r_param, r_gap_left)) begin
        if (!dram_beat(burst_address_q[0] + 16 * r_beat, data)) begin
          data = {8{16'hDEAD}};
        end
        noc_rvalid_q = 1'b1;
        noc_rdata = data;
        noc_rlast = r_beat == burst_beats_q[0] - 1;
        noc_rresp = burst_error_q[0] ? 2'b10 : 2'b00;
        if (noc_rready === 1'b1) begin
          read_beats++;
          if (burst_error_q[0]) noc_errors_sent++;
          r_beat++;
          gap_after(r_mode, r_param, r_gap_left, r_gap_next);
          if (r_beat == burst_beats_q[0]) begin
            r_beat = 0;
            void'(burst_address_q.pop_front());
            void'(burst_beats_q.pop_front());
            void'(burst_ready_q.pop_front());
            void'(burst_error_q.pop_front());
          end
        end
      end
    end
  endfunction

  function automatic void burst_accept(longint address, int beats);
    string where;
    bit error;
    if (idle_check) fail($sformatf("read burst %h/%0d while the design should be idle", address, beats));
    if (address[3:0] != 0) fail($sformatf("read address %h is not aligned to the 16-byte beat", address));
    if (beats > STRIP_BEATS) fail($sformatf("read burst %h of %0d beats, more than a strip line", address, beats));
    if ((address & 'hFFF) + 16 * beats > 4096) fail($sformatf("read burst %h of %0d beats crosses a 4 KB boundary", address, beats));
    if (!burst_inside(address, beats, where)) fail($sformatf("read burst %h of %0d beats leaves the frame: %s", address, beats, where));
    if (burst_address_q.size() >= MOST_OUTSTANDING) fail($sformatf("read burst %h makes %0d outstanding, over %0d", address,
                                                                   burst_address_q.size() + 1, MOST_OUTSTANDING));
    check_burst(address, beats);
    error = error_from >= 0 && bursts_accepted >= error_from && bursts_accepted < error_from + error_count;
    bursts_accepted++;
    burst_address_q.push_back(address);
    burst_beats_q.push_back(beats);
    burst_ready_q.push_back(core_cycle + noc_latency);
    burst_error_q.push_back(error);
  endfunction

  function automatic void check_burst(longint address, int beats);
    Pair pair;
    if (ar_index >= expected.size()) begin
      fail($sformatf("read burst %h/%0d with no frame pair expected", address, beats));
      return;
    end
    pair = expected[ar_index];

    if (pair.burst_address[ar_burst] != address || pair.burst_beats[ar_burst] != beats) begin
      fail($sformatf("pair %0d burst %0d of %0d: expected %h/%0d beats, got %h/%0d beats", pair.tag, ar_burst,
                     pair.burst_address.size(), pair.burst_address[ar_burst], pair.burst_beats[ar_burst], address, beats));
    end
    bursts_checked++;
    ar_burst++;
    if (ar_burst == pair.burst_address.size()) begin
      ar_burst = 0;
      ar_index++;
    end
  endfunction

  // ENCODER SINK
  function automatic void enc_step();
    logic [66:0] payload;
    bit ready;
    if (!rst_core_n) begin
      enc_tready_q = 1'b0;
      enc_waiting = 0;
      return;
    end

    payload = {enc_tdest, enc_tuser, enc_tlast, enc_tdata};
    if (enc_waiting) begin
      if (enc_tvalid !== 1'b1) fail("enc_tvalid dropped before enc_tready");
      else if (payload !== enc_waiting_payload) begin
        fail($sformatf("encoder beat changed while stalled: %h, then %h", enc_waiting_payload, payload));
      end
    end

    case (enc_mode)
      0: ready = 1;
      1: ready = ($urandom % 100) >= enc_param_a;
      2: begin
        // Stalls of every length from a to b, each after c accepted beats
        if (enc_stall_left > 0) begin
          enc_stall_left--;
          ready = 0;
        end else begin
          ready = 1;
        end
      end
      3: begin
        if (enc_param_a > 0) begin
          enc_param_a--;
          ready = 0;
        end else begin
          ready = 1;
        end
      end
      default: ready = 0;
    endcase
    enc_tready_q = ready;

    enc_waiting = enc_tvalid === 1'b1 && !ready;
    enc_waiting_payload = payload;
    if (enc_tvalid === 1'b1 && ready) begin
      check_beat(enc_tdata, enc_tdest, enc_tuser, enc_tlast);
      if (enc_mode == 2 && enc_stall_length <= enc_param_b) begin
        enc_beats_to_stall--;
        if (enc_beats_to_stall <= 0) begin
          enc_stall_left = enc_stall_length;
          enc_stall_length++;
          enc_beats_to_stall = enc_param_c;
        end
      end
    end
  endfunction

  function automatic void check_beat(logic [63:0] data, logic dest, logic user, logic last);
    Pair pair;
    logic [47:0] pixel;
    bit want_user;
    bit want_last;
    int du;
    int dv;
    int tiles;
    if (idle_check) fail("encoder beat while the design should be idle");
    if (out_index >= expected.size()) begin
      fail($sformatf("encoder beat %h dest %0d user %0d last %0d with no frame pair expected", data, dest, user, last));
      return;
    end
    pair = expected[out_index];
    if (out_pixel == 0 && out_tile == 0) begin
      out_first_cycle = core_cycle;
      out_pair_beats = 0;
    end
    if (pair.source[pair.tile_stream[out_tile]] == null) begin
      fail($sformatf("pair %0d has no frame at its luma base", pair.tag));
      return;
    end

    du = out_pixel % TILE_WIDTH;
    dv = out_pixel / TILE_WIDTH;
    pixel = pair.pixel(out_tile, du, dv);
    want_user = out_pixel == 0 && pair.tile_x[out_tile] == 0 && pair.tile_y[out_tile] == 0;
    want_last = out_pixel == TILE_WIDTH * TILE_HEIGHT - 1;
    if (data !== {16'h0000, pixel} || dest !== 1'(pair.tile_stream[out_tile]) || user !== want_user || last !== want_last) begin
      pair_mismatches++;
      // A wrong pair counts as one error; its first beats show what went wrong.
      if (pair_mismatches == 1) fail($sformatf("pair %0d stream %0d tile (%0d,%0d) pixel (%0d,%0d): expected Y %h Cb %h Cr %h dest %0d user %0d last %0d, got %h dest %0d user %0d last %0d",
                     pair.tag, pair.tile_stream[out_tile], pair.tile_x[out_tile], pair.tile_y[out_tile], du, dv,
                     pixel[15:0], pixel[31:16], pixel[47:32], pair.tile_stream[out_tile], want_user, want_last,
                     data, dest, user, last));
      else if (pair_mismatches <= 4) $display("ERROR %s %s: pair %0d tile %0d pixel (%0d,%0d): expected %h, got %h", test_name,
                                             stamp(), pair.tag, out_tile, du, dv, {16'h0000, pixel}, data);
    end
    beats_checked++;
    out_pair_beats++;
    out_hash = fnv(out_hash, beat_word(pixel, 1'(pair.tile_stream[out_tile]), want_user, want_last));
    out_pixel++;

    if (out_pixel == TILE_WIDTH * TILE_HEIGHT) begin
      if (out_tile < pair.model_tile_hash.size()) begin
        tiles_hashed++;
        if (pair.model_tile_hash[out_tile] != out_hash) begin
          fail($sformatf("bench reference and model disagree on pair %0d tile %0d (hash %h, model %h)", pair.tag,
                         out_tile, out_hash, pair.model_tile_hash[out_tile]));
        end
      end
      out_hash = FNV_START;
      out_pixel = 0;
      out_tile++;
      tiles = pair.tile_stream.size();
      if (out_tile == tiles) begin
        pairs_checked++;
        pair_done[pair.tag] = 1;
        pair_end[pair.tag] = core_cycle;
        if (pair_mismatches > 0) begin
          $display("ERROR %s %s: pair %0d had %0d mismatching beats of %0d", test_name, stamp(), pair.tag, pair_mismatches,
                   out_pair_beats);
        end
        pair_mismatches = 0;
        if (pair.measure) begin
          real ppc;
          ppc = real'(out_pair_beats) / real'(core_cycle - out_first_cycle + 1);
          $display("NOTE %s %s: pair %0d gave %0d beats in %0d cycles, %0.4f pixels per clock", test_name, stamp(),
                   pair.tag, out_pair_beats, core_cycle - out_first_cycle + 1, ppc);
          if (ppc < ppc_min) ppc_min = ppc;
          ppc_pairs++;
        end
        out_tile = 0;
        out_index++;
      end
    end
  endfunction

  // RING SIDE, once a ring cycle at the falling edge
  always @(negedge clk_ring) begin
    if (!finished) begin
      ring_cycle++;
      ring_reset_step();
      ring_drive();
      ring_monitor();
    end
  end

  function automatic void ring_reset_step();
    if (ring_reset_left > 0) begin
      ring_reset_left--;
      if (ring_reset_left == 0) begin
        rst_ring_n = 1'b1;
        ring_release_cycle = ring_cycle;
        ring_reset_seen = 1;
      end
      return;
    end
    if (ring_reset_request == 0) return;
    if (ring_reset_trigger == 1 && !(ring_triggered && $realtime > ring_trigger_time)) return;
    if (ring_reset_delay > 0) begin
      ring_reset_delay--;
      return;
    end
    rst_ring_n = 1'b0;
    ring_reset_left = ring_reset_request;
    ring_reset_request = 0;
    ring_assert_cycle = ring_cycle;
    ring_resets++;
    parse_phase = 0;
  endfunction

  // Compares what the node forwards in this cycle with what the beat of the cycle before asks for.
  function automatic void ring_monitor();
    int slot;
    if (!ring_reset_seen) return;
    if ($isunknown({ring_out_valid, irq})) fail($sformatf("unknown ring output: ring_out_valid %b irq %b", ring_out_valid, irq));
    if (!rst_ring_n && ring_cycle - ring_assert_cycle >= 2) begin
      if (ring_out_valid !== 1'b0) fail("ring_out_valid high while the ring is in reset");
      if (irq !== 1'b0) fail("irq high while the ring is in reset");
    end

    slot = !ring_cycle[0];
    if (!rst_ring_n || ring_cycle - ring_assert_cycle <= 2) begin
      mon_pending[slot] = 0;
      return;
    end
    if (!mon_pending[slot]) begin
      if (rst_ring_n && ring_out_valid === 1'b1 && ring_cycle - ring_release_cycle > 2) begin
        fail($sformatf("ring_out_valid with nothing sent a cycle before (data %h)", ring_out_data));
      end
      return;
    end
    mon_pending[slot] = 0;
    if (ring_out_valid !== mon_valid[slot]) begin
      fail($sformatf("ring_out_valid is %b, expected %b (beat %h of packet %0d)", ring_out_valid, mon_valid[slot],
                     mon_data[slot], mon_packet[slot]));
      return;
    end
    if (!mon_valid[slot]) return;
    if (mon_read_data[slot]) begin
      ring_response[mon_packet[slot]] = ring_out_data;
      if (mon_check[slot] && ring_out_data !== mon_expect[slot]) begin
        fail($sformatf("ring read answered %h, expected %h", ring_out_data, mon_expect[slot]));
      end
    end else if (ring_out_data !== mon_data[slot]) begin
      fail($sformatf("ring forwarded %h, expected %h (packet %0d)", ring_out_data, mon_data[slot], mon_packet[slot]));
    end
  endfunction

  function automatic void ring_drive();
    RingBeat beat;
    int slot;
    longint since_release;
    bit quiet;
    slot = ring_cycle[0];
    since_release = ring_cycle - ring_release_cycle;
    beat = null;
    if (ring_tx.size() > 0) begin
      if (ring_tx[0].at_cycle < 0 || ring_tx[0].at_cycle <= since_release) begin
        if (ring_tx[0].at_cycle >= 0 && ring_tx[0].at_cycle != since_release) begin
          fail($sformatf("ring beat meant for cycle %0d after the ring reset went out at %0d", ring_tx[0].at_cycle, since_release));
        end
        beat = ring_tx.pop_front();
      end
    end

    mon_pending[slot] = 1;
    mon_valid[slot] = 0;
    mon_read_data[slot] = 0;
    if (beat != null) begin
      ring_in_valid = beat.valid;
      ring_in_data = beat.data;
      mon_packet[slot] = beat.packet;
      mon_check[slot] = beat.check;
      mon_expect[slot] = beat.expect_data;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 32'h0;
      mon_packet[slot] = -1;
      mon_check[slot] = 0;
      mon_expect[slot] = 32'h0;
    end
    mon_data[slot] = ring_in_data;

    // The beat is sampled at the next rising edge. In reset, or within two cycles of its assertion,
    // nothing is expected. Packets whose header arrives in the first four cycles after release are dropped.
    if (!rst_ring_n) begin
      mon_pending[slot] = 0;
      parse_phase = 0;
      return;
    end
    quiet = since_release < 4;

    // A lone header has already been passed on, done set if it was ours, and nothing is executed.
    if (!ring_in_valid) begin
      parse_phase = 0;
      return;
    end

    if (parse_phase == 0) begin
      parse_header = ring_in_data;
      parse_drop = quiet;
      parse_ours = !quiet && ring_in_data[29:24] == NODE_ID && !ring_in_data[30];
      parse_read = ring_in_data[31];
      parse_phase = 1;
      mon_valid[slot] = !parse_drop;
      mon_data[slot] = parse_ours ? (ring_in_data | 32'h4000_0000) : ring_in_data;
    end else begin
      parse_phase = 0;
      mon_valid[slot] = !parse_drop;
      mon_read_data[slot] = parse_ours && parse_read;
      ring_packets++;
      if (parse_ours && !parse_read) arm_triggers($realtime + 5.0);
    end
  endfunction

  // The data beat of a register write can start a reset a set number of cycles after the edge that samples it.
  function automatic void arm_triggers(realtime edge_time);
    if (ring_reset_request != 0 && ring_reset_trigger == 1 && !ring_triggered) begin
      ring_triggered = 1;
      ring_trigger_time = edge_time;
    end
    if (core_reset_request != 0 && core_reset_trigger == 1 && !core_triggered) begin
      core_triggered = 1;
      core_trigger_time = edge_time;
    end
  endfunction

  // Sends one packet and waits until the node has forwarded it; returns the data beat seen.
  task automatic ring_packet(input logic [31:0] header, input logic [31:0] data, input bit check,
                             input logic [31:0] expect_data, output logic [31:0] response);
    RingBeat first;
    RingBeat second;
    int packet;
    ring_packet_counter++;
    packet = ring_packet_counter;
    first = new();
    first.valid = 1;
    first.data = header;
    first.packet = packet;
    first.at_cycle = -1;
    second = new();
    second.valid = 1;
    second.data = data;
    second.check = check;
    second.expect_data = expect_data;
    second.packet = packet;
    second.at_cycle = -1;
    ring_tx.push_back(first);
    ring_tx.push_back(second);
    while (ring_tx.size() != 0) @(negedge clk_ring);
    repeat (3) @(negedge clk_ring);
    response = ring_response.exists(packet) ? ring_response[packet] : 32'hxxxx_xxxx;
  endtask

  task automatic ring_write(input int address, input logic [31:0] data);
    logic [31:0] response;
    ring_packet({1'b0, 1'b0, NODE_ID, 16'h0000, 8'(address)}, data, 0, 0, response);
  endtask

  task automatic ring_read(input int address, output logic [31:0] value);
    int packet;
    ring_packet({1'b1, 1'b0, NODE_ID, 16'h0000, 8'(address)}, 32'h0, 0, 0, value);
    packet = ring_packet_counter;
    if (!ring_response.exists(packet)) fail($sformatf("ring read of 0x%02h got no answer", address));
  endtask

  // CASE INTERPRETER
  int pc = 0;
  int op;
  int nargs;

  function automatic longint arg(int index);
    return longint'(case_words[pc + 1 + index]);
  endfunction

  function automatic string text_of(int first, int count);
    string text;
    logic [63:0] word;
    text = "";
    for (int i = 0; i < count; i++) begin
      word = case_words[pc + 1 + first + i];
      for (int k = 7; k >= 0; k--) begin
        if (word[8 * k +: 8] != 0) text = {text, string'(word[8 * k +: 8])};
      end
    end
    return text;
  endfunction

  task automatic wait_core(input longint cycles, input string what, input longint timeout, ref bit done);
    longint start;
    start = core_cycle;
    while (!done) begin
      @(negedge clk_core);
      if (core_cycle - start > timeout) begin
        fail($sformatf("time-out after %0d cycles waiting for %s", timeout, what));
        finish_run();
      end
    end
  endtask

  task automatic do_scene();
    Scene scene;
    logic [63:0] word;
    scene = new();
    for (int i = 1; i < nargs; i++) begin
      word = case_words[pc + 1 + i];
      scene.kx.push_back(longint'($signed(word[63:48])));
      scene.ky.push_back(longint'($signed(word[47:32])));
      scene.phase.push_back(longint'(word[31:12]));
      scene.amp.push_back(longint'(word[7:0]));
    end
    scenes[int'(arg(0))] = scene;
  endtask

  task automatic do_frame();
    Frame frame;
    longint hash_y;
    longint hash_c;
    frame = new();
    frame.id = int'(arg(0));
    frame.width = int'(arg(1));
    frame.height = int'(arg(2));
    frame.base_y = arg(3);
    frame.base_c = arg(4);
    frame.stride = arg(5);
    render_frame(frame, int'(arg(6)), int'(arg(7)), int'(arg(8)), arg(9), arg(10), arg(11), arg(12));
    hash_y = plane_hash(frame.luma);
    hash_c = plane_hash(frame.chroma);
    if (hash_y != arg(13) || hash_c != arg(14)) begin
      fail($sformatf("frame %0d renders differently from the case generator (hash %h %h, generator %h %h)", frame.id,
                     hash_y, hash_c, arg(13), arg(14)));
    end
    frames[frame.id] = frame;
  endtask

  task automatic do_expect();
    Pair pair;
    int tiles;
    pair = new();
    pair.tag = int'(arg(0));
    pair.width = int'(arg(1));
    pair.height = int'(arg(2));
    pair.en = int'(arg(3));
    pair.measure = arg(4) & 1;
    for (int s = 0; s < 2; s++) begin
      pair.base_y[s] = arg(5 + 7 * s);
      pair.base_c[s] = arg(6 + 7 * s);
      pair.stride[s] = arg(7 + 7 * s);
      pair.ox[s] = arg(8 + 7 * s);
      pair.oy[s] = arg(9 + 7 * s);
      pair.a[s] = arg(10 + 7 * s);
      pair.b[s] = arg(11 + 7 * s);
    end
    pair.model_burst_hash = arg(19);
    tiles = int'(arg(20));
    for (int t = 0; t < tiles; t++) pair.model_tile_hash.push_back(arg(21 + t));
    pair.prepare();
    if (pair.burst_hash() != pair.model_burst_hash) begin
      fail($sformatf("bench and model disagree on the bursts of pair %0d (hash %h, model %h)", pair.tag, pair.burst_hash(),
                     pair.model_burst_hash));
    end
    for (int s = 0; s < 2; s++) begin
      if (pair.en[s] && (pair.source[s] == null || pair.source[s].base_c != pair.base_c[s]
                         || pair.source[s].stride != pair.stride[s] || pair.source[s].width != pair.width)) begin
        fail($sformatf("pair %0d stream %0d has no matching frame in DRAM", pair.tag, s));
        return;
      end
    end
    check_reference(pair);
    expected.push_back(pair);
  endtask

  // The reference warp must give the model's tile hashes before any beat is judged by it.
  function automatic void check_reference(Pair pair);
    longint hash;
    bit user;
    bit last;
    if (pair.model_tile_hash.size() != pair.tile_stream.size()) begin
      fail($sformatf("pair %0d has %0d tile hashes for %0d tiles", pair.tag, pair.model_tile_hash.size(),
                     pair.tile_stream.size()));
      return;
    end
    foreach (pair.tile_stream[t]) begin
      hash = FNV_START;
      for (int n = 0; n < TILE_WIDTH * TILE_HEIGHT; n++) begin
        user = n == 0 && pair.tile_x[t] == 0 && pair.tile_y[t] == 0;
        last = n == TILE_WIDTH * TILE_HEIGHT - 1;
        hash = fnv(hash, beat_word(pair.pixel(t, n % TILE_WIDTH, n / TILE_WIDTH), 1'(pair.tile_stream[t]), user, last));
      end
      if (hash != pair.model_tile_hash[t]) begin
        fail($sformatf("bench reference and model disagree on pair %0d tile %0d (hash %h, model %h)", pair.tag, t,
                       hash, pair.model_tile_hash[t]));
        return;
      end
    end
  endfunction

  task automatic do_tap();
    Tap tap;
    tap = new();
    tap.tag = int'(arg(0));
    tap.frame_id[0] = int'($signed(arg(1)));
    tap.frame_id[1] = int'($signed(arg(2)));
    tap.vblank = arg(3);
    tap.start[0] = arg(4);
    tap.start[1] = arg(5);
    tap.hblank[0] = arg(6);
    tap.hblank[1] = arg(7);
    tap.lines[0] = int'(arg(8));
    tap.lines[1] = int'(arg(9));
    tap.mode = int'(arg(10));
    tap.idle_percent = int'(arg(11));
    tap.after_reset = arg(12) & 1;
    tap.from_minimum = (arg(12) >> 1) & 1;
    for (int s = 0; s < 2; s++) tap.beats[s] = nargs > 13 ? int'(arg(13 + s)) : 0;
    tap.releases = core_releases;
    tap_queue.push_back(tap);
  endtask

  task automatic do_read();
    logic [31:0] value;
    longint signed_value;
    int address;
    int mode;
    logic [31:0] want;
    logic [31:0] mask;
    string label;
    address = int'(arg(0));
    mode = int'(arg(1));
    want = arg(2);
    mask = arg(3);
    label = text_of(4, nargs - 4);
    ring_read(address, value);
    signed_value = longint'($signed(value));
    case (mode & 255)
      0: if ((value & mask) !== (want & mask)) fail($sformatf("%s (0x%02h) reads %h, expected %h under mask %h", label, address, value, want, mask));
      1: if (!(signed_value > 0)) fail($sformatf("%s (0x%02h) reads %0d, expected a positive value", label, address, signed_value));
      2: if (!(signed_value < 0)) fail($sformatf("%s (0x%02h) reads %0d, expected a negative value", label, address, signed_value));
      4: if ((value & mask) < (want & mask)) fail($sformatf("%s (0x%02h) reads %0d, expected at least %0d", label, address, value & mask, want & mask));
      default: ;
    endcase
    if (mode & 256) $display("NOTE %s %s: %s (0x%02h) reads %h (%0d)", test_name, stamp(), label, address, value, signed_value);
  endtask

  task automatic do_poll();
    logic [31:0] value;
    longint start;
    start = core_cycle;
    forever begin
      ring_read(int'(arg(0)), value);
      if ((value & arg(1)) == arg(2)) break;
      if (core_cycle - start > arg(3)) begin
        fail($sformatf("register 0x%02h still reads %h after %0d cycles, waiting for %h under mask %h", arg(0), value,
                       arg(3), arg(2), arg(1)));
        break;
      end
    end
  endtask

  task automatic do_raw();
    RingBeat beat;
    int count;
    int last_packet;
    longint at;
    count = int'(arg(0));
    at = $signed(arg(1));
    ring_packet_counter++;
    last_packet = ring_packet_counter;
    for (int i = 0; i < count; i++) begin
      beat = new();
      beat.valid = arg(2 + 3 * i) & 1;
      beat.check = (arg(2 + 3 * i) >> 1) & 1;
      beat.data = arg(3 + 3 * i);
      beat.expect_data = arg(4 + 3 * i);
      beat.packet = last_packet;
      beat.at_cycle = at >= 0 ? at + i : -1;
      ring_tx.push_back(beat);
    end
    while (ring_tx.size() != 0) @(negedge clk_ring);
    repeat (3) @(negedge clk_ring);
  endtask

  task automatic do_reset();
    int which;
    int trigger;
    int delay;
    int clock;
    which = int'(arg(0));
    trigger = int'(arg(3));
    delay = int'(arg(4));
    clock = int'(arg(5));
    core_triggered = 0;
    ring_triggered = 0;
    if (which == 3) begin
      ring_reset_delay = delay;
      ring_reset_trigger = trigger;
      ring_reset_request = int'(arg(2));
      core_reset_delay = 0;
      core_reset_trigger = 2;
      core_reset_request = int'(arg(1));
    end else if (which == 1) begin
      core_reset_delay = delay;
      core_reset_trigger = trigger;
      core_reset_request = int'(arg(1));
    end else begin
      ring_reset_delay = delay;
      ring_reset_trigger = trigger;
      ring_reset_request = int'(arg(2));
    end
    if (trigger == 0) wait_reset();
  endtask

  task automatic wait_reset();
    longint start;
    start = core_cycle;
    while (core_reset_request != 0 || ring_reset_request != 0 || core_reset_left != 0 || ring_reset_left != 0) begin
      @(negedge clk_core);
      if (core_cycle - start > 200000) begin
        fail("time-out waiting for a reset to be applied");
        finish_run();
      end
    end
  endtask

  task automatic do_write();
    ring_write(int'(arg(0)), arg(1));
  endtask

  task automatic wait_out_done(input longint timeout);
    longint start;
    start = core_cycle;
    while (out_index < expected.size()) begin
      @(negedge clk_core);
      if (core_cycle - start > timeout) begin
        fail($sformatf("time-out after %0d cycles: output of pair %0d stopped at tile %0d pixel %0d (%0d bursts of it checked)",
                       timeout, expected[out_index].tag, out_tile, out_pixel, bursts_checked));
        finish_run();
      end
    end
  endtask

  task automatic wait_out_beats(input int tag, input int beats, input longint timeout);
    longint start;
    int index;
    start = core_cycle;
    forever begin
      if (pair_done.exists(tag)) break;
      index = out_index;
      if (index < expected.size()) begin
        if (expected[index].tag == tag && out_tile * TILE_WIDTH * TILE_HEIGHT + out_pixel >= beats) break;
      end
      @(negedge clk_core);
      if (core_cycle - start > timeout) begin
        fail($sformatf("time-out after %0d cycles waiting for %0d beats of pair %0d", timeout, beats, tag));
        finish_run();
      end
    end
  endtask

  task automatic wait_tap_beats(input int tag, input int stream, input int beats, input longint timeout);
    longint start;
    start = core_cycle;
    while (!(tap_progress_tag == tag && tap_progress[stream] >= beats) && !(taps_done_tag >= tag)) begin
      @(negedge clk_core);
      if (core_cycle - start > timeout) begin
        fail($sformatf("time-out after %0d cycles waiting for tap %0d stream %0d beat %0d", timeout, tag, stream, beats));
        finish_run();
      end
    end
  endtask

  task automatic wait_tap_idle(input longint timeout);
    longint start;
    start = core_cycle;
    while (tap_active || tap_queue.size() > 0) begin
      @(negedge clk_core);
      if (core_cycle - start > timeout) begin
        fail($sformatf("time-out after %0d cycles waiting for the tap to finish", timeout));
        finish_run();
      end
    end
  endtask

  // The timed start comes D + 4 cycles after the later last tap beat, and the warp stays busy in the
  // first cycle after its last pixel has left, so the minimum frame period is one cycle longer than
  // the warp time. D cancels between two pairs with the same D.
  task automatic do_warp_time(input int tag, input longint delay, input int mode, input longint timeout);
    longint start;
    longint warp;
    longint period;
    start = core_cycle;
    while (!pair_done.exists(tag)) begin
      @(negedge clk_core);
      if (core_cycle - start > timeout) begin
        fail($sformatf("time-out after %0d cycles waiting for the output of pair %0d", timeout, tag));
        finish_run();
      end
    end
    if (!tap_end.exists(tag)) begin
      fail($sformatf("pair %0d has no tap of its own", tag));
      return;
    end
    warp = pair_end[tag] + 1 - (tap_end[tag] + 4 + delay);
    period = warp + 1;
    if (mode == 0) begin
      warp_minimum = period;
      $display("NOTE %s %s: pair %0d gives a warp time of %0d cycles and a minimum frame period of %0d cycles", test_name,
               stamp(), tag, warp, period);
    end else if (period != warp_minimum) begin
      fail($sformatf("pair %0d gives a minimum frame period of %0d cycles, not the %0d measured before", tag, period,
                     warp_minimum));
    end
  endtask

  task automatic do_idle(input longint cycles);
    idle_check = 1;
    repeat (cycles) @(negedge clk_core);
    idle_check = 0;
  endtask

  task automatic do_latency_figure();
    logic [31:0] value;
    string size;
    size = arg(0) == 0 ? "short" : "long";
    ring_read(REG_LATENCY, value);
    $display("NOTE %s %s: LATENCY reads %0d cycles for %0d profile entries", test_name, stamp(), value[19:0], arg(1));
    if (value[19:0] == 0 || value[19:0] == 20'hFFFFF) fail($sformatf("LATENCY reads %0d", value[19:0]));
    $display("FIGURE latency_%s_entries %0d", size, arg(1));
    $display("FIGURE latency_%s_cycles %0d", size, value[19:0]);
  endtask

  initial begin
    logic [63:0] header;
    // Both resets are applied from the start; gate-level runs begin from random states.
    #0.3;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    core_reset_left = 0;
    core_reset_request = 24;
    ring_reset_request = 6;
    core_reset_trigger = 0;
    ring_reset_trigger = 0;
    wait_reset();
    if (case_words[0] === '1) begin
      fail($sformatf("no case file %s", case_file));
      finish_run();
    end

    // The quiet time after the ring reset
    repeat (6) @(negedge clk_ring);

    forever begin
      // The time step goes on after $finish, so the interpreter must stop here.
      if (finished) begin
        forever @(negedge clk_core);
      end
      header = case_words[pc];
      op = int'(header[63:48]);
      nargs = int'(header[47:32]);
      record_number = int'(header[31:0]);
      if (header === '1) begin
        fail("case file ends without an end record");
        finish_run();
      end
      case (op)
        OP_END: begin
          if (out_index < expected.size()) fail($sformatf("run ends with %0d frame pairs still expected",
                                                                       expected.size() - out_index));
          finish_run();
        end
        OP_PRINT: $display("CHECK %s: %s", test_name, text_of(0, nargs));
        OP_SCENE: do_scene();
        OP_FRAME: do_frame();
        OP_WRITE: do_write();
        OP_READ: do_read();
        OP_POLL: do_poll();
        OP_RAW: do_raw();
        OP_EXPECT: do_expect();
        OP_TAP: do_tap();
        OP_WAIT_TAP: wait_tap_idle(arg(0));
        OP_WAIT_TAP_BEATS: wait_tap_beats(int'(arg(0)), int'(arg(1)), int'(arg(2)), arg(3));
        OP_WAIT_OUT: wait_out_done(arg(0));
        OP_WAIT_OUT_BEATS: wait_out_beats(int'(arg(0)), int'(arg(1)), arg(2));
        OP_WAIT_CORE: repeat (arg(0)) @(negedge clk_core);
        OP_WAIT_RING: repeat (arg(0)) @(negedge clk_ring);
        OP_RESET: do_reset();
        OP_WAIT_RESET: wait_reset();
        OP_ENC: begin
          enc_mode = int'(arg(0));
          enc_param_a = int'(arg(1));
          enc_param_b = int'(arg(2));
          enc_param_c = int'(arg(3));
          enc_stall_length = enc_param_a;
          enc_stall_left = 0;
          enc_beats_to_stall = enc_param_c;
        end
        OP_NOC: begin
          noc_latency = arg(0);
          ar_mode = int'(arg(1));
          ar_param = int'(arg(2));
          r_mode = int'(arg(3));
          r_param = int'(arg(4));
          error_from = arg(5) == 64'hFFFF_FFFF_FFFF_FFFF ? -1 : bursts_accepted + arg(5);
          error_count = int'(arg(6));
          ar_gap_next = 0;
          r_gap_next = 0;
        end
        OP_IDLE: do_idle(arg(0));
        OP_FIGURE_PPC: begin
          if (ppc_pairs == 0) fail("no measured frame pair for pixels_per_clock");
          else $display("FIGURE pixels_per_clock %0.4f", ppc_min);
        end
        OP_FIGURE_LATENCY: do_latency_figure();
        OP_IRQ: begin
          repeat (3) @(negedge clk_ring);
          if (irq !== 1'(arg(0))) fail($sformatf("irq is %b, expected %0d", irq, arg(0)));
        end
        OP_LIMIT: cycle_limit = arg(0);
        OP_WARP_TIME: do_warp_time(int'(arg(0)), arg(1), int'(arg(2)), arg(3));
        OP_FLUSH: begin
          expected.delete();
          out_index = 0;
          ar_index = 0;
          out_tile = 0;
          out_pixel = 0;
          ar_burst = 0;
        end
        default: begin
          fail($sformatf("unknown case record %0d at word %0d", op, pc));
          finish_run();
        end
      endcase
      pc += 1 + nargs;
    end
  end

endmodule
