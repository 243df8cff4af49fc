// Receive FIFO
module sut_rx_fifo
  import sut_pkg::*;
(
  input  logic         test_mode,

  // Write side, clk_rx
  input  logic         write_clk,
  input  logic         write_flush,
  input  logic         write_clear,
  input  logic         write_valid,
  input  logic [255:0] write_data,
  input  logic         write_last,
  input  logic [2:0]   write_class,
  input  logic [4:0]   write_source,
  input  logic [7:0]   write_session,
  input  logic         commit,
  input  logic         discard,
  output logic         write_room,

  // Read side, clk_fab
  input  logic         read_clk,
  input  logic         read_rst,
  input  logic         read_request,
  input  logic         read_flush,
  input  logic         read_clear,
  input  logic [7:0]   read_session,
  output logic         read_busy,
  output logic [255:0] rxt_data,
  output logic         rxt_valid,
  output logic         rxt_last,
  output logic [2:0]   rxt_class,
  output logic [4:0]   rxt_source
);

  localparam int ENTRIES = 16;
  localparam int ADDRESS_BITS = 4;
  localparam int POINTER_BITS = 5;

  typedef struct packed {
    logic [255:0] data;
    logic         last;
    logic [2:0]   class_number;
    logic [4:0]   source;
    logic [7:0]   session;
  } entry_t;

  entry_t entry [ENTRIES];

  // Write side pointers
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] commit_pointer;
  logic [ADDRESS_BITS-1:0] frame_count_low;
  logic [POINTER_BITS-1:0] frame_count;
  logic [POINTER_BITS-1:0] frame_count_next;
  logic [POINTER_BITS-1:0] frame_gray;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] used;
  logic                    push;

  // Read side pointers
  logic [ADDRESS_BITS-1:0] read_address;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [ADDRESS_BITS-1:0] frames_read_low;
  logic [POINTER_BITS-1:0] frames_read;
  logic [POINTER_BITS-1:0] frames_read_next;
  logic [POINTER_BITS-1:0] frames_read_gray;
  logic [POINTER_BITS-1:0] frame_gray_sync;

  // Cross the committed frame count and the read pointer in Gray code
  // Frames commit at most once every three cycles, so the frame count moves
  // by one step at a time although a commit adds up to eight entries.
  for (genvar index = 0; index < POINTER_BITS; index++) begin : g_pointer_sync
    sut_sync u_frame_sync (
      .clk(read_clk),
      .d  (frame_gray[index]),
      .q  (frame_gray_sync[index])
    );

    sut_sync u_read_sync (
      .clk(write_clk),
      .d  (read_gray[index]),
      .q  (read_gray_sync[index])
    );
  end

  // Convert the read pointer back to binary a cycle later
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      read_binary <= '0;
    end else begin
      for (int index = 0; index < POINTER_BITS; index++) begin
        read_binary[index] <= ^(read_gray_sync >> index);
      end
    end
  end

  // Count entries in use, uncommitted ones included
  assign used = write_pointer - read_binary;
  assign write_room = !used[POINTER_BITS-1];
  assign push = write_valid && write_room && !write_flush;

  // Move the write pointers. Each count that crosses in Gray code keeps only
  // its low bits in binary, since its top bit is the top bit of the Gray count.
  assign frame_count = {frame_gray[POINTER_BITS-1], frame_count_low};
  assign frame_count_next = frame_count + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      commit_pointer <= '0;
      frame_count_low <= '0;
      frame_gray <= '0;
    end else begin
      if (discard) begin
        write_pointer <= commit_pointer;
      end else if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (commit && !write_flush) begin
        commit_pointer <= write_pointer;
        frame_count_low <= frame_count_next[ADDRESS_BITS-1:0];
        frame_gray <= frame_count_next ^ (frame_count_next >> 1);
      end
    end
  end

  // Write each entry on its own gated clock
  entry_t write_entry;

  assign write_entry.data = write_data;
  assign write_entry.last = write_last;
  assign write_entry.class_number = write_class;
  assign write_entry.source = write_source;
  assign write_entry.session = write_session;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic entry_clk;

    sut_clock_gate u_gate (
      .clk      (write_clk),
      .enable   (push && write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(index)),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    entry_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= write_entry;
    end

    assign entry[index] = stored;
  end

  // Read one entry per cycle once its frame is committed
  // A flush request or a flush stops only the start of a frame. A frame under
  // way runs to its last entry, and the handshake answers once reading falls.
  logic   reading;
  logic   delivering;
  logic   active;
  logic   deliver_now;
  entry_t read_entry;

  assign read_entry = entry[read_address];
  assign active = reading || (!read_flush && !read_request && frames_read_gray != frame_gray_sync);
  assign deliver_now = reading ? delivering : read_entry.session == read_session;
  assign read_pointer = {read_gray[POINTER_BITS-1], read_address};
  assign read_pointer_next = read_pointer + 1'b1;
  assign frames_read = {frames_read_gray[POINTER_BITS-1], frames_read_low};
  assign frames_read_next = frames_read + 1'b1;
  assign read_busy = reading;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_address <= '0;
      read_gray <= '0;
      frames_read_low <= '0;
      frames_read_gray <= '0;
    end else if (active) begin
      read_address <= read_pointer_next[ADDRESS_BITS-1:0];
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      if (read_entry.last) begin
        frames_read_low <= frames_read_next[ADDRESS_BITS-1:0];
        frames_read_gray <= frames_read_next ^ (frames_read_next >> 1);
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      reading <= 1'b0;
      delivering <= 1'b0;
      rxt_valid <= 1'b0;
    end else begin
      rxt_valid <= active && deliver_now;
      if (active) begin
        reading <= !read_entry.last;
        delivering <= deliver_now;
      end
    end
  end

  // Drive the receive transport from registers
  always_ff @(posedge read_clk) begin
    if (active) begin
      rxt_data <= read_entry.data;
    end
  end

  // Clear the frame tags at reset, since they are outputs that the receive transport may decode
  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      rxt_last <= 1'b0;
      rxt_class <= '0;
      rxt_source <= '0;
    end else if (active) begin
      rxt_last <= read_entry.last;
      rxt_class <= read_entry.class_number;
      rxt_source <= read_entry.source;
    end
  end

endmodule
