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

  // Staging heads to the queue writers
  output logic [PORTS-1:0]                     head_valid,
  output logic [PORTS-1:0][DEST_BITS-1:0]      head_destination,
  output logic [PORTS-1:0][ENTRY_BITS-1:0]     head_data,
  input  logic [PORTS-1:0]                     head_pop,
  input  logic [PORTS-1:0]                     writer_dropped,

  // Slot credits to the fabric
  output logic [PORTS-1:0]                     slot_credit,
  output logic [PORTS-1:0]                     credit_error,

  // Discard counters
  output logic [PORTS-1:0][15:0]               discard_count
);

  localparam int STAGING_ENTRIES = 8;

  logic [PORTS-1:0][3:0] staging_level;
  logic [PORTS-1:0]      port_room;
  logic [PORTS-1:0]      port_write;
  logic [PORTS-1:0][3:0] discard_now;
  logic [PORTS-1:0][3:0] discard_step;
  logic [PORTS-1:0][3:0] credit_now;
  logic [PORTS-1:0][3:0] credit_step;
  logic [PORTS-1:0][3:0] credit_owed;
  logic [PORTS-1:0][4:0] credit_waiting;
  logic [PORTS-1:0][4:0] credit_left;
  logic [PORTS-1:0]      credit_spare;
  logic [PORTS-1:0]      credit_over;
  logic [PORTS-1:0]      credit_short;

  // Take the beat only when every open port can store all of its entries. The slot credits keep this
  // true, and a fabric that sends without credit stalls the stream behind the skid register.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      port_room[port] = !queue_ready[port] || 4'(beat_port_count[port]) + staging_level[port] <= 4'(STAGING_ENTRIES);
    end
  end

  assign beat_pop = beat_valid && &port_room;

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

  // Count the entries discarded on the way in, flushed staging entries included. Each of them also
  // gives its slot credit back.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      credit_now[port] = 4'd0;
      if (beat_pop) begin
        credit_now[port] = 4'(beat_port_invalid[port]);
      end
      if (!queue_ready[port]) begin
        credit_now[port] = credit_now[port] + staging_level[port];
        if (beat_pop) begin
          credit_now[port] = credit_now[port] + 4'(beat_port_count[port]);
        end
      end
      discard_now[port] = credit_now[port] + 4'(writer_dropped[port]);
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

  // Return one credit per entry popped or discarded, the discards a cycle late through the step
  // register so that only the late pop reaches the last mux. Hold a port's credits while its queue
  // flushes, because no entry may reach a port in reset. A fabric reset owes every staging slot, and
  // each port returns them once its own flush is done.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      credit_waiting[port] = 5'(credit_owed[port]) + 5'(credit_step[port]);
      credit_spare[port] = queue_ready[port] && credit_waiting[port] != 5'd0;
      credit_left[port] = credit_waiting[port] - 5'(credit_spare[port]);
    end
  end

  // Flag a fabric that breaks the credit rule: a beat that an open port has no room for, or more
  // credits owed than a port has slots. Clamp the count there, so that it can't wrap.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      credit_short[port] = beat_valid && !port_room[port];
      credit_over[port] = head_pop[port] ? credit_waiting[port] > 5'(STAGING_ENTRIES)
                                         : credit_left[port] > 5'(STAGING_ENTRIES);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_step <= '0;
      credit_owed <= {PORTS{4'(STAGING_ENTRIES)}};
      slot_credit <= '0;
      credit_error <= '0;
    end else begin
      credit_step <= credit_now;
      for (int port = 0; port < PORTS; port++) begin
        slot_credit[port] <= head_pop[port] || credit_spare[port];
        if (credit_over[port]) begin
          credit_owed[port] <= 4'(STAGING_ENTRIES);
        end else begin
          credit_owed[port] <= head_pop[port] ? 4'(credit_waiting[port]) : 4'(credit_left[port]);
        end
        credit_error[port] <= credit_error[port] || credit_short[port] || credit_over[port];
      end
    end
  end

endmodule
