// Takes the place of kaituna_eis in the main testbench. The gate-level netlist sits inside, renamed
// kaituna_eis_gates, and is shifted through every chain before the bench's case goes on.
module kaituna_eis (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         isp_tvalid,
  input  logic         isp_tdest,
  input  logic         isp_tuser,
  input  logic         isp_tlast,
  input  logic [31:0]  isp_tdata,
  output logic         isp_tready,
  output logic         noc_arvalid,
  input  logic         noc_arready,
  output logic [39:0]  noc_araddr,
  output logic [7:0]   noc_arlen,
  input  logic         noc_rvalid,
  input  logic         noc_rlast,
  input  logic [127:0] noc_rdata,
  input  logic [1:0]   noc_rresp,
  output logic         noc_rready,
  output logic         enc_tvalid,
  output logic         enc_tdest,
  output logic         enc_tuser,
  output logic         enc_tlast,
  output logic [63:0]  enc_tdata,
  input  logic         enc_tready,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  output logic         irq
);

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;         // shift cycles past two chain lengths
  localparam int SEARCH_WINDOW = 1024;

  // PLAN
  // One word a chain from the chain file: bit 31 inverting, bit 30 clk_ring, bits 29:0 length.
  logic [31:0] plan [CHAINS];
  int chain_length [CHAINS];
  bit chain_inverts [CHAINS];
  bit chain_on_ring [CHAINS];
  int seed;
  bit plan_ok;

  // SHIFT STATE
  bit shifting = 0;
  bit core_hidden = 0;
  bit ring_hidden = 0;
  logic [15:0] shift_data = '0;
  logic [31:0] pattern [CHAINS];
  bit sent [CHAINS][$];
  bit seen [CHAINS][$];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int core_steps = 0;
  int ring_steps = 0;
  bit bench_moved = 0;

  // NETLIST
  wire gate_isp_tready;
  wire gate_noc_arvalid;
  wire [39:0] gate_noc_araddr;
  wire [7:0] gate_noc_arlen;
  wire gate_noc_rready;
  wire gate_enc_tvalid;
  wire gate_enc_tdest;
  wire gate_enc_tuser;
  wire gate_enc_tlast;
  wire [63:0] gate_enc_tdata;
  wire gate_ring_out_valid;
  wire [31:0] gate_ring_out_data;
  wire gate_irq;

  kaituna_eis_gates gates (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .test_mode(shifting ? 1'b1 : test_mode),
    .scan_en(shifting ? 1'b1 : scan_en),
    .scan_in(shifting ? shift_data : scan_in),
    .scan_out(scan_out),
    .isp_tvalid(isp_tvalid),
    .isp_tdest(isp_tdest),
    .isp_tuser(isp_tuser),
    .isp_tlast(isp_tlast),
    .isp_tdata(isp_tdata),
    .isp_tready(gate_isp_tready),
    .noc_arvalid(gate_noc_arvalid),
    .noc_arready(noc_arready),
    .noc_araddr(gate_noc_araddr),
    .noc_arlen(gate_noc_arlen),
    .noc_rvalid(noc_rvalid),
    .noc_rlast(noc_rlast),
    .noc_rdata(noc_rdata),
    .noc_rresp(noc_rresp),
    .noc_rready(gate_noc_rready),
    .enc_tvalid(gate_enc_tvalid),
    .enc_tdest(gate_enc_tdest),
    .enc_tuser(gate_enc_tuser),
    .enc_tlast(gate_enc_tlast),
    .enc_tdata(gate_enc_tdata),
    .enc_tready(enc_tready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(gate_ring_out_valid),
    .ring_out_data(gate_ring_out_data),
    .irq(gate_irq)
  );

  // PORTS SEEN BY THE BENCH
  // From the start of the shift until a domain's reset the bench sees that domain idle, because
  // its flops hold scan data and its outputs toggle with it.
  assign isp_tready = core_hidden ? 1'b1 : gate_isp_tready;
  assign noc_arvalid = core_hidden ? 1'b0 : gate_noc_arvalid;
  assign noc_araddr = core_hidden ? '0 : gate_noc_araddr;
  assign noc_arlen = core_hidden ? '0 : gate_noc_arlen;
  assign noc_rready = core_hidden ? 1'b1 : gate_noc_rready;
  assign enc_tvalid = core_hidden ? 1'b0 : gate_enc_tvalid;
  assign enc_tdest = core_hidden ? 1'b0 : gate_enc_tdest;
  assign enc_tuser = core_hidden ? 1'b0 : gate_enc_tuser;
  assign enc_tlast = core_hidden ? 1'b0 : gate_enc_tlast;
  assign enc_tdata = core_hidden ? '0 : gate_enc_tdata;
  assign ring_out_valid = ring_hidden ? 1'b0 : gate_ring_out_valid;
  assign ring_out_data = ring_hidden ? '0 : gate_ring_out_data;
  assign irq = ring_hidden ? 1'b0 : gate_irq;

  // PATTERN
  function automatic bit next_bit(int chain);
    logic [31:0] value;
    value = pattern[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    pattern[chain] = value;
    return value[0];
  endfunction

  // One step of the chains of a clock, at its falling edge: scan_out holds the bit that entered
  // scan_in exactly one chain length of rising edges before, inverted on an inverting chain.
  function automatic void step(bit ring, int count);
    bit bit_in;
    bit expected;
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_on_ring[c] != ring) continue;
      seen[c].push_back(scan_out[c]);
      if (count >= chain_length[c]) begin
        expected = sent[c][count - chain_length[c]] ^ chain_inverts[c];
        if (scan_out[c] !== expected) begin
          if (wrong[c] == 0) first_wrong[c] = count;
          wrong[c]++;
        end
      end
      bit_in = next_bit(c);
      sent[c].push_back(bit_in);
      shift_data[c] = bit_in;
    end
  endfunction

  always @(negedge clk_core) begin
    if (shifting) begin
      step(0, core_steps);
      core_steps++;
    end
  end

  // DIAGNOSIS
  // Searches the inputs of the failing chain's clock for the one its output follows, with the
  // delay and inversion that fit best.
  function automatic string diagnose(int chain);
    int steps;
    int best_source;
    int best_delay;
    int best_wrong;
    bit best_inverts;
    string polarity;
    int longest;
    int start;
    int stop;
    int ones;
    int mismatch;
    steps = seen[chain].size();
    longest = 0;
    for (int c = 0; c < CHAINS; c++) if (chain_on_ring[c] == chain_on_ring[chain] && chain_length[c] > longest) longest = chain_length[c];
    start = longest + longest / 4;
    stop = start + SEARCH_WINDOW < steps ? start + SEARCH_WINDOW : steps;
    if (stop - start < 64) return "too few steps to diagnose";
    ones = 0;
    for (int n = start; n < stop; n++) ones += int'(seen[chain][n]);
    if (ones == 0 || ones == stop - start) return $sformatf("scan_out[%0d] stays at %0d", chain, ones ? 1 : 0);
    best_wrong = stop - start + 1;
    best_source = -1;
    best_delay = 0;
    best_inverts = 0;
    for (int source = 0; source < CHAINS; source++) begin
      if (chain_on_ring[source] != chain_on_ring[chain]) continue;
      for (int delay = 1; delay <= start; delay++) begin
        mismatch = 0;
        for (int n = start; n < stop; n++) mismatch += int'(seen[chain][n] ^ sent[source][n - delay]);
        if (mismatch < best_wrong) begin
          best_wrong = mismatch;
          best_source = source;
          best_delay = delay;
          best_inverts = 0;
        end
        if (stop - start - mismatch < best_wrong) begin
          best_wrong = stop - start - mismatch;
          best_source = source;
          best_delay = delay;
          best_inverts = 1;
        end
      end
    end
    if (best_wrong > (stop - start) / 20) return $sformatf("scan_out[%0d] follows no scan input within %0d cycles", chain, start);
    polarity = best_inverts ? "inverted" : "not inverted";
    return $sformatf("scan_out[%0d] follows scan_in[%0d] after %0d cycles, %s", chain, best_source, best_delay, polarity);
  endfunction

  function automatic void report_chains();
    int checked;
    string clock;
    string polarity;
    for (int c = 0; c < CHAINS; c++) begin
      checked = seen[c].size() - chain_length[c];
      clock = chain_on_ring[c] ? "clk_ring" : "clk_core";
      polarity = chain_inverts[c] ? "inverting" : "non-inverting";
      if (wrong[c] == 0 && checked >= chain_length[c] + MARGIN) begin
        $display("SCAN-SHIFT PASS chain %0d: %0d flops on %s, %s, %0d bits back after %0d cycles", c, chain_length[c],
                 clock, polarity, checked, chain_length[c]);
      end else if (wrong[c] == 0) begin
        $display("SCAN-SHIFT FAIL chain %0d: only %0d bits checked", c, checked);
      end else begin
        $display("SCAN-SHIFT FAIL chain %0d: %0d of %0d bits wrong, the first at cycle %0d; %s", c, wrong[c], checked,
                 first_wrong[c], diagnose(c));
      end
    end
  endfunction

  // SEQUENCE
  initial begin
    int core_needed;
    int ring_needed;
    string plan_file;
    plan_ok = 1;
    if (!$value$plusargs("scan_seed=%d", seed)) seed = 1;
    if (!$value$plusargs("scan_plan=%s", plan_file)) begin
      $display("SCAN-SHIFT FAIL no +scan_plan");
      plan_ok = 0;
    end else begin
      for (int c = 0; c < CHAINS; c++) plan[c] = '0;
      $readmemh(plan_file, plan);
    end
    core_needed = 0;
    ring_needed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      chain_length[c] = int'(plan[c][29:0]);
      chain_inverts[c] = plan[c][31];
      chain_on_ring[c] = plan[c][30];
      pattern[c] = 32'h9E37_79B9 * 32'(c + 1) ^ 32'(seed);
      if (pattern[c] == 0) pattern[c] = 1;
      wrong[c] = 0;
      if (chain_length[c] == 0) plan_ok = 0;
      if (chain_on_ring[c] && 2 * chain_length[c] + MARGIN > ring_needed) ring_needed = 2 * chain_length[c] + MARGIN;
      if (!chain_on_ring[c] && 2 * chain_length[c] + MARGIN > core_needed) core_needed = 2 * chain_length[c] + MARGIN;
    end
    if (!plan_ok) $display("SCAN-SHIFT FAIL the chain plan has an empty chain");

    // The bench's power-up reset comes first and is left alone.
    wait (!rst_core_n && !rst_ring_n);
    wait (rst_core_n && rst_ring_n);
    @(negedge clk_ring);

    // SHIFT
    core_hidden = 1;
    ring_hidden = 1;
    shifting = 1;
    while (ring_steps < ring_needed || core_steps < core_needed) begin
      step(1, ring_steps);
      ring_steps++;
      @(negedge clk_ring);
      if (!rst_core_n || !rst_ring_n || isp_tvalid || ring_in_valid) bench_moved = 1;
    end
    shifting = 0;
    $display("SCAN-SHIFT NOTE shift mode left at %0.3f ns after %0d clk_core and %0d clk_ring cycles", $realtime,
             core_steps, ring_steps);
    report_chains();
    if (bench_moved) $display("SCAN-SHIFT FAIL the bench reset the block or sent traffic during the shift");

    // RESETS AFTER THE SHIFT
    // Each domain shows its real outputs from its reset on, or both from the first traffic.
    fork
      begin
        wait (!rst_core_n);
        core_hidden = 0;
      end
      begin
        wait (!rst_ring_n);
        ring_hidden = 0;
      end
      begin
        wait (isp_tvalid || ring_in_valid);
        core_hidden = 0;
        ring_hidden = 0;
      end
    join_none
  end

  // Reset lengths after the shift, counted in rising edges of each clock
  int core_reset_edges = 0;
  int ring_reset_edges = 0;
  bit core_reset_done = 0;
  bit ring_reset_done = 0;
  bit reset_reported = 0;

  always @(posedge clk_core) if (ring_steps > 0 && !shifting && !rst_core_n && !core_reset_done) core_reset_edges++;
  always @(posedge clk_ring) if (ring_steps > 0 && !shifting && !rst_ring_n && !ring_reset_done) ring_reset_edges++;
  always @(posedge rst_core_n) if (core_reset_edges > 0) core_reset_done = 1;
  always @(posedge rst_ring_n) if (ring_reset_edges > 0) ring_reset_done = 1;

  always @(posedge isp_tvalid or posedge ring_in_valid) begin
    if (!reset_reported && ring_steps > 0 && !shifting) begin
      reset_reported = 1;
      if (core_reset_done && ring_reset_done && core_reset_edges >= 16 && ring_reset_edges >= 4) begin
        $display("SCAN-SHIFT PASS reset: rst_core_n low for %0d clk_core cycles and rst_ring_n for %0d clk_ring cycles after the shift, before traffic",
                 core_reset_edges, ring_reset_edges);
      end else begin
        $display("SCAN-SHIFT FAIL reset: before traffic rst_core_n was low for %0d clk_core cycles and rst_ring_n for %0d clk_ring cycles after the shift (16 and 4 needed)",
                 core_reset_edges, ring_reset_edges);
      end
    end
  end

endmodule
