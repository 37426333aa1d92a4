// Register ring node: forwards every beat and executes packets addressed to it.
module eis_ring_node #(
  parameter logic [5:0] NODE_ID = 6'h15
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        reg_write,
  output logic [5:0]  reg_waddr,
  output logic [31:0] reg_wdata,
  output logic [5:0]  reg_raddr,
  input  logic [31:0] reg_rdata
);

  // RESET AND QUIET TIME
  // The second stage delays packet handling by one more cycle, so a packet
  // whose header arrives in the first four cycles after the ring reset rises
  // is dropped.
  logic rst_q;
  logic ready;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    ready <= rst_q;
  end

  // BEAT PHASE
  // Not reset: it follows the input alone and clears on any idle cycle, so a
  // packet that straddles the end of the reset keeps its alignment.
  logic data_phase;

  always_ff @(posedge clk) begin
    data_phase <= ring_in_valid & ~data_phase;
  end

  // HEADER DECODE
  logic header_beat;
  logic data_beat;
  logic header_read;
  logic header_done;
  logic header_match;

  assign header_beat  = ring_in_valid & ~data_phase;
  assign data_beat    = ring_in_valid & data_phase;
  assign header_read  = ring_in_data[31];
  assign header_done  = ring_in_data[30];
  assign header_match = (ring_in_data[29:24] == NODE_ID) & ~header_done;
  assign reg_raddr    = ring_in_data[7:2];

  // PACKET STATE
  logic        packet_kept;  // header was forwarded
  logic        packet_exec;  // header addressed to this node
  logic        packet_read;
  logic [5:0]  packet_addr;
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (!ready) begin
      packet_kept <= 1'b0;
      packet_exec <= 1'b0;
      packet_read <= 1'b0;
    end else if (header_beat) begin
      packet_kept <= 1'b1;
      packet_exec <= header_match;
      packet_read <= header_read;
    end
  end

  // Registers are read in the cycle the header arrives
  always_ff @(posedge clk) begin
    if (header_beat & header_match) begin
      packet_addr <= ring_in_data[7:2];
      read_value  <= reg_rdata;
    end
  end

  // REGISTER WRITE
  assign reg_write = ready & data_beat & packet_kept & packet_exec & ~packet_read;
  assign reg_waddr = packet_addr;
  assign reg_wdata = ring_in_data;

  // RING OUTPUT
  // ring_out_valid falls at the first edge of a ring reset, so it also takes the synchronizer
  // output itself.
  always_ff @(posedge clk) begin
    if (!ready || !rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 32'd0;
    end else if (header_beat) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= {header_read, header_done | header_match, ring_in_data[29:0]};
    end else if (data_beat & packet_kept) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= (packet_exec & packet_read) ? read_value : ring_in_data;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

endmodule
