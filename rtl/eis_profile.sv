// Profile unit: binned line and column sums of both streams, and the frame pairs.
module eis_profile
  import eis_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Tap beat, registered at the port
  input  logic         tap_valid,
  input  logic         tap_stream,
  input  logic         tap_first,
  input  logic [31:0]  tap_data,
  input  eis_cfg_t     cfg_pending,

  // Frame pairs
  output logic         pair_done,
  output eis_cfg_t     pair_cfg,
  output logic [1:0]   pair_search,
  output logic [1:0]   pair_en,
  output logic [1:0]   early_err,

  // Correlator read ports
  input  logic         corr_stream,
  input  logic         corr_cur_ce,
  input  logic [7:0]   corr_cur_addr,
  input  logic         corr_prev_ce,
  input  logic [7:0]   corr_prev_addr,
  output logic [255:0] corr_cur_rdata,
  output logic [255:0] corr_prev_rdata,
  input  logic [1:0]   search_release
);

  // WORD BASES
  localparam logic [7:0] BASE_TOP    = 8'd0;
  localparam logic [7:0] BASE_BOTTOM = 8'd80;
  localparam logic [7:0] BASE_LEFT   = 8'd160;
  localparam logic [7:0] BASE_RIGHT  = 8'd205;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ==========================================================================
  // FRAME AND PAIR CONTROL
  // ==========================================================================

  // Open pair
  logic        pair_open;
  eis_cfg_t    open_cfg;
  logic [11:0] last_width;
  logic [11:0] last_height;
  logic [1:0]  last_en;

  // Streams
  logic [1:0]  active;         // frame being profiled
  logic [1:0]  member;         // has a frame in the open pair
  logic [1:0]  wait_done;      // frame complete, pair not yet done
  logic [1:0]  searching;      // frame under search, not yet released
  logic [1:0]  prev_valid;     // last profiled frame usable as previous profile
  logic [1:0]  search_cand;    // frame in the open pair has a previous profile
  logic [1:0]  last_complete;  // last profiled frame was completed
  logic [1:0]  write_macro;    // macro of the current or last frame

  // Position of each stream in its frame
  logic [9:0]  col_beat   [2];
  logic [3:0]  col_entry  [2];
  logic [6:0]  col_word   [2];
  logic [11:0] line       [2];
  logic [3:0]  row_slot   [2];
  logic [5:0]  row_word   [2];

  // Pair closing
  logic        close_1;
  logic        close_2;
  logic        cfg_loaded;
  logic [1:0]  close_search;
  logic [1:0]  close_en;

  // GEOMETRY OF THE OPEN PAIR
  logic [3:0]  width_units;
  logic [7:0]  height_units;
  logic [9:0]  beat_last;    // W/4 - 1
  logic [9:0]  left_beats;   // W/8
  logic [11:0] line_last;    // H - 1
  logic [11:0] line_half;    // H/2
  logic [9:0]  group_last;   // H/4 - 1

  assign width_units  = open_cfg.width[11:8];
  assign height_units = open_cfg.height[11:4];
  assign beat_last    = {width_units, 6'd0} - 10'd1;
  assign left_beats   = {1'b0, width_units, 5'd0};
  assign line_last    = {height_units, 4'd0} - 12'd1;
  assign line_half    = {1'b0, height_units, 3'd0};
  assign group_last   = {height_units, 2'd0} - 10'd1;

  // FRAME START DECISIONS
  // A new frame of a stream with a frame in progress abandons the open pair.
  // A frame start also abandons the open pair if the other stream has a
  // frame in progress in it and the pending copy disables that stream; the
  // frame is then decided as if no pair were open. A stream joins the open
  // pair if the pair's copy enables it. It opens a new pair if no pair is
  // open or it already has a frame in the open one, and the pending copy
  // enables it. Otherwise its beats are ignored. A frame that would start
  // while the stream's last frame waits for its pair or its search is early.
  // An early frame whose last frame waits in a pair that the other enabled
  // stream never joined drops that pair.
  logic       s;
  logic [1:0] open_en;
  logic [1:0] pending_en;
  logic       first_beat;
  logic       held;
  logic       want_join;
  logic       want_open;
  logic       early;
  logic       drop;
  logic       stale;
  logic       pair_live;
  logic       lone;
  logic       join_pair;
  logic       open_new;
  logic       start;
  logic       take;
  logic       geom_change;
  logic [1:0] en_change;
  logic       cand;

  assign s          = tap_stream;
  assign open_en    = open_cfg.en;
  assign pending_en = cfg_pending.en;
  assign first_beat = tap_valid & tap_first;
  assign stale      = first_beat & pair_open & member[~s] & active[~s] & ~pending_en[~s];
  assign pair_live  = pair_open & ~stale;
  assign held       = (wait_done[s] & ~(stale & member[s])) | searching[s];
  assign want_join  = first_beat & pair_live & ~member[s] & open_en[s];
  assign want_open  = first_beat & (~pair_live | member[s]) & pending_en[s];
  assign early      = (want_join | want_open) & held;
  assign drop       = first_beat & active[s];
  assign lone       = early & wait_done[s] & member[s] & open_en[~s] & ~member[~s];
  assign join_pair  = want_join & ~held;
  assign open_new   = want_open & ~held;
  assign start      = join_pair | open_new;
  assign take       = tap_valid & ~tap_first & active[s];

  assign geom_change = (cfg_pending.width != last_width) | (cfg_pending.height != last_height);
  assign en_change   = pending_en ^ last_en;
  assign cand        = open_new ? (prev_valid[s] & ~geom_change & ~en_change[s]) : prev_valid[s];

  // BEAT POSITION
  logic [9:0]  beat_index;
  logic [3:0]  entry;
  logic [6:0]  word;
  logic [11:0] line_index;
  logic [3:0]  slot;
  logic [5:0]  slot_word;

  // A first beat that starts no frame is not used, so the position of any
  // first beat can be taken as the frame's origin.
  assign beat_index = tap_first ? 10'd0 : col_beat[s];
  assign entry      = tap_first ? 4'd0 : col_entry[s];
  assign word       = tap_first ? 7'd0 : col_word[s];
  assign line_index = tap_first ? 12'd0 : line[s];
  assign slot       = tap_first ? 4'd0 : row_slot[s];
  assign slot_word  = tap_first ? 6'd0 : row_word[s];

  logic       line_end;
  logic       word_end;
  logic       bottom_half;
  logic       first_line;
  logic       next_first;
  logic [7:0] col_base;
  logic [7:0] write_addr;
  logic [7:0] read_addr;
  logic       read_next;
  logic       frame_end;
  logic       to_left;
  logic       acc_restart;
  logic       left_done;
  logic       right_done;
  logic       row_last;

  // The open pair's copy is not loaded yet on a frame's first beat, so its
  // flags do not depend on the geometry.
  assign line_end    = ~tap_first & (beat_index == beat_last);
  assign word_end    = (entry == 4'd11) | line_end;
  assign bottom_half = ~tap_first & (line_index >= line_half);
  assign first_line  = (line_index == 12'd0) | (line_index == line_half);
  assign next_first  = line_end ? ((line_index + 12'd1 == line_half) | (line_index == line_last)) : first_line;
  assign col_base    = bottom_half ? BASE_BOTTOM : BASE_TOP;
  assign write_addr  = col_base + {1'b0, word};
  assign read_addr   = col_base + (line_end ? 8'd0 : {1'b0, word} + 8'd1);
  assign read_next   = word_end & ~next_first;
  assign frame_end   = line_end & (line_index == line_last);
  assign to_left     = tap_first | (beat_index < left_beats);
  assign acc_restart = (line_index[1:0] == 2'd0) & ((beat_index == 10'd0) | (beat_index == left_beats));
  assign left_done   = ~tap_first & (beat_index + 10'd1 == left_beats) & (line_index[1:0] == 2'd3);
  assign right_done  = line_end & (line_index[1:0] == 2'd3);
  assign row_last    = (slot == 4'd11) | (line_index[11:2] == group_last);

  // PAIR COMPLETION
  logic [1:0] stream_done;
  logic       pair_complete;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      stream_done[t] = (member[t] & wait_done[t]) | (take & frame_end & (s == 1'(t)));
    end
  end

  assign pair_complete = pair_open & ((stream_done | ~open_en) == 2'b11);

  // FRAME COUNTERS
  always_ff @(posedge clk) begin
    if (start | take) begin
      col_beat[s]  <= line_end ? 10'd0 : beat_index + 10'd1;
      col_entry[s] <= word_end ? 4'd0 : entry + 4'd1;
      col_word[s]  <= line_end ? 7'd0 : word + {6'd0, entry == 4'd11};
      line[s]      <= line_end ? line_index + 12'd1 : line_index;
      row_slot[s]  <= slot;
      row_word[s]  <= slot_word;
      if (right_done) begin
        row_slot[s] <= (slot == 4'd11) ? 4'd0 : slot + 4'd1;
        row_word[s] <= slot_word + {5'd0, slot == 4'd11};
      end
    end
  end

  // STREAM AND PAIR STATE
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pair_open     <= 1'b0;
      last_width    <= 12'd0;
      last_height   <= 12'd0;
      last_en       <= 2'b00;
      active        <= 2'b00;
      member        <= 2'b00;
      wait_done     <= 2'b00;
      searching     <= 2'b00;
      prev_valid    <= 2'b00;
      search_cand   <= 2'b00;
      last_complete <= 2'b00;
      write_macro   <= 2'b00;
      close_1       <= 1'b0;
      close_2       <= 1'b0;
      close_search  <= 2'b00;
      close_en      <= 2'b00;
    end else begin
      // Early frame: not profiled, the stream restarts
      if (early) begin
        prev_valid[s] <= 1'b0;
      end

      // A waiting pair that the other stream never joined is dropped
      if (lone) begin
        pair_open    <= 1'b0;
        member       <= 2'b00;
        wait_done[s] <= 1'b0;
      end

      // A member's new frame, or a frame start beside a frame in progress of
      // a stream that the pending copy disables, abandons the open pair
      if (drop | stale) begin
        pair_open <= 1'b0;
        member    <= 2'b00;
        for (int t = 0; t < 2; t++) begin
          if (member[t]) begin
            active[t]    <= 1'b0;
            wait_done[t] <= 1'b0;
          end
        end
      end

      // First frame of a pair
      if (open_new) begin
        pair_open   <= 1'b1;
        last_width  <= cfg_pending.width;
        last_height <= cfg_pending.height;
        last_en     <= pending_en;
        member      <= 2'b00;
        for (int t = 0; t < 2; t++) begin
          prev_valid[t] <= prev_valid[t] & ~geom_change & ~en_change[t];
        end
      end

      // Frame start
      if (start) begin
        member[s]        <= 1'b1;
        active[s]        <= 1'b1;
        search_cand[s]   <= cand;
        prev_valid[s]    <= 1'b0;
        last_complete[s] <= 1'b0;
        write_macro[s]   <= write_macro[s] ^ last_complete[s];
      end

      // Frame end
      if (take & frame_end) begin
        active[s]        <= 1'b0;
        wait_done[s]     <= 1'b1;
        prev_valid[s]    <= 1'b1;
        last_complete[s] <= 1'b1;
      end

      // Pair complete, done four cycles after the last beat at the port
      close_1 <= pair_complete;
      close_2 <= close_1;
      if (pair_complete) begin
        pair_open    <= 1'b0;
        member       <= 2'b00;
        close_search <= search_cand & open_en;
        close_en     <= open_en;
      end

      // Release of the stream's macros
      for (int t = 0; t < 2; t++) begin
        if (pair_done && pair_en[t]) begin
          wait_done[t] <= 1'b0;
        end
        if (pair_done && pair_search[t]) begin
          searching[t] <= 1'b1;
        end else if (search_release[t]) begin
          searching[t] <= 1'b0;
        end
      end
    end
  end

  // PAIR OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pair_done   <= 1'b0;
      pair_search <= 2'b00;
      pair_en     <= 2'b00;
      cfg_loaded  <= 1'b0;
      early_err   <= 2'b00;
    end else begin
      pair_done <= close_2;
      if (close_2) begin
        pair_search <= close_search;
        pair_en     <= close_en;
      end

      if (close_1 && open_new) begin
        cfg_loaded <= 1'b1;
      end else if (close_2) begin
        cfg_loaded <= 1'b0;
      end

      early_err <= {early & s, early & ~s};
    end
  end

  // PAIR COPIES
  // Both copies are gated, being wide and rarely loaded. The pair's copy
  // normally moves out with the done pulse. A new pair that opens while the
  // last one closes takes over the open copy, so the closing copy is moved
  // out one cycle early then.
  logic open_cfg_gclk;
  logic pair_cfg_gclk;
  logic pair_cfg_load;

  assign pair_cfg_load = (close_1 & open_new) | (close_2 & ~cfg_loaded);

  eis_clock_gate u_open_cfg_gate (
    .clk         (clk),
    .enable      (open_new),
    .test_enable (test_mode),
    .gclk        (open_cfg_gclk)
  );

  eis_clock_gate u_pair_cfg_gate (
    .clk         (clk),
    .enable      (pair_cfg_load | ~rst_q),
    .test_enable (test_mode),
    .gclk        (pair_cfg_gclk)
  );

  always_ff @(posedge open_cfg_gclk) begin
    open_cfg <= cfg_pending;
  end

  always_ff @(posedge pair_cfg_gclk) begin
    if (!rst_q) begin
      pair_cfg <= EIS_CFG_RESET;
    end else begin
      pair_cfg <= open_cfg;
    end
  end

  // ==========================================================================
  // BEAT PIPELINE
  // ==========================================================================

  // STAGE A: beat sum and word control, broadcast to both streams
  logic       a_valid;
  logic       a_stream;
  logic [9:0] tap_sum;
  logic       a_fresh;
  logic       a_word_end;
  logic       a_read_next;
  logic [7:0] a_read_addr;
  logic [7:0] a_write_addr;
  logic       a_next_zero;
  logic       a_left;
  logic       a_acc_restart;
  logic       a_left_done;
  logic       a_right_done;
  logic [3:0] a_slot;
  logic [5:0] a_row_word;
  logic       a_row_last;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= start | take;
    end
  end

  // The beat sum and the cache entry are registered in each stream's cache
  // (STREAM COPIES below).
  assign tap_sum = {2'd0, tap_data[7:0]} + {2'd0, tap_data[15:8]} + {2'd0, tap_data[23:16]} + {2'd0, tap_data[31:24]};

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      a_stream      <= s;
      a_fresh       <= tap_first;
      a_word_end    <= word_end;
      a_read_next   <= read_next;
      a_read_addr   <= read_addr;
      a_write_addr  <= write_addr;
      a_next_zero   <= next_first;
      a_left        <= to_left;
      a_acc_restart <= acc_restart;
      a_left_done   <= left_done;
      a_right_done  <= right_done;
      a_slot        <= slot;
      a_row_word    <= slot_word;
      a_row_last    <= row_last;
    end
  end

  // STAGE B: row entry insert
  logic       b_left;
  logic       b_right;
  logic       b_stream;
  logic [3:0] b_slot;
  logic [5:0] b_row_word;
  logic       b_row_last;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      b_left  <= 1'b0;
      b_right <= 1'b0;
    end else begin
      b_left  <= a_valid & a_left_done;
      b_right <= a_valid & a_right_done;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_stream   <= a_stream;
      b_slot     <= a_slot;
      b_row_word <= a_row_word;
      b_row_last <= a_row_last;
    end
  end

  // ==========================================================================
  // PER-STREAM WORD CACHE, ROW WORDS AND MACRO PORT
  // ==========================================================================

  logic [1:0]   port_own;
  logic [1:0]   port_ce;
  logic [1:0]   port_we;
  logic [7:0]   port_addr  [2];
  logic [255:0] port_wdata [2];
  logic [255:0] ram_rdata  [2][2];

  for (genvar g = 0; g < 2; g++) begin : g_stream

    logic beat_here;
    logic fresh_here;

    assign beat_here  = a_valid & (a_stream == g);
    assign fresh_here = beat_here & a_fresh;

    // STREAM COPIES
    // Stage A's beat sum and cache entry, loaded by this stream's beats only,
    // and the entry as twelve one-hot selects. A beat of this stream is used
    // only while a_stream names it, so the copies then hold what one shared
    // register would. One shared 4-bit entry drove the read select, the write
    // enables and the adders of both streams' caches: 250 ps of buffer tree
    // at SS ahead of the cache's read, add and write (revision B's worst
    // setup path after its closing stage, run r17).
    logic [9:0]  a_sum;
    logic [11:0] a_entry_hot;

    always_ff @(posedge clk) begin
      if (tap_valid && s == 1'(g)) begin
        a_sum <= tap_sum;
        for (int m = 0; m < 12; m++) begin
          a_entry_hot[m] <= (entry == 4'(m));
        end
      end
    end

    // WORD SWITCH
    // The next column word is read in the cycle of the last beat of a word
    // and captured into the cache while the finished word is written back.
    logic       switch_now;
    logic [7:0] switch_addr;
    logic       switch_zero;
    logic       fix_now;
    logic [9:0] fix_sum;

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        switch_now <= 1'b0;
        fix_now    <= 1'b0;
      end else begin
        switch_now <= beat_here & a_word_end;
        fix_now    <= switch_now & beat_here & ~a_fresh;
      end
    end

    always_ff @(posedge clk) begin
      if (beat_here & a_word_end) begin
        switch_addr <= a_write_addr;
        switch_zero <= a_next_zero;
      end
      if (switch_now & beat_here) begin
        fix_sum <= a_sum;
      end
    end

    // WORD CACHE
    // A beat in the switch cycle is added one cycle later by its own adder,
    // so no adder follows the macro output.
    logic [20:0]  cache [12];
    logic [251:0] cache_word;
    logic [255:0] read_word;
    logic [20:0]  cache_pick;
    logic [20:0]  entry_sum;
    logic [20:0]  fix_result;
    logic         cache_gclk;

    // The entry is at most 11 (the word ends there), so one select is set.
    always_comb begin
      cache_pick = 21'd0;
      for (int m = 0; m < 12; m++) begin
        cache_pick = cache_pick | (a_entry_hot[m] ? cache[m] : 21'd0);
      end
    end

    assign read_word  = ram_rdata[g][write_macro[g]];
    assign entry_sum  = cache_pick + {11'd0, a_sum};
    assign fix_result = cache[0] + {11'd0, fix_sum};

    eis_clock_gate u_cache_gate (
      .clk         (clk),
      .enable      (beat_here | switch_now | fix_now | ~rst_q),
      .test_enable (test_mode),
      .gclk        (cache_gclk)
    );

    always_ff @(posedge cache_gclk) begin
      for (int m = 0; m < 12; m++) begin
        if (fresh_here) begin
          cache[m] <= (m == 0) ? {11'd0, a_sum} : 21'd0;
        end else if (switch_now) begin
          cache[m] <= switch_zero ? 21'd0 : read_word[21*m +: 21];
        end else if (beat_here && a_entry_hot[m]) begin
          cache[m] <= entry_sum;
        end else if (fix_now && m == 0) begin
          cache[m] <= fix_result;
        end
      end
    end

    for (genvar m = 0; m < 12; m++) begin : g_cache_word
      assign cache_word[21*m +: 21] = cache[m];
    end

    // ROW SUMS
    logic [20:0] acc_left;
    logic [20:0] acc_right;

    always_ff @(posedge clk) begin
      if (beat_here) begin
        if (a_left) begin
          acc_left <= (a_acc_restart ? 21'd0 : acc_left) + {11'd0, a_sum};
        end else begin
          acc_right <= (a_acc_restart ? 21'd0 : acc_right) + {11'd0, a_sum};
        end
      end
    end

    // ROW WORDS
    // Slot 0 clears the word, so a short last word is written with zeros.
    logic         insert_left;
    logic         insert_right;
    logic [20:0]  left_row  [12];
    logic [20:0]  right_row [12];
    logic [251:0] left_word;
    logic [251:0] right_word;
    logic         left_gclk;
    logic         right_gclk;

    assign insert_left  = b_left & (b_stream == g);
    assign insert_right = b_right & (b_stream == g);

    eis_clock_gate u_left_gate (
      .clk         (clk),
      .enable      (insert_left | ~rst_q),
      .test_enable (test_mode),
      .gclk        (left_gclk)
    );

    eis_clock_gate u_right_gate (
      .clk         (clk),
      .enable      (insert_right | ~rst_q),
      .test_enable (test_mode),
      .gclk        (right_gclk)
    );

    // The gates open only for an insert, or in reset, when the contents do
    // not matter.
    always_ff @(posedge left_gclk) begin
      for (int m = 0; m < 12; m++) begin
        if (b_slot == 4'(m)) begin
          left_row[m] <= acc_left;
        end else if (b_slot == 4'd0) begin
          left_row[m] <= 21'd0;
        end
      end
    end

    always_ff @(posedge right_gclk) begin
      for (int m = 0; m < 12; m++) begin
        if (b_slot == 4'(m)) begin
          right_row[m] <= acc_right;
        end else if (b_slot == 4'd0) begin
          right_row[m] <= 21'd0;
        end
      end
    end

    for (genvar m = 0; m < 12; m++) begin : g_row_word
      assign left_word[21*m +: 21]  = left_row[m];
      assign right_word[21*m +: 21] = right_row[m];
    end

    // ROW WORD WRITES
    logic       left_pending;
    logic       right_pending;
    logic [5:0] left_index;
    logic [5:0] right_index;

    always_ff @(posedge clk) begin
      if (insert_left & b_row_last) begin
        left_index <= b_row_word;
      end
      if (insert_right & b_row_last) begin
        right_index <= b_row_word;
      end
    end

    // MACRO PORT
    // Column write-back, then the read ahead, then row words. The first two
    // never fall in one cycle because a word takes at least four beats.
    logic read_go;
    logic left_go;
    logic right_go;

    assign read_go  = beat_here & a_read_next;
    assign left_go  = left_pending & ~switch_now & ~read_go;
    assign right_go = right_pending & ~switch_now & ~read_go & ~left_pending;

    always_ff @(posedge clk) begin
      if (!rst_q || fresh_here) begin
        left_pending  <= 1'b0;
        right_pending <= 1'b0;
      end else begin
        if (insert_left & b_row_last) begin
          left_pending <= 1'b1;
        end else if (left_go) begin
          left_pending <= 1'b0;
        end
        if (insert_right & b_row_last) begin
          right_pending <= 1'b1;
        end else if (right_go) begin
          right_pending <= 1'b0;
        end
      end
    end

    assign port_own[g] = active[g] | beat_here | switch_now | left_pending | right_pending;
    assign port_ce[g]  = switch_now | read_go | left_go | right_go;
    assign port_we[g]  = switch_now | left_go | right_go;

    always_comb begin
      if (switch_now) begin
        port_addr[g]  = switch_addr;
        port_wdata[g] = {4'd0, cache_word};
      end else if (read_go) begin
        port_addr[g]  = a_read_addr;
        port_wdata[g] = {4'd0, cache_word};
      end else if (left_go) begin
        port_addr[g]  = BASE_LEFT + {2'd0, left_index};
        port_wdata[g] = {4'd0, left_word};
      end else begin
        port_addr[g]  = BASE_RIGHT + {2'd0, right_index};
        port_wdata[g] = {4'd0, right_word};
      end
    end

  end

  // ==========================================================================
  // PROFILE MACROS
  // ==========================================================================

  // A macro belongs to the profile while it is the write macro of a frame in
  // progress or still being written back, otherwise to the correlator, which
  // reads the last complete frame (cur) and the one before it (prev).
  logic         ram_ce    [2][2];
  logic         ram_we    [2][2];
  logic [7:0]   ram_addr  [2][2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int m = 0; m < 2; m++) begin
        if (port_own[t] && write_macro[t] == 1'(m)) begin
          ram_ce[t][m]   = port_ce[t];
          ram_we[t][m]   = port_we[t];
          ram_addr[t][m] = port_addr[t];
        end else if (write_macro[t] == 1'(m)) begin
          ram_ce[t][m]   = (corr_stream == 1'(t)) & corr_cur_ce;
          ram_we[t][m]   = 1'b0;
          ram_addr[t][m] = corr_cur_addr;
        end else begin
          ram_ce[t][m]   = (corr_stream == 1'(t)) & corr_prev_ce;
          ram_we[t][m]   = 1'b0;
          ram_addr[t][m] = corr_prev_addr;
        end
      end
    end
  end

  eis_sram_profile u_ram_s0_m0 (
    .clk   (clk),
    .ce    (ram_ce[0][0]),
    .we    (ram_we[0][0]),
    .addr  (ram_addr[0][0]),
    .wdata (port_wdata[0]),
    .rdata (ram_rdata[0][0])
  );

  eis_sram_profile u_ram_s0_m1 (
    .clk   (clk),
    .ce    (ram_ce[0][1]),
    .we    (ram_we[0][1]),
    .addr  (ram_addr[0][1]),
    .wdata (port_wdata[0]),
    .rdata (ram_rdata[0][1])
  );

  eis_sram_profile u_ram_s1_m0 (
    .clk   (clk),
    .ce    (ram_ce[1][0]),
    .we    (ram_we[1][0]),
    .addr  (ram_addr[1][0]),
    .wdata (port_wdata[1]),
    .rdata (ram_rdata[1][0])
  );

  eis_sram_profile u_ram_s1_m1 (
    .clk   (clk),
    .ce    (ram_ce[1][1]),
    .we    (ram_we[1][1]),
    .addr  (ram_addr[1][1]),
    .wdata (port_wdata[1]),
    .rdata (ram_rdata[1][1])
  );

  // CORRELATOR READ DATA
  // The stream is selected first, then the two macros are swapped into cur
  // and prev.
  logic         corr_stream_q;
  logic         corr_swap_q;
  logic [255:0] stream_rdata [2];

  always_ff @(posedge clk) begin
    corr_stream_q <= corr_stream;
    corr_swap_q   <= write_macro[corr_stream];
  end

  assign stream_rdata[0] = corr_stream_q ? ram_rdata[1][0] : ram_rdata[0][0];
  assign stream_rdata[1] = corr_stream_q ? ram_rdata[1][1] : ram_rdata[0][1];
  assign corr_cur_rdata  = corr_swap_q ? stream_rdata[1] : stream_rdata[0];
  assign corr_prev_rdata = corr_swap_q ? stream_rdata[0] : stream_rdata[1];

endmodule
