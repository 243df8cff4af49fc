// Destination credits of one port
module sut_destination_credit
  import sut_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 queue_ready,
  input  logic [DESTINATIONS-1:0][7:0]         destination_cap,

  // Entries taken from the fabric
  input  logic                                 take,
  input  logic [LANES-1:0]                     take_lane,
  input  logic [LANES-1:0][DEST_BITS-1:0]      take_destination,

  // Entries freed by the partition
  input  logic                                 freed_valid,
  input  logic [DEST_BITS-1:0]                 freed_destination,

  // Destination credits to the fabric
  output logic [DESTINATIONS-1:0]              destination_credit,
  output logic                                 credit_error
);

  localparam int INDEX_BITS = $clog2(DESTINATIONS);
  localparam int POOL_LIMIT = QUEUE_SLOTS - 2 * DESTINATIONS;

  logic [LANES-1:0][INDEX_BITS-1:0] take_index;
  logic [DESTINATIONS-1:0][2:0]     take_now;
  logic [DESTINATIONS-1:0][2:0]     take_count;
  logic                             take_store;
  logic [DESTINATIONS-1:0]          freed_now;
  logic [DESTINATIONS-1:0][3:0]     granted;
  logic [DESTINATIONS-1:0][7:0]     committed;
  logic [DESTINATIONS-1:0][4:0]     granted_left;
  logic [DESTINATIONS-1:0]          short;
  logic [DESTINATIONS-1:0][8:0]     used;
  logic [DESTINATIONS-1:0][8:0]     counted;
  logic [11:0]                      pool_used;
  logic                             pool_room;
  logic [DESTINATIONS-1:0]          grant;

  // Count the lanes of the beat taken for each destination
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign take_index[lane] = take_destination[lane][INDEX_BITS-1:0];
  end

  always_comb begin
    for (int destination = 0; destination < DESTINATIONS; destination++) begin
      take_now[destination] = 3'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (take_lane[lane] && take_index[lane] == INDEX_BITS'(destination)) begin
          take_now[destination] = take_now[destination] + 3'd1;
        end
      end
      freed_now[destination] = freed_valid && freed_destination[INDEX_BITS-1:0] == INDEX_BITS'(destination);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take_count <= '0;
      take_store <= 1'b0;
    end else begin
      take_count <= take ? take_now : '0;
      take_store <= queue_ready;
    end
  end

  // Share the queue: each destination may hold DEST_CREDITS slots, credits and entries together, and
  // the rest is a pool. The pool check is registered off the grant path, so it is a cycle old, and it
  // leaves two slots for each destination, since every destination can take one from the pool in each
  // of the two cycles that it does not see. The sum below then never passes 128, and a destination
  // under DEST_CREDITS always finds its own slots free.
  always_comb begin
    pool_used = 12'd0;
    for (int destination = 0; destination < DESTINATIONS; destination++) begin
      granted_left[destination] = 5'(granted[destination]) - 5'(take_count[destination]);
      used[destination] = 9'(granted[destination]) + 9'(committed[destination]);
      counted[destination] = used[destination] > 9'(DEST_CREDITS) ? used[destination] : 9'(DEST_CREDITS);
      pool_used = pool_used + 12'(counted[destination]);
    end
  end

  for (genvar destination = 0; destination < DESTINATIONS; destination++) begin : g_short
    assign short[destination] = granted_left[destination][4];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_room <= 1'b0;
    end else begin
      pool_room <= pool_used <= 12'(POOL_LIMIT);
    end
  end

  always_comb begin
    for (int destination = 0; destination < DESTINATIONS; destination++) begin
      grant[destination] = queue_ready && !short[destination]
                           && granted_left[destination] < 5'(DEST_CREDITS)
                           && used[destination] < {1'b0, destination_cap[destination]}
                           && (used[destination] < 9'(DEST_CREDITS) || pool_room);
    end
  end

  // Count each destination's entries from their take to their free, and the credits that the fabric
  // holds. A flush empties the staging FIFO and the queue, and a credit spent on a discarded entry
  // comes back as a new grant.
  always_ff @(posedge clk) begin
    if (rst) begin
      granted <= '0;
      committed <= '0;
      destination_credit <= '0;
      credit_error <= 1'b0;
    end else begin
      for (int destination = 0; destination < DESTINATIONS; destination++) begin
        granted[destination] <= short[destination] ? 4'd0 : 4'(granted_left[destination]) + 4'(grant[destination]);
        if (!queue_ready) begin
          committed[destination] <= 8'd0;
        end else begin
          committed[destination] <= committed[destination] + (take_store ? 8'(take_count[destination]) : 8'd0)
                                    - 8'(freed_now[destination]);
        end
      end
      destination_credit <= grant;
      credit_error <= credit_error || |short;
    end
  end

endmodule
