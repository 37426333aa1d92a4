// Profile search of both streams over shifts -64..+64 with a SAD lane array and a subpixel fit.
module eis_correlator #(
  parameter int LANES = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                pair_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  eis_pkg::eis_cfg_t   pair_cfg,        // geometry only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]          pair_search,
  output logic                corr_stream,
  output logic                corr_cur_ce,
  output logic [7:0]          corr_cur_addr,
  output logic                corr_prev_ce,
  output logic [7:0]          corr_prev_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]        corr_cur_rdata,  // bits 255:252 hold no entry
  input  logic [255:0]        corr_prev_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]          search_release,
  output logic                search_busy,
  output logic                shift_valid,
  output logic                shift_stream,
  output logic signed [13:0]  shift_t,
  output logic signed [13:0]  shift_b,
  output logic signed [13:0]  shift_l,
  output logic signed [13:0]  shift_r
);

  localparam int PASSES = (129 + LANES - 1) / LANES;
  localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1;
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = (LANES + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int LANE_BITS = $clog2(LANES);
  localparam logic [PASS_BITS-1:0] LAST_PASS = PASS_BITS'(PASSES - 1);
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);
  localparam logic signed [8:0] FIRST_SHIFT = -9'sd64;
  localparam logic signed [8:0] LAST_SHIFT = 9'sd64;
  localparam logic signed [8:0] LAST_LANE_SHIFT = 9'(PASSES * LANES - 65);
  localparam logic [10:0] LANES_LESS_ONE = 11'(LANES - 1);

  function automatic logic [7:0] word_base(input logic [1:0] profile_index);
    case (profile_index)
      2'd0:    word_base = 8'd0;
      2'd1:    word_base = 8'd80;
      2'd2:    word_base = 8'd160;
      default: word_base = 8'd205;
    endcase
  endfunction

  function automatic logic [20:0] word_entry(input logic [251:0] word, input logic [3:0] position);
    case (position)
      4'd1:    word_entry = word[41:21];
      4'd2:    word_entry = word[62:42];
      4'd3:    word_entry = word[83:63];
      4'd4:    word_entry = word[104:84];
      4'd5:    word_entry = word[125:105];
      4'd6:    word_entry = word[146:126];
      4'd7:    word_entry = word[167:147];
      4'd8:    word_entry = word[188:168];
      4'd9:    word_entry = word[209:189];
      4'd10:   word_entry = word[230:210];
      4'd11:   word_entry = word[251:231];
      default: word_entry = word[20:0];
    endcase
  endfunction

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // PAIR CAPTURE
  // pair_cfg is held until the next pair_done, so a pair that waits for the previous search
  // only needs its stream set kept here.
  logic       job_pending;
  logic [1:0] job_search;
  logic       start;
  logic       active;

  assign start = job_pending && !active;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      job_pending <= 1'b0;
    end else if (pair_done && (pair_search != 2'b00)) begin
      job_pending <= 1'b1;
    end else if (start) begin
      job_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_done) begin
      job_search <= pair_search;
    end
  end

  // PASS SEQUENCER
  logic                 stream;
  logic                 second;       // stream 1 follows stream 0
  logic [9:0]           columns;
  logic [9:0]           rows;
  logic [1:0]           profile;
  logic [PASS_BITS-1:0] pass;
  logic [10:0]          left;         // cycles to the end of the pass
  logic [9:0]           entries;
  logic [9:0]           stop_entry;   // N - 2, the last index from which the clamped index moves
  logic                 pass_end;
  logic                 last_pass;
  logic                 stream_end;
  logic [1:0]           next_profile;
  logic [9:0]           next_entries;
  logic [1:0]           release_q;

  assign pass_end = (left == 11'd0);
  assign last_pass = (pass == LAST_PASS);
  assign stream_end = pass_end && last_pass && (profile == 2'd3);
  assign next_profile = profile + 2'd1;
  assign next_entries = next_profile[1] ? rows : columns;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      active <= 1'b0;
      release_q <= 2'b00;
    end else begin
      release_q <= 2'b00;
      if (start) begin
        active <= 1'b1;
      end else if (active && stream_end) begin
        release_q[stream] <= 1'b1;
        if (!second) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stream <= !job_search[0];
      second <= &job_search;
      columns <= pair_cfg.width[11:2];
      rows <= pair_cfg.height[11:2];
      profile <= 2'd0;
      pass <= '0;
      entries <= pair_cfg.width[11:2];
      stop_entry <= pair_cfg.width[11:2] - 10'd2;
      left <= LANES_LESS_ONE + {1'b0, pair_cfg.width[11:2]};
    end else if (active && pass_end) begin
      if (!last_pass) begin
        pass <= pass + 1'b1;
        left <= LANES_LESS_ONE + {1'b0, entries};
      end else if (profile != 2'd3) begin
        pass <= '0;
        profile <= next_profile;
        entries <= next_entries;
        stop_entry <= next_entries - 10'd2;
        left <= LANES_LESS_ONE + {1'b0, next_entries};
      end else if (second) begin
        pass <= '0;
        stream <= 1'b1;
        second <= 1'b0;
        profile <= 2'd0;
        entries <= columns;
        stop_entry <= columns - 10'd2;
        left <= LANES_LESS_ONE + {1'b0, columns};
      end
    end else if (active) begin
      left <= left - 11'd1;
    end
  end

  // PREVIOUS PROFILE READS
  // The macros are read in every cycle that needs an entry, so no word is held. The previous
  // index runs from the pass's first shift and is clamped to the profile, so the word address
  // and entry position only move while the index is inside it. That state is kept in a flag
  // set and cleared by equality tests, to keep a magnitude compare out of the address path.
  logic signed [11:0] prev_index;
  logic [7:0]         prev_addr;
  logic [3:0]         prev_pos;
  logic               prev_moves;
  logic               prev_ce;
  logic signed [11:0] save_index;
  logic [7:0]         save_addr;
  logic [3:0]         save_pos;
  logic               save_moves;
  logic signed [11:0] prev_index_next;
  logic [7:0]         prev_addr_next;
  logic [3:0]         prev_pos_next;
  logic               prev_moves_next;
  logic               cur_first;

  always_comb begin
    prev_index_next = prev_index + 12'sd1;
    prev_addr_next = prev_addr;
    prev_pos_next = prev_pos;
    if (prev_moves) begin
      if (prev_pos == 4'd11) begin
        prev_addr_next = prev_addr + 8'd1;
        prev_pos_next = 4'd0;
      end else begin
        prev_pos_next = prev_pos + 4'd1;
      end
    end
    if (prev_index == -12'sd1) begin
      prev_moves_next = 1'b1;
    end else if (prev_index == $signed({2'b00, stop_entry})) begin
      prev_moves_next = 1'b0;
    end else begin
      prev_moves_next = prev_moves;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      prev_ce <= 1'b0;
    end else if (start) begin
      prev_ce <= 1'b1;
    end else if (active && pass_end) begin
      prev_ce <= !stream_end || second;
    end else if (active) begin
      prev_ce <= (left != 11'd1);
    end else begin
      prev_ce <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      prev_index <= -12'sd64;
      prev_addr <= 8'd0;
      prev_pos <= 4'd0;
      prev_moves <= 1'b0;
    end else if (active && pass_end) begin
      if (!last_pass) begin
        prev_index <= save_index;
        prev_addr <= save_addr;
        prev_pos <= save_pos;
        prev_moves <= save_moves;
      end else begin
        prev_index <= -12'sd64;
        prev_addr <= word_base(next_profile);
        prev_pos <= 4'd0;
        prev_moves <= 1'b0;
      end
    end else if (active) begin
      prev_index <= prev_index_next;
      prev_addr <= prev_addr_next;
      prev_pos <= prev_pos_next;
      prev_moves <= prev_moves_next;
    end
  end

  // The next pass starts LANES entries further on, which this pass reaches one cycle after
  // its first current entry.
  always_ff @(posedge clk) begin
    if (cur_first) begin
      save_index <= prev_index_next;
      save_addr <= prev_addr_next;
      save_pos <= prev_pos_next;
      save_moves <= prev_moves_next;
    end
  end

  // CURRENT PROFILE READS
  logic       cur_valid;
  logic       cur_last;
  logic [7:0] cur_addr;
  logic [3:0] cur_pos;
  logic       cur_begin;
  logic       last_stream;

  assign cur_begin = active && (left == ({1'b0, entries} + 11'd1));

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cur_valid <= 1'b0;
      cur_first <= 1'b0;
      cur_last <= 1'b0;
    end else if (cur_begin) begin
      cur_valid <= 1'b1;
      cur_first <= 1'b1;
      cur_last <= 1'b0;
    end else if (cur_valid && !cur_last) begin
      cur_first <= 1'b0;
      cur_last <= (left == 11'd2);
    end else begin
      cur_valid <= 1'b0;
      cur_first <= 1'b0;
      cur_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cur_begin) begin
      cur_addr <= word_base(profile);
      cur_pos <= 4'd0;
    end else if (cur_valid) begin
      if (cur_pos == 4'd11) begin
        cur_addr <= cur_addr + 8'd1;
        cur_pos <= 4'd0;
      end else begin
        cur_pos <= cur_pos + 4'd1;
      end
    end
    if (cur_last) begin
      last_stream <= stream;
    end
  end

  assign corr_stream = stream;
  assign corr_cur_ce = cur_valid;
  assign corr_cur_addr = cur_addr;
  assign corr_prev_ce = prev_ce;
  assign corr_prev_addr = prev_addr;
  assign search_release = release_q;

  // ENTRY SELECT
  // Macro outputs are valid only in the cycle after the read, so the entry is selected from
  // them and registered in that cycle.
  logic        cur_valid_1;
  logic        cur_last_1;
  logic [3:0]  cur_pos_1;
  logic [3:0]  prev_pos_1;
  logic [20:0] cur_entry;
  logic [20:0] prev_entry;
  logic        entry_valid;
  logic        entry_last;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cur_valid_1 <= 1'b0;
      cur_last_1 <= 1'b0;
      entry_valid <= 1'b0;
      entry_last <= 1'b0;
    end else begin
      cur_valid_1 <= cur_valid;
      cur_last_1 <= cur_last;
      entry_valid <= cur_valid_1;
      entry_last <= cur_last_1;
    end
  end

  always_ff @(posedge clk) begin
    cur_pos_1 <= cur_pos;
    prev_pos_1 <= prev_pos;
    cur_entry <= word_entry(corr_cur_rdata[251:0], cur_pos_1);
    prev_entry <= word_entry(corr_prev_rdata[251:0], prev_pos_1);
  end

  // LANE CONTROL
  logic entry_valid_d;
  logic last_3;
  logic last_4;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      entry_valid_d <= 1'b0;
      last_3 <= 1'b0;
      last_4 <= 1'b0;
    end else begin
      entry_valid_d <= entry_valid;
      last_3 <= entry_last;
      last_4 <= last_3;
    end
  end

  // LANE CLOCK GATE
  logic lane_clk;
  logic lane_enable;
  logic drain_active;

  assign lane_enable = active || cur_last_1 || entry_last || last_3 || last_4 || drain_active || !rst_q;

  eis_clock_gate lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (test_mode),
    .gclk        (lane_clk)
  );

  // FAN-OUT TREE
  logic [20:0] group_entry [GROUPS];
  logic        group_drain [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    always_ff @(posedge lane_clk) begin
      group_entry[g] <= cur_entry;
    end

    always_ff @(posedge lane_clk) begin
      if (!rst_q) begin
        group_drain[g] <= 1'b1;
      end else begin
        group_drain[g] <= !entry_valid_d;
      end
    end
  end

  // LANE ARRAY
  logic [20:0] prev_chain [LANES];
  logic [31:0] sum_chain [LANES];

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    logic [20:0] prev_in;
    logic [31:0] sum_in;

    if (k == LANES - 1) begin : gen_top
      assign prev_in = prev_entry;
      assign sum_in = 32'd0;
    end else begin : gen_inner
      assign prev_in = prev_chain[k+1];
      assign sum_in = sum_chain[k+1];
    end

    eis_sad_lane lane (
      .clk      (lane_clk),
      .drain    (group_drain[k/GROUP_SIZE]),
      .cur      (group_entry[k/GROUP_SIZE]),
      .prev_in  (prev_in),
      .sum_in   (sum_in),
      .prev_out (prev_chain[k]),
      .sum_out  (sum_chain[k])
    );
  end

  // SERIAL DRAIN
  // The shift counter runs over whole passes and wraps at the end of a profile, so it needs
  // no restart between profiles, streams or pairs.
  logic [LANE_BITS-1:0] drain_count;
  logic                 drain_stream;
  logic signed [8:0]    shift_count;
  logic                 in_valid;
  logic                 in_first;
  logic                 in_last;
  logic                 in_stream;
  logic signed [7:0]    in_shift;
  logic [31:0]          in_sad;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      drain_active <= 1'b0;
      shift_count <= FIRST_SHIFT;
      in_valid <= 1'b0;
    end else begin
      if (last_4) begin
        drain_active <= 1'b1;
      end else if (drain_count == LAST_LANE) begin
        drain_active <= 1'b0;
      end
      if (drain_active) begin
        if (shift_count == LAST_LANE_SHIFT) begin
          shift_count <= FIRST_SHIFT;
        end else begin
          shift_count <= shift_count + 9'sd1;
        end
      end
      in_valid <= drain_active && (shift_count <= LAST_SHIFT);
    end
  end

  always_ff @(posedge clk) begin
    if (last_4) begin
      drain_count <= '0;
      drain_stream <= last_stream;
    end else begin
      drain_count <= drain_count + 1'b1;
    end
    in_first <= (shift_count == FIRST_SHIFT);
    in_last <= (shift_count == LAST_SHIFT);
    in_stream <= drain_stream;
    in_shift <= shift_count[7:0];
    in_sad <= sum_chain[0];
  end

  // MINIMUM AND NEIGHBOURS
  // SADs arrive in increasing shift, so a tie is won by the later shift only when it is
  // nearer zero, which is when the two shifts sum to a negative value.
  logic [31:0]       best_sad;
  logic signed [7:0] best_shift;
  logic [31:0]       left_sad;
  logic [31:0]       right_sad;
  logic [31:0]       last_sad;
  logic              want_right;
  logic              tie_near;
  logic              take;
  logic              profile_done;
  logic [1:0]        done_profile;

  always_comb begin
    tie_near = (9'(in_shift) + 9'(best_shift)) < 9'sd0;
    take = in_first || (in_sad < best_sad) || ((in_sad == best_sad) && tie_near);
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (take) begin
        best_sad <= in_sad;
        best_shift <= in_shift;
        left_sad <= last_sad;
        want_right <= 1'b1;
      end else if (want_right) begin
        right_sad <= in_sad;
        want_right <= 1'b0;
      end
      last_sad <= in_sad;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      profile_done <= 1'b0;
      done_profile <= 2'd0;
    end else begin
      profile_done <= in_valid && in_last;
      if (profile_done) begin
        done_profile <= done_profile + 2'd1;
      end
    end
  end

  // SUBPIXEL DIVIDER
  // frac = floor(|L - R| * 32 / (L - 2B + R)) takes six restoring steps, one integer bit
  // and five fraction bits. The first two steps read L, B and R from the comparator, which
  // holds them for at least N + 1 cycles after the last SAD of a profile.
  logic [3:0]         div_step;
  logic [32:0]        div_den;
  logic [33:0]        div_rem;
  logic [5:0]         div_quo;
  logic               div_negative;
  logic               div_zero;
  logic               div_edge;
  logic signed [7:0]  div_best;
  logic [1:0]         div_profile;
  logic               div_stream;
  logic [33:0]        div_trial;
  logic [31:0]        div_larger;
  logic [31:0]        div_smaller;
  logic signed [6:0]  frac;
  logic signed [13:0] result;

  always_comb begin
    div_trial = div_rem - {1'b0, div_den};
    if (div_negative) begin
      div_larger = right_sad;
      div_smaller = left_sad;
    end else begin
      div_larger = left_sad;
      div_smaller = right_sad;
    end
    if (div_edge || div_zero) begin
      frac = 7'sd0;
    end else if (div_negative) begin
      frac = -$signed({1'b0, div_quo});
    end else begin
      frac = $signed({1'b0, div_quo});
    end
    result = {div_best[7], div_best[6:0], 6'd0} + 14'(frac);
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      div_step <= 4'd0;
    end else if (profile_done) begin
      div_step <= 4'd1;
    end else if (div_step == 4'd9) begin
      div_step <= 4'd0;
    end else if (div_step != 4'd0) begin
      div_step <= div_step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (profile_done) begin
      div_best <= best_shift;
      div_edge <= (best_shift == FIRST_SHIFT[7:0]) || (best_shift == LAST_SHIFT[7:0]);
      div_profile <= done_profile;
      div_stream <= in_stream;
    end
    if (div_step == 4'd1) begin
      div_den <= {1'b0, left_sad} + {1'b0, right_sad};
      div_negative <= (left_sad < right_sad);
    end
    if (div_step == 4'd2) begin
      div_den <= div_den - {best_sad, 1'b0};
      div_rem <= {2'b00, div_larger - div_smaller};
    end
    if (div_step == 4'd3) begin
      div_zero <= (div_den == 33'd0);
    end
    if ((div_step >= 4'd3) && (div_step <= 4'd8)) begin
      if (!div_trial[33]) begin
        div_rem <= {div_trial[32:0], 1'b0};
      end else begin
        div_rem <= {div_rem[32:0], 1'b0};
      end
      div_quo <= {div_quo[4:0], !div_trial[33]};
    end
  end

  // RESULTS
  logic signed [13:0] result_t;
  logic signed [13:0] result_b;
  logic signed [13:0] result_l;
  logic               result_ready;

  assign result_ready = (div_step == 4'd9);

  always_ff @(posedge clk) begin
    if (result_ready) begin
      case (div_profile)
        2'd0: result_t <= result;
        2'd1: result_b <= result;
        2'd2: result_l <= result;
        default: begin
          shift_t <= result_t;
          shift_b <= result_b;
          shift_l <= result_l;
          shift_r <= result;
          shift_stream <= div_stream;
        end
      endcase
    end
  end

  // BUSY AND RESULT STROBE
  logic [2:0] streams_open;
  logic [2:0] streams_open_next;

  always_comb begin
    streams_open_next = streams_open;
    if (pair_done) begin
      streams_open_next = streams_open_next + {2'b00, pair_search[0]} + {2'b00, pair_search[1]};
    end
    if (result_ready && (div_profile == 2'd3)) begin
      streams_open_next = streams_open_next - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      shift_valid <= 1'b0;
      streams_open <= 3'd0;
      search_busy <= 1'b0;
    end else begin
      shift_valid <= result_ready && (div_profile == 2'd3);
      streams_open <= streams_open_next;
      search_busy <= (streams_open_next != 3'd0);
    end
  end

endmodule
