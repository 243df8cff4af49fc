// Fabric ingress
module sut_fabric_ingress
  import sut_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                test_mode,

  // Fabric stream
  input  logic [LANES*ENTRY_BITS-1:0]         fab_tdata,
  input  logic [LANES*8-1:0]                  fab_tuser,
  input  logic                                fab_tvalid,
  output logic                                fab_tready,

  // Beat at the head, with its lanes decoded
  output logic                                beat_valid,
  output logic [LANES-1:0][ENTRY_BITS-1:0]    beat_data,
  output logic [LANES-1:0][DEST_BITS-1:0]     beat_destination,
  output logic [PORTS-1:0][LANES-1:0]         beat_lane_port,
  output logic [LANES-1:0][1:0]               beat_lane_rank,
  output logic [PORTS-1:0][2:0]               beat_port_count,
  output logic [PORTS-1:0][2:0]               beat_port_invalid,
  input  logic                                beat_pop
);

  localparam int SIDE_BITS = LANES*DEST_BITS + PORTS*LANES + LANES*2 + PORTS*3 + PORTS*3;
  localparam int BEAT_BITS = LANES*ENTRY_BITS + SIDE_BITS;

  logic [LANES-1:0]                lane_valid;
  logic [LANES-1:0][1:0]           lane_port;
  logic [LANES-1:0][DEST_BITS-1:0] lane_destination;
  logic [LANES-1:0]                lane_known;
  logic [PORTS-1:0][LANES-1:0]     lane_port_match;
  logic [PORTS-1:0][LANES-1:0]     lane_port_invalid;
  logic [LANES-1:0][1:0]           lane_rank;
  logic [PORTS-1:0][2:0]           port_count;
  logic [PORTS-1:0][2:0]           port_invalid;
  logic [BEAT_BITS-1:0]            incoming;

  logic                            head_valid;
  logic                            skid_valid;
  logic                            ready;
  logic                            accept;
  logic                            head_free;
  logic                            head_load;
  logic                            skid_load;
  logic                            skid_valid_next;
  logic                            head_clk;
  logic                            skid_clk;
  logic [BEAT_BITS-1:0]            head;
  logic [BEAT_BITS-1:0]            skid;

  // Split the tags into lanes
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = fab_tuser[8*lane];
      lane_port[lane] = fab_tuser[8*lane+1 +: 2];
      lane_destination[lane] = fab_tuser[8*lane+3 +: DEST_BITS];
      lane_known[lane] = 32'(lane_destination[lane]) < DESTINATIONS;
    end
  end

  // Sort lanes by port, stored or discarded
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign lane_port_match[port][lane] = lane_valid[lane] && lane_port[lane] == 2'(port) && lane_known[lane];
      assign lane_port_invalid[port][lane] = lane_valid[lane] && lane_port[lane] == 2'(port) && !lane_known[lane];
    end

    assign port_count[port] = 3'(lane_port_match[port][0]) + 3'(lane_port_match[port][1]) + 3'(lane_port_match[port][2]) + 3'(lane_port_match[port][3]);
    assign port_invalid[port] = 3'(lane_port_invalid[port][0]) + 3'(lane_port_invalid[port][1]) + 3'(lane_port_invalid[port][2]) + 3'(lane_port_invalid[port][3]);
  end

  // Rank each lane among the earlier stored lanes of its port
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rank[lane] = 2'd0;
      for (int earlier = 0; earlier < LANES; earlier++) begin
        if (earlier < lane && lane_valid[earlier] && lane_known[earlier] && lane_port[earlier] == lane_port[lane]) begin
          lane_rank[lane] = lane_rank[lane] + 2'd1;
        end
      end
    end
  end

  assign incoming = {port_invalid, port_count, lane_rank, lane_port_match, lane_destination, fab_tdata};

  // Skid control
  assign accept = fab_tvalid && ready;
  assign head_free = !head_valid || beat_pop;
  assign head_load = head_free && (skid_valid || accept);
  assign skid_load = accept && !head_free;

  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_valid && head_free) begin
      skid_valid_next = 1'b0;
    end else if (skid_load) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      ready <= !skid_valid_next;
    end
  end

  // Beat registers on gated clocks
  sut_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .test_mode(test_mode),
    .gated_clk(head_clk)
  );

  sut_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_load),
    .test_mode(test_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : incoming;
  end

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  // Outputs
  assign fab_tready = ready;
  assign beat_valid = head_valid;
  assign {beat_port_invalid, beat_port_count, beat_lane_rank, beat_lane_port, beat_destination, beat_data} = head;

endmodule
