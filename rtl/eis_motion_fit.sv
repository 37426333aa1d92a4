// Motion fit: translation and roll from the four shifts, path filter, crop clamp and warp terms.
module eis_motion_fit (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      pair_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  eis_pkg::eis_cfg_t         pair_cfg,   // geometry, gain and roll limit only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]                pair_en,
  input  logic [1:0]                pair_search,
  input  logic                      shift_valid,
  input  logic                      shift_stream,
  input  logic signed [13:0]        shift_t,
  input  logic signed [13:0]        shift_b,
  input  logic signed [13:0]        shift_l,
  input  logic signed [13:0]        shift_r,
  output logic                      fit_valid,
  output logic                      fit_stream,
  output eis_pkg::eis_terms_t       fit_terms,
  output eis_pkg::eis_corr_state_t  fit_state,
  output logic                      fit_done
);

  localparam logic [19:0] ZOOM = 20'd943718;         // 0.9 in Q20
  localparam logic [19:0] SIXTH = 20'd174763;        // 1/6 in Q20
  localparam logic signed [27:0] MARGIN = 28'sd13107; // 5% in Q8 after >> 10
  localparam logic [20:0] ONE = 21'd1048576;         // 1.0 in Q20

  // Step numbers of the fit program
  localparam logic [4:0] OP_DIV_COLUMNS = 5'd1;
  localparam logic [4:0] OP_DIV_ROWS    = 5'd2;
  localparam logic [4:0] OP_FILTER_X    = 5'd3;
  localparam logic [4:0] OP_FILTER_Y    = 5'd4;
  localparam logic [4:0] OP_FILTER_ROLL = 5'd5;
  localparam logic [4:0] OP_SQUARE      = 5'd6;
  localparam logic [4:0] OP_CUBE        = 5'd7;
  localparam logic [4:0] OP_SINE        = 5'd8;
  localparam logic [4:0] OP_TERM_A      = 5'd9;
  localparam logic [4:0] OP_TERM_B      = 5'd10;
  localparam logic [4:0] OP_MARGIN_X    = 5'd11;
  localparam logic [4:0] OP_MARGIN_Y    = 5'd12;
  localparam logic [4:0] OP_LIMIT_X     = 5'd13;
  localparam logic [4:0] OP_LIMIT_Y     = 5'd14;
  localparam logic [4:0] OP_CLAMP       = 5'd15;
  localparam logic [4:0] OP_ORIGIN      = 5'd16;
  localparam logic [4:0] OP_OX_A        = 5'd17;
  localparam logic [4:0] OP_OX_B        = 5'd18;
  localparam logic [4:0] OP_OY_B        = 5'd19;
  localparam logic [4:0] OP_OY_A        = 5'd20;
  localparam logic [4:0] OP_OUTPUT      = 5'd21;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SELECT,
    PHASE_CAPTURE,
    PHASE_SETUP,
    PHASE_RUN,
    PHASE_FINISH
  } phase_t;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // PAIR CAPTURE
  // pair_cfg is held until the next pair_done, so a pair that waits for the previous fit
  // only needs its stream sets kept here.
  logic        job_pending;
  logic [1:0]  job_en;
  logic [1:0]  job_search;
  logic        start;
  phase_t      phase;

  assign start = job_pending && (phase == PHASE_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      job_pending <= 1'b0;
    end else if (pair_done) begin
      job_pending <= 1'b1;
    end else if (start) begin
      job_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_done) begin
      job_en <= pair_en;
      job_search <= pair_search;
    end
  end

  // SHIFT ARRIVALS
  // The correlator holds its shift outputs until the next shift_valid, so a stream only
  // needs a flag until its fit reads them.
  logic [1:0] arrived;
  logic [1:0] todo;
  logic [1:0] searched;
  logic       stream;
  logic       next_stream;
  logic       capture;

  assign next_stream = !todo[0];
  assign capture = (phase == PHASE_CAPTURE);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      arrived <= 2'b00;
    end else begin
      if (capture && searched[stream]) begin
        arrived[stream] <= 1'b0;
      end
      if (shift_valid) begin
        arrived[shift_stream] <= 1'b1;
      end
    end
  end

  // PROGRAM CONTROL
  logic [4:0] op;
  logic [4:0] count;
  logic [4:0] count_load;
  logic       op_is_div;
  logic       op_is_alu;

  assign op_is_div = (op == OP_DIV_COLUMNS) || (op == OP_DIV_ROWS);
  assign op_is_alu = (op == OP_CLAMP) || (op == OP_ORIGIN);

  // Step lengths are a select chain, not a case. Synthesis turns a constant case into a ROM
  // whose read port absorbs a copy of op, and count would then no longer match the RTL.
  assign count_load = op_is_div ? 5'd31 :
                      ((op >= OP_FILTER_X) && (op <= OP_FILTER_ROLL)) ? 5'd9 :
                      (op == OP_SQUARE) ? 5'd15 :
                      (op == OP_CUBE) ? 5'd10 :
                      (op == OP_SINE) ? 5'd18 :
                      ((op == OP_TERM_A) || (op == OP_TERM_B)) ? 5'd20 :
                      5'd12;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      phase <= PHASE_IDLE;
      todo <= 2'b00;
      fit_valid <= 1'b0;
      fit_done <= 1'b0;
    end else begin
      fit_valid <= 1'b0;
      fit_done <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            todo <= job_en;
            phase <= PHASE_SELECT;
          end
        end
        PHASE_SELECT: begin
          if (todo == 2'b00) begin
            fit_done <= 1'b1;
            phase <= PHASE_IDLE;
          end else if (!searched[next_stream] || arrived[next_stream]) begin
            phase <= PHASE_CAPTURE;
          end
        end
        PHASE_CAPTURE: begin
          phase <= PHASE_SETUP;
        end
        PHASE_SETUP: begin
          if (op == OP_OUTPUT) begin
            fit_valid <= 1'b1;
            todo[stream] <= 1'b0;
            if (todo == (2'b01 << stream)) begin
              fit_done <= 1'b1;
              phase <= PHASE_IDLE;
            end else begin
              phase <= PHASE_SELECT;
            end
          end else if (!op_is_alu) begin
            phase <= PHASE_RUN;
          end
        end
        PHASE_RUN: begin
          if (count == 5'd1) begin
            phase <= PHASE_FINISH;
          end
        end
        default: begin
          phase <= PHASE_SETUP;
        end
      endcase
    end
  end

  // A division takes one step per dividend bit and a multiply one per bit of its B operand.
  always_ff @(posedge clk) begin
    if (capture) begin
      op <= OP_DIV_COLUMNS;
    end else if ((phase == PHASE_FINISH) || ((phase == PHASE_SETUP) && op_is_alu)) begin
      op <= op + 5'd1;
    end
    if (phase == PHASE_SETUP) begin
      count <= count_load;
    end else if (phase == PHASE_RUN) begin
      count <= count - 5'd1;
    end
  end

  // WORKING GEOMETRY
  logic [11:0] width;
  logic [11:0] height;
  logic [11:0] width_less;
  logic [11:0] height_less;
  logic [8:0]  gain;
  logic [15:0] roll_limit;

  assign width_less = width - 12'd1;
  assign height_less = height - 12'd1;

  always_ff @(posedge clk) begin
    if (start) begin
      width <= pair_cfg.width;
      height <= pair_cfg.height;
      gain <= 9'd256 - {1'b0, pair_cfg.k};
      roll_limit <= pair_cfg.roll_limit;
      searched <= job_search;
    end
    if ((phase == PHASE_SELECT) && (todo != 2'b00)) begin
      stream <= next_stream;
    end
  end

  assign fit_stream = stream;

  // FIT REGISTERS
  logic signed [13:0] move_x;
  logic signed [13:0] move_y;
  logic signed [14:0] tilt_columns;   // m_T - m_B
  logic signed [14:0] tilt_rows;      // m_R - m_L
  logic signed [27:0] roll_columns;   // column estimate, then rm, then roll + rm
  logic signed [19:0] cx;
  logic signed [19:0] cy;
  logic signed [19:0] roll;
  logic [9:0]         square;         // t2
  logic signed [5:0]  cube;           // t3
  logic signed [21:0] term_a;         // cosine, then a
  logic signed [21:0] term_b;         // sine, then b
  logic [16:0]        limit_x;        // margin, then margin less the roll excursion
  logic [16:0]        limit_y;
  logic signed [33:0] origin_x;
  logic signed [33:0] origin_y;
  logic signed [19:0] state_cx [2];
  logic signed [19:0] state_cy [2];
  logic signed [19:0] state_roll [2];

  // SHARED MULTIPLIER
  // Shift-add with the signed A operand added into the upper half; after k steps the
  // product sits k bits into the lower half, so every result below is a fixed slice.
  logic signed [27:0] mul_a;
  logic signed [28:0] mul_hi;
  logic [19:0]        mul_lo;
  logic signed [28:0] mul_sum;
  logic signed [48:9] product;        // low bits are always zero

  assign mul_sum = mul_hi + (mul_lo[0] ? 29'(mul_a) : 29'sd0);
  assign product = {mul_hi, mul_lo[19:9]};

  // SHARED DIVIDER
  logic [11:0] div_divisor;
  logic [11:0] div_rem;
  logic [30:0] div_quo;       // dividend bits shift out as quotient bits shift in
  logic        div_negative;
  logic [12:0] div_partial;
  logic [12:0] div_trial;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0] div_total;      // bit 0 only carries the +1 in
  /* verilator lint_on UNUSEDSIGNAL */

  // The quotient's sign is applied by inverting it and adding one as the carry-in, and the
  // row estimate is added to the column estimate in the same adder.
  always_comb begin
    div_partial = {div_rem, div_quo[30]};
    div_trial = div_partial - {1'b0, div_divisor};
    div_total = {roll_columns, 1'b1} + {{1'b0, div_quo[26:0]} ^ {28{div_negative}}, div_negative};
  end

  // CAPTURE ARITHMETIC
  logic signed [13:0] shift_top;
  logic signed [13:0] shift_bottom;
  logic signed [13:0] shift_left;
  logic signed [13:0] shift_right;
  logic signed [14:0] motion_columns;  // m_T + m_B
  logic signed [14:0] motion_rows;     // m_L + m_R

  always_comb begin
    if (searched[stream]) begin
      shift_top = shift_t;
      shift_bottom = shift_b;
      shift_left = shift_l;
      shift_right = shift_r;
    end else begin
      shift_top = 14'sd0;
      shift_bottom = 14'sd0;
      shift_left = 14'sd0;
      shift_right = 14'sd0;
    end
    motion_columns = 15'(~shift_top) + 15'(~shift_bottom) + 15'sd2;
    motion_rows = 15'(~shift_left) + 15'(~shift_right) + 15'sd2;
  end

  // STEP ARITHMETIC
  // A clamp compares with both limits and negates the limit in parallel adders, so the
  // step keeps a single carry chain ahead of its register.
  logic [13:0]        tilt_columns_size;
  logic [13:0]        tilt_rows_size;
  logic signed [15:0] roll_size;
  logic signed [21:0] b_size;
  logic signed [29:0] filtered;
  logic signed [29:0] roll_high;
  logic               roll_above;
  logic               roll_below;
  logic signed [17:0] excursion;
  logic signed [17:0] spare_x;
  logic signed [17:0] spare_y;
  logic signed [20:0] limit_x_signed;
  logic signed [20:0] limit_y_signed;
  logic               cx_above;
  logic               cx_below;
  logic               cy_above;
  logic               cy_below;
  logic signed [33:0] half_product;

  always_comb begin
    if (tilt_columns[14]) begin
      tilt_columns_size = 14'(-tilt_columns);
    end else begin
      tilt_columns_size = 14'(tilt_columns);
    end
    if (tilt_rows[14]) begin
      tilt_rows_size = 14'(-tilt_rows);
    end else begin
      tilt_rows_size = 14'(tilt_rows);
    end
    if (roll[19]) begin
      roll_size = 16'(-roll);
    end else begin
      roll_size = 16'(roll);
    end
    if (term_b[21]) begin
      b_size = -term_b;
    end else begin
      b_size = term_b;
    end
    filtered = product[48:19];
    roll_high = 30'($signed({1'b0, roll_limit}));
    roll_above = (roll_high - filtered) < 30'sd0;
    roll_below = (filtered + roll_high) < 30'sd0;
    excursion = 18'(product[48:21]);
    spare_x = $signed({1'b0, limit_x}) - excursion;
    spare_y = $signed({1'b0, limit_y}) - excursion;
    limit_x_signed = $signed({4'd0, limit_x});
    limit_y_signed = $signed({4'd0, limit_y});
    cx_above = (limit_x_signed - 21'(cx)) < 21'sd0;
    cx_below = (21'(cx) + limit_x_signed) < 21'sd0;
    cy_above = (limit_y_signed - 21'(cy)) < 21'sd0;
    cy_below = (21'(cy) + limit_y_signed) < 21'sd0;
    half_product = product[42:9];
  end

  always_ff @(posedge clk) begin
    // Capture the motion and the stream's filter state
    if (capture) begin
      move_x <= 14'(motion_columns >>> 1);
      move_y <= 14'(motion_rows >>> 1);
      tilt_columns <= 15'(shift_bottom) - 15'(shift_top);
      tilt_rows <= 15'(shift_left) - 15'(shift_right);
      roll_columns <= 28'sd0;
      if (searched[stream]) begin
        cx <= state_cx[stream];
        cy <= state_cy[stream];
        roll <= state_roll[stream];
      end else begin
        cx <= 20'sd0;
        cy <= 20'sd0;
        roll <= 20'sd0;
      end
    end

    // Operand setup
    if (phase == PHASE_SETUP) begin
      mul_hi <= 29'sd0;
      div_rem <= 12'd0;
      case (op)
        OP_DIV_COLUMNS: begin
          div_divisor <= height;
          div_negative <= tilt_columns[14];
          div_quo <= {tilt_columns_size, 17'd0};
        end
        OP_DIV_ROWS: begin
          div_divisor <= width;
          div_negative <= tilt_rows[14];
          div_quo <= {tilt_rows_size, 17'd0};
        end
        OP_FILTER_X: begin
          mul_a <= 28'(cx);
          mul_lo <= 20'(gain);
        end
        OP_FILTER_Y: begin
          mul_a <= 28'(cy);
          mul_lo <= 20'(gain);
        end
        OP_FILTER_ROLL: begin
          mul_a <= roll_columns;
          mul_lo <= 20'(gain);
        end
        OP_SQUARE: begin
          mul_a <= 28'(roll_size);
          mul_lo <= 20'(roll_size);
        end
        OP_CUBE: begin
          mul_a <= 28'(roll);
          mul_lo <= 20'(square);
        end
        OP_SINE: begin
          mul_a <= 28'(cube);
          mul_lo <= SIXTH;
          term_a <= $signed({1'b0, ONE - 21'(square[9:1])});
        end
        OP_TERM_A: begin
          mul_a <= 28'(term_a);
          mul_lo <= ZOOM;
        end
        OP_TERM_B: begin
          mul_a <= 28'(term_b);
          mul_lo <= ZOOM;
        end
        OP_MARGIN_X: begin
          mul_a <= MARGIN;
          mul_lo <= 20'(width);
        end
        OP_MARGIN_Y: begin
          mul_a <= MARGIN;
          mul_lo <= 20'(height);
        end
        OP_LIMIT_X: begin
          mul_a <= 28'(b_size);
          mul_lo <= 20'(height);
        end
        OP_LIMIT_Y: begin
          mul_a <= 28'(b_size);
          mul_lo <= 20'(width);
        end
        OP_CLAMP: begin
          if (cx_above) begin
            cx <= 20'(limit_x_signed);
          end else if (cx_below) begin
            cx <= 20'(-limit_x_signed);
          end
          if (cy_above) begin
            cy <= 20'(limit_y_signed);
          end else if (cy_below) begin
            cy <= 20'(-limit_y_signed);
          end
        end
        OP_ORIGIN: begin
          origin_x <= $signed({3'd0, width_less, 19'd0}) + (34'(cx) <<< 12);
          origin_y <= $signed({3'd0, height_less, 19'd0}) + (34'(cy) <<< 12);
        end
        OP_OX_A, OP_OY_A: begin
          mul_a <= 28'(term_a);
          mul_lo <= (op == OP_OX_A) ? 20'(width_less) : 20'(height_less);
        end
        default: begin
          mul_a <= 28'(term_b);
          mul_lo <= (op == OP_OY_B) ? 20'(width_less) : 20'(height_less);
        end
      endcase
    end

    // Iterations
    if ((phase == PHASE_RUN) && op_is_div) begin
      if (!div_trial[12]) begin
        div_rem <= div_trial[11:0];
      end else begin
        div_rem <= div_partial[11:0];
      end
      div_quo <= {div_quo[29:0], !div_trial[12]};
    end
    if ((phase == PHASE_RUN) && !op_is_div) begin
      mul_hi <= {mul_sum[28], mul_sum[28:1]};
      mul_lo <= {mul_sum[0], mul_lo[19:1]};
    end

    // Results
    // The first division step also adds the measured motion to the filter state, and the
    // first filter step adds the old roll to rm, so later operands are plain registers.
    if (phase == PHASE_FINISH) begin
      case (op)
        OP_DIV_COLUMNS: begin
          roll_columns <= div_total[28:1];
          cx <= cx + (20'(move_x) <<< 4);
          cy <= cy + (20'(move_y) <<< 4);
        end
        OP_DIV_ROWS:    roll_columns <= 28'($signed(div_total[28:1]) >>> 1);
        OP_FILTER_X: begin
          cx <= 20'(filtered);
          roll_columns <= roll_columns + 28'(roll);
        end
        OP_FILTER_Y:    cy <= 20'(filtered);
        OP_FILTER_ROLL: begin
          if (roll_above) begin
            roll <= 20'(roll_high);
          end else if (roll_below) begin
            roll <= 20'(-roll_high);
          end else begin
            roll <= 20'(filtered);
          end
        end
        OP_SQUARE:      square <= product[34:25];
        OP_CUBE:        cube <= product[35:30];
        OP_SINE:        term_b <= 22'(roll) - 22'(product[48:22]);
        OP_TERM_A:      term_a <= product[41:20];
        OP_TERM_B:      term_b <= product[41:20];
        OP_MARGIN_X:    limit_x <= product[34:18];
        OP_MARGIN_Y:    limit_y <= product[34:18];
        OP_LIMIT_X: begin
          if (spare_x[17]) begin
            limit_x <= 17'd0;
          end else begin
            limit_x <= spare_x[16:0];
          end
        end
        OP_LIMIT_Y: begin
          if (spare_y[17]) begin
            limit_y <= 17'd0;
          end else begin
            limit_y <= spare_y[16:0];
          end
        end
        OP_OX_A:        origin_x <= origin_x - half_product;
        OP_OX_B:        origin_x <= origin_x + half_product;
        OP_OY_B:        origin_y <= origin_y - half_product;
        default:        origin_y <= origin_y - half_product;
      endcase
    end
  end

  // FILTER STATE PER STREAM
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      state_cx[0] <= 20'sd0;
      state_cy[0] <= 20'sd0;
      state_roll[0] <= 20'sd0;
      state_cx[1] <= 20'sd0;
      state_cy[1] <= 20'sd0;
      state_roll[1] <= 20'sd0;
    end else if ((phase == PHASE_SETUP) && (op == OP_OUTPUT)) begin
      state_cx[stream] <= cx;
      state_cy[stream] <= cy;
      state_roll[stream] <= roll;
    end
  end

  assign fit_terms.ox = origin_x;
  assign fit_terms.oy = origin_y;
  assign fit_terms.a = term_a;
  assign fit_terms.b = term_b;
  assign fit_state.cx = cx;
  assign fit_state.cy = cy;
  assign fit_state.roll = roll;

endmodule
