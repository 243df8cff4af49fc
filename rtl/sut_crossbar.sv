// Lane crossbar and staging
module sut_crossbar
  import sut_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 test_mode,
  input  logic [PORTS-1:0]                     queue_ready,

  // Beat from the ingress
  input  logic                                 beat_valid,
  input  logic [LANES-1:0][ENTRY_BITS-1:0]     beat_data,
  input  logic [LANES-1:0][DEST_BITS-1:0]      beat_destination,
  input  logic [PORTS-1:0][LANES-1:0]          beat_lane_port,
  input  logic [LANES-1:0][1:0]                beat_lane_rank,
  input  logic [PORTS-1:0][2:0]                beat_port_count,
  input  logic [PORTS-1:0][2:0]                beat_port_invalid,
  output logic                                 beat_pop,
  output logic                                 staging_room,

  // Staging heads to the queue writers
  output logic [PORTS-1:0]                     head_valid,
  output logic [PORTS-1:0][DEST_BITS-1:0]      head_destination,
  output logic [PORTS-1:0][ENTRY_BITS-1:0]     head_data,
  input  logic [PORTS-1:0]                     head_pop,
  input  logic [PORTS-1:0]                     writer_dropped,

  // Discard counters
  output logic [PORTS-1:0][15:0]               discard_count
);

  localparam int STAGING_ENTRIES = 8;

  logic [PORTS-1:0][3:0] staging_level;
  logic [PORTS-1:0]      port_room;
  logic [PORTS-1:0]      port_write;
  logic [PORTS-1:0]      open_hold;
  logic [PORTS-1:0]      open_pop;
  logic [PORTS-1:0]      open_write_hold;
  logic [PORTS-1:0]      open_write_pop;
  logic [PORTS-1:0]      port_open;
  logic [PORTS-1:0][3:0] discard_now;
  logic [PORTS-1:0][3:0] discard_step;

  // Take the beat only when every open port can store all of its entries
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      port_room[port] = !queue_ready[port] || 4'(beat_port_count[port]) + staging_level[port] <= 4'(STAGING_ENTRIES);
    end
  end

  assign beat_pop = beat_valid && &port_room;

  // Take new beats at the pins only while every FIFO keeps four entries free after this cycle. Select
  // among precomputed levels, so the late write and pop only drive the last mux.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      open_hold[port] = staging_level[port] <= 4'(STAGING_ENTRIES - LANES);
      open_pop[port] = staging_level[port] <= 4'(STAGING_ENTRIES - LANES + 1);
      open_write_hold[port] = staging_level[port] + 4'(beat_port_count[port]) <= 4'(STAGING_ENTRIES - LANES);
      open_write_pop[port] = staging_level[port] + 4'(beat_port_count[port]) <= 4'(STAGING_ENTRIES - LANES + 1);
      if (!queue_ready[port]) begin
        port_open[port] = 1'b1;
      end else if (port_write[port]) begin
        port_open[port] = head_pop[port] ? open_write_pop[port] : open_write_hold[port];
      end else begin
        port_open[port] = head_pop[port] ? open_pop[port] : open_hold[port];
      end
    end
  end

  assign staging_room = &port_open;

  // Staging FIFOs
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    assign port_write[port] = beat_pop && queue_ready[port];

    sut_staging_fifo u_staging (
      .clk             (clk),
      .rst             (rst),
      .test_mode       (test_mode),
      .flush           (!queue_ready[port]),
      .write           (port_write[port]),
      .lane_select     (beat_lane_port[port]),
      .lane_rank       (beat_lane_rank),
      .write_count     (beat_port_count[port]),
      .lane_data       (beat_data),
      .lane_destination(beat_destination),
      .level           (staging_level[port]),
      .head_valid      (head_valid[port]),
      .head_destination(head_destination[port]),
      .head_data       (head_data[port]),
      .pop             (head_pop[port])
    );
  end

  // Count discards, flushed staging entries included
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      discard_now[port] = 4'(writer_dropped[port]);
      if (beat_pop) begin
        discard_now[port] = discard_now[port] + 4'(beat_port_invalid[port]);
      end
      if (!queue_ready[port]) begin
        discard_now[port] = discard_now[port] + staging_level[port];
        if (beat_pop) begin
          discard_now[port] = discard_now[port] + 4'(beat_port_count[port]);
        end
      end
    end
  end

  // Add the step a cycle later to keep the pop off the counter carry
  always_ff @(posedge clk) begin
    if (rst) begin
      discard_step <= '0;
      discard_count <= '0;
    end else begin
      discard_step <= discard_now;
      for (int port = 0; port < PORTS; port++) begin
        discard_count[port] <= discard_count[port] + 16'(discard_step[port]);
      end
    end
  end

endmodule
