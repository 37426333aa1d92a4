// Timed warp start, current corrections and strip descriptors of Kaituna-EIS.
module eis_tile_sequencer
  import eis_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // PAIR AND FIT
  input  logic                pair_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  eis_cfg_t            pair_cfg,   // the filter fields are the fit's
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]          pair_en,
  input  logic [1:0]          pair_search,
  input  logic                fit_valid,
  input  logic                fit_stream,
  input  eis_terms_t          fit_terms,
  input  eis_corr_state_t     fit_state,
  input  logic                fit_done,

  // STATUS
  output logic [1:0]          late_err,
  output logic                overrun_err,
  output logic [15:0]         frames_started,
  output logic [15:0]         frames_skipped,
  output logic [19:0]         latency,
  output eis_corr_state_t     corr_state0,
  output eis_corr_state_t     corr_state1,

  // STRIP REQUEST TO THE FETCH, held from strip_start to strip_filled
  output logic                strip_start,
  output logic                strip_stream,
  output logic [39:4]         strip_base_y,
  output logic [39:4]         strip_base_c,
  output logic [15:4]         strip_stride,
  output logic [11:4]         strip_x0,
  output logic [11:0]         strip_y0,
  output logic [10:0]         strip_c0,
  output logic [4:0]          strip_beats,
  output logic [4:0]          strip_luma_lines,
  output logic [3:0]          strip_chroma_lines,
  input  logic                strip_filled,

  // TILE TO THE WARP
  output logic                tile_valid,
  input  logic                tile_take,
  output logic                tile_stream,
  output logic                tile_first,
  output logic signed [35:0]  tile_x,
  output logic signed [35:0]  tile_y,
  output logic signed [35:0]  tile_yc,
  output logic signed [21:0]  warp_a0,
  output logic signed [21:0]  warp_b0,
  output logic signed [21:0]  warp_a1,
  output logic signed [21:0]  warp_b1,
  output logic [8:0]          last_x,
  output logic [4:0]          last_y,
  output logic [7:0]          last_xc,
  output logic [3:0]          last_yc,
  input  logic [1:0]          read_done,
  input  logic                warp_idle
);

  typedef enum logic [3:0] {
    DESC_IDLE,
    DESC_MIN,
    DESC_MIN_ORIGIN,
    DESC_CLAMP,
    DESC_POS,
    DESC_POS_ORIGIN,
    DESC_LOCAL,
    DESC_BANK,
    DESC_FILL,
    DESC_WARP
  } desc_state_t;

  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst_n;

  // TIMED START
  logic [24:0] delay_count;
  logic        delay_end;     // delay_count is 0 or 1
  logic        armed;
  logic        timed_start;
  logic        replaced;
  logic        frame_active;
  logic        start_warp;
  logic        skip_pair;

  // A pair_done in the cycle of a timed start replaces that start, so a start always sees the
  // pair outputs of its own pair.
  assign timed_start = armed && delay_end;
  assign replaced    = pair_done && armed;
  assign start_warp  = timed_start && !frame_active && !pair_done;
  assign skip_pair   = (timed_start && frame_active) || replaced;

  always_ff @(posedge clk) begin
    if (!rst_q)
      armed <= 1'b0;
    else if (pair_done)
      armed <= 1'b1;
    else if (timed_start)
      armed <= 1'b0;
  end

  // The count is loaded with the delay itself and the start comes when it reaches 1, so a delay
  // of 0 or 1 starts in the cycle after pair_done. The end is registered one count ahead.
  always_ff @(posedge clk) begin
    if (pair_done) begin
      delay_count <= pair_cfg.warp_delay;
      delay_end   <= pair_cfg.warp_delay[24:1] == 24'd0;
    end else if (!delay_end) begin
      delay_count <= delay_count - 25'd1;
      delay_end   <= delay_count == 25'd2;
    end
  end

  // PAIRS IN THE FIT
  // The fit takes the pairs in order, and a pair can be done while the one before it is still
  // fitted, so each of the two has a slot with its own latency count. A fit report is kept
  // only while its pair is the latest and only for a searched stream, so neither a late
  // correction nor the report of a restarted stream reaches a later pair.
  logic [1:0]  fitting;         // slot holds a pair not yet fitted
  logic [1:0]  slot_searched;   // the slot's pair searches a stream
  logic [19:0] slot_count [2];
  logic        slot_in;
  logic        slot_out;
  logic [1:0]  fit_keep;

  assign fit_keep = {2{fit_valid && !pair_done && ^fitting}} & pair_search
                  & {fit_stream, !fit_stream};

  // The count starts at 5 in the cycle after pair_done, which is 5 cycles after the last tap beat.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (pair_done && slot_in == 1'(t))
        slot_count[t] <= 20'd5;
      else if (fitting[t] && slot_count[t] != 20'hFFFFF)
        slot_count[t] <= slot_count[t] + 20'd1;
      if (pair_done && slot_in == 1'(t))
        slot_searched[t] <= pair_search != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      fitting  <= 2'b00;
      slot_in  <= 1'b0;
      slot_out <= 1'b0;
      latency  <= 20'd0;
    end else begin
      if (fit_done) begin
        fitting[slot_out] <= 1'b0;
        slot_out          <= !slot_out;
        if (slot_searched[slot_out])
          latency <= slot_count[slot_out];
      end
      if (pair_done) begin
        fitting[slot_in] <= 1'b1;
        slot_in          <= !slot_in;
      end
    end
  end

  // FIT RESULTS
  eis_terms_t      pending_terms0;
  eis_terms_t      pending_terms1;
  eis_corr_state_t pending_state0;
  eis_corr_state_t pending_state1;
  eis_terms_t      current_terms0;
  eis_terms_t      current_terms1;
  logic [1:0]      fit_seen;

  always_ff @(posedge clk) begin
    if (fit_keep[0]) begin
      pending_terms0 <= fit_terms;
      pending_state0 <= fit_state;
    end
    if (fit_keep[1]) begin
      pending_terms1 <= fit_terms;
      pending_state1 <= fit_state;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q)
      fit_seen <= 2'b00;
    else
      fit_seen <= (pair_done ? 2'b00 : fit_seen) | fit_keep;
  end

  // ZERO CORRECTION
  // A restarted stream takes the zero correction at the timed start: a = 0.9, b = 0 and the
  // origin 0.05 (W-1, H-1), which in Q20 is 52429 (W-1) and 52429 (H-1) exactly. With
  // W = 256 u, H = 16 v and 52429 = 4 x 51 x 257 + 1 these are
  //   51 u (2^18 + 2^10) + (256 u - 52429)   and   51 v (2^14 + 2^6) + (16 v - 52429).
  // The products by 51 and the sizes are registered at pair_done, and the sums are formed in the
  // cycle of the start, which is one cycle later at the earliest. The bracketed terms are formed
  // from the registered sizes, because several of their bits are the same for every size and a
  // register would hold a constant there.
  localparam logic signed [21:0] ZERO_A      = 22'sd943718;
  localparam logic signed [16:0] ZERO_OFFSET = 17'sd52429;

  logic [9:0]         zero_width51;
  logic [13:0]        zero_height51;
  logic [3:0]         zero_width_units;   // width / 256
  logic [7:0]         zero_height_units;  // height / 16
  logic signed [16:0] zero_width_rest;
  logic signed [16:0] zero_height_rest;
  eis_terms_t         zero_terms;

  always_ff @(posedge clk) begin
    if (pair_done) begin
      zero_width51      <= 10'(pair_cfg.width[11:8]) * 10'd51;
      zero_height51     <= 14'(pair_cfg.height[11:4]) * 14'd51;
      zero_width_units  <= pair_cfg.width[11:8];
      zero_height_units <= pair_cfg.height[11:4];
    end
  end

  assign zero_width_rest  = $signed({5'd0, zero_width_units, 8'd0}) - ZERO_OFFSET;
  assign zero_height_rest = $signed({5'd0, zero_height_units, 4'd0}) - ZERO_OFFSET;

  assign zero_terms.ox = $signed({6'd0, zero_width51, 18'd0}) + $signed({14'd0, zero_width51, 10'd0})
                       + 34'(zero_width_rest);
  assign zero_terms.oy = $signed({6'd0, zero_height51, 14'd0}) + $signed({14'd0, zero_height51, 6'd0})
                       + 34'(zero_height_rest);
  assign zero_terms.a  = ZERO_A;
  assign zero_terms.b  = 22'sd0;

  // CURRENT CORRECTIONS
  // A searched stream takes its fitted correction, or keeps the current one when it is late.
  // A restarted stream takes the zero correction. Until a stream has taken a correction after
  // a core reset its current correction is the zero one, so a late stream then takes that too.
  logic [1:0] restart;
  logic [1:0] take_fit;
  logic [1:0] late;
  logic [1:0] take_zero;
  logic [1:0] current_set;

  assign restart   = pair_en & ~pair_search;
  assign take_fit  = {2{start_warp}} & pair_search & fit_seen;
  assign late      = {2{start_warp}} & pair_search & ~fit_seen;
  assign take_zero = ({2{start_warp}} & restart) | (late & ~current_set);

  always_ff @(posedge clk) begin
    if (take_fit[0])
      current_terms0 <= pending_terms0;
    else if (take_zero[0])
      current_terms0 <= zero_terms;
    if (take_fit[1])
      current_terms1 <= pending_terms1;
    else if (take_zero[1])
      current_terms1 <= zero_terms;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      corr_state0 <= '0;
      corr_state1 <= '0;
      current_set <= 2'b00;
    end else begin
      if (take_fit[0])
        corr_state0 <= pending_state0;
      else if (take_zero[0])
        corr_state0 <= '0;
      if (take_fit[1])
        corr_state1 <= pending_state1;
      else if (take_zero[1])
        corr_state1 <= '0;
      current_set <= current_set | take_fit | take_zero;
    end
  end

  assign warp_a0 = current_terms0.a;
  assign warp_b0 = current_terms0.b;
  assign warp_a1 = current_terms1.a;
  assign warp_b1 = current_terms1.b;

  // EVENTS AND COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      late_err       <= 2'b00;
      overrun_err    <= 1'b0;
      frames_started <= 16'd0;
      frames_skipped <= 16'd0;
    end else begin
      late_err    <= late;
      overrun_err <= skip_pair;
      if (start_warp)
        frames_started <= frames_started + 16'd1;
      if (skip_pair)
        frames_skipped <= frames_skipped + 16'd1;
    end
  end

  // FRAME CONFIGURATION
  logic [1:0]  frame_en;
  logic [11:8] frame_width;
  logic [11:4] frame_height;
  logic [39:4] frame_base_y [2];
  logic [39:4] frame_base_c [2];
  logic [15:4] frame_stride [2];

  always_ff @(posedge clk) begin
    if (start_warp) begin
      frame_en        <= pair_en;
      frame_width     <= pair_cfg.width[11:8];
      frame_height    <= pair_cfg.height[11:4];
      frame_base_y[0] <= pair_cfg.base_y0;
      frame_base_c[0] <= pair_cfg.base_c0;
      frame_stride[0] <= pair_cfg.stride0;
      frame_base_y[1] <= pair_cfg.base_y1;
      frame_base_c[1] <= pair_cfg.base_c1;
      frame_stride[1] <= pair_cfg.stride1;
    end
  end

  logic narrow;
  logic flat;

  assign narrow = frame_width == 4'd1;
  assign flat   = frame_height == 8'd1;

  assign last_x  = narrow ? 9'd255 : 9'd319;
  assign last_xc = narrow ? 8'd127 : 8'd159;
  assign last_y  = flat ? 5'd15 : 5'd23;
  assign last_yc = flat ? 4'd7 : 4'd11;

  // TILE ORDER
  logic [3:0]  tile_column;
  logic [7:0]  tile_row;
  logic        stream;
  logic        tiles_done;
  logic        last_stream;
  logic        last_column;
  logic        last_row;
  logic [1:0]  reading;
  desc_state_t desc_state;

  assign last_stream = stream || !frame_en[1];
  assign last_column = tile_column == frame_width - 4'd1;
  assign last_row    = tile_row == frame_height - 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      tiles_done <= 1'b1;
    end else if (start_warp) begin
      tile_column <= 4'd0;
      tile_row    <= 8'd0;
      stream      <= !pair_en[0];
      tiles_done  <= pair_en == 2'b00;
    end else if (tile_take) begin
      if (!last_stream) begin
        stream <= 1'b1;
      end else begin
        stream <= !frame_en[0];
        if (last_column) begin
          tile_column <= 4'd0;
          tile_row    <= tile_row + 8'd1;
        end else begin
          tile_column <= tile_column + 4'd1;
        end
        if (last_column && last_row)
          tiles_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q)
      frame_active <= 1'b0;
    else if (start_warp)
      frame_active <= 1'b1;
    else if (tiles_done && warp_idle)
      frame_active <= 1'b0;
  end

  // Banks of a stream are busy from the take of its tile to its last read.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_q)
        reading[s] <= 1'b0;
      else if (tile_take && tile_stream == 1'(s))
        reading[s] <= 1'b1;
      else if (read_done[s])
        reading[s] <= 1'b0;
    end
  end

  // DESCRIPTOR ARITHMETIC
  // Tile origins are formed by Horner steps over the 12 bits of u0 = 256 tx and v0 = 16 ty.
  // The first pass ORs 15 into v0 (b > 0) or 255 into u0 (b < 0), which adds the corner
  // terms of min_x and min_y.
  eis_terms_t         terms;
  logic signed [35:0] coef_a;
  logic signed [35:0] coef_b;
  logic signed [35:0] origin_x;
  logic signed [35:0] origin_y;
  logic [11:0]        column_bits;
  logic [11:0]        row_bits;
  logic [11:0]        column_bits_y;
  logic [11:0]        row_bits_x;
  logic [3:0]         step;
  logic               horner;
  logic               min_pass;
  logic               positive_b;
  logic               negative_b;
  logic signed [35:0] desc_x;
  logic signed [35:0] desc_y;
  logic signed [35:0] desc_yc;
  logic signed [35:0] base_x;
  logic signed [35:0] base_y;
  logic signed [35:0] add_x;
  logic signed [35:0] sub_x;
  logic signed [35:0] add_y;
  logic signed [35:0] add2_y;
  logic signed [35:0] next_x;
  logic signed [35:0] next_y;

  assign coef_a      = 36'(terms.a);
  assign coef_b      = 36'(terms.b);
  assign origin_x    = 36'(terms.ox);
  assign origin_y    = 36'(terms.oy);
  assign min_pass    = desc_state == DESC_MIN;
  assign horner      = desc_state == DESC_MIN || desc_state == DESC_POS;
  assign column_bits = {tile_column, 8'd0};
  assign row_bits    = {tile_row, 4'd0};
  assign row_bits_x    = row_bits | {8'd0, {4{min_pass && positive_b}}};
  assign column_bits_y = column_bits | {4'd0, {8{min_pass && negative_b}}};

  // The stream's terms are registered. The stream and the terms change only while the
  // descriptor state is idle, at least one cycle before the first Horner step.
  eis_terms_t stream_terms;

  assign stream_terms = stream ? current_terms1 : current_terms0;

  always_ff @(posedge clk) begin
    terms      <= stream_terms;
    positive_b <= !stream_terms.b[21] && stream_terms.b != 22'd0;
    negative_b <= stream_terms.b[21];
  end

  always_comb begin
    base_x = horner ? desc_x <<< 1 : desc_x;
    base_y = horner ? desc_y <<< 1 : desc_y;
    add_x  = horner ? (column_bits[step] ? coef_a : 36'sd0) : origin_x;
    sub_x  = (horner && row_bits_x[step]) ? coef_b : 36'sd0;
    add_y  = horner ? (column_bits_y[step] ? coef_b : 36'sd0) : origin_y;
    add2_y = (horner && row_bits[step]) ? coef_a : 36'sd0;
    next_x = base_x + add_x - sub_x;
    next_y = base_y + add_y + add2_y;
  end

  // STRIP BOUNDS
  logic [7:0]         max_x16;
  logic [11:0]        max_y;
  logic [10:0]        max_c;
  logic signed [11:0] min_x16;
  logic signed [15:0] min_y;
  logic signed [14:0] min_c;
  logic [7:0]         strip_x16;
  logic [11:0]        strip_y;
  logic [10:0]        strip_c;
  logic [7:0]         bound_x16;
  logic [11:0]        bound_y;
  logic [10:0]        bound_c;

  assign max_x16  = narrow ? 8'd0 : {frame_width, 4'd0} - 8'd20;
  assign max_y    = flat ? 12'd0 : {frame_height, 4'd0} - 12'd24;
  assign max_c    = flat ? 11'd0 : {frame_height, 3'd0} - 11'd12;
  assign min_x16  = desc_x[35:24];
  assign min_y    = desc_y[35:20];
  assign min_c    = desc_y[35:21] - {14'd0, desc_y[20:19] == 2'd0};

  always_comb begin
    if (min_x16 < 0)
      bound_x16 = 8'd0;
    else if (min_x16 > $signed({4'd0, max_x16}))
      bound_x16 = max_x16;
    else
      bound_x16 = min_x16[7:0];

    if (min_y < 0)
      bound_y = 12'd0;
    else if (min_y > $signed({4'd0, max_y}))
      bound_y = max_y;
    else
      bound_y = min_y[11:0];

    if (min_c < 0)
      bound_c = 11'd0;
    else if (min_c > $signed({4'd0, max_c}))
      bound_c = max_c;
    else
      bound_c = min_c[10:0];
  end

  // DESCRIPTOR STATE
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      desc_state <= DESC_IDLE;
    end else begin
      case (desc_state)
        DESC_IDLE:
          if (frame_active && !tiles_done)
            desc_state <= DESC_MIN;
        DESC_MIN:
          if (step == 4'd0)
            desc_state <= DESC_MIN_ORIGIN;
        DESC_MIN_ORIGIN:
          desc_state <= DESC_CLAMP;
        DESC_CLAMP:
          desc_state <= DESC_POS;
        DESC_POS:
          if (step == 4'd0)
            desc_state <= DESC_POS_ORIGIN;
        DESC_POS_ORIGIN:
          desc_state <= DESC_LOCAL;
        DESC_LOCAL:
          desc_state <= DESC_BANK;
        DESC_BANK:
          if (!reading[stream])
            desc_state <= DESC_FILL;
        DESC_FILL:
          if (strip_filled)
            desc_state <= DESC_WARP;
        DESC_WARP:
          if (tile_take)
            desc_state <= DESC_IDLE;
        default:
          desc_state <= DESC_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (desc_state)
      DESC_IDLE: begin
        desc_x <= 36'sd0;
        desc_y <= 36'sd0;
        step   <= 4'd11;
      end
      DESC_MIN, DESC_POS: begin
        desc_x <= next_x;
        desc_y <= next_y;
        step   <= step - 4'd1;
      end
      DESC_MIN_ORIGIN, DESC_POS_ORIGIN: begin
        desc_x <= next_x;
        desc_y <= next_y;
      end
      DESC_CLAMP: begin
        strip_x16 <= bound_x16;
        strip_y   <= bound_y;
        strip_c   <= bound_c;
        desc_x    <= 36'sd0;
        desc_y    <= 36'sd0;
        step      <= 4'd11;
      end
      DESC_LOCAL: begin
        desc_x  <= {desc_x[35:24] - {4'd0, strip_x16}, desc_x[23:0]};
        desc_y  <= {desc_y[35:20] - {4'd0, strip_y}, desc_y[19:0]};
        desc_yc <= {desc_y[35:19] - {4'd0, strip_c, 2'd0} - 17'd1, desc_y[18:0]};
      end
      default: begin
      end
    endcase
  end

  // STRIP REQUEST
  assign strip_start        = desc_state == DESC_BANK && !reading[stream];
  assign strip_stream       = stream;
  assign strip_base_y       = frame_base_y[stream];
  assign strip_base_c       = frame_base_c[stream];
  assign strip_stride       = frame_stride[stream];
  assign strip_x0           = strip_x16;
  assign strip_y0           = strip_y;
  assign strip_c0           = strip_c;
  assign strip_beats        = narrow ? 5'd16 : 5'd20;
  assign strip_luma_lines   = flat ? 5'd16 : 5'd24;
  assign strip_chroma_lines = flat ? 4'd8 : 4'd12;

  // TILE
  assign tile_valid  = desc_state == DESC_WARP;
  assign tile_stream = stream;
  assign tile_first  = tile_column == 4'd0 && tile_row == 8'd0;
  assign tile_x      = desc_x;
  assign tile_y      = desc_y;
  assign tile_yc     = desc_yc;

endmodule
