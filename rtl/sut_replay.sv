// Replay buffer and acknowledgement window
module sut_replay
  import sut_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         restart,
  input  logic [15:0]  replay_timeout,

  // Acknowledgements and NAKs
  input  logic         ack_enable,
  input  logic [15:0]  ack_sequence,
  input  logic         nak_enable,
  input  logic         nak_valid,
  input  logic [15:0]  nak_sequence,

  // New data frames
  input  logic         start_data,
  input  logic [3:0]   start_entries,
  output logic [15:0]  next_sequence,
  output logic [7:0]   write_address,
  output logic [6:0]   outstanding,
  output logic         released_valid,
  output logic [8:0]   released_beats,

  // Replayed frames
  output logic         replay_active,
  output logic         replay_ready,
  output logic [7:0]   replay_address,
  output logic [3:0]   replay_beats,
  input  logic         replay_take,

  // Replay buffer port
  input  logic         ram_enable,
  input  logic         ram_write,
  input  logic [7:0]   ram_address,
  input  logic [255:0] ram_write_data,
  output logic [255:0] ram_read_data,

  output logic [15:0]  naks_received,
  output logic [15:0]  frames_dropped
);

  localparam int TABLE_BITS = $clog2(FRAME_TABLE_ENTRIES);

  logic [15:0] oldest;
  logic [7:0]  frame_start [FRAME_TABLE_ENTRIES];
  logic [2:0]  frame_length [FRAME_TABLE_ENTRIES];

  // Window check stage
  logic        check_valid;
  logic        check_nak;
  logic [15:0] check_sequence;
  logic [8:0]  check_high_next;
  logic        check_near_ok;
  logic        check_chain_ok;
  logic        check_near_zero;
  logic        check_chain_zero;
  logic [1:0]  check_fits;
  logic [1:0]  check_at_next;
  logic [6:0]  check_left [2];
  logic        moved_last;
  logic        started_last;
  logic [8:0]  oldest_high_next;
  logic [15:0] next_sequence_plus;

  // Release accounting
  logic        release_pending;
  logic        account_valid;
  logic        account_empty;
  logic [7:0]  account_start;
  logic [7:0]  account_write;
  logic [7:0]  oldest_start;

  // Replay state
  logic [6:0]  replay_index;
  logic [6:0]  replay_left;
  logic [15:0] replay_timer;
  logic        replay_expired;
  logic        nak_armed;

  sut_replay_ram u_ram (
    .clk         (clk),
    .enable      (ram_enable),
    .write_enable(ram_write),
    .address     (ram_address),
    .write_data  (ram_write_data),
    .read_data   (ram_read_data)
  );

  // Pick a NAK ahead of an acknowledgement
  logic        take_nak;
  logic        take_any;
  logic [15:0] in_sequence;
  logic [7:0]  near_low;
  logic [7:0]  chain_low;
  logic        near_ok;
  logic        chain_ok;
  logic [7:0]  outstanding_wide;
  logic [7:0]  near_wide;
  logic [1:0]  near_fits;
  logic [1:0]  near_at_next;

  assign take_nak = nak_enable && nak_valid;
  assign take_any = take_nak || ack_enable;
  assign in_sequence = take_nak ? nak_sequence : ack_sequence;

  // Measure the distance from oldest, and from the value oldest takes if the
  // stage ahead accepts. The window is at most 127 frames, so the low seven
  // bits are subtracted and the high bits only compared, to keep the carry short.
  assign near_low = {1'b0, in_sequence[6:0]} - {1'b0, oldest[6:0]};
  assign chain_low = {1'b0, in_sequence[6:0]} - {1'b0, check_sequence[6:0]};
  assign near_ok = in_sequence[15:7] == (near_low[7] ? oldest_high_next : oldest[15:7]);
  assign chain_ok = in_sequence[15:7] == (chain_low[7] ? check_high_next : check_sequence[15:7]);
  assign outstanding_wide = {1'b0, outstanding};
  assign near_wide = {1'b0, near_low[6:0]};
  assign near_fits[0] = near_wide <= outstanding_wide;
  assign near_fits[1] = near_wide <= (outstanding_wide + 8'd1);
  assign near_at_next[0] = near_wide == outstanding_wide;
  assign near_at_next[1] = near_wide == (outstanding_wide + 8'd1);

  // Compare against the window now, both for the outstanding count as it is and
  // as a frame started in this cycle leaves it. A release by the stage ahead
  // shortens the distance and the window alike, so the same result holds.
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      check_valid <= 1'b0;
      check_nak <= 1'b0;
      check_sequence <= 16'd0;
      check_high_next <= 9'd1;
      check_near_ok <= 1'b0;
      check_chain_ok <= 1'b0;
      check_near_zero <= 1'b0;
      check_chain_zero <= 1'b0;
      check_fits <= 2'b00;
      check_at_next <= 2'b00;
      check_left[0] <= 7'd0;
      check_left[1] <= 7'd0;
      started_last <= 1'b0;
    end else begin
      check_valid <= take_any;
      check_nak <= take_nak;
      check_sequence <= in_sequence;
      check_high_next <= in_sequence[15:7] + 9'd1;
      check_near_ok <= near_ok;
      check_chain_ok <= chain_ok;
      check_near_zero <= near_low[6:0] == 7'd0;
      check_chain_zero <= chain_low[6:0] == 7'd0;
      check_fits <= near_fits;
      check_at_next <= near_at_next;
      check_left[0] <= next_sequence[6:0] - in_sequence[6:0];
      check_left[1] <= next_sequence_plus[6:0] - in_sequence[6:0];
      started_last <= start_data;
    end
  end

  // Accept inside the window
  logic [6:0] left;
  logic [6:0] left_plus;
  logic [6:0] outstanding_plus;
  logic       accept;
  logic       at_next;
  logic       release_now;
  logic       arm_nak;

  assign left = check_left[started_last];
  assign left_plus = left + 7'd1;
  assign outstanding_plus = outstanding + 7'd1;
  assign accept = check_valid && check_near_ok && (check_chain_ok || !moved_last) && check_fits[started_last];
  assign at_next = check_at_next[started_last];
  assign release_now = accept && !(moved_last ? check_chain_zero : check_near_zero);
  assign arm_nak = accept && check_nak && !at_next;

  // Look up the NAK target, else the next frame of a running replay
  logic [TABLE_BITS-1:0] lookup_index;
  logic [7:0]            lookup_start;
  logic [3:0]            lookup_beats;

  assign lookup_index = check_nak ? check_sequence[TABLE_BITS-1:0] : replay_index;
  assign lookup_start = frame_start[lookup_index];
  assign lookup_beats = {1'b0, frame_length[lookup_index]} + 4'd2;

  // Count the frames still to replay. A release that overtakes the replay
  // leaves more to replay than is outstanding, and the replay moves to oldest.
  logic replay_behind;
  logic replay_done;
  logic timer_fire;

  assign replay_behind = replay_left > outstanding;
  assign replay_done = replay_left == 7'd0;
  assign timer_fire = replay_expired && (outstanding != 7'd0);

  // Advance sequence numbers and the ring, with the late start only selecting
  logic [3:0] start_beats;
  logic [7:0] write_address_after;

  assign start_beats = start_entries + 4'd1;
  assign write_address_after = write_address + {4'd0, start_beats};

  always_ff @(posedge clk) begin
    if (rst) begin
      next_sequence <= 16'd0;
      next_sequence_plus <= 16'd1;
      oldest <= 16'd0;
      oldest_high_next <= 9'd1;
      outstanding <= 7'd0;
      write_address <= 8'd0;
      moved_last <= 1'b0;
    end else if (restart) begin
      next_sequence <= 16'd0;
      next_sequence_plus <= 16'd1;
      oldest <= 16'd0;
      oldest_high_next <= 9'd1;
      outstanding <= 7'd0;
      moved_last <= 1'b0;
    end else begin
      if (start_data) begin
        next_sequence <= next_sequence_plus;
        next_sequence_plus <= next_sequence_plus + 16'd1;
        write_address <= write_address_after;
      end
      if (accept) begin
        oldest <= check_sequence;
        oldest_high_next <= check_high_next;
        outstanding <= start_data ? left_plus : left;
      end else if (start_data) begin
        outstanding <= outstanding_plus;
      end
      moved_last <= accept;
    end
  end

  // Write the frame table
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < FRAME_TABLE_ENTRIES; index++) begin
        frame_start[index] <= 8'd0;
        frame_length[index] <= 3'd0;
      end
    end else if (start_data) begin
      frame_start[next_sequence[TABLE_BITS-1:0]] <= write_address;
      frame_length[next_sequence[TABLE_BITS-1:0]] <= start_entries[2:0] - 3'd1;
    end
  end

  // Return released beats two cycles late, which only delays admission.
  // Sample the start of the new oldest frame, or the write position when none
  // is left, then measure the ring distance from the last one returned.
  logic [7:0] account_target;
  logic [7:0] account_distance;
  logic [8:0] account_beats;
  logic [7:0] restart_distance;
  logic       restart_full;

  assign account_target = account_empty ? account_write : account_start;
  assign account_distance = account_target - oldest_start;
  assign account_beats = (account_distance == 8'd0) ? 9'(REPLAY_BEATS) : {1'b0, account_distance};
  assign restart_distance = write_address - oldest_start;
  assign restart_full = (restart_distance == 8'd0) && ((outstanding != 7'd0) || release_pending || account_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      release_pending <= 1'b0;
      account_valid <= 1'b0;
      account_empty <= 1'b0;
      account_start <= 8'd0;
      account_write <= 8'd0;
      oldest_start <= 8'd0;
      released_valid <= 1'b0;
      released_beats <= 9'd0;
    end else if (restart) begin
      release_pending <= 1'b0;
      account_valid <= 1'b0;
      oldest_start <= write_address;
      released_valid <= restart_full || (restart_distance != 8'd0);
      released_beats <= restart_full ? 9'(REPLAY_BEATS) : {1'b0, restart_distance};
    end else begin
      release_pending <= release_now;
      account_valid <= release_pending;
      account_empty <= outstanding == 7'd0;
      account_start <= frame_start[oldest[TABLE_BITS-1:0]];
      account_write <= write_address;
      if (account_valid) begin
        oldest_start <= account_target;
      end
      released_valid <= account_valid;
      released_beats <= account_beats;
    end
  end

  // Run the replay: a NAK wins over the timer, and both over the frame in hand.
  // A frame started in the same cycle is counted in, as the replay follows it.
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      replay_active <= 1'b0;
      replay_ready <= 1'b0;
      replay_index <= 7'd0;
      replay_left <= 7'd0;
      replay_address <= 8'd0;
      replay_beats <= 4'd0;
    end else if (arm_nak) begin
      replay_active <= 1'b1;
      replay_ready <= 1'b1;
      replay_index <= check_sequence[TABLE_BITS-1:0];
      replay_left <= start_data ? left_plus : left;
      replay_address <= lookup_start;
      replay_beats <= lookup_beats;
    end else if (timer_fire) begin
      replay_active <= 1'b1;
      replay_ready <= 1'b0;
      replay_index <= oldest[TABLE_BITS-1:0];
      replay_left <= start_data ? outstanding_plus : outstanding;
    end else if (replay_take) begin
      replay_ready <= 1'b0;
      replay_index <= replay_index + 7'd1;
      replay_left <= replay_left - 7'd1;
    end else if (replay_active && !replay_ready && !check_nak) begin
      if (replay_done) begin
        replay_active <= 1'b0;
      end else if (replay_behind) begin
        replay_index <= oldest[TABLE_BITS-1:0];
        replay_left <= outstanding;
      end else begin
        replay_ready <= 1'b1;
        replay_address <= lookup_start;
        replay_beats <= lookup_beats;
      end
    end
  end

  // Time the replay, held at zero while one is pending or running
  always_ff @(posedge clk) begin
    if (rst || restart || release_now || arm_nak || timer_fire || replay_active || (outstanding == 7'd0)) begin
      replay_timer <= 16'd0;
      replay_expired <= 1'b0;
    end else begin
      if (replay_timer != 16'hFFFF) begin
        replay_timer <= replay_timer + 16'd1;
      end
      replay_expired <= replay_timer >= replay_timeout;
    end
  end

  // Count NAKs a cycle late and dropped frames
  always_ff @(posedge clk) begin
    if (rst) begin
      nak_armed <= 1'b0;
      naks_received <= 16'd0;
      frames_dropped <= 16'd0;
    end else begin
      nak_armed <= arm_nak;
      if (nak_armed) begin
        naks_received <= naks_received + 16'd1;
      end
      if (restart) begin
        frames_dropped <= frames_dropped + {9'd0, outstanding};
      end
    end
  end

endmodule
