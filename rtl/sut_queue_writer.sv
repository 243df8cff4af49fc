// Queue write side of one port
module sut_queue_writer
  import sut_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_mode,
  input  logic                              queue_ready,

  // Staging head
  input  logic                              head_valid,
  input  logic [DEST_BITS-1:0]              head_destination,
  input  logic [ENTRY_BITS-1:0]             head_data,
  output logic                              head_pop,

  // Queue memory write
  output logic                              write_enable,
  output logic [SLOT_BITS-1:0]              write_address,
  output logic [ENTRY_BITS-1:0]             write_data,

  // Queue messages
  output logic                              queue_append_valid,
  output logic [DEST_BITS-1:0]              queue_append_destination,
  output logic [SLOT_BITS-1:0]              queue_append_slot,
  input  logic                              queue_free_valid,
  input  logic [DEST_BITS-1:0]              queue_free_destination,
  input  logic [SLOT_BITS-1:0]              queue_free_slot,

  // Status
  output logic                              freed_valid,
  output logic [DEST_BITS-1:0]              freed_destination,
  output logic [7:0]                        level,
  output logic                              dropped
);

  localparam int NIBBLES = QUEUE_SLOTS / 4;
  localparam int GROUPS = QUEUE_SLOTS / 16;

  logic                                 free_valid;
  logic [DEST_BITS-1:0]                 free_destination;
  logic [SLOT_BITS-1:0]                 free_slot;
  logic [QUEUE_SLOTS-1:0]               free_map;
  logic [QUEUE_SLOTS-1:0]               free_map_next;
  logic [NIBBLES-1:0]                   nibble_any;
  logic [NIBBLES-1:0][1:0]              nibble_first;
  logic [GROUPS-1:0]                    group_any;
  logic [GROUPS-1:0][3:0]               group_first;
  logic [2:0]                           first_group;
  logic                                 found;
  logic [SLOT_BITS-1:0]                 found_slot;
  logic                                 spare_push;
  logic [1:0][SLOT_BITS-1:0]            spare_slot;
  logic [1:0]                           spare_count;
  logic                                 recent_allocate;
  logic                                 allocate;
  logic                                 data_clk;

  // Register the free message across the strip
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= queue_free_valid && queue_ready;
    end
  end

  always_ff @(posedge clk) begin
    free_destination <= queue_free_destination;
    free_slot <= queue_free_slot;
  end

  // Find the lowest free slot in three levels
  always_comb begin
    for (int nibble = 0; nibble < NIBBLES; nibble++) begin
      nibble_any[nibble] = |free_map[4*nibble +: 4];
      casez (free_map[4*nibble +: 4])
        4'b???1: nibble_first[nibble] = 2'd0;
        4'b??10: nibble_first[nibble] = 2'd1;
        4'b?100: nibble_first[nibble] = 2'd2;
        default: nibble_first[nibble] = 2'd3;
      endcase
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |nibble_any[4*group +: 4];
      casez (nibble_any[4*group +: 4])
        4'b???1: group_first[group] = {2'd0, nibble_first[4*group]};
        4'b??10: group_first[group] = {2'd1, nibble_first[4*group+1]};
        4'b?100: group_first[group] = {2'd2, nibble_first[4*group+2]};
        default: group_first[group] = {2'd3, nibble_first[4*group+3]};
      endcase
    end
  end

  always_comb begin
    first_group = 3'd7;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_any[group]) begin
        first_group = 3'(group);
      end
    end
  end

  assign found = |group_any;
  assign found_slot = {first_group, group_first[first_group]};

  // Keep up to two slots taken from the map ahead of use
  assign spare_push = found && spare_count != 2'd2;

  always_comb begin
    free_map_next = free_map;
    if (spare_push) begin
      free_map_next[found_slot] = 1'b0;
    end
    if (free_valid) begin
      free_map_next[free_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !queue_ready) begin
      free_map <= '1;
      spare_count <= 2'd0;
    end else begin
      free_map <= free_map_next;
      spare_count <= spare_count + 2'(spare_push) - 2'(allocate);
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      spare_slot[0] <= spare_push && spare_count == 2'd1 ? found_slot : spare_slot[1];
    end else if (spare_push && spare_count == 2'd0) begin
      spare_slot[0] <= found_slot;
    end
    if (spare_push && spare_count == 2'd1 && !allocate) begin
      spare_slot[1] <= found_slot;
    end
  end

  // Remember the entry taken, which the level counts a cycle later
  always_ff @(posedge clk) begin
    if (rst || !queue_ready) begin
      recent_allocate <= 1'b0;
    end else begin
      recent_allocate <= allocate;
    end
  end

  // Take the head whenever a slot is ready. The destination credits keep a slot for every entry that
  // the fabric sends, so no destination waits behind another here.
  assign allocate = queue_ready && head_valid && spare_count != 2'd0;
  assign head_pop = allocate;

  // Count the entry taken in the previous cycle, to keep the level off the allocate net
  always_ff @(posedge clk) begin
    if (rst || !queue_ready) begin
      level <= 8'd0;
    end else begin
      level <= level + 8'(recent_allocate) - 8'(free_valid);
    end
  end

  // Write and append registers beside the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      write_address <= spare_slot[0];
      queue_append_destination <= head_destination;
    end
  end

  sut_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (allocate),
    .test_mode(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= head_data;
  end

  // The append leaves with the write, so the macro holds the entry one edge later
  assign queue_append_valid = write_enable;
  assign queue_append_slot = write_address;

  // An append that meets a flush is lost to the partition
  assign dropped = write_enable && !queue_ready;

  assign freed_valid = free_valid;
  assign freed_destination = free_destination;

endmodule
