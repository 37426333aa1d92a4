// Register file of the ring node, in the ring clock domain.
module eis_regs
  import eis_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            reg_write,
  input  logic [5:0]      reg_waddr,
  input  logic [31:0]     reg_wdata,
  input  logic [5:0]      reg_raddr,
  output logic [31:0]     reg_rdata,
  output eis_cfg_t        cfg_work,
  output logic            commit,
  input  logic            commit_busy,
  input  logic [15:0]     snap_frames_started,
  input  logic [15:0]     snap_frames_skipped,
  input  logic [19:0]     snap_latency,
  input  eis_corr_state_t snap_corr0,
  input  eis_corr_state_t snap_corr1,
  input  logic [5:0]      status_set,
  output logic            irq
);

  // WORD ADDRESSES
  localparam logic [5:0] ADDR_CTRL       = 6'h00;
  localparam logic [5:0] ADDR_GEOM       = 6'h01;
  localparam logic [5:0] ADDR_FILTER     = 6'h02;
  localparam logic [5:0] ADDR_ROLL_LIMIT = 6'h03;
  localparam logic [5:0] ADDR_WARP_DELAY = 6'h04;
  localparam logic [5:0] ADDR_BASE_Y0_LO = 6'h05;
  localparam logic [5:0] ADDR_BASE_Y0_HI = 6'h06;
  localparam logic [5:0] ADDR_BASE_C0_LO = 6'h07;
  localparam logic [5:0] ADDR_BASE_C0_HI = 6'h08;
  localparam logic [5:0] ADDR_STRIDE0    = 6'h09;
  localparam logic [5:0] ADDR_BASE_Y1_LO = 6'h0A;
  localparam logic [5:0] ADDR_BASE_Y1_HI = 6'h0B;
  localparam logic [5:0] ADDR_BASE_C1_LO = 6'h0C;
  localparam logic [5:0] ADDR_BASE_C1_HI = 6'h0D;
  localparam logic [5:0] ADDR_STRIDE1    = 6'h0E;
  localparam logic [5:0] ADDR_STATUS     = 6'h10;
  localparam logic [5:0] ADDR_IRQ_MASK   = 6'h11;
  localparam logic [5:0] ADDR_FRAMES     = 6'h12;
  localparam logic [5:0] ADDR_LATENCY    = 6'h13;
  localparam logic [5:0] ADDR_CORR0_X    = 6'h14;
  localparam logic [5:0] ADDR_CORR0_Y    = 6'h15;
  localparam logic [5:0] ADDR_CORR0_ROLL = 6'h16;
  localparam logic [5:0] ADDR_CORR1_X    = 6'h17;
  localparam logic [5:0] ADDR_CORR1_Y    = 6'h18;
  localparam logic [5:0] ADDR_CORR1_ROLL = 6'h19;
  localparam logic [5:0] ADDR_ID         = 6'h1F;

  localparam logic [31:0] BLOCK_ID = 32'h4B45_0001;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // WRITE DECODE
  logic write_ctrl;
  logic write_status;

  assign write_ctrl   = reg_write & (reg_waddr == ADDR_CTRL);
  assign write_status = reg_write & (reg_waddr == ADDR_STATUS);

  // The commit leaves one cycle after its write, so that it carries the
  // enables written with it.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      commit <= 1'b0;
    end else begin
      commit <= write_ctrl & reg_wdata[8];
    end
  end

  // GEOMETRY AND ROLL LIMIT CLAMPS
  logic [3:0]  width_write;   // width / 256
  logic [7:0]  height_write;  // height / 16
  logic [15:0] roll_write;

  always_comb begin
    width_write = reg_wdata[11:8];
    if (width_write == 4'd0) begin
      width_write = 4'd1;
    end

    height_write = reg_wdata[27:20];
    if (height_write == 8'd0) begin
      height_write = 8'd1;
    end else if (height_write > 8'd135) begin
      height_write = 8'd135;
    end

    roll_write = reg_wdata[15:0];
    if (roll_write > EIS_ROLL_LIMIT_MAX) begin
      roll_write = EIS_ROLL_LIMIT_MAX;
    end
  end

  // CONFIGURATION REGISTERS
  // Low bits of the geometry are never written, so they stay at zero.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cfg_work <= EIS_CFG_RESET;
    end else if (reg_write) begin
      case (reg_waddr)
        ADDR_CTRL:       cfg_work.en              <= reg_wdata[1:0];
        ADDR_GEOM: begin
          cfg_work.width  <= {width_write, 8'd0};
          cfg_work.height <= {height_write, 4'd0};
        end
        ADDR_FILTER:     cfg_work.k               <= reg_wdata[7:0];
        ADDR_ROLL_LIMIT: cfg_work.roll_limit      <= roll_write;
        ADDR_WARP_DELAY: cfg_work.warp_delay      <= reg_wdata[24:0];
        ADDR_BASE_Y0_LO: cfg_work.base_y0[31:4]   <= reg_wdata[31:4];
        ADDR_BASE_Y0_HI: cfg_work.base_y0[39:32]  <= reg_wdata[7:0];
        ADDR_BASE_C0_LO: cfg_work.base_c0[31:4]   <= reg_wdata[31:4];
        ADDR_BASE_C0_HI: cfg_work.base_c0[39:32]  <= reg_wdata[7:0];
        ADDR_STRIDE0:    cfg_work.stride0         <= reg_wdata[15:4];
        ADDR_BASE_Y1_LO: cfg_work.base_y1[31:4]   <= reg_wdata[31:4];
        ADDR_BASE_Y1_HI: cfg_work.base_y1[39:32]  <= reg_wdata[7:0];
        ADDR_BASE_C1_LO: cfg_work.base_c1[31:4]   <= reg_wdata[31:4];
        ADDR_BASE_C1_HI: cfg_work.base_c1[39:32]  <= reg_wdata[7:0];
        ADDR_STRIDE1:    cfg_work.stride1         <= reg_wdata[15:4];
        default: ;
      endcase
    end
  end

  // STATUS AND INTERRUPT
  // An event arriving with a clearing write stays set.
  logic [5:0] status;
  logic [5:0] irq_mask;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      status   <= 6'd0;
      irq_mask <= 6'd0;
      irq      <= 1'b0;
    end else begin
      status <= (status & ~(write_status ? reg_wdata[5:0] : 6'd0)) | status_set;
      if (reg_write && reg_waddr == ADDR_IRQ_MASK) begin
        irq_mask <= reg_wdata[5:0];
      end
      irq <= |(status & irq_mask);
    end
  end

  // READ MUX
  always_comb begin
    case (reg_raddr)
      ADDR_CTRL:       reg_rdata = {23'd0, commit | commit_busy, 6'd0, cfg_work.en};
      ADDR_GEOM:       reg_rdata = {4'd0, cfg_work.height, 4'd0, cfg_work.width};
      ADDR_FILTER:     reg_rdata = {24'd0, cfg_work.k};
      ADDR_ROLL_LIMIT: reg_rdata = {16'd0, cfg_work.roll_limit};
      ADDR_WARP_DELAY: reg_rdata = {7'd0, cfg_work.warp_delay};
      ADDR_BASE_Y0_LO: reg_rdata = {cfg_work.base_y0[31:4], 4'd0};
      ADDR_BASE_Y0_HI: reg_rdata = {24'd0, cfg_work.base_y0[39:32]};
      ADDR_BASE_C0_LO: reg_rdata = {cfg_work.base_c0[31:4], 4'd0};
      ADDR_BASE_C0_HI: reg_rdata = {24'd0, cfg_work.base_c0[39:32]};
      ADDR_STRIDE0:    reg_rdata = {16'd0, cfg_work.stride0, 4'd0};
      ADDR_BASE_Y1_LO: reg_rdata = {cfg_work.base_y1[31:4], 4'd0};
      ADDR_BASE_Y1_HI: reg_rdata = {24'd0, cfg_work.base_y1[39:32]};
      ADDR_BASE_C1_LO: reg_rdata = {cfg_work.base_c1[31:4], 4'd0};
      ADDR_BASE_C1_HI: reg_rdata = {24'd0, cfg_work.base_c1[39:32]};
      ADDR_STRIDE1:    reg_rdata = {16'd0, cfg_work.stride1, 4'd0};
      ADDR_STATUS:     reg_rdata = {26'd0, status};
      ADDR_IRQ_MASK:   reg_rdata = {26'd0, irq_mask};
      ADDR_FRAMES:     reg_rdata = {snap_frames_skipped, snap_frames_started};
      ADDR_LATENCY:    reg_rdata = {12'd0, snap_latency};
      ADDR_CORR0_X:    reg_rdata = {{12{snap_corr0.cx[19]}}, snap_corr0.cx};
      ADDR_CORR0_Y:    reg_rdata = {{12{snap_corr0.cy[19]}}, snap_corr0.cy};
      ADDR_CORR0_ROLL: reg_rdata = {{12{snap_corr0.roll[19]}}, snap_corr0.roll};
      ADDR_CORR1_X:    reg_rdata = {{12{snap_corr1.cx[19]}}, snap_corr1.cx};
      ADDR_CORR1_Y:    reg_rdata = {{12{snap_corr1.cy[19]}}, snap_corr1.cy};
      ADDR_CORR1_ROLL: reg_rdata = {{12{snap_corr1.roll[19]}}, snap_corr1.roll};
      ADDR_ID:         reg_rdata = BLOCK_ID;
      default:         reg_rdata = 32'd0;
    endcase
  end

endmodule
