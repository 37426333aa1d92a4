// Warp of Kaituna-EIS: strip banks, affine stepping, bilinear resampling and encoder port.
module eis_warp (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_port_n,   // synchronizer output, for enc_tvalid
  input  logic                test_mode,

  // BANK FILL
  input  logic                fill_valid,
  input  logic                fill_stream,
  input  logic                fill_chroma,
  input  logic                fill_parity,
  input  logic [7:0]          fill_addr,
  input  logic [127:0]        fill_data,

  // TILE
  input  logic                tile_valid,
  output logic                tile_take,
  input  logic                tile_stream,
  input  logic                tile_first,
  input  logic signed [35:0]  tile_x,
  input  logic signed [35:0]  tile_y,
  input  logic signed [35:0]  tile_yc,
  input  logic signed [21:0]  warp_a0,
  input  logic signed [21:0]  warp_b0,
  input  logic signed [21:0]  warp_a1,
  input  logic signed [21:0]  warp_b1,
  input  logic [8:0]          last_x,
  input  logic [4:0]          last_y,
  input  logic [7:0]          last_xc,
  input  logic [3:0]          last_yc,
  output logic [1:0]          read_done,
  output logic                warp_idle,

  // ENCODER
  output logic                enc_tvalid,
  input  logic                enc_tready,
  output logic [63:0]         enc_tdata,
  output logic                enc_tdest,
  output logic                enc_tuser,
  output logic                enc_tlast
);

  typedef struct packed {
    logic stream;
    logic user;
    logic last;
  } pixel_tag_t;

  typedef struct packed {
    logic [3:0] luma_column;    // lx0[3:0]
    logic       luma_same;      // lx1 == lx0
    logic       luma_line0;     // ly0[0]
    logic       luma_line1;     // ly1[0]
    logic [2:0] chroma_column;  // lxc0[2:0]
    logic       chroma_same;    // lxc1 == lxc0
    logic       chroma_line0;   // lyc0[0]
    logic       chroma_line1;   // lyc1[0]
  } select_code_t;

  typedef struct packed {
    logic luma_line0;
    logic luma_line1;
    logic chroma_line0;
    logic chroma_line1;
  } line_code_t;

  typedef struct packed {
    logic [7:0] fx;
    logic [7:0] fy;
    logic [7:0] fxc;
    logic [7:0] fyc;
  } fraction_t;

  // Samples by line parity: luma bytes and CbCr pairs of the left and right columns.
  typedef struct packed {
    logic [1:0][7:0]  luma_left;
    logic [1:0][7:0]  luma_right;
    logic [1:0][15:0] chroma_left;
    logic [1:0][15:0] chroma_right;
  } samples_t;

  typedef struct packed {
    logic [7:0]        p00;
    logic signed [8:0] right;   // P10 - P00
    logic signed [8:0] down;    // P01 - P00
    logic signed [9:0] mixed;   // P11 - P01 - P10 + P00
  } differences_t;

  typedef struct packed {
    logic [15:0]        top;    // h0
    logic signed [16:0] slope;  // h1 - h0
  } rows_t;

  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst_n;

  // PIPELINE ADVANCE
  // The pipeline moves only while the skid entry is free, so enc_tready reaches the
  // two output entries alone. The same condition opens the data path clock.
  logic       head_valid;
  logic       skid_valid;
  logic       advance;
  logic       gate_enable;
  logic       gclk;
  logic       s0_valid;
  logic       s1_valid;
  logic       s2_valid;
  logic       s3_valid;
  logic       s4_valid;
  logic       s5_valid;
  logic       s6_valid;
  logic       s7_valid;
  logic       busy;

  assign advance     = !skid_valid;
  assign busy        = s0_valid || s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || s6_valid || s7_valid;
  assign gate_enable = (advance && (busy || tile_valid)) || !rst_q;
  assign warp_idle   = !busy && !head_valid && !skid_valid;

  eis_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // AFFINE STEPPING
  logic               s0_stream;
  logic               s0_first;
  logic [7:0]         s0_u;
  logic [3:0]         s0_v;
  logic signed [35:0] s0_x;
  logic signed [35:0] s0_y;
  logic signed [35:0] s0_yc;
  logic signed [21:0] step_a;
  logic signed [21:0] step_b;
  logic signed [31:0] line_step_x;
  logic signed [31:0] line_step_y;
  logic signed [35:0] next_step_x;
  logic signed [35:0] next_step_y;
  logic               line_end;
  logic               tile_end;

  assign step_a    = s0_stream ? warp_a1 : warp_a0;
  assign step_b    = s0_stream ? warp_b1 : warp_b0;
  assign line_end  = s0_u == 8'd255;
  assign tile_end  = line_end && s0_v == 4'd15;
  assign tile_take = tile_valid && advance && (!s0_valid || tile_end);

  assign next_step_x = line_end ? 36'(line_step_x) : 36'(step_a);
  assign next_step_y = line_end ? 36'(line_step_y) : 36'(step_b);

  // The step from the end of a line to the start of the next is -255a - b in x and
  // a - 255b in y. It is registered from the coefficients of the stream being stepped,
  // which settle long before the first line ends.
  always_ff @(posedge gclk) begin
    line_step_x <= 32'(step_a) - (32'(step_a) <<< 8) - 32'(step_b);
    line_step_y <= 32'(step_a) + 32'(step_b) - (32'(step_b) <<< 8);
  end

  always_ff @(posedge gclk) begin
    if (!rst_q)
      s0_valid <= 1'b0;
    else if (tile_take)
      s0_valid <= 1'b1;
    else if (tile_end)
      s0_valid <= 1'b0;
  end

  always_ff @(posedge gclk) begin
    if (tile_take) begin
      s0_stream <= tile_stream;
      s0_first  <= tile_first;
      s0_u      <= 8'd0;
      s0_v      <= 4'd0;
      s0_x      <= tile_x;
      s0_y      <= tile_y;
      s0_yc     <= tile_yc;
    end else begin
      s0_u  <= s0_u + 8'd1;
      s0_v  <= line_end ? s0_v + 4'd1 : s0_v;
      s0_x  <= s0_x + next_step_x;
      s0_y  <= s0_y + next_step_y;
      s0_yc <= s0_yc + next_step_y;
    end
  end

  // STRIP-LOCAL INDICES
  // Coordinates are already strip-local, and the strip lies inside the frame, so one
  // clamp to the strip gives the same index as the frame clamp followed by the strip clamp.
  function automatic logic [8:0] clamp_index(input logic signed [15:0] value, input logic [8:0] last);
    if (value < 16'sd0)
      return 9'd0;
    else if (value > $signed({7'd0, last}))
      return last;
    else
      return value[8:0];
  endfunction

  function automatic logic [8:0] clamp_next(input logic signed [15:0] value, input logic [8:0] last);
    if (value < -16'sd1)
      return 9'd0;
    else if (value >= $signed({7'd0, last}))
      return last;
    else
      return value[8:0] + 9'd1;
  endfunction

  logic [8:0]         s1_lx0;
  logic [8:0]         s1_lx1;
  logic [4:0]         s1_ly0;
  logic [4:0]         s1_ly1;
  logic [7:0]         s1_cx0;
  logic [7:0]         s1_cx1;
  logic [3:0]         s1_cy0;
  logic [3:0]         s1_cy1;
  fraction_t          s1_fraction;
  pixel_tag_t         s1_tag;
  logic signed [15:0] luma_x;
  logic signed [15:0] luma_y;
  logic signed [15:0] chroma_x;
  logic signed [15:0] chroma_y;

  assign luma_x   = s0_x[35:20];
  assign luma_y   = s0_y[35:20];
  assign chroma_x = 16'($signed(s0_x[35:21]));
  assign chroma_y = 16'($signed(s0_yc[35:21]));

  always_ff @(posedge gclk) begin
    if (!rst_q)
      s1_valid <= 1'b0;
    else
      s1_valid <= s0_valid;
  end

  always_ff @(posedge gclk) begin
    s1_lx0          <= clamp_index(luma_x, last_x);
    s1_lx1          <= clamp_next(luma_x, last_x);
    s1_ly0          <= 5'(clamp_index(luma_y, {4'd0, last_y}));
    s1_ly1          <= 5'(clamp_next(luma_y, {4'd0, last_y}));
    s1_cx0          <= 8'(clamp_index(chroma_x, {1'b0, last_xc}));
    s1_cx1          <= 8'(clamp_next(chroma_x, {1'b0, last_xc}));
    s1_cy0          <= 4'(clamp_index(chroma_y, {5'd0, last_yc}));
    s1_cy1          <= 4'(clamp_next(chroma_y, {5'd0, last_yc}));
    s1_fraction.fx  <= s0_x[19:12];
    s1_fraction.fy  <= s0_y[19:12];
    s1_fraction.fxc <= s0_x[20:13];
    s1_fraction.fyc <= s0_yc[20:13];
    s1_tag.stream   <= s0_stream;
    s1_tag.user     <= s0_first && s0_u == 8'd0 && s0_v == 4'd0;
    s1_tag.last     <= tile_end;
  end

  // BANK ADDRESSES
  // Of the two columns, the one with group parity g gives the word column of bank g,
  // and likewise for rows and line parity, so no bank is read at two addresses.
  logic [4:0]       luma_column [2];
  logic [3:0]       luma_row [2];
  logic [4:0]       chroma_column [2];
  logic [2:0]       chroma_row [2];
  logic [7:0]       s2_luma_addr [2][2];
  logic [6:0]       s2_chroma_addr [2][2];
  logic [1:0][1:0]  s2_luma_need;
  logic [1:0][1:0]  s2_chroma_need;
  select_code_t     s2_code;
  fraction_t        s2_fraction;
  pixel_tag_t       s2_tag;

  assign luma_column[0]   = s1_lx0[3] ? s1_lx1[8:4] : s1_lx0[8:4];
  assign luma_column[1]   = s1_lx0[3] ? s1_lx0[8:4] : s1_lx1[8:4];
  assign luma_row[0]      = s1_ly0[0] ? s1_ly1[4:1] : s1_ly0[4:1];
  assign luma_row[1]      = s1_ly0[0] ? s1_ly0[4:1] : s1_ly1[4:1];
  assign chroma_column[0] = s1_cx0[2] ? s1_cx1[7:3] : s1_cx0[7:3];
  assign chroma_column[1] = s1_cx0[2] ? s1_cx0[7:3] : s1_cx1[7:3];
  assign chroma_row[0]    = s1_cy0[0] ? s1_cy1[3:1] : s1_cy0[3:1];
  assign chroma_row[1]    = s1_cy0[0] ? s1_cy0[3:1] : s1_cy1[3:1];

  always_ff @(posedge gclk) begin
    if (!rst_q)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge gclk) begin
    for (int p = 0; p < 2; p++) begin
      for (int g = 0; g < 2; g++) begin
        s2_luma_addr[p][g]   <= {luma_row[p], 4'd0} + {2'd0, luma_row[p], 2'd0} + {3'd0, luma_column[g]};
        s2_chroma_addr[p][g] <= {chroma_row[p], 4'd0} + {2'd0, chroma_row[p], 2'd0} + {2'd0, chroma_column[g]};
      end
    end
    s2_luma_need[0]       <= {s1_lx0[3] || s1_lx1[3], !s1_lx0[3] || !s1_lx1[3]} & {2{!s1_ly0[0] || !s1_ly1[0]}};
    s2_luma_need[1]       <= {s1_lx0[3] || s1_lx1[3], !s1_lx0[3] || !s1_lx1[3]} & {2{s1_ly0[0] || s1_ly1[0]}};
    s2_chroma_need[0]     <= {s1_cx0[2] || s1_cx1[2], !s1_cx0[2] || !s1_cx1[2]} & {2{!s1_cy0[0] || !s1_cy1[0]}};
    s2_chroma_need[1]     <= {s1_cx0[2] || s1_cx1[2], !s1_cx0[2] || !s1_cx1[2]} & {2{s1_cy0[0] || s1_cy1[0]}};
    s2_code.luma_column   <= s1_lx0[3:0];
    s2_code.luma_same     <= s1_lx0 == s1_lx1;
    s2_code.luma_line0    <= s1_ly0[0];
    s2_code.luma_line1    <= s1_ly1[0];
    s2_code.chroma_column <= s1_cx0[2:0];
    s2_code.chroma_same   <= s1_cx0 == s1_cx1;
    s2_code.chroma_line0  <= s1_cy0[0];
    s2_code.chroma_line1  <= s1_cy1[0];
    s2_fraction           <= s1_fraction;
    s2_tag                <= s1_tag;
  end

  // STRIP BANKS
  // Reads happen at the edges where the pipeline advances. The sequencer never lets a
  // fill and a read meet on one stream's banks, so the fill port simply takes the bank.
  logic [1:0][1:0][1:0] luma_ce;
  logic [1:0][1:0][1:0] chroma_ce;
  logic [1:0][1:0]      luma_fill;
  logic [1:0][1:0]      chroma_fill;
  logic [1:0][1:0][1:0] luma_read;
  logic [1:0][1:0][1:0] chroma_read;
  logic [7:0]           luma_addr [2][2][2];
  logic [6:0]           chroma_addr [2][2][2];
  logic [63:0]          luma_word [2][2][2];
  logic [63:0]          chroma_word [2][2][2];
  logic                 bank_read;

  assign bank_read = s2_valid && advance;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    for (genvar p = 0; p < 2; p++) begin : g_line
      assign luma_fill[s][p]   = fill_valid && fill_stream == s && !fill_chroma && fill_parity == p;
      assign chroma_fill[s][p] = fill_valid && fill_stream == s && fill_chroma && fill_parity == p;
      for (genvar g = 0; g < 2; g++) begin : g_group
        assign luma_read[s][p][g]   = bank_read && s2_tag.stream == s && s2_luma_need[p][g];
        assign chroma_read[s][p][g] = bank_read && s2_tag.stream == s && s2_chroma_need[p][g];
        assign luma_ce[s][p][g]     = luma_fill[s][p] || luma_read[s][p][g];
        assign chroma_ce[s][p][g]   = chroma_fill[s][p] || chroma_read[s][p][g];
        assign luma_addr[s][p][g]   = luma_fill[s][p] ? fill_addr : s2_luma_addr[p][g];
        assign chroma_addr[s][p][g] = chroma_fill[s][p] ? fill_addr[6:0] : s2_chroma_addr[p][g];
      end
    end
  end

  eis_sram_luma u_luma_s0_l0_g0 (
    .clk   (clk),
    .ce    (luma_ce[0][0][0]),
    .we    (luma_fill[0][0]),
    .addr  (luma_addr[0][0][0]),
    .wdata (fill_data[63:0]),
    .rdata (luma_word[0][0][0])
  );

  eis_sram_luma u_luma_s0_l0_g1 (
    .clk   (clk),
    .ce    (luma_ce[0][0][1]),
    .we    (luma_fill[0][0]),
    .addr  (luma_addr[0][0][1]),
    .wdata (fill_data[127:64]),
    .rdata (luma_word[0][0][1])
  );

  eis_sram_luma u_luma_s0_l1_g0 (
    .clk   (clk),
    .ce    (luma_ce[0][1][0]),
    .we    (luma_fill[0][1]),
    .addr  (luma_addr[0][1][0]),
    .wdata (fill_data[63:0]),
    .rdata (luma_word[0][1][0])
  );

  eis_sram_luma u_luma_s0_l1_g1 (
    .clk   (clk),
    .ce    (luma_ce[0][1][1]),
    .we    (luma_fill[0][1]),
    .addr  (luma_addr[0][1][1]),
    .wdata (fill_data[127:64]),
    .rdata (luma_word[0][1][1])
  );

  eis_sram_luma u_luma_s1_l0_g0 (
    .clk   (clk),
    .ce    (luma_ce[1][0][0]),
    .we    (luma_fill[1][0]),
    .addr  (luma_addr[1][0][0]),
    .wdata (fill_data[63:0]),
    .rdata (luma_word[1][0][0])
  );

  eis_sram_luma u_luma_s1_l0_g1 (
    .clk   (clk),
    .ce    (luma_ce[1][0][1]),
    .we    (luma_fill[1][0]),
    .addr  (luma_addr[1][0][1]),
    .wdata (fill_data[127:64]),
    .rdata (luma_word[1][0][1])
  );

  eis_sram_luma u_luma_s1_l1_g0 (
    .clk   (clk),
    .ce    (luma_ce[1][1][0]),
    .we    (luma_fill[1][1]),
    .addr  (luma_addr[1][1][0]),
    .wdata (fill_data[63:0]),
    .rdata (luma_word[1][1][0])
  );

  eis_sram_luma u_luma_s1_l1_g1 (
    .clk   (clk),
    .ce    (luma_ce[1][1][1]),
    .we    (luma_fill[1][1]),
    .addr  (luma_addr[1][1][1]),
    .wdata (fill_data[127:64]),
    .rdata (luma_word[1][1][1])
  );

  eis_sram_chroma u_chroma_s0_l0_g0 (
    .clk   (clk),
    .ce    (chroma_ce[0][0][0]),
    .we    (chroma_fill[0][0]),
    .addr  (chroma_addr[0][0][0]),
    .wdata (fill_data[63:0]),
    .rdata (chroma_word[0][0][0])
  );

  eis_sram_chroma u_chroma_s0_l0_g1 (
    .clk   (clk),
    .ce    (chroma_ce[0][0][1]),
    .we    (chroma_fill[0][0]),
    .addr  (chroma_addr[0][0][1]),
    .wdata (fill_data[127:64]),
    .rdata (chroma_word[0][0][1])
  );

  eis_sram_chroma u_chroma_s0_l1_g0 (
    .clk   (clk),
    .ce    (chroma_ce[0][1][0]),
    .we    (chroma_fill[0][1]),
    .addr  (chroma_addr[0][1][0]),
    .wdata (fill_data[63:0]),
    .rdata (chroma_word[0][1][0])
  );

  eis_sram_chroma u_chroma_s0_l1_g1 (
    .clk   (clk),
    .ce    (chroma_ce[0][1][1]),
    .we    (chroma_fill[0][1]),
    .addr  (chroma_addr[0][1][1]),
    .wdata (fill_data[127:64]),
    .rdata (chroma_word[0][1][1])
  );

  eis_sram_chroma u_chroma_s1_l0_g0 (
    .clk   (clk),
    .ce    (chroma_ce[1][0][0]),
    .we    (chroma_fill[1][0]),
    .addr  (chroma_addr[1][0][0]),
    .wdata (fill_data[63:0]),
    .rdata (chroma_word[1][0][0])
  );

  eis_sram_chroma u_chroma_s1_l0_g1 (
    .clk   (clk),
    .ce    (chroma_ce[1][0][1]),
    .we    (chroma_fill[1][0]),
    .addr  (chroma_addr[1][0][1]),
    .wdata (fill_data[127:64]),
    .rdata (chroma_word[1][0][1])
  );

  eis_sram_chroma u_chroma_s1_l1_g0 (
    .clk   (clk),
    .ce    (chroma_ce[1][1][0]),
    .we    (chroma_fill[1][1]),
    .addr  (chroma_addr[1][1][0]),
    .wdata (fill_data[63:0]),
    .rdata (chroma_word[1][1][0])
  );

  eis_sram_chroma u_chroma_s1_l1_g1 (
    .clk   (clk),
    .ce    (chroma_ce[1][1][1]),
    .we    (chroma_fill[1][1]),
    .addr  (chroma_addr[1][1][1]),
    .wdata (fill_data[127:64]),
    .rdata (chroma_word[1][1][1])
  );

  // MACRO OUTPUT STAGE
  select_code_t s3_code;
  fraction_t    s3_fraction;
  pixel_tag_t   s3_tag;

  always_ff @(posedge gclk) begin
    if (!rst_q)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge gclk) begin
    s3_code     <= s2_code;
    s3_fraction <= s2_fraction;
    s3_tag      <= s2_tag;
  end

  // SAMPLE SELECT
  // Only the word select sits between the macro outputs and a register. The right column
  // is the left one plus one, or the same one at a clamped edge, so both come from a window
  // of the left column's word and the first sample of the other group's word.
  function automatic logic [15:0] pick_bytes(input logic [63:0] even, input logic [63:0] odd,
                                             input logic [3:0] column, input logic same);
    logic [71:0] window;
    logic [7:0]  left;
    logic [7:0]  right;
    window = column[3] ? {even[7:0], odd} : {odd[7:0], even};
    left   = window[8*column[2:0] +: 8];
    right  = window[8*column[2:0] + 8 +: 8];
    return {same ? left : right, left};
  endfunction

  function automatic logic [31:0] pick_pairs(input logic [63:0] even, input logic [63:0] odd,
                                             input logic [2:0] column, input logic same);
    logic [79:0] window;
    logic [15:0] left;
    logic [15:0] right;
    window = column[2] ? {even[15:0], odd} : {odd[15:0], even};
    left   = window[16*column[1:0] +: 16];
    right  = window[16*column[1:0] + 16 +: 16];
    return {same ? left : right, left};
  endfunction

  samples_t stream_samples0;
  samples_t stream_samples1;
  samples_t selected;
  samples_t parked_samples;
  logic     live;
  logic     parked;

  for (genvar p = 0; p < 2; p++) begin : g_select
    assign {stream_samples0.luma_right[p], stream_samples0.luma_left[p]} =
      pick_bytes(luma_word[0][p][0], luma_word[0][p][1], s3_code.luma_column, s3_code.luma_same);
    assign {stream_samples0.chroma_right[p], stream_samples0.chroma_left[p]} =
      pick_pairs(chroma_word[0][p][0], chroma_word[0][p][1], s3_code.chroma_column, s3_code.chroma_same);
    assign {stream_samples1.luma_right[p], stream_samples1.luma_left[p]} =
      pick_bytes(luma_word[1][p][0], luma_word[1][p][1], s3_code.luma_column, s3_code.luma_same);
    assign {stream_samples1.chroma_right[p], stream_samples1.chroma_left[p]} =
      pick_pairs(chroma_word[1][p][0], chroma_word[1][p][1], s3_code.chroma_column, s3_code.chroma_same);
  end

  assign selected = s3_tag.stream ? stream_samples1 : stream_samples0;

  // A read's data lasts one cycle. If the pipeline is held in that cycle, the selected
  // samples are parked until it moves again.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      live   <= 1'b0;
      parked <= 1'b0;
    end else begin
      live   <= bank_read;
      parked <= !advance && (parked || live);
    end
  end

  always_ff @(posedge clk) begin
    if (live && !advance)
      parked_samples <= selected;
  end

  samples_t     s4_samples;
  line_code_t   s4_code;
  fraction_t    s4_fraction;
  pixel_tag_t   s4_tag;

  always_ff @(posedge gclk) begin
    if (!rst_q)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge gclk) begin
    s4_samples  <= parked ? parked_samples : selected;
    s4_code     <= {s3_code.luma_line0, s3_code.luma_line1, s3_code.chroma_line0, s3_code.chroma_line1};
    s4_fraction <= s3_fraction;
    s4_tag      <= s3_tag;
  end

  // NEIGHBOURHOOD DIFFERENCES
  function automatic differences_t differences(input logic [7:0] p00, input logic [7:0] p10,
                                               input logic [7:0] p01, input logic [7:0] p11);
    differences_t d;
    d.p00   = p00;
    d.right = $signed({1'b0, p10}) - $signed({1'b0, p00});
    d.down  = $signed({1'b0, p01}) - $signed({1'b0, p00});
    d.mixed = $signed({2'b0, p11}) - $signed({2'b0, p01}) - $signed({2'b0, p10}) + $signed({2'b0, p00});
    return d;
  endfunction

  logic [7:0]   luma00;
  logic [7:0]   luma10;
  logic [7:0]   luma01;
  logic [7:0]   luma11;
  logic [15:0]  chroma00;
  logic [15:0]  chroma10;
  logic [15:0]  chroma01;
  logic [15:0]  chroma11;
  differences_t s5_luma;
  differences_t s5_cb;
  differences_t s5_cr;
  fraction_t    s5_fraction;
  pixel_tag_t   s5_tag;

  assign luma00   = s4_code.luma_line0 ? s4_samples.luma_left[1] : s4_samples.luma_left[0];
  assign luma10   = s4_code.luma_line0 ? s4_samples.luma_right[1] : s4_samples.luma_right[0];
  assign luma01   = s4_code.luma_line1 ? s4_samples.luma_left[1] : s4_samples.luma_left[0];
  assign luma11   = s4_code.luma_line1 ? s4_samples.luma_right[1] : s4_samples.luma_right[0];
  assign chroma00 = s4_code.chroma_line0 ? s4_samples.chroma_left[1] : s4_samples.chroma_left[0];
  assign chroma10 = s4_code.chroma_line0 ? s4_samples.chroma_right[1] : s4_samples.chroma_right[0];
  assign chroma01 = s4_code.chroma_line1 ? s4_samples.chroma_left[1] : s4_samples.chroma_left[0];
  assign chroma11 = s4_code.chroma_line1 ? s4_samples.chroma_right[1] : s4_samples.chroma_right[0];

  always_ff @(posedge gclk) begin
    if (!rst_q)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
  end

  always_ff @(posedge gclk) begin
    s5_luma     <= differences(luma00, luma10, luma01, luma11);
    s5_cb       <= differences(chroma00[7:0], chroma10[7:0], chroma01[7:0], chroma11[7:0]);
    s5_cr       <= differences(chroma00[15:8], chroma10[15:8], chroma01[15:8], chroma11[15:8]);
    s5_fraction <= s4_fraction;
    s5_tag      <= s4_tag;
  end

  // HORIZONTAL INTERPOLATION
  // h0 = 256 P00 + fx (P10 - P00) and h1 - h0 = 256 (P01 - P00) + fx (P11 - P01 - P10 + P00),
  // which equal the contract's weighted sums exactly.
  function automatic rows_t horizontal(input differences_t d, input logic [7:0] fraction);
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [18:0] top;     // the result fits the low 16 bits
    logic signed [18:0] slope;   // the result fits the low 17 bits
    /* verilator lint_on UNUSEDSIGNAL */
    rows_t r;
    top     = $signed({3'd0, d.p00, 8'd0}) + $signed({1'b0, fraction}) * d.right;
    slope   = 19'($signed({d.down, 8'd0})) + $signed({1'b0, fraction}) * d.mixed;
    r.top   = top[15:0];
    r.slope = slope[16:0];
    return r;
  endfunction

  rows_t      s6_luma;
  rows_t      s6_cb;
  rows_t      s6_cr;
  logic [7:0] s6_fy;
  logic [7:0] s6_fyc;
  pixel_tag_t s6_tag;

  always_ff @(posedge gclk) begin
    if (!rst_q)
      s6_valid <= 1'b0;
    else
      s6_valid <= s5_valid;
  end

  always_ff @(posedge gclk) begin
    s6_luma <= horizontal(s5_luma, s5_fraction.fx);
    s6_cb   <= horizontal(s5_cb, s5_fraction.fxc);
    s6_cr   <= horizontal(s5_cr, s5_fraction.fxc);
    s6_fy   <= s5_fraction.fy;
    s6_fyc  <= s5_fraction.fyc;
    s6_tag  <= s5_tag;
  end

  // VERTICAL INTERPOLATION
  function automatic logic [15:0] vertical(input rows_t r, input logic [7:0] fraction);
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [25:0] sum;     // 16.16 before the fraction is dropped
    /* verilator lint_on UNUSEDSIGNAL */
    sum = $signed({2'd0, r.top, 8'd0}) + $signed({1'b0, fraction}) * r.slope;
    return sum[23:8];
  endfunction

  logic [15:0] s7_luma;
  logic [15:0] s7_cb;
  logic [15:0] s7_cr;
  pixel_tag_t  s7_tag;

  always_ff @(posedge gclk) begin
    if (!rst_q)
      s7_valid <= 1'b0;
    else
      s7_valid <= s6_valid;
  end

  always_ff @(posedge gclk) begin
    s7_luma <= vertical(s6_luma, s6_fy);
    s7_cb   <= vertical(s6_cb, s6_fyc);
    s7_cr   <= vertical(s6_cr, s6_fyc);
    s7_tag  <= s6_tag;
  end

  // LAST READ OF A TILE
  always_ff @(posedge clk) begin
    if (!rst_q)
      read_done <= 2'b00;
    else
      read_done <= {bank_read && s2_tag.last && s2_tag.stream, bank_read && s2_tag.last && !s2_tag.stream};
  end

  // ENCODER SKID BUFFER
  pixel_tag_t  head_tag;
  pixel_tag_t  skid_tag;
  logic [47:0] head_pixel;
  logic [47:0] skid_pixel;
  logic [47:0] push_pixel;
  logic        push;
  logic        head_load;

  assign push       = s7_valid && advance;
  assign push_pixel = {s7_cr, s7_cb, s7_luma};
  assign head_load  = skid_valid ? enc_tready : push && (!head_valid || enc_tready);

  // enc_tvalid falls at the first edge of a core reset, one edge before the unit's copy, and
  // the encoder resets with the core, so the entries it drops meanwhile do not matter.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (enc_tready)
        skid_valid <= 1'b0;
    end else if (push) begin
      if (!head_valid || enc_tready)
        head_valid <= 1'b1;
      else
        skid_valid <= 1'b1;
    end else if (enc_tready) begin
      head_valid <= 1'b0;
    end
    if (!rst_port_n)
      head_valid <= 1'b0;
  end

  // The side-band bits are reset so that no encoder control output is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_q)
      head_tag <= '0;
    else if (head_load)
      head_tag <= skid_valid ? skid_tag : s7_tag;
  end

  always_ff @(posedge clk) begin
    if (head_load)
      head_pixel <= skid_valid ? skid_pixel : push_pixel;
    if (!skid_valid) begin
      skid_tag   <= s7_tag;
      skid_pixel <= push_pixel;
    end
  end

  // BANK RULE ASSERTIONS
  // A strip is filled from its first luma beat (line 0, word 0) to its last chroma beat, and a
  // tile is read from its take to its last read. Concurrent properties are rejected by
  // read_slang and Icarus, and Verilator has no until, so the two windows are kept in flags and
  // checked by immediate assertions. Synthesis drops the assertions and with them the flags.
  logic [1:0][1:0][1:0] luma_clash;
  logic [1:0][1:0][1:0] chroma_clash;
  logic [1:0] strip_first;
  logic [1:0] strip_last;
  logic [1:0] strip_filling;
  logic [1:0] stream_fill;
  logic [1:0] stream_read;
  logic [1:0] tile_begin;
  logic [1:0] tile_reading;
  logic [7:0] strip_last_addr;

  assign strip_last_addr = {1'b0, last_yc[3:1], 4'd0} + {3'd0, last_yc[3:1], 2'd0} + {3'd0, last_x[8:4]};

  for (genvar s = 0; s < 2; s++) begin : g_rule
    assign stream_fill[s] = fill_valid && fill_stream == s;
    assign stream_read[s] = bank_read && s2_tag.stream == s;
    assign strip_first[s] = stream_fill[s] && !fill_chroma && !fill_parity && fill_addr == 8'd0;
    assign strip_last[s]  = stream_fill[s] && fill_chroma && fill_parity == last_yc[0] && fill_addr == strip_last_addr;
    assign tile_begin[s]  = tile_take && tile_stream == s;
    for (genvar p = 0; p < 2; p++) begin : g_line
      assign luma_clash[s][p]   = {2{luma_fill[s][p]}} & luma_read[s][p];
      assign chroma_clash[s][p] = {2{chroma_fill[s][p]}} & chroma_read[s][p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      strip_filling <= 2'b00;
      tile_reading  <= 2'b00;
    end else begin
      strip_filling <= (strip_filling | strip_first) & ~strip_last;
      tile_reading  <= (tile_reading | tile_begin) & ~(stream_read & {2{s2_tag.last}});
    end
  end

  always @(posedge clk) begin
    if (rst_port_n && rst_q) begin
      assert (((tile_reading | tile_begin) & stream_fill) == 2'b00)
        else $error("eis_warp: a stream's banks are filled while its last strip is read");
      assert (((strip_filling | strip_first) & stream_read) == 2'b00)
        else $error("eis_warp: a stream's banks are read while its strip is filled");
      assert (luma_clash == '0 && chroma_clash == '0)
        else $error("eis_warp: a bank is filled and read in one cycle");
    end
  end

  assign enc_tvalid = head_valid;
  assign enc_tdest  = head_tag.stream;
  assign enc_tuser  = head_tag.user;
  assign enc_tlast  = head_tag.last;
  assign enc_tdata  = {16'd0, head_pixel};

endmodule
