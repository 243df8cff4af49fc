// Link control
module sut_link_control
  import sut_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        restart_hold,
  input  logic        flush,
  input  logic        fab_reset,
  input  logic [15:0] control_interval,

  // Grants of this port
  input  logic        grant_valid,
  input  logic [7:0]  grant_session,
  input  logic [63:0] grant_limit,

  // Receiver state
  input  logic [15:0] rx_expected,
  input  logic        rx_far_valid,
  input  logic [7:0]  rx_far_session,
  input  logic [7:0]  rx_nak_request_count,
  input  logic [7:0]  rx_control_request_count,
  input  logic [7:0]  rx_restart_count,
  input  logic        rx_restart_echo_valid,
  input  logic [7:0]  rx_restart_echo,
  input  logic [7:0]  rx_far_frames,

  // Replay in progress
  input  logic        replay_active,

  // Frames started by the framer
  input  logic        sent_restart,
  input  logic        sent_nak,
  input  logic        sent_control,
  input  logic        sent_data,

  output logic        link_up,
  output logic        restart,
  output logic        far_match,
  output logic [7:0]  session,
  output logic        restart_due,
  output logic        nak_due,
  output logic        control_request_due,
  output logic        control_idle_due,
  output logic        echo_valid,
  output logic [7:0]  echo,
  output logic [15:0] header_ack,
  output logic [63:0] header_limit,
  output logic [15:0] naks_sent
);

  logic        held;
  logic        far_known;
  logic [7:0]  far_session;
  logic        got_echo;
  logic        sent_echo;
  logic        request_pending;
  logic        echo_sent_valid;
  logic [7:0]  echo_sent;
  logic [7:0]  restart_seen;
  logic [7:0]  nak_served;
  logic [7:0]  control_served;
  logic [15:0] interval_timer;
  logic        interval_expired;
  logic        ack_dirty;
  logic        limit_dirty;
  logic        grant_ok;
  logic [3:0]  settle_count;
  logic        session_ready;
  logic        fab_reset_seen;
  logic        granted;
  logic        far_heard;
  logic [7:0]  far_frames_base;

  // Decode restart requests
  logic        restart_event;
  logic        new_far;
  logic        echo_match;
  logic        late_copy;
  logic        enter;
  logic        got_echo_now;
  logic        echo_changed;
  logic [63:0] limit_next;
  logic        header_sent;
  logic        interval_reset;
  logic        going_up;
  logic        far_frame_new;
  logic        nak_waiting;
  logic        repeat_ok;
  logic        session_load;
  logic [7:0]  session_first;
  logic [7:0]  grant_next;
  logic [7:0]  session_next;

  assign restart_event = rx_far_valid && (rx_restart_count != restart_seen);
  assign new_far = !far_known || (rx_far_session != far_session);
  assign echo_match = rx_restart_echo_valid && (rx_restart_echo == session);
  assign late_copy = far_known && (rx_far_session == far_session) && echo_match;
  assign enter = (restart_hold && !held) || (link_up && restart_event && !late_copy);
  assign got_echo_now = restart_event && echo_match && (new_far || !got_echo);
  assign going_up = got_echo && sent_echo && !(restart_event && new_far);

  // Take the first session after a reset past the last one granted
  // Count 16 cycles from the end of the queue flush, so that the grant copy
  // was taken after clk_fab started its side of the flush and began to keep
  // its record. Until that session has been granted, step from 255 to 1,
  // because clk_fab can't tell a new 0 from the reset value. Start from 0
  // only if clk_fab was reset too.
  assign session_load = !session_ready && (settle_count == 4'd15) && !flush;
  assign grant_next = (grant_session == 8'hFF) ? 8'd1 : grant_session + 8'd1;
  assign session_first = (fab_reset_seen || fab_reset) ? 8'd0 : grant_next;
  assign session_next = (session == 8'hFF && !granted) ? 8'd1 : session + 8'd1;

  // Repeat the request after link up until a frame of the far session arrives
  assign far_frame_new = rx_far_valid && (rx_far_session == far_session) && (rx_far_frames != far_frames_base);
  assign nak_waiting = rx_nak_request_count != nak_served;
  assign repeat_ok = !far_heard && !nak_waiting && !replay_active;

  // Echo once the grant of this session has arrived
  assign echo_valid = far_known && grant_ok;
  assign echo = echo_valid ? far_session : 8'd0;
  assign echo_changed = (echo_valid != echo_sent_valid) || (echo != echo_sent);

  // Grant limits go out only for the current session
  assign limit_next = grant_ok ? grant_limit : 64'd0;
  assign header_sent = sent_data || sent_control || sent_nak;
  assign interval_reset = (link_up && far_heard) ? (sent_data || sent_control) : sent_restart;

  // Register frame requests, holding each off for the cycle after its frame started
  always_ff @(posedge clk) begin
    if (rst) begin
      restart_due <= 1'b0;
      nak_due <= 1'b0;
      control_request_due <= 1'b0;
      control_idle_due <= 1'b0;
    end else begin
      restart_due <= (!link_up || repeat_ok) && !held && !restart_hold && !enter && request_pending && !sent_restart;
      nak_due <= link_up && !enter && nak_waiting && !sent_nak;
      control_request_due <= link_up && !enter && (rx_control_request_count != control_served) && !sent_control;
      control_idle_due <= link_up && !enter && (interval_expired || ack_dirty || limit_dirty) && !header_sent;
    end
  end

  // Wait out the grant crossing after a reset
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= 4'd0;
      session_ready <= 1'b0;
      fab_reset_seen <= 1'b0;
    end else if (!session_ready) begin
      if (settle_count != 4'd15 && !flush) begin
        settle_count <= settle_count + 4'd1;
      end
      if (fab_reset) begin
        fab_reset_seen <= 1'b1;
      end
      if (session_load) begin
        session_ready <= 1'b1;
      end
    end
  end

  // Note the first grant of the session taken after the reset
  always_ff @(posedge clk) begin
    if (rst) begin
      granted <= 1'b0;
    end else if (session_ready && grant_valid && (grant_session == session)) begin
      granted <= 1'b1;
    end
  end

  // Keep the far frame count from before link up
  always_ff @(posedge clk) begin
    if (rst) begin
      far_frames_base <= 8'd0;
    end else if (!link_up) begin
      far_frames_base <= rx_far_frames;
    end
  end

  // Step the restart handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      session <= 8'd0;
      link_up <= 1'b0;
      restart <= 1'b0;
      held <= 1'b1;
      far_known <= 1'b0;
      far_session <= 8'd0;
      got_echo <= 1'b0;
      sent_echo <= 1'b0;
      far_heard <= 1'b0;
      request_pending <= 1'b0;
      echo_sent_valid <= 1'b0;
      echo_sent <= 8'd0;
      restart_seen <= 8'd0;
      nak_served <= 8'd0;
      control_served <= 8'd0;
    end else begin
      restart <= enter;
      held <= restart_hold || !session_ready;
      if (session_load) begin
        session <= session_first;
      end
      if (enter || restart_hold) begin
        if (enter) begin
          session <= session_next;
        end
        link_up <= 1'b0;
        far_known <= 1'b0;
        got_echo <= 1'b0;
        sent_echo <= 1'b0;
        far_heard <= 1'b0;
        request_pending <= !restart_hold;
        echo_sent_valid <= 1'b0;
        echo_sent <= 8'd0;
        restart_seen <= rx_restart_count;
        nak_served <= rx_nak_request_count;
        control_served <= rx_control_request_count;
      end else if (held) begin
        // Drop every request while held. After a reset of clk_tx the hold
        // lasts until 16 cycles after the flush, so the copy of the receiver
        // state, which the reset cleared, has crossed again by then.
        request_pending <= 1'b1;
        restart_seen <= rx_restart_count;
        nak_served <= rx_nak_request_count;
        control_served <= rx_control_request_count;
      end else if (!link_up) begin
        // Drop NAK and control requests until the link is up. The link comes
        // up only on receiver state that crossed after the restart began, so
        // counts that a reset of clk_rx cleared have been taken as served.
        nak_served <= rx_nak_request_count;
        control_served <= rx_control_request_count;

        // Follow the restart count while no far session is recorded, since a
        // reset of clk_rx clears both and the next request sets both
        if (!rx_far_valid) begin
          restart_seen <= rx_restart_count;
        end
        if (restart_event) begin
          restart_seen <= rx_restart_count;
          if (new_far) begin
            far_known <= 1'b1;
            far_session <= rx_far_session;
            sent_echo <= 1'b0;
          end
          if (new_far || echo_match) begin
            got_echo <= echo_match;
          end
        end
        if (sent_restart) begin
          echo_sent_valid <= echo_valid;
          echo_sent <= echo;
          if (got_echo && echo_valid) begin
            sent_echo <= 1'b1;
          end
        end
        // A request that leaves now carries the current echo, so only a new echo asks again
        if (sent_restart) begin
          request_pending <= got_echo_now;
        end else if (got_echo_now || echo_changed || interval_expired) begin
          request_pending <= 1'b1;
        end
        if (going_up) begin
          request_pending <= 1'b0;
        end
        link_up <= going_up;
      end else begin
        if (restart_event) begin
          restart_seen <= rx_restart_count;
        end
        if (far_frame_new) begin
          far_heard <= 1'b1;
        end
        if (sent_restart || far_heard) begin
          request_pending <= 1'b0;
        end else if (interval_expired) begin
          request_pending <= 1'b1;
        end
        if (sent_nak) begin
          nak_served <= rx_nak_request_count;
        end
        if (sent_control) begin
          control_served <= rx_control_request_count;
        end
      end
    end
  end

  // Qualify far values by the recorded session
  always_ff @(posedge clk) begin
    if (rst) begin
      far_match <= 1'b0;
      grant_ok <= 1'b0;
    end else begin
      far_match <= link_up && !enter && far_known && rx_far_valid && (rx_far_session == far_session);
      grant_ok <= grant_valid && (grant_session == session);
    end
  end

  // Time control frames and restart requests
  always_ff @(posedge clk) begin
    if (rst) begin
      interval_timer <= 16'd0;
      interval_expired <= 1'b0;
    end else if (enter || restart_hold || interval_reset) begin
      interval_timer <= 16'd0;
      interval_expired <= 1'b0;
    end else begin
      if (interval_timer != 16'hFFFF) begin
        interval_timer <= interval_timer + 16'd1;
      end
      interval_expired <= interval_timer >= control_interval;
    end
  end

  // Track header contents not yet sent
  always_ff @(posedge clk) begin
    if (rst) begin
      header_ack <= 16'd0;
      header_limit <= 64'd0;
      ack_dirty <= 1'b0;
      limit_dirty <= 1'b0;
    end else begin
      header_ack <= rx_expected;
      header_limit <= limit_next;
      if (enter || (rx_expected != header_ack)) begin
        ack_dirty <= 1'b1;
      end else if (header_sent) begin
        ack_dirty <= 1'b0;
      end
      if (enter || (limit_next != header_limit)) begin
        limit_dirty <= 1'b1;
      end else if (header_sent) begin
        limit_dirty <= 1'b0;
      end
    end
  end

  // Count NAK frames a cycle late
  logic nak_started;

  always_ff @(posedge clk) begin
    if (rst) begin
      nak_started <= 1'b0;
      naks_sent <= 16'd0;
    end else begin
      nak_started <= sent_nak;
      if (nak_started) begin
        naks_sent <= naks_sent + 16'd1;
      end
    end
  end

endmodule
