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
  logic       s7_valid;
  logic       s9_valid;
  logic       s6_valid;
  logic       s8_valid;
  logic       s10_valid;
  logic       s11_valid;
  logic       busy;

  assign advance     = !skid_valid;
  assign busy        = s0_valid || s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || s6_valid || s7_valid
                    || s8_valid || s9_valid || s10_valid || s11_valid;
  assign gate_enable = (advance && (busy || tile_valid)) || !rst_q;
  assign warp_idle   = !busy && !head_valid && !skid_valid;

  eis_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // AFFINE STEPPING
  // Each coordinate is kept as a 20-bit fraction and a 16-bit integer part whose carry in
  // is registered, so no adder spans all 36 bits. The carry is added back one stage later.
  logic               s0_stream;
  logic               s0_first;
  logic [7:0]         s0_u;
  logic [3:0]         s0_v;
  logic [19:0]        s0_x_fraction;
  logic [19:0]        s0_y_fraction;
  logic [19:0]        s0_yc_fraction;
  logic [15:0]        s0_x_integer;
  logic [15:0]        s0_y_integer;
  logic [15:0]        s0_yc_integer;
  logic               s0_x_carry;
  logic               s0_y_carry;
  logic               s0_yc_carry;
  logic signed [21:0] step_a;
  logic signed [21:0] step_b;
  logic signed [31:0] line_scaled_x;
  logic signed [31:0] line_scaled_y;
  logic signed [21:0] line_a;
  logic signed [21:0] line_b;
  logic signed [31:0] line_step_x;
  logic signed [31:0] line_step_y;
  logic signed [35:0] next_step_x;
  logic signed [35:0] next_step_y;
  logic               line_end;
  logic               tile_end;

  assign tile_take = tile_valid && advance && (!s0_valid || tile_end);

  assign next_step_x = line_end ? 36'(line_step_x) : 36'(step_a);
  assign next_step_y = line_end ? 36'(line_step_y) : 36'(step_b);

  // The coefficients are taken with the tile, so the first step already uses the new stream's.
  always_ff @(posedge gclk) begin
    if (tile_take) begin
      step_a <= tile_stream ? warp_a1 : warp_a0;
      step_b <= tile_stream ? warp_b1 : warp_b0;
    end
  end

  // The step from the end of a line to the start of the next is -255a - b in x and
  // a - 255b in y. It is formed over two registered steps from the coefficients of the
  // stream being stepped, which settle long before the first line ends.
  always_ff @(posedge gclk) begin
    line_scaled_x <= 32'(step_a) - (32'(step_a) <<< 8);
    line_scaled_y <= 32'(step_b) - (32'(step_b) <<< 8);
    line_a        <= step_a;
    line_b        <= step_b;
    line_step_x   <= line_scaled_x - 32'(line_b);
    line_step_y   <= line_scaled_y + 32'(line_a);
  end

  always_ff @(posedge gclk) begin
    if (!rst_q)
      s0_valid <= 1'b0;
    else if (tile_take)
      s0_valid <= 1'b1;
    else if (tile_end)
      s0_valid <= 1'b0;
  end

  // Line and tile ends are registered one step ahead, from u = 254.
  always_ff @(posedge gclk) begin
    if (!rst_q || tile_take) begin
      line_end <= 1'b0;
      tile_end <= 1'b0;
    end else begin
      line_end <= s0_u == 8'd254;
      tile_end <= s0_u == 8'd254 && s0_v == 4'd15;
    end
  end

  always_ff @(posedge gclk) begin
    if (tile_take) begin
      s0_stream                        <= tile_stream;
      s0_first                         <= tile_first;
      s0_u                             <= 8'd0;
      s0_v                             <= 4'd0;
      {s0_x_carry, s0_x_fraction}      <= {1'b0, tile_x[19:0]};
      {s0_y_carry, s0_y_fraction}      <= {1'b0, tile_y[19:0]};
      {s0_yc_carry, s0_yc_fraction}    <= {1'b0, tile_yc[19:0]};
      s0_x_integer                     <= tile_x[35:20];
      s0_y_integer                     <= tile_y[35:20];
      s0_yc_integer                    <= tile_yc[35:20];
    end else begin
      s0_u                             <= s0_u + 8'd1;
      s0_v                             <= line_end ? s0_v + 4'd1 : s0_v;
      {s0_x_carry, s0_x_fraction}      <= {1'b0, s0_x_fraction} + {1'b0, next_step_x[19:0]};
      {s0_y_carry, s0_y_fraction}      <= {1'b0, s0_y_fraction} + {1'b0, next_step_y[19:0]};
      {s0_yc_carry, s0_yc_fraction}    <= {1'b0, s0_yc_fraction} + {1'b0, next_step_y[19:0]};
      s0_x_integer                     <= s0_x_integer + next_step_x[35:20] + {15'd0, s0_x_carry};
      s0_y_integer                     <= s0_y_integer + next_step_y[35:20] + {15'd0, s0_y_carry};
      s0_yc_integer                    <= s0_yc_integer + next_step_y[35:20] + {15'd0, s0_yc_carry};
    end
  end

  // CARRY RESOLVE
  logic [35:12]       s1_x;
  logic [35:12]       s1_y;
  logic [35:13]       s1_yc;
  pixel_tag_t         s1_tag;

  always_ff @(posedge gclk) begin
    if (!rst_q)
      s1_valid <= 1'b0;
    else
      s1_valid <= s0_valid;
  end

  always_ff @(posedge gclk) begin
    s1_x          <= {s0_x_integer + {15'd0, s0_x_carry}, s0_x_fraction[19:12]};
    s1_y          <= {s0_y_integer + {15'd0, s0_y_carry}, s0_y_fraction[19:12]};
    s1_yc         <= {s0_yc_integer + {15'd0, s0_yc_carry}, s0_yc_fraction[19:13]};
    s1_tag.stream <= s0_stream;
    s1_tag.user   <= s0_first && s0_u == 8'd0 && s0_v == 4'd0;
    s1_tag.last   <= tile_end;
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

  // The strip limits change only at a frame start, while the warp is idle.
  logic [8:0] limit_x;
  logic [4:0] limit_y;
  logic [7:0] limit_xc;
  logic [3:0] limit_yc;

  always_ff @(posedge clk) begin
    limit_x  <= last_x;
    limit_y  <= last_y;
    limit_xc <= last_xc;
    limit_yc <= last_yc;
  end

  logic [8:0]         s2_lx0;
  logic [8:0]         s2_lx1;
  logic [4:0]         s2_ly0;
  logic [4:0]         s2_ly1;
  logic [7:0]         s2_cx0;
  logic [7:0]         s2_cx1;
  logic [3:0]         s2_cy0;
  logic [3:0]         s2_cy1;
  fraction_t          s2_fraction;
  pixel_tag_t         s2_tag;
  logic signed [15:0] luma_x;
  logic signed [15:0] luma_y;
  logic signed [15:0] chroma_x;
  logic signed [15:0] chroma_y;

  assign luma_x   = s1_x[35:20];
  assign luma_y   = s1_y[35:20];
  assign chroma_x = 16'($signed(s1_x[35:21]));
  assign chroma_y = 16'($signed(s1_yc[35:21]));

  always_ff @(posedge gclk) begin
    if (!rst_q)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge gclk) begin
    s2_lx0          <= clamp_index(luma_x, limit_x);
    s2_lx1          <= clamp_next(luma_x, limit_x);
    s2_ly0          <= 5'(clamp_index(luma_y, {4'd0, limit_y}));
    s2_ly1          <= 5'(clamp_next(luma_y, {4'd0, limit_y}));
    s2_cx0          <= 8'(clamp_index(chroma_x, {1'b0, limit_xc}));
    s2_cx1          <= 8'(clamp_next(chroma_x, {1'b0, limit_xc}));
    s2_cy0          <= 4'(clamp_index(chroma_y, {5'd0, limit_yc}));
    s2_cy1          <= 4'(clamp_next(chroma_y, {5'd0, limit_yc}));
    s2_fraction.fx  <= s1_x[19:12];
    s2_fraction.fy  <= s1_y[19:12];
    s2_fraction.fxc <= s1_x[20:13];
    s2_fraction.fyc <= s1_yc[20:13];
    s2_tag          <= s1_tag;
  end

  // BANK ADDRESSES
  // Of the two columns, the one with group parity g gives the word column of bank g,
  // and likewise for rows and line parity, so no bank is read at two addresses.
  logic [4:0]       luma_column [2];
  logic [3:0]       luma_row [2];
  logic [4:0]       chroma_column [2];
  logic [2:0]       chroma_row [2];
  logic [7:0]       s3_luma_addr [2][2];
  logic [6:0]       s3_chroma_addr [2][2];
  logic [1:0][1:0]  s3_luma_need;
  logic [1:0][1:0]  s3_chroma_need;
  select_code_t     s3_code;
  fraction_t        s3_fraction;
  pixel_tag_t       s3_tag;

  assign luma_column[0]   = s2_lx0[3] ? s2_lx1[8:4] : s2_lx0[8:4];
  assign luma_column[1]   = s2_lx0[3] ? s2_lx0[8:4] : s2_lx1[8:4];
  assign luma_row[0]      = s2_ly0[0] ? s2_ly1[4:1] : s2_ly0[4:1];
  assign luma_row[1]      = s2_ly0[0] ? s2_ly0[4:1] : s2_ly1[4:1];
  assign chroma_column[0] = s2_cx0[2] ? s2_cx1[7:3] : s2_cx0[7:3];
  assign chroma_column[1] = s2_cx0[2] ? s2_cx0[7:3] : s2_cx1[7:3];
  assign chroma_row[0]    = s2_cy0[0] ? s2_cy1[3:1] : s2_cy0[3:1];
  assign chroma_row[1]    = s2_cy0[0] ? s2_cy0[3:1] : s2_cy1[3:1];

  always_ff @(posedge gclk) begin
    if (!rst_q)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge gclk) begin
    for (int p = 0; p < 2; p++) begin
      for (int g = 0; g < 2; g++) begin
        s3_luma_addr[p][g]   <= {luma_row[p], 4'd0} + {2'd0, luma_row[p], 2'd0} + {3'd0, luma_column[g]};
        s3_chroma_addr[p][g] <= {chroma_row[p], 4'd0} + {2'd0, chroma_row[p], 2'd0} + {2'd0, chroma_column[g]};
      end
    end
    s3_luma_need[0]       <= {s2_lx0[3] || s2_lx1[3], !s2_lx0[3] || !s2_lx1[3]} & {2{!s2_ly0[0] || !s2_ly1[0]}};
    s3_luma_need[1]       <= {s2_lx0[3] || s2_lx1[3], !s2_lx0[3] || !s2_lx1[3]} & {2{s2_ly0[0] || s2_ly1[0]}};
    s3_chroma_need[0]     <= {s2_cx0[2] || s2_cx1[2], !s2_cx0[2] || !s2_cx1[2]} & {2{!s2_cy0[0] || !s2_cy1[0]}};
    s3_chroma_need[1]     <= {s2_cx0[2] || s2_cx1[2], !s2_cx0[2] || !s2_cx1[2]} & {2{s2_cy0[0] || s2_cy1[0]}};
    s3_code.luma_column   <= s2_lx0[3:0];
    s3_code.luma_same     <= s2_lx0 == s2_lx1;
    s3_code.luma_line0    <= s2_ly0[0];
    s3_code.luma_line1    <= s2_ly1[0];
    s3_code.chroma_column <= s2_cx0[2:0];
    s3_code.chroma_same   <= s2_cx0 == s2_cx1;
    s3_code.chroma_line0  <= s2_cy0[0];
    s3_code.chroma_line1  <= s2_cy1[0];
    s3_fraction           <= s2_fraction;
    s3_tag                <= s2_tag;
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

  assign bank_read = s3_valid && advance;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    for (genvar p = 0; p < 2; p++) begin : g_line
      assign luma_fill[s][p]   = fill_valid && fill_stream == s && !fill_chroma && fill_parity == p;
      assign chroma_fill[s][p] = fill_valid && fill_stream == s && fill_chroma && fill_parity == p;
      for (genvar g = 0; g < 2; g++) begin : g_group
        assign luma_read[s][p][g]   = bank_read && s3_tag.stream == s && s3_luma_need[p][g];
        assign chroma_read[s][p][g] = bank_read && s3_tag.stream == s && s3_chroma_need[p][g];
        assign luma_ce[s][p][g]     = luma_fill[s][p] || luma_read[s][p][g];
        assign chroma_ce[s][p][g]   = chroma_fill[s][p] || chroma_read[s][p][g];
        assign luma_addr[s][p][g]   = luma_fill[s][p] ? fill_addr : s3_luma_addr[p][g];
        assign chroma_addr[s][p][g] = chroma_fill[s][p] ? fill_addr[6:0] : s3_chroma_addr[p][g];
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
  select_code_t s4_code;
  fraction_t    s4_fraction;
  pixel_tag_t   s4_tag;

  always_ff @(posedge gclk) begin
    if (!rst_q)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge gclk) begin
    s4_code     <= s3_code;
    s4_fraction <= s3_fraction;
    s4_tag      <= s3_tag;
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
      pick_bytes(luma_word[0][p][0], luma_word[0][p][1], s4_code.luma_column, s4_code.luma_same);
    assign {stream_samples0.chroma_right[p], stream_samples0.chroma_left[p]} =
      pick_pairs(chroma_word[0][p][0], chroma_word[0][p][1], s4_code.chroma_column, s4_code.chroma_same);
    assign {stream_samples1.luma_right[p], stream_samples1.luma_left[p]} =
      pick_bytes(luma_word[1][p][0], luma_word[1][p][1], s4_code.luma_column, s4_code.luma_same);
    assign {stream_samples1.chroma_right[p], stream_samples1.chroma_left[p]} =
      pick_pairs(chroma_word[1][p][0], chroma_word[1][p][1], s4_code.chroma_column, s4_code.chroma_same);
  end

  assign selected = s4_tag.stream ? stream_samples1 : stream_samples0;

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

  samples_t     s5_samples;
  line_code_t   s5_code;
  fraction_t    s5_fraction;
  pixel_tag_t   s5_tag;

  always_ff @(posedge gclk) begin
    if (!rst_q)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
  end

  always_ff @(posedge gclk) begin
    s5_samples  <= parked ? parked_samples : selected;
    s5_code     <= {s4_code.luma_line0, s4_code.luma_line1, s4_code.chroma_line0, s4_code.chroma_line1};
    s5_fraction <= s4_fraction;
    s5_tag      <= s4_tag;
  end

  // LINE SELECT
  logic [7:0]   s6_luma00;
  logic [7:0]   s6_luma10;
  logic [7:0]   s6_luma01;
  logic [7:0]   s6_luma11;
  logic [15:0]  s6_chroma00;
  logic [15:0]  s6_chroma10;
  logic [15:0]  s6_chroma01;
  logic [15:0]  s6_chroma11;
  fraction_t    s6_fraction;
  pixel_tag_t   s6_tag;

  always_ff @(posedge gclk) begin
    if (!rst_q)
      s6_valid <= 1'b0;
    else
      s6_valid <= s5_valid;
  end

  always_ff @(posedge gclk) begin
    s6_luma00   <= s5_code.luma_line0 ? s5_samples.luma_left[1] : s5_samples.luma_left[0];
    s6_luma10   <= s5_code.luma_line0 ? s5_samples.luma_right[1] : s5_samples.luma_right[0];
    s6_luma01   <= s5_code.luma_line1 ? s5_samples.luma_left[1] : s5_samples.luma_left[0];
    s6_luma11   <= s5_code.luma_line1 ? s5_samples.luma_right[1] : s5_samples.luma_right[0];
    s6_chroma00 <= s5_code.chroma_line0 ? s5_samples.chroma_left[1] : s5_samples.chroma_left[0];
    s6_chroma10 <= s5_code.chroma_line0 ? s5_samples.chroma_right[1] : s5_samples.chroma_right[0];
    s6_chroma01 <= s5_code.chroma_line1 ? s5_samples.chroma_left[1] : s5_samples.chroma_left[0];
    s6_chroma11 <= s5_code.chroma_line1 ? s5_samples.chroma_right[1] : s5_samples.chroma_right[0];
    s6_fraction <= s5_fraction;
    s6_tag      <= s5_tag;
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

  differences_t s7_luma;
  differences_t s7_cb;
  differences_t s7_cr;
  fraction_t    s7_fraction;
  pixel_tag_t   s7_tag;

  always_ff @(posedge gclk) begin
    if (!rst_q)
      s7_valid <= 1'b0;
    else
      s7_valid <= s6_valid;
  end

  always_ff @(posedge gclk) begin
    s7_luma     <= differences(s6_luma00, s6_luma10, s6_luma01, s6_luma11);
    s7_cb       <= differences(s6_chroma00[7:0], s6_chroma10[7:0], s6_chroma01[7:0], s6_chroma11[7:0]);
    s7_cr       <= differences(s6_chroma00[15:8], s6_chroma10[15:8], s6_chroma01[15:8], s6_chroma11[15:8]);
    s7_fraction <= s6_fraction;
    s7_tag      <= s6_tag;
  end

  // CARRY-SAVE PRODUCTS
  // base + fraction * value, with value sign-extended to 24 bits, is reduced to a sum and
  // a carry word by a tree of 3:2 compressors. The two words are registered and added in
  // the next stage. Results are taken modulo 2^24, which keeps every bit that is used.
  function automatic logic [47:0] compress(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [23:0] sum;
    logic [22:0] carry;
    sum   = a ^ b ^ c;
    carry = (a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]);
    return {carry, 1'b0, sum};
  endfunction

  function automatic logic [47:0] product(input logic [23:0] base, input logic [23:0] value,
                                          input logic [7:0] fraction);
    logic [23:0] row [9];
    logic [47:0] level0;
    logic [47:0] level1;
    logic [47:0] level2;
    logic [47:0] level3;
    logic [47:0] level4;
    logic [47:0] level5;
    logic [47:0] level6;
    row[0] = base;
    for (int i = 0; i < 8; i++)
      row[i+1] = fraction[i] ? value << i : 24'd0;
    level0 = compress(row[0], row[1], row[2]);
    level1 = compress(row[3], row[4], row[5]);
    level2 = compress(row[6], row[7], row[8]);
    level3 = compress(level0[23:0], level0[47:24], level1[23:0]);
    level4 = compress(level1[47:24], level2[23:0], level2[47:24]);
    level5 = compress(level3[23:0], level3[47:24], level4[23:0]);
    level6 = compress(level5[23:0], level5[47:24], level4[47:24]);
    return level6;
  endfunction

  // HORIZONTAL INTERPOLATION
  // h0 = 256 P00 + fx (P10 - P00) and h1 - h0 = 256 (P01 - P00) + fx (P11 - P01 - P10 + P00),
  // which equal the contract's weighted sums exactly.
  typedef struct packed {
    logic [47:0] top;
    logic [47:0] slope;
  } row_products_t;

  function automatic row_products_t horizontal(input differences_t d, input logic [7:0] fraction);
    row_products_t r;
    r.top   = product({8'd0, d.p00, 8'd0}, 24'(d.right), fraction);
    r.slope = product(24'($signed({d.down, 8'd0})), 24'(d.mixed), fraction);
    return r;
  endfunction

  function automatic rows_t add_rows(input row_products_t r);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] top;     // the result fits the low 16 bits
    logic [23:0] slope;   // the result fits the low 17 bits
    /* verilator lint_on UNUSEDSIGNAL */
    rows_t       rows;
    top        = r.top[23:0] + r.top[47:24];
    slope      = r.slope[23:0] + r.slope[47:24];
    rows.top   = top[15:0];
    rows.slope = slope[16:0];
    return rows;
  endfunction

  row_products_t s8_luma;
  row_products_t s8_cb;
  row_products_t s8_cr;
  logic [7:0]    s8_fy;
  logic [7:0]    s8_fyc;
  pixel_tag_t    s8_tag;

  always_ff @(posedge gclk) begin
    if (!rst_q)
      s8_valid <= 1'b0;
    else
      s8_valid <= s7_valid;
  end

  always_ff @(posedge gclk) begin
    s8_luma <= horizontal(s7_luma, s7_fraction.fx);
    s8_cb   <= horizontal(s7_cb, s7_fraction.fxc);
    s8_cr   <= horizontal(s7_cr, s7_fraction.fxc);
    s8_fy   <= s7_fraction.fy;
    s8_fyc  <= s7_fraction.fyc;
    s8_tag  <= s7_tag;
  end

  rows_t      s9_luma;
  rows_t      s9_cb;
  rows_t      s9_cr;
  logic [7:0] s9_fy;
  logic [7:0] s9_fyc;
  pixel_tag_t s9_tag;

  always_ff @(posedge gclk) begin
    if (!rst_q)
      s9_valid <= 1'b0;
    else
      s9_valid <= s8_valid;
  end

  always_ff @(posedge gclk) begin
    s9_luma <= add_rows(s8_luma);
    s9_cb   <= add_rows(s8_cb);
    s9_cr   <= add_rows(s8_cr);
    s9_fy   <= s8_fy;
    s9_fyc  <= s8_fyc;
    s9_tag  <= s8_tag;
  end

  // VERTICAL INTERPOLATION
  function automatic logic [47:0] vertical(input rows_t r, input logic [7:0] fraction);
    return product({r.top, 8'd0}, 24'(r.slope), fraction);
  endfunction

  function automatic logic [15:0] add_vertical(input logic [47:0] words);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] sum;     // 16.8 before the fraction is dropped
    /* verilator lint_on UNUSEDSIGNAL */
    sum = words[23:0] + words[47:24];
    return sum[23:8];
  endfunction

  logic [47:0] s10_luma;
  logic [47:0] s10_cb;
  logic [47:0] s10_cr;
  pixel_tag_t  s10_tag;

  always_ff @(posedge gclk) begin
    if (!rst_q)
      s10_valid <= 1'b0;
    else
      s10_valid <= s9_valid;
  end

  always_ff @(posedge gclk) begin
    s10_luma <= vertical(s9_luma, s9_fy);
    s10_cb   <= vertical(s9_cb, s9_fyc);
    s10_cr   <= vertical(s9_cr, s9_fyc);
    s10_tag  <= s9_tag;
  end

  logic [15:0] s11_luma;
  logic [15:0] s11_cb;
  logic [15:0] s11_cr;
  pixel_tag_t  s11_tag;

  always_ff @(posedge gclk) begin
    if (!rst_q)
      s11_valid <= 1'b0;
    else
      s11_valid <= s10_valid;
  end

  always_ff @(posedge gclk) begin
    s11_luma <= add_vertical(s10_luma);
    s11_cb   <= add_vertical(s10_cb);
    s11_cr   <= add_vertical(s10_cr);
    s11_tag  <= s10_tag;
  end

  // LAST READ OF A TILE
  always_ff @(posedge clk) begin
    if (!rst_q)
      read_done <= 2'b00;
    else
      read_done <= {bank_read && s3_tag.last && s3_tag.stream, bank_read && s3_tag.last && !s3_tag.stream};
  end

  // ENCODER SKID BUFFER
  pixel_tag_t  head_tag;
  pixel_tag_t  skid_tag;
  logic [47:0] head_pixel;
  logic [47:0] skid_pixel;
  logic [47:0] push_pixel;
  logic        push;
  logic        head_load;

  assign push       = s11_valid && advance;
  assign push_pixel = {s11_cr, s11_cb, s11_luma};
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
      head_tag <= skid_valid ? skid_tag : s11_tag;
  end

  always_ff @(posedge clk) begin
    if (head_load)
      head_pixel <= skid_valid ? skid_pixel : push_pixel;
    if (!skid_valid) begin
      skid_tag   <= s11_tag;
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
    assign stream_read[s] = bank_read && s3_tag.stream == s;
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
      tile_reading  <= (tile_reading | tile_begin) & ~(stream_read & {2{s3_tag.last}});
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
