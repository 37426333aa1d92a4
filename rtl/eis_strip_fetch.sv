// Strip fetch of Kaituna-EIS: AXI4 read manager that fills the strip banks.
module eis_strip_fetch (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_port_n,   // synchronizer output, for the handshake flops

  // STRIP REQUEST
  input  logic          strip_start,
  input  logic          strip_stream,
  input  logic [39:4]   strip_base_y,
  input  logic [39:4]   strip_base_c,
  input  logic [15:4]   strip_stride,
  input  logic [11:4]   strip_x0,
  input  logic [11:0]   strip_y0,
  input  logic [10:0]   strip_c0,
  input  logic [4:0]    strip_beats,
  input  logic [4:0]    strip_luma_lines,
  input  logic [3:0]    strip_chroma_lines,
  output logic          strip_filled,

  // NOC READ MANAGER
  output logic          noc_arvalid,
  input  logic          noc_arready,
  output logic [39:0]   noc_araddr,
  output logic [7:0]    noc_arlen,
  input  logic          noc_rvalid,
  output logic          noc_rready,
  input  logic [127:0]  noc_rdata,
  input  logic [1:0]    noc_rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          noc_rlast,   // beats are counted, so the last flag is not needed
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          noc_err,

  // BANK FILL
  output logic          fill_valid,
  output logic          fill_stream,
  output logic          fill_chroma,
  output logic          fill_parity,
  output logic [7:0]    fill_addr,
  output logic [127:0]  fill_data
);

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_MULTIPLY,
    FETCH_ADDRESS,
    FETCH_ISSUE
  } fetch_state_t;

  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst_n;

  // The handshake outputs fall at the first edge of a core reset, one edge before the unit's copy.
  always_ff @(posedge clk) begin
    if (!rst_port_n)
      noc_rready <= 1'b0;
    else
      noc_rready <= rst_n;
  end

  // LINE ADDRESSES
  // Addresses are kept in 16-byte units. The first line of each plane is
  // base + origin * stride + x0, with the product formed over 12 Horner steps.
  fetch_state_t state;
  logic [3:0]   step;
  logic [35:0]  line_addr;
  logic [35:0]  chroma_addr;
  logic [11:0]  chroma_row;
  logic         issue_next;
  logic         second_half;
  logic         issue_chroma;
  logic [4:0]   issue_lines_left;
  logic         plane_end;
  logic [8:0]   room;
  logic         split;
  logic         last_burst;
  logic [35:0]  burst_addr;
  logic [4:0]   burst_beats;

  assign chroma_row = {1'b0, strip_c0};

  always_ff @(posedge clk) begin
    case (state)
      FETCH_IDLE: begin
        line_addr   <= 36'd0;
        chroma_addr <= 36'd0;
        step        <= 4'd11;
      end
      FETCH_MULTIPLY: begin
        line_addr   <= {line_addr[34:0], 1'b0} + (strip_y0[step] ? 36'(strip_stride) : 36'd0);
        chroma_addr <= {chroma_addr[34:0], 1'b0} + (chroma_row[step] ? 36'(strip_stride) : 36'd0);
        step        <= step - 4'd1;
      end
      FETCH_ADDRESS: begin
        line_addr   <= line_addr + strip_base_y + 36'(strip_x0);
        chroma_addr <= chroma_addr + strip_base_c + 36'(strip_x0);
      end
      default: begin
        if (issue_next && !(split && !second_half))
          line_addr <= (plane_end && !issue_chroma) ? chroma_addr : line_addr + 36'(strip_stride);
      end
    endcase
  end

  // BURST ISSUE
  // A line is one burst, or two when it crosses a 4 KB boundary. A burst is issued only
  // while the address channel is empty, so noc_arready reaches noc_arvalid alone. Bursts
  // leave at most every other cycle, far faster than their data returns.
  assign room        = 9'd256 - {1'b0, line_addr[7:0]};
  assign split       = {4'd0, strip_beats} > room;
  assign plane_end   = issue_lines_left == 5'd0;
  assign last_burst  = issue_chroma && plane_end && (!split || second_half);
  assign issue_next  = state == FETCH_ISSUE && !noc_arvalid;
  assign burst_addr  = second_half ? {line_addr[35:8] + 28'd1, 8'd0} : line_addr;

  always_comb begin
    if (second_half)
      burst_beats = strip_beats - room[4:0];
    else if (split)
      burst_beats = room[4:0];
    else
      burst_beats = strip_beats;
  end

  always_ff @(posedge clk) begin
    if (!rst_q || !rst_port_n)
      noc_arvalid <= 1'b0;
    else if (issue_next)
      noc_arvalid <= 1'b1;
    else if (noc_arready)
      noc_arvalid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      state <= FETCH_IDLE;
    end else begin
      case (state)
        FETCH_IDLE:
          if (strip_start)
            state <= FETCH_MULTIPLY;
        FETCH_MULTIPLY:
          if (step == 4'd0)
            state <= FETCH_ADDRESS;
        FETCH_ADDRESS:
          state <= FETCH_ISSUE;
        default:
          if (issue_next && last_burst)
            state <= FETCH_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == FETCH_ADDRESS) begin
      second_half      <= 1'b0;
      issue_chroma     <= 1'b0;
      issue_lines_left <= strip_luma_lines - 5'd1;
    end else if (issue_next) begin
      noc_araddr <= {burst_addr, 4'd0};
      noc_arlen  <= {3'd0, burst_beats - 5'd1};
      if (split && !second_half) begin
        second_half <= 1'b1;
      end else begin
        second_half <= 1'b0;
        if (plane_end) begin
          issue_chroma     <= 1'b1;
          issue_lines_left <= {1'b0, strip_chroma_lines - 4'd1};
        end else begin
          issue_lines_left <= issue_lines_left - 5'd1;
        end
      end
    end
  end

  // READ DATA
  logic        beat_valid;
  logic [4:0]  beat;
  logic [7:0]  row_base;
  logic        receiving;
  logic        fill_last_line;
  logic        fill_line_end;
  logic        strip_end;
  logic [4:0]  fill_lines_left;

  logic [1:0]  beat_resp;

  always_ff @(posedge clk) begin
    fill_data <= noc_rdata;
    beat_resp <= noc_rresp;
  end

  always_ff @(posedge clk) begin
    if (!rst_q)
      beat_valid <= 1'b0;
    else
      beat_valid <= noc_rvalid && noc_rready;
  end

  assign noc_err = beat_valid && beat_resp != 2'b00;

  // Returning beats follow the issue order, so the bank address comes from counters.
  assign fill_line_end  = beat == strip_beats - 5'd1;
  assign fill_last_line = fill_lines_left == 5'd0;
  assign fill_valid     = beat_valid && receiving;
  assign fill_stream    = strip_stream;
  assign fill_addr      = row_base + {3'd0, beat};
  assign strip_end      = fill_valid && fill_line_end && fill_last_line && fill_chroma;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      receiving    <= 1'b0;
      strip_filled <= 1'b0;
    end else begin
      strip_filled <= strip_end;
      if (strip_start)
        receiving <= 1'b1;
      else if (strip_end)
        receiving <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (strip_start) begin
      beat            <= 5'd0;
      row_base        <= 8'd0;
      fill_parity     <= 1'b0;
      fill_chroma     <= 1'b0;
      fill_lines_left <= strip_luma_lines - 5'd1;
    end else if (fill_valid) begin
      if (!fill_line_end) begin
        beat <= beat + 5'd1;
      end else begin
        beat <= 5'd0;
        if (fill_last_line) begin
          row_base        <= 8'd0;
          fill_parity     <= 1'b0;
          fill_chroma     <= 1'b1;
          fill_lines_left <= {1'b0, strip_chroma_lines - 4'd1};
        end else begin
          row_base        <= fill_parity ? row_base + 8'd20 : row_base;
          fill_parity     <= !fill_parity;
          fill_lines_left <= fill_lines_left - 5'd1;
        end
      end
    end
  end

endmodule
