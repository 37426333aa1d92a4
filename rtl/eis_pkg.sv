// Shared types and constants of Kaituna-EIS.
package eis_pkg;

  // CONFIGURATION COPY
  typedef struct packed {
    logic [1:0]  en;          // stream enables
    logic [11:0] width;       // multiple of 256
    logic [11:0] height;      // multiple of 16
    logic [7:0]  k;           // filter gain, 1/256 units
    logic [15:0] roll_limit;  // Q20 radians
    logic [24:0] warp_delay;  // cycles after pair_done
    logic [39:4] base_y0;
    logic [39:4] base_c0;
    logic [15:4] stride0;
    logic [39:4] base_y1;
    logic [39:4] base_c1;
    logic [15:4] stride1;
  } eis_cfg_t;

  // Concatenation in field order, because Icarus rejects named patterns here
  localparam eis_cfg_t EIS_CFG_RESET = {
    2'b00,       // en
    12'd3840,    // width
    12'd2160,    // height
    8'd26,       // k
    16'd27451,   // roll_limit
    25'd40000,   // warp_delay
    36'd0,       // base_y0
    36'd0,       // base_c0
    12'd240,     // stride0
    36'd0,       // base_y1
    36'd0,       // base_c1
    12'd240      // stride1
  };

  localparam logic [15:0] EIS_ROLL_LIMIT_MAX = 16'd27451;

  // WARP TERMS, signed Q20
  typedef struct packed {
    logic signed [33:0] ox;
    logic signed [33:0] oy;
    logic signed [21:0] a;
    logic signed [21:0] b;
  } eis_terms_t;

  // PATH FILTER STATE
  typedef struct packed {
    logic signed [19:0] cx;    // Q8 pixels
    logic signed [19:0] cy;    // Q8 pixels
    logic signed [19:0] roll;  // Q20 radians
  } eis_corr_state_t;

endpackage
